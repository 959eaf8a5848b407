# =============================================================================
# clock_gates.tcl  Clock gates cloned and placed at their registers
# =============================================================================

# One gate per enable drives up to 259 registers spread across a whole
# region, and the placer put every such gate at the region's west end,
# next to its enable logic. The gated branch then crossed the region and
# the twelve register-file gates shared one branch of the tree. A gate
# whose registers spread over more than clone_span is cloned here: its
# registers are split by recursive bisection of their places, and each
# part gets a copy of the gate, with the same clock, enable and test
# enable, placed at the middle of its registers in the gate's own region.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set clone_span  [expr {36 * $dbu}]
set clone_sinks 128

proc sink_spread {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {sinks} {
  lassign [sink_spread $sinks] spread_x spread_y
  if {max($spread_x, $spread_y) <= $::clone_span && [llength $sinks] <= $::clone_sinks} {
    return [list $sinks]
  }
  set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set report [open build/mxu/place/reports/clock_gates.txt w]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [split_sinks $sinks]
  set group [$gate getGroup]

  set index 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]

    # The first part keeps the original gate
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
      set net   [odb::dbNet_create $block [$gate getName]_part${index}_clock]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {$group ne "NULL"} {
        $group addInst $clone
      }
      incr clones
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    incr index
  }
  puts $report [format "%-46s %4d registers, %d parts" [$gate getName] [llength $sinks] [llength $parts]]
}
close $report
global_connect
puts "clock_gates: [llength $gates] gates, $clones clones"
