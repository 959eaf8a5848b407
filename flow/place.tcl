# =============================================================================
# place.tcl  Placement, scan stitching and timing repair
# =============================================================================

# GLOBAL_ODB restarts from a saved global placement while the steps after
# it are being changed
set from_global [info exists ::env(GLOBAL_ODB)]
read_db [expr {$from_global ? $::env(GLOBAL_ODB) : "build/mxu/pdn/mxu.odb"}]
source flow/setup.tcl
read_sdc flow/mxu_flow.sdc

# Falling-edge flops and the flop without a scan twin stay out, and clock
# gates keep the size the RTL wrapper gives them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}

source flow/backend.tcl

# Signal wires at 1.25 times the platform's capacitance, clock wires as M5,
# as in every later stage
set_backend_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir build/mxu/place/reports
set reports build/mxu/place/reports

# =============================================================================
# Global placement
# =============================================================================

if {!$from_global} {
  global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
  write_db build/mxu/place/global.odb
}

# =============================================================================
# Scan chains, clock gates, spares and scan enable
# =============================================================================

source flow/clock_gates.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl
source flow/scan_enable.tcl

# =============================================================================
# Electrical and timing repair
# =============================================================================

# Slew and capacitance are repaired with 20% margin, because the same nets
# extract slower once routed through the crowded register file rows.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100

# =============================================================================
# Legalization
# =============================================================================

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [corner_summary $corner]
  puts [corner_summary $corner]
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $reports/hold_$corner.rpt
}
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
close $summary

# Worst path into each pipeline stage and across each port interface
set array_operands [get_cells {u_array/a_q* u_array/g_column*b_q*}]
set stage_paths [list \
  "register file read to operand registers" [list -to $array_operands] \
  "multiply"                                [list -from $array_operands -to [get_cells u_array/g_column*product_q*]] \
  "dot sums"                                [list -from [get_cells u_array/g_column*product_q*] -to [get_cells u_array/g_column*dot_q*]] \
  "dot sums to W register"                  [list -from [get_cells u_array/g_column*dot_q*] -to [get_cells u_rowpath/bank_wdata*]] \
  "bank read through select and add"        [list -from [get_cells u_bank*/u_ram] -to [get_cells u_rowpath/bank_wdata*]] \
  "W register to bank"                      [list -to [get_cells u_bank*/u_ram]] \
  "L2 input pins"                           [list -from [get_ports {l2_fill_valid l2_fill_data[*] l2_store_ready}]] \
  "L2 output pins"                          [list -to [get_ports {l2_fill_ready l2_store_valid l2_store_data[*]}]] \
  "op input pins"                           [list -from [get_ports {op_valid op_data[*]}]] \
  "op and completion output pins"           [list -to [get_ports {op_ready cpl_valid cpl_tag[*]}]]]

close [open $reports/stages_slow.rpt w]
foreach {stage selection} $stage_paths {
  set heading [open $reports/stages_slow.rpt a]
  puts $heading "==== $stage"
  close $heading
  report_checks -scenes slow -path_delay max {*}$selection -fields {slew cap fanout} >> $reports/stages_slow.rpt
}

# =============================================================================
# Threshold voltage share and region density
# =============================================================================

set block [ord::get_db_block]
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set summary [open $reports/summary.txt a]
puts $summary [format "cells %d without taps, SLVT %d (%.1f%%)" $cell_count $slvt_count \
  [expr {100.0 * $slvt_count / $cell_count}]]

foreach region [$block getRegions] {
  set box  [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set region_area [expr {double([$box getDX]) * [$box getDY]}]
  puts $summary [format "region %-8s cell density %.1f%%" [$region getName] [expr {100 * $area / $region_area}]]
}
close $summary

# =============================================================================
# Legality of macros and supplies
# =============================================================================

# Buffers from repair come without supply connections.
global_connect

# The stage fails on a bank outside the core, off the manufacturing grid,
# not fixed or overlapping another bank, and on any supply pin left
# unconnected.
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "place: [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "place: [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend banks $inst
}
puts "place: [llength $banks] banks inside the core, on the grid, fixed and apart"

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/mxu/place/mxu.odb

# =============================================================================
# Congestion
# =============================================================================

# A global route of the placed design, for its overflow only; the table is
# in the stage log. The database is already written, so the routes are not
# kept.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt
