# =============================================================================
# floorplan.tcl  Outline, banks, pins and unit regions
# =============================================================================

read_db build/mxu/scan_swap/mxu.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# =============================================================================
# Utilization on the scan netlist
# =============================================================================

# Standard cells and banks over core area, before taps, buffers and the
# clock tree. The outline below is fixed; this prints the side it implies.
set units      {u_array u_opreg u_sched u_rowpath u_fill u_store u_regs}
set cell_area  0.0
set macro_area 0.0
set unit_area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} {
    set unit glue
  }
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set target_utilization 0.56
set square_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
puts [format "floorplan: cells %.1f um2, banks %.1f um2, at %.0f%% a square core of %.2f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $square_side]
dict for {unit area} $unit_area {
  puts [format "floorplan:   %-10s %9.1f um2" $unit $area]
}

# =============================================================================
# Outline
# =============================================================================

source flow/outline.tcl

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {max($core_width, $core_height) / min($core_width, $core_height)}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Banks
# =============================================================================

# Banks 0 and 2 face east from the south-west corner, banks 1 and 3 face
# west from the south-east corner. The stack pitch is a multiple of 2.16 um,
# which lies on both the row grid (0.27) and the M4 track grid (0.048), so
# every bank pin meets an M4 track.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    if {![regexp {u_bank([0-3])/} [$inst getName] -> index]} {
      error "bank [$inst getName] is not under u_bank0 to u_bank3"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks, expected 4"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set stack_pitch [expr {ceil($bank_height / 2.16) * 2.16}]
set east_x      [expr {$core_urx - $bank_width}]

foreach {index x y orientation} [list \
  0 $core_llx $core_lly                           MY \
  2 $core_llx [expr {$core_lly + $stack_pitch}]   MY \
  1 $east_x   $core_lly                           R0 \
  3 $east_x   [expr {$core_lly + $stack_pitch}]   R0] {
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank_top [expr {$core_lly + $stack_pitch + $bank_height}]

# The tap stage cuts rows within this distance of a bank's sides, which
# keeps the pin faces clear for pin escape.
set pin_face 4.32

# =============================================================================
# Unit regions
# =============================================================================

proc unit_insts {unit} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[string match "$unit/*" [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The placers treat a region as a fence: its group's cells stay inside and
# all other cells stay out.
proc create_region {name x1 y1 x2 y2 insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %-8s %7.2f %7.2f %7.2f %7.2f um, %5d cells" \
    $name $x1 $y1 $x2 $y2 [llength $insts]]
}

# Control corner above banks 0 and 2, at half density
set control_width  [expr {ceil(($bank_width + $pin_face) / 2.16) * 2.16}]
set control_area   [expr {([dict get $unit_area u_sched] + [dict get $unit_area u_regs]) / 0.5}]
set control_height [expr {ceil($control_area / $control_width / 2.16) * 2.16}]
set control_x      [expr {$core_llx + $control_width}]
create_region control $core_llx [expr {$core_ury - $control_height}] $control_x $core_ury \
  [concat [unit_insts u_sched] [unit_insts u_regs]]

# L2 fill and store registers along the north edge, under their pins, at
# 60% density
set band_width  [expr {$core_urx - $control_x}]
set port_area   [expr {([dict get $unit_area u_fill] + [dict get $unit_area u_store]) / 0.6}]
set port_height [expr {ceil($port_area / $band_width / 2.16) * 2.16}]
set port_y      [expr {$core_ury - $port_height}]
create_region ports $control_x $port_y $core_urx $core_ury \
  [concat [unit_insts u_fill] [unit_insts u_store]]

# Register file in the band below the L2 ports, sized for twelve registers
# at 55% local density whatever NREG is built. The unit's cells grew by 13%
# from the scan netlist to the routed layout of run r08, which filled the
# region to 64.6% at the 60% sizing, so the growth is counted here. Its
# south edge comes down between the bank columns, into the channel that
# the array left empty at its south end. The band's east end over bank 3
# and its pin face holds no rows, and the floorplan check counts only the
# free part.
set register_flops 0
foreach inst [unit_insts u_opreg] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr register_flops
  }
}
set nreg            [expr {$register_flops / 256}]
set register_growth 1.13
set register_area   [expr {[dict get $unit_area u_opreg] * 12.0 / $nreg * $register_growth / 0.55}]
set register_height [expr {ceil($register_area / $band_width / 2.16) * 2.16}]
set register_y      [expr {$port_y - $register_height}]
set bank_overlap    [expr {max(0.0, $bank_top - $register_y) * ($bank_width + $pin_face)}]
set register_height [expr {ceil(($register_area + $bank_overlap) / $band_width / 2.16) * 2.16}]
set register_y      [expr {$port_y - $register_height}]
puts [format "floorplan: u_opreg holds %d registers, %.1f um2 scaled to 12 and grown, at 55%%" \
  $nreg $register_area]
create_region opreg $control_x $register_y $core_urx $port_y [unit_insts u_opreg]

# =============================================================================
# Pins
# =============================================================================

# West edge above the bank column, on M4 and M6: from north to south the
# ops, the completion, clocks and resets, and the register port, each in a
# share of the edge that follows its pin count. North edge, on M5 and M7:
# L2 fill and store, one slot per 32-bit group over the register file
# slices. South edge between the bank columns: scan, one slot per chain.
set west_groups {
  {^op_}
  {^cpl_}
  {^(clk|rst_n|cfg_clk|cfg_rst_n)$}
  {^reg_}
}
set west_names {}
foreach pattern $west_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend west_names $names
}
set west_count [llength [concat {*}$west_names]]
set west_low   [expr {$bank_top + 2.16}]
set west_high  [expr {$die_height - 2.16}]
set west_pitch [expr {($west_high - $west_low) / $west_count}]
set y2 $west_high
foreach names $west_names {
  set y1 [expr {$y2 - [llength $names] * $west_pitch}]
  set_io_pin_constraint -region left:$y1-$y2 -pin_names $names
  set y2 $y1
}

set slot_width [expr {($core_urx - $control_x) / 8.0}]
for {set group 0} {$group < 8} {incr group} {
  set names {}
  for {set bit [expr {32 * $group}]} {$bit < 32 * ($group + 1)} {incr bit} {
    lappend names "l2_fill_data\[$bit\]" "l2_store_data\[$bit\]"
  }
  set x1 [expr {$control_x + $group * $slot_width}]
  set x2 [expr {$x1 + $slot_width}]
  set_io_pin_constraint -region top:$x1-$x2 -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}
set_io_pin_constraint -region top:[expr {$control_x - 8.64}]-$control_x \
  -pin_names {l2_fill_valid l2_fill_ready l2_store_valid l2_store_ready}

# Chains 0 to 7 west of scan_en and 8 to 15 east of it, in index order
set scan_low   [expr {$core_llx + $bank_width + $pin_face}]
set scan_width [expr {($east_x - $pin_face - $scan_low) / 17.0}]
for {set slot 0} {$slot < 17} {incr slot} {
  if {$slot == 8} {
    set names {scan_en}
  } else {
    set chain [expr {$slot < 8 ? $slot : $slot - 1}]
    set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  set x1 [expr {$scan_low + $slot * $scan_width}]
  set_io_pin_constraint -region bottom:$x1-[expr {$x1 + $scan_width}] -pin_names $names
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks

file mkdir build/mxu/floorplan
write_db build/mxu/floorplan/mxu.odb
