# =============================================================================
# scan_enable.tcl  Scan enable tree, one branch per unit region
# =============================================================================

# scan_en reaches 7,096 flop SE pins and every clock gate. Left to repair,
# its buffers landed outside the regions of their loads and the SE pins of
# the register file missed the slew limit after routing. Here each region
# gets a branch of its own, built by recursive bisection of its loads'
# places, and every buffer joins the region of the loads it drives. Cells
# of no region (array, row path and glue) form the datapath branch.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set leaf_fanout   24
set branch_fanout 8
set leaf_cell     BUFx4_ASAP7_75t_L
set branch_cell   BUFx8_ASAP7_75t_L
set root_cell     BUFx12f_ASAP7_75t_L

# Loads as {iterm x y}, split in halves across their longer spread until
# each part holds at most limit loads
proc bisect {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

# One buffer for a part, at the middle of its loads, in the given group
proc drive_part {name master part group} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach load $part {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set x [expr {$sum_x / [llength $part]}]
  set y [expr {$sum_y / [llength $part]}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_out]
  foreach load $part {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return [list [$buffer findITerm A] $x $y]
}

# =============================================================================
# Loads by region
# =============================================================================

set scan_net [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  error "scan_enable: no scan_en net"
}
# Timing-driven placement keeps the buffers its own repair put on scan_en.
# They are taken out, and their loads return to the port's net.
set dead_buffers {}
set dead_nets    {}
set sinks        {}
set frontier     [list $scan_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [string first / [$inst getName]] < 0} {
        lappend dead_buffers $inst
        set output [[$inst findITerm Y] getNet]
        lappend dead_nets $output
        lappend next $output
      } elseif {[regexp {^INV} [[$inst getMaster] getName]] && [string first / [$inst getName]] < 0} {
        error "scan_enable: inverter [$inst getName] on the scan enable tree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $dead_buffers {
  odb::dbInst_destroy $inst
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}
puts "scan_enable: [llength $dead_buffers] placement buffers taken out, [llength $sinks] loads"

set loads_by_region {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set group [[$iterm getInst] getGroup]
  set region [expr {$group eq "NULL" ? "datapath" : [$group getName]}]
  lassign [$iterm getAvgXY] found x y
  dict lappend loads_by_region $region [list $iterm $x $y]
}

# =============================================================================
# Branches
# =============================================================================

set report  [open build/mxu/place/reports/scan_enable.txt w]
set buffers 0
dict for {region loads} $loads_by_region {
  set group [expr {$region eq "datapath" ? "NULL" : [$block findGroup $region]}]
  set level 0
  set limit $leaf_fanout
  set cell  $leaf_cell
  set load_count [llength $loads]
  while {[llength $loads] > $branch_fanout} {
    set inputs {}
    set index  0
    foreach part [bisect $loads $limit] {
      lappend inputs [drive_part scan_enable_${region}_${level}_$index $cell $part $group]
      incr index
      incr buffers
    }
    puts $report [format "%-9s level %d: %4d buffers %s" $region $level $index $cell]
    set loads $inputs
    set limit $branch_fanout
    set cell  $branch_cell
    incr level
  }
  set root [drive_part scan_enable_${region}_root $root_cell $loads $group]
  incr buffers
  [lindex $root 0] connect $scan_net
  puts $report [format "%-9s root: %d loads, %d SE pins" $region [llength $loads] $load_count]
}
close $report
puts "scan_enable: $buffers buffers in [dict size $loads_by_region] branches"
