# =============================================================================
# backend.tcl  Procedures shared by the tree and route stages
# =============================================================================

# =============================================================================
# Region membership
# =============================================================================

# The unit regions are fences, and cells that belong to no group are pushed
# out of them by the legalizer. A buffer or inverter that repair added
# (named by the resizer, inside or outside a unit's hierarchy) joins the
# region that holds most of its loads. Other cells outside the unit
# hierarchy, clock tree cells and port buffers join the region they were put
# in, so the root buffer, the bank taps and the buffers at the pins stay
# where they were placed, and so do gates cloned by repair.
proc region_of_box {block x y} {
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [lindex [$region getGroups] 0]
    }
  }
  return NULL
}

proc group_of_loads {inst} {
  set votes {}
  set driver_groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set group [[$load getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        } else {
          dict incr votes ""
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getGroup] ne "NULL"} {
        lappend driver_groups [[[$driver getInst] getGroup] getName]
      }
    }
  }
  set best ""
  set best_count 0
  dict for {name count} $votes {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best_count == 0 && [llength $driver_groups]} {
    set best [lindex $driver_groups 0]
  }
  return $best
}

# The bank box that a cell of the given size at x y would overlap, with
# the bank's pin face, which holds no rows, or NULL
proc bank_under {block x y width height} {
  if {![info exists ::bank_boxes]} {
    set ::bank_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::bank_boxes [$inst getBBox]
      }
    }
  }
  set face [expr {round(4.32 * [$block getDefUnits])}]
  foreach box $::bank_boxes {
    if {$x + $width > [$box xMin] - $face && $x < [$box xMax] + $face &&
        $y + $height > [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return NULL
}

# A cell that joins a region from outside is moved to the nearest point
# of the region, within the legalizer's reach. The register file region
# reaches over bank 3, so a point on the bank moves to the bank's top edge.
proc move_into_region {inst group} {
  set block  [ord::get_db_block]
  set box    [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  set bank  [bank_under $block $new_x $new_y $width $height]
  if {$bank ne "NULL"} {
    set new_y [$bank yMax]
  }
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
  }
}

# A repair buffer that joins no region but lies in one is moved to the
# nearest point that lies in no region and on no bank, searched on rings
# of growing radius.
proc move_out_of_regions {block inst} {
  lassign [$inst getLocation] x y
  set dbu    [$block getDefUnits]
  set core   [$block getCoreArea]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[region_of_box $block $x $y] eq "NULL" &&
      [region_of_box $block [expr {$x + $width - 1}] [expr {$y + $height - 1}]] eq "NULL"} {
    return
  }
  for {set radius 1} {$radius <= 80} {incr radius} {
    set step [expr {$radius * $dbu}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set new_x [expr {min(max($x + $dx * $step, [$core xMin]), [$core xMax] - $width)}]
      set new_y [expr {min(max($y + $dy * $step, [$core yMin]), [$core yMax] - $height)}]
      if {[region_of_box $block $new_x $new_y] ne "NULL"} continue
      if {[region_of_box $block [expr {$new_x + $width - 1}] [expr {$new_y + $height - 1}]] ne "NULL"} continue
      if {[bank_under $block $new_x $new_y $width $height] ne "NULL"} continue
      $inst setLocation $new_x $new_y
      return
    }
  }
  puts "no free point within 80 um of [$inst getName]"
}

# A chain of new buffers joins from its loads backwards, so the pass is
# repeated until no cell joins.
proc join_regions {} {
  set block  [ord::get_db_block]
  set counts {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set joined [join_pass $block counts]
    if {$joined == 0} break
  }
  dict for {name count} $counts {
    puts "$count new cells join region $name"
  }
}

proc join_pass {block counts_name} {
  upvar $counts_name counts
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set leaf [lindex [split [$inst getName] /] end]
    set made_by_repair [regexp {^(place|rebuffer|split|wire|hold|input|output|clone|max_cap|max_length|load_slew)[0-9]+$} $leaf]
    set master [[$inst getMaster] getName]
    set by_place [expr {!$made_by_repair || ![regexp {^(BUF|INV|HB)} $master]}]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
      if {[llength [$net getBTerms]]} {
        set by_place 1
      }
    }
    if {!$made_by_repair && !$clock_cell && [string first / [$inst getName]] >= 0} continue
    if {$clock_cell} {
      set by_place 1
    }
    if {$by_place} {
      lassign [$inst getLocation] x y
      set group [region_of_box $block $x $y]
    } else {
      set name  [group_of_loads $inst]
      set group [expr {$name eq "" ? "NULL" : [$block findGroup $name]}]

      # With its loads in no region, a buffer that lies in its driver's
      # region stays there
      if {$group eq "NULL"} {
        lassign [$inst getLocation] x y
        set here [region_of_box $block $x $y]
        set input [$inst findITerm A]
        if {$here ne "NULL" && $input ne "NULL" && [$input getNet] ne "NULL"} {
          set driver [[$input getNet] getFirstOutput]
          if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $here} {
            set group $here
          }
        }
      }
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      dict incr counts [$group getName]
      incr joined
      move_into_region $inst $group
    } elseif {!$by_place} {
      move_out_of_regions $block $inst
    }
  }
  return $joined
}

# =============================================================================
# Wire estimates
# =============================================================================

# The platform's layer and signal wire values, with the capacitance
# multiplied by factor. Via resistance is kept. Returns the layers' own
# values, from which the clock wire is set.
proc read_scaled_rc {file factor} {
  set layers  {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      dict set layers $layer [list -resistance $resistance -capacitance $capacitance]
    } elseif {[regexp {^\s*set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } elseif {[regexp {^\s*set_layer_rc -via} $line]} {
      {*}$line
    }
  }
  close $channel
  return $layers
}

# On the first routed layout, extraction read 15% more wire capacitance
# than the platform's estimates over all nets, and 25 to 30% more on the
# long read select nets of the register file, which then missed setup by
# 100 ps and the 320 ps slew limit. Signal wires are estimated with 1.25
# times the platform's capacitance. The tree's extracted latency and skew
# came within 6 ps of the estimate, so clock wires keep M5's own values
# (19 ohm/um, against the platform's clock estimate of 51).
proc set_backend_rc {} {
  set layer_rc [read_scaled_rc $::platform_dir/setRC.tcl 1.25]
  set_wire_rc -clock {*}[dict get $layer_rc M5]
}

# =============================================================================
# Timing figures
# =============================================================================

proc corner_summary {corner} {
  set scene [sta::find_scene $corner]
  return [format "%-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

proc setup_slack {corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
}

# Path reports, skew and latency at both corners
proc timing_reports {directory} {
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -format full_clock_expanded > $directory/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -format full_clock_expanded > $directory/hold_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack -format end > $directory/setup_endpoints_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack -format end > $directory/hold_endpoints_$corner.rpt
    report_clock_skew -setup -scenes $corner > $directory/skew_$corner.rpt
    report_clock_skew -hold  -scenes $corner >> $directory/skew_$corner.rpt
    report_clock_latency -scenes $corner > $directory/latency_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
  report_checks -scenes slow -path_delay max -to [get_pins u_bank*/u_ram/*] -format full_clock_expanded \
    > $directory/banks_setup_slow.rpt
  report_checks -scenes fast -path_delay min -to [get_pins u_bank*/u_ram/*] -format full_clock_expanded \
    > $directory/banks_hold_fast.rpt
}

# Mean, earliest and latest arrival of each clock at its registers, by the
# measure that the port budgets use, the banks' lead on the clk mean, and
# the largest clock slew at a register
proc clock_summary {channel} {
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set values {}
      dict for {pin corners} $pins {
        lappend values [dict get $corners $corner]
      }
      puts $channel [format "%-7s %-5s mean arrival %6.1f ps, earliest %6.1f ps, latest %6.1f ps, skew %5.1f ps, %d registers" \
        $clock $corner [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}] \
        [llength $values]]
    }
  }

  lassign [::clock_arrival::measure clk] name pins means
  foreach pin [get_pins u_bank*/u_ram/clk] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner arrival} [dict get $arrivals clk] {
      puts $channel [format "%-18s %-5s clock arrival %6.1f ps, %5.1f ps ahead of the clk mean" \
        [get_full_name $pin] $corner [expr {$arrival * 1e12}] \
        [expr {([dict get $means $corner] - $arrival) * 1e12}]]
    }
  }

  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "largest clock slew at a register %.1f ps (slow corner, %s)" $worst $worst_pin]
}

# Cell count and area without taps and fill, tree and hold buffers, SLVT
# share, and utilization of cells, taps and banks over the core
proc cell_summary {channel} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells 0
  set area  0.0
  set used  0.0
  set slvt  0
  set tree  0
  set hold  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr tree
      }
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts $channel [format "cells %d without taps, %.1f um2, %d on clock nets, %d hold buffers, SLVT %.1f%%" \
    $cells $area $tree $hold [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "utilization %.1f%% of %.1f um2 (cells, taps and banks)" \
    [expr {100 * $used / $core_area}] $core_area]
}
