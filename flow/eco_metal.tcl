# =============================================================================
# eco_metal.tcl  Metal-only logic change on the final layout
# =============================================================================

# ECO_PATCH names the change, a Tcl file under eco/. INPUT_ODB reads another
# routed layout in place of the final one.
set input_odb build/mxu/final/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}
if {![info exists ::env(ECO_PATCH)] || ![file exists $::env(ECO_PATCH)]} {
  error "eco_metal: ECO_PATCH must name a change under eco/"
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl
source flow/backend.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set out     build/mxu/eco_metal
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

proc step_time {name} {
  puts [format "eco_metal: %-24s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

proc record {line} {
  puts $::summary $line
  puts "eco_metal: $line"
}

# Each net's pins. A net whose pins change gets new wires.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Wire pieces on M1 to M3 as pairs of end points. A lone point, at a via,
# is a piece of no length.
proc low_wire_pieces {wire} {
  set pieces  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer in {M1 M2 M3}} {
        lappend pieces [concat [expr {$last eq "" ? $point : $last}] $point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return $pieces
}

# Unchanged routed nets with a pin whose own wire reaches it, inside one of
# the given routing windows, in a window that holds none of the pin's
# access points
proc nets_across_windows {touched_set near} {
  set grid_x   [[$::block getGCellGrid] getGridX]
  set grid_y   [[$::block getGCellGrid] getGridY]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set window   [expr {7 * ([lindex $grid_x 1] - $origin_x)}]
  set nets {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched_set [$net getName]]} {
      continue
    }
    set pieces {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
      set column_low  [expr {($x_low - $origin_x) / $window}]
      set column_high [expr {($x_high - $origin_x) / $window}]
      set row_low     [expr {($y_low - $origin_y) / $window}]
      set row_high    [expr {($y_high - $origin_y) / $window}]
      if {$column_low == $column_high && $row_low == $row_high} {
        continue
      }
      set windows {}
      lassign [$inst getLocation] x y
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] offset_x offset_y
        dict set windows [list [expr {($x + $offset_x - $origin_x) / $window}] \
                               [expr {($y + $offset_y - $origin_y) / $window}]] 1
      }
      if {$pieces eq ""} {
        set pieces [low_wire_pieces $wire]
      }
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set left   [expr {max(min($x1, $x2), $x_low)}]
        set right  [expr {min(max($x1, $x2), $x_high)}]
        set bottom [expr {max(min($y1, $y2), $y_low)}]
        set top    [expr {min(max($y1, $y2), $y_high)}]
        if {$left > $right || $bottom > $top} {
          continue
        }
        for {set column [expr {($left - $origin_x) / $window}]} {$column <= ($right - $origin_x) / $window} {incr column} {
          for {set row [expr {($bottom - $origin_y) / $window}]} {$row <= ($top - $origin_y) / $window} {incr row} {
            if {[dict exists $near [list $column $row]] && ![dict exists $windows [list $column $row]]} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
      if {[dict exists $nets [$net getName]]} {
        break
      }
    }
  }
  return [dict keys $nets]
}

# Routing windows that the global routes of the given nets pass through
proc windows_of {names} {
  set grid_x   [[$::block getGCellGrid] getGridX]
  set grid_y   [[$::block getGCellGrid] getGridY]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set window   [expr {7 * ([lindex $grid_x 1] - $origin_x)}]
  set windows  {}
  foreach name $names {
    foreach guide [[$::block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set column [expr {([$box xMin] - $origin_x) / $window}]} {$column <= ([$box xMax] - $origin_x) / $window} {incr column} {
        for {set row [expr {([$box yMin] - $origin_y) / $window}]} {$row <= ([$box yMax] - $origin_y) / $window} {incr row} {
          dict set windows [list $column $row] 1
        }
      }
    }
  }
  return $windows
}

# =============================================================================
# Procedures for the change
# =============================================================================

# The unused spare of the given kind nearest to a cell. A spare is unused
# while its output drives nothing.
proc take_spare {kind near} {
  lassign [$near getLocation] x y
  set best     NULL
  set distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_*_$kind [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $reach < $distance} {
      set best     $inst
      set distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no unused spare of kind $kind"
  }
  puts [format "eco_metal: %s taken, %.1f um from %s" [$best getName] \
          [expr {$distance / double([$::block getDefUnits])}] [$near getName]]
  return $best
}

# A pin moves from its net, a spare's tie net included, to another
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# =============================================================================
# Change
# =============================================================================

set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

global_route -start_incremental
source $::env(ECO_PATCH)

# The change may rewire cells, never add or remove one
if {[llength [$block getInsts]] != $cells_before} {
  error "eco_metal: $::env(ECO_PATCH) added or removed cells"
}

set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set changed $name 1
  }
}
record "[file tail $::env(ECO_PATCH)] changed [dict size $changed] nets: [dict keys $changed]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
step_time "globally routed"

# =============================================================================
# Detailed route of the changed nets
# =============================================================================

# An unchanged net whose wire meets a pin across the edge of a routing
# window from the pin's access points stops the router with DRT-1231 (see
# the ECO stage). Such nets in the windows that the changed nets pass
# through are routed again too, and count as changed.
foreach name [nets_across_windows $changed [windows_of [dict keys $changed]]] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  dict set changed $name 1
}
record "[dict size $changed] nets to route, with unchanged ones that meet a pin across a window edge"
set channel [open $reports/changed_nets.txt w]
puts $channel [join [dict keys $changed] \n]
close $channel

detailed_route \
  -output_drc           $reports/drc.rpt \
  -drc_report_iter_step 10 \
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
record "detailed route: $markers DRC markers"

set antennas [check_antennas -report_file $reports/antennas.rpt]
record "antenna check: $antennas violating nets"

if {![design_is_routed]} {
  error "eco_metal: the design has unrouted nets"
}
write_db $out/mxu.odb
step_time "written"

# =============================================================================
# Timing on extracted wires
# =============================================================================

# The wires come before the SDC, which picks its port budgets' reference
# register from the clock arrivals
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/mxu.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/mxu.spef
}
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
set_backend_rc
foreach corner {slow fast} {
  record "after the change, extracted: [corner_summary $corner]"
}
file mkdir $reports/extracted
timing_reports $reports/extracted
close $summary
step_time "done"

if {$markers > 0 || $antennas > 0} {
  error "eco_metal: $markers DRC markers and $antennas antenna violations, see $reports"
}
