# =============================================================================
# grt.tcl  Global route and timing repair on global-route wires
# =============================================================================

# INPUT_ODB reads a copy of the tree stage while that stage is being redone
set input_odb build/mxu/cts/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]

# Flops and clock gates stay LVT, so timing repair swaps threshold voltage
# on logic only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

source flow/backend.tcl

# Signal wires at 1.25 times the platform's capacitance, clock wires as M5
set_backend_rc

# Layers and their capacity for the global route
source flow/layers.tcl
set_layer_adjustments

set reports build/mxu/grt/reports
file mkdir $reports

proc step_time {name} {
  puts [format "grt: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Legalization with a second try. In the first try of run r11, two wire
# buffers that repair put over a bank (u_bank3, on a net that crosses it)
# found no free site outside the regions within the placer's default reach
# of 500 sites and 100 rows, and the stage stopped. The cells
# that fail are listed, and the second try reaches across the block (2,000
# by 400 um), which still takes the nearest free site.
proc legalize {} {
  set log $::reports/legalize.log
  if {![catch {tee -file $log detailed_placement}]} {
    return
  }
  set block [ord::get_db_block]
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
      set inst  [$block findInst $name]
      set group [$inst getGroup]
      lassign [$inst getLocation] x y
      puts [format "grt: not legalized: %s %s at %.2f %.2f um in %s" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$group eq "NULL" ? "no region" : [$group getName]}]]
    }
  }
  close $channel
  detailed_placement -max_displacement {2000 400}
}

# Overflow markers of a congestion report, counted by layer and by unit
# region, so a failed global route says where it failed
proc congestion_summary {file} {
  set block   [ord::get_db_block]
  set dbu     [$block getDefUnits]
  set markers {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
           $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $layer]
    }
  }
  close $channel
  set counts {}
  foreach marker $markers {
    lassign $marker x y layer
    set place outside
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
        set place [$region getName]
      }
    }
    dict incr counts "$layer $place"
  }
  set lines [list "[llength $markers] overflow markers"]
  dict for {key count} $counts {
    lappend lines [format "  %-7s %-8s %5d" {*}$key $count]
  }
  return [join $lines \n]
}

# =============================================================================
# Global route
# =============================================================================

# An overflow stops the stage here, with the markers counted by place.
pin_access
step_time "pins accessed"
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt \
              -verbose} message]} {
  set summary [open $reports/summary.txt w]
  puts $summary "global route failed: $message"
  if {[file exists $reports/congestion.rpt]} {
    puts $summary [congestion_summary $reports/congestion.rpt]
  }
  close $summary
  error "global route failed, see $reports/summary.txt"
}
step_time "globally routed"

estimate_parasitics -global_routing
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary "global route, before repair: [corner_summary $corner]"
  puts "grt: global route, before repair: [corner_summary $corner]"
}

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# Slew and capacitance keep 15% margin on global-route wires for the step
# to extracted ones. Hold has no margin beyond the SDC's uncertainty
# here; the input-port paths get theirs below.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold
step_time "repaired"

# Repair buffers are legalized and their nets routed again
global_route -start_incremental
join_regions
legalize
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Legalization moves a few cells, so hold is checked once more
global_route -start_incremental
repair_timing -hold
join_regions
legalize
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
estimate_parasitics -global_routing

# Input-port paths get 6 ps of hold guard, and no other path gets any. In
# run r10 every hold miss after extraction (5.1 ps at SS, 4.4 ps at FF,
# with the parasitics read before the SDC) was on an input-port path: two
# scan-in paths and the register port's write data. Their budget counts
# from the mean clock arrival, so they lose hold wherever extraction moves
# the capture register's clock later against that mean, which no
# register-to-register path sees. The guard is set by the minimum input
# delay, and the SDC is read again without it once hold is repaired.
set ::port_hold_guard 6
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt: hold with the port guard: [corner_summary fast]"
global_route -start_incremental
repair_timing -hold
join_regions
legalize
global_route -end_incremental -congestion_report_file $reports/congestion_ports.rpt
unset ::port_hold_guard
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
step_time "port hold guarded"

# Legalization and the new routes of repaired nets leave a few long select
# nets of the register file over the slew limit (25 pins in r09), so slew
# and capacitance are repaired again on the new wires until none is left.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
for {set round 1} {$round <= 3 && [electrical_misses] > 0} {incr round} {
  puts "grt: electrical round $round, [electrical_misses] slew and capacitance misses"
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  join_regions
  legalize
  global_route -end_incremental -congestion_report_file $reports/congestion_electrical.rpt
  estimate_parasitics -global_routing
}
step_time "electrical repaired"

foreach corner {slow fast} {
  puts $summary "global route, after repair:  [corner_summary $corner]"
  puts "grt: global route, after repair: [corner_summary $corner]"
}
write_guides build/mxu/grt/mxu.guide
timing_reports $reports
step_time "global route reported"

# Detailed routing starts only when the global route leaves setup within
# 30 ps of closure, because detailed routing costs most of the flow's time
# and does not mend a missed clock.
set worst_setup [setup_slack slow]
if {$worst_setup < -30} {
  puts $summary [format "detailed route not started: setup WNS %.1f ps at the slow corner" $worst_setup]
  close $summary
  error "setup WNS $worst_setup ps after global route, see $reports/setup_slow.rpt"
}

# Nor does it start with a slew or capacitance miss on global-route wires
set misses [electrical_misses]
puts $summary "global route, after repair:  $misses slew and capacitance misses"
if {$misses > 0} {
  close $summary
  error "$misses slew and capacitance misses after global route, see $reports/electrical.rpt"
}

# Clock arrival on global-route wires. Run r14's late spare flops showed
# here first (371.6 ps against 357.8 ps for the latest other register).
clock_summary $summary
cell_summary $summary

close $summary
write_db build/mxu/grt/mxu.odb
step_time "written"
