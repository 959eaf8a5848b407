# =============================================================================
# cts.tcl  Clock trees and timing repair after the tree
# =============================================================================

# INPUT_ODB reads a copy of the placement while the placement is being redone
set input_odb build/mxu/place/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl
read_sdc flow/mxu_flow.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, three times what the
# tree sees. Its trunks run on M5 (19 ohm/um), and M4, M6 and M7 are no
# worse, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports build/mxu/cts/reports
file mkdir $reports

proc step_time {name} {
  puts [format "cts: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# =============================================================================
# Region membership
# =============================================================================

# The unit regions are fences, and cells that belong to no group are pushed
# out of them by the legalizer. Tree and repair buffers join the region that
# they were put in.
proc join_regions {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach region [$block getRegions] {
    set box   [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr count
      }
    }
    puts "cts: $count new cells join region [$region getName]"
  }
}

# =============================================================================
# Banks off the tree
# =============================================================================

# The tree builder puts macro clock pins on the tree of the clock gates,
# which would clock the banks about 130 ps ahead of the registers. Their
# clock pins are taken off here and tapped from the register tree below.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off clk"

# =============================================================================
# Trees of clk and cfg_clk
# =============================================================================

# LVT buffers only. Dummy loads are left out, because the tree builder
# looks them up in the fast corner's libraries and stops (CTS-0118).
step_time "tree start"
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
step_time "tree built"
report_cts -out_file $reports/cts.rpt

# =============================================================================
# Root buffer at the west clk pin
# =============================================================================

# The tree builder puts its root buffer at the middle of the sinks and
# leaves the port to drive the trunk to it. One buffer beside the pin takes
# that load, so the insertion delay does not follow the driver outside.
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set root_x     [ord::dbu_to_microns [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]]
set root_y     [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

join_regions
detailed_placement

# The SDC is read again now that the tree is built, so the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Bank clock taps
# =============================================================================

# Nets of the register tree that lie above the clock gates, found from the
# port through buffers only
set tree_nets {}
set frontier [list [$clock_port getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

# Each bank gets one buffer beside its clock pin, fed from the tree net
# whose arrival puts the bank bank_lead ahead of the registers that drive
# its inputs (slow corner, late arrivals). That covers the 50 ps hold at
# the bank pins and gives the read path the same time.
set bank_lead   80
set bank_buffer BUFx8_ASAP7_75t_L
set buffer_delay 25

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set bank_report [open $reports/bank_taps.txt w]
set bank_taps {}
foreach iterm $bank_pins {
  set bank [$iterm getInst]
  set name [$bank getName]

  set arrivals {}
  foreach cell [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                  -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} continue
    foreach register_pin [$inst getITerms] {
      if {[$register_pin getSigType] ne "CLOCK"} continue
      set arrival [late_arrival [sta::find_pin [get_full_name $cell]/[[$register_pin getMTerm] getName]]]
      if {$arrival > 0} {
        lappend arrivals $arrival
      }
    }
  }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set wanted    [expr {$reference - $bank_lead - $buffer_delay}]

  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Nearest net within 60 um whose arrival is closest to the one wanted
  set best "NULL"
  set best_error 1e9
  foreach net $tree_nets {
    set distance 1e9
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    set driver [$net getFirstOutput]
    if {$distance > 60 * $dbu || $driver eq "NULL"} continue
    set arrival [late_arrival [sta::find_pin [[$driver getInst] getName]/Y]]
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    error "no clock tree net within 60 um of $name/clk"
  }

  dict set bank_taps $iterm $best
  puts $bank_report [format "%-14s tap %-36s reference %6.1f ps, wanted %6.1f ps at the tap" \
    $name [$best getName] $reference $wanted]
}

# The buffer stands just outside the halo of the pin face. It is made in
# the database directly, because the resizer's insert_buffer stops on the
# parasitics of the disconnected pin (EST-0104).
set buffer_master [[ord::get_db] findMaster $bank_buffer]
dict for {iterm tap} $bank_taps {
  set bank [$iterm getInst]
  regsub {/u_ram$} [$bank getName] {} bank_name
  set buffer [odb::dbInst_create $block $buffer_master ${bank_name}_clock]
  set net    [odb::dbNet_create $block ${bank_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set pin_box   [$iterm getBBox]
  set face_side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $face_side * 6 * $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
close $bank_report
global_connect
step_time "banks tapped"

join_regions
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Timing repair after the tree
# =============================================================================

proc corner_summary {corner} {
  set scene [sta::find_scene $corner]
  return [format "%-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

foreach corner {slow fast} {
  puts "cts: before repair [corner_summary $corner]"
}

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
step_time "setup repaired"

# Hold is repaired with 10 ps of margin, since sign-off's single-corner
# sessions read fast-corner hold a few ps worse than this session does.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
step_time "hold repaired"

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "cts: after repair [corner_summary $corner]"
}

write_db build/mxu/cts/mxu.odb
step_time "written"

# =============================================================================
# Reports
# =============================================================================

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [corner_summary $corner]
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $reports/hold_$corner.rpt
  report_clock_skew -setup -scenes $corner > $reports/skew_setup_$corner.rpt
  report_clock_skew -hold  -scenes $corner > $reports/skew_hold_$corner.rpt
  report_clock_latency -scenes $corner > $reports/latency_$corner.rpt
}

# Mean arrival, spread and bank arrival for each clock and corner, by the
# same measure that the port budgets use
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    puts $summary [format "%-7s %-5s mean arrival %6.1f ps, earliest %6.1f ps, latest %6.1f ps, %d registers" \
      $clock $corner [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [llength $values]]
  }
}
lassign [::clock_arrival::measure clk] name pins means
foreach iterm $bank_pins {
  set pin  [get_pins [[$iterm getInst] getName]/clk]
  set bank [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {corner arrival} [dict get $bank clk] {
    puts $summary [format "%-14s %-5s clock arrival %6.1f ps, %5.1f ps ahead of the mean" \
      [[$iterm getInst] getName] $corner [expr {$arrival * 1e12}] \
      [expr {([dict get $means $corner] - $arrival) * 1e12}]]
  }
}

# Cells and area
set cell_count 0
set cell_area  0.0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr buffer_count
  }
}
puts $summary [format "cells %d without taps, %.1f um2, %d tree buffers" $cell_count $cell_area $buffer_count]
close $summary
report_design_area >> $reports/summary.txt

report_checks -scenes slow -path_delay max -to [get_pins u_bank*/u_ram/*] -format full_clock_expanded \
  > $reports/banks_setup_slow.rpt
report_checks -scenes fast -path_delay min -to [get_pins u_bank*/u_ram/*] -format full_clock_expanded \
  > $reports/banks_hold_fast.rpt
step_time "done"
