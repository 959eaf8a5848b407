# =============================================================================
# regfile_report.tcl  Area, port slack and overflow of the register file
# =============================================================================

# INPUT_SPEF reads the wires of another stage's extraction
set input_odb  build/mxu/final/mxu.odb
set input_spef build/mxu/swap/mxu.spef
if {[info exists ::env(INPUT_SPEF)]} {
  set input_spef $::env(INPUT_SPEF)
}
set grt_log    build/mxu/grt/grt.log
set out        build/mxu/regfile
file mkdir $out

read_db $input_odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/mxu_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report [open $out/regfile.rpt w]
suppress_message STA 1010

proc report_line {{line ""}} {
  puts $::report $line
  puts $line
}

report_line "register file report of $input_odb with $input_spef"
report_line ""

# =============================================================================
# Area
# =============================================================================

# The unit is every cell named under u_opreg: its synthesized and scanned
# cells, and the repair buffers that took a name in it. The region also
# holds the clock and repair buffers that the flow placed there.
set region [$block findRegion opreg]
if {$region eq "NULL"} {
  error "the database has no region opreg"
}
set box [lindex [$region getBoundaries] 0]

set unit_cells   0
set unit_area    0.0
set region_cells 0
set region_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match u_opreg/* [$inst getName]]} {
    incr unit_cells
    set unit_area [expr {$unit_area + $area}]
  }
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    incr region_cells
    set region_area [expr {$region_area + $area}]
  }
}
set box_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]

report_line "area"
report_line [format "  %-34s %8d cells %10.1f um2" "cells named under u_opreg" $unit_cells $unit_area]
report_line [format "  %-34s %8d cells" "specification's estimate" 17000]
report_line [format "  %-34s %8d cells %10.1f um2" "region opreg, with buffers" $region_cells $region_area]
report_line [format "  %-34s %8s       %10.1f um2, %.1f%% filled" "region opreg outline" "" $box_area \
  [expr {100.0 * $region_area / $box_area}]]
report_line ""

# =============================================================================
# Port slack
# =============================================================================

set storage  [get_cells -quiet {u_opreg/g_register*.value_q*}]
set gates    [get_pins -quiet {u_opreg/g_register*.u_gate/u_icg/ENA}]
set a_flops  [get_cells -quiet {u_array/a_q*}]
set b_flops  [get_cells -quiet {u_array/g_column*.b_q*}]
set s_flops  [get_cells -quiet {u_store/*data*}]
set s_select [get_cells -quiet {u_rowpath/*store_select*}]
set fill     [get_cells -quiet {u_fill/*}]
set move     [get_cells -quiet {u_rowpath/* u_bank*/u_ram}]
foreach {name collection} [list storage $storage gates $gates "A flops" $a_flops "B flops" $b_flops \
                             "store flops" $s_flops "store selects" $s_select "fill cells" $fill "row path cells" $move] {
  if {[llength $collection] == 0} {
    error "no $name found in $input_odb"
  }
}

# A read port is every path into its destination registers, selects
# included. The store queue also takes bank rows, so its read port starts
# at the registers and the store selects.

# Worst slack of the paths given, or an error when there are none
proc worst_slack {corner delay args} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "no $delay path $args at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set ports [list \
  "read A (to the array's A register)"     [list -to $a_flops] \
  "read B (to the array's B registers)"    [list -to $b_flops] \
  "read store (to the store queue)"        [list -from [concat $storage $s_select] -to $s_flops] \
  "write fill (from the fill queue)"       [list -from $fill -to $storage] \
  "write move (from the row path)"         [list -from $move -to $storage] \
  "write enables (to the register gates)"  [list -to $gates]]

report_line "worst slack in ps, func mode, extracted wires"
report_line [format "  %-40s %10s %10s %10s %10s" port "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {name options} $ports {
  set figures {}
  foreach {corner delay} {slow max slow min fast max fast min} {
    lappend figures [worst_slack $corner $delay {*}$options]
  }
  report_line [format "  %-40s %10.1f %10.1f %10.1f %10.1f" $name {*}$figures]
}
report_line ""

# =============================================================================
# Global-route overflow
# =============================================================================

# The global router writes a congestion report only when it overflows, so
# the overflow count comes from its log, and markers are placed by region
# when there are any.
if {![file exists $grt_log]} {
  error "no global route log $grt_log"
}
set channel [open $grt_log]
set overflow ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
    set overflow $total
  }
}
close $channel
if {$overflow eq ""} {
  error "no overflow table in $grt_log"
}

set in_region 0
foreach file [glob -nocomplain build/mxu/grt/reports/congestion*.rpt] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set x [expr {($x1 + $x2) / 2 * $dbu}]
      set y [expr {($y1 + $y2) / 2 * $dbu}]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr in_region
      }
    }
  }
  close $channel
}
report_line "global route"
report_line [format "  %-34s %8d" "overflow, whole block (last pass)" $overflow]
report_line [format "  %-34s %8d" "overflow markers in region opreg" $in_region]
close $report
