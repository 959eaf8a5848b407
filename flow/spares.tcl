# =============================================================================
# spares.tcl  Spare cells for metal-only changes
# =============================================================================

# Groups of spare cells, about 1% of the cell area, spread over each unit
# region in proportion to its logic. A group holds one cell of each kind
# below and a tie cell that holds every input low. The names
# spare_REGION_INDEX_KIND let an ECO script find them. The flop's clock is
# on clk, so the tree builder takes it as a sink and a later change needs
# no clock wire. Spares are dont_touch, except the flop, which the tree
# builder must be free to buffer.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set spare_kinds {
  flop SDFHx1_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  aoi  AOI22x1_ASAP7_75t_L
  oai  OAI22x1_ASAP7_75t_L
  inv  INVx2_ASAP7_75t_L
  buf  BUFx4_ASAP7_75t_L
}
set tie_cell      TIELOx1_ASAP7_75t_L
set spare_share   0.01

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# =============================================================================
# Logic area by region
# =============================================================================

set group_area [master_area $tie_cell]
dict for {kind master} $spare_kinds {
  set group_area [expr {$group_area + [master_area $master]}]
}

set region_area {}
set total_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set group  [$inst getGroup]
  set region [expr {$group eq "NULL" ? "datapath" : [$group getName]}]
  set area   [master_area [$master getName]]
  if {![dict exists $region_area $region]} {
    dict set region_area $region 0.0
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  set total_area [expr {$total_area + $area}]
}

# The datapath branch has no fence. Its spares go over the channel between
# the bank columns, below the register file region.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set channel_x1 0
set channel_x2 [[$block getCoreArea] xMax]
foreach box $banks {
  if {[$box xMin] == [[$block getCoreArea] xMin]} {
    set channel_x1 [expr {max($channel_x1, [$box xMax] + round(4.32 * $dbu))}]
  } else {
    set channel_x2 [expr {min($channel_x2, [$box xMin] - round(4.32 * $dbu))}]
  }
}
set channel_y1 [[$block getCoreArea] yMin]
set channel_y2 [[lindex [[$block findRegion opreg] getBoundaries] 0] yMin]

# =============================================================================
# Groups
# =============================================================================

set groups_total [expr {int(ceil($spare_share * $total_area / $group_area))}]
set report [open build/mxu/place/reports/spares.txt w]
puts $report [format "cell area %.1f um2, spare group %.3f um2, %d groups" $total_area $group_area $groups_total]

set clock_net [$block findNet clk]
set created 0
dict for {region area} $region_area {
  set count [expr {max(1, round($groups_total * $area / $total_area))}]
  if {$region eq "datapath"} {
    set group "NULL"
    set x1 $channel_x1
    set y1 $channel_y1
    set x2 $channel_x2
    set y2 $channel_y2
  } else {
    set group [$block findGroup $region]
    set box   [lindex [[$block findRegion $region] getBoundaries] 0]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
  }

  # Groups on a grid over the region, each at the middle of its cell
  set columns [expr {max(1, int(ceil(sqrt($count * double($x2 - $x1) / ($y2 - $y1)))))}]
  set rows    [expr {int(ceil(double($count) / $columns))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns}]
    set y [expr {$y1 + ($index / $columns + 0.5) * ($y2 - $y1) / $rows}]
    set prefix spare_${region}_$index

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]

    dict for {kind master} $spare_kinds {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
    $low setDoNotTouch 1

    # global_connect leaves dont_touch cells alone, so supplies come first
    set offset 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
          POWER  { $iterm connect [$block findNet VDD] }
          GROUND { $iterm connect [$block findNet VSS] }
        }
      }
      $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr created
    }
  }
  puts $report [format "%-9s logic %8.1f um2, %3d groups" $region $area $count]
}
close $report
global_connect
puts "spares: $created cells in $groups_total groups"
