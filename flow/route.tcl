# =============================================================================
# route.tcl  Detailed route, antenna check, fill and extraction
# =============================================================================

# INPUT_ODB reads a copy of the global route while that stage is being redone
set input_odb build/mxu/grt/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
source flow/backend.tcl
set_backend_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set reports build/mxu/route/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

proc step_time {name} {
  puts [format "route: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

if {![grt::have_routes]} {
  error "$input_odb holds no global route"
}

# =============================================================================
# Detailed route
# =============================================================================

# Detailed routing is most of the flow's time (r10: 22.9 CPU hours in
# 17 passes on 8 threads). It runs on 14 threads. On the same global
# route (run r11), 14 threads took 20 to 30% less wall time than 8 in
# each of the first passes and 25 to 30% more CPU time; the late passes,
# with a few hundred markers in one small area, run on one thread
# whatever the count. The count stays fixed, since a run repeats exactly
# only at the same count.
#
# The passes end at 30. In run r11 the count fell to 1 marker in pass 21
# and stayed there to pass 32, where the router's default of 64 passes
# would have gone on for hours. Markers left after pass 30 go to the ECO
# stage, which routes their nets again.
set_thread_count 14
detailed_route \
  -output_drc           $reports/drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      30 \
  -verbose              1
step_time "detailed routed"

set markers 0
set channel [open $reports/drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts $summary "detailed route: $markers DRC markers"
puts "route: detailed route left $markers DRC markers"

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF gives no antenna rules and its libraries no diode
# cell, so the check is run and its count recorded, and any violation it
# does find stops the stage, since there is no diode to insert.
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts $summary "antenna check: $antennas violating nets"
puts "route: antenna check found $antennas violating nets"
if {$antennas > 0} {
  close $summary
  error "$antennas nets violate antenna rules, see $reports/antennas.rpt"
}

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, because a decap cell placed after routing carries M1
# shapes that the router never saw. Each gap takes the filler of its
# neighbours' threshold voltage, so all three are offered (DPL-0050).
filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db build/mxu/route/mxu.odb
step_time "written"

# =============================================================================
# Timing on extracted wires
# =============================================================================

# Extraction drops the router's patches, so it follows the write. Each
# corner reads the SPEF for itself.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/mxu/route/mxu.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/mxu/route/mxu.spef
}
foreach corner {slow fast} {
  puts $summary "detailed route, extracted:   [corner_summary $corner]"
  puts "route: detailed route, extracted: [corner_summary $corner]"
}
file mkdir $reports/extracted
timing_reports $reports/extracted
clock_summary $summary
cell_summary $summary
close $summary
step_time "done"

# Markers left after pass 30 do not stop the build: the ECO stage routes
# the nets they name again, and fails if its own route leaves a marker.
# Run r12's route left one (pass 19 to 30), and with the stage failing on
# it, one make signoff could not build the block.
if {$markers > 0} {
  puts "route: $markers DRC markers left for the ECO stage, see $reports/drc.rpt"
}
