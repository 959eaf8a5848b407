# =============================================================================
# swap.tcl  Timing and skew repair by threshold-voltage swaps only
# =============================================================================

# A swap between the L, R and SL flavours of a cell keeps its outline and its
# pins, so the routed wires and their extraction stay valid, and no routing
# is redone. The stage mends the last few picoseconds of setup and hold that
# the ECO stage leaves, and the register skew over the budget.

# INPUT_ODB and INPUT_SPEF read copies while the ECO stage is being redone
set input_odb  build/mxu/eco/mxu.odb
set input_spef build/mxu/eco/mxu.spef
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb  $::env(INPUT_ODB)
  set input_spef $::env(INPUT_SPEF)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl

# The SDC follows the extracted wires: its port budgets refer to the
# register whose clock arrival is nearest the mean, and that register is
# chosen from the arrivals known when the SDC is read. Read before the
# wires, as the ECO stage does, it chose one 46 ps earlier than sign-off's
# for the op_* inputs (run r08).
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
source flow/backend.tcl
source flow/flavour.tcl
set_backend_rc

set block   [ord::get_db_block]
set out     build/mxu/swap
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

proc step_time {name} {
  puts [format "swap: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# On the layout of run r08 this stage read -1.4 ps of setup where sign-off
# read -1.8 ps, so it repairs to a margin of 5 ps.
set margin 5.0

foreach corner {slow fast} {
  puts $summary "before swaps: [corner_summary $corner]"
  puts "swap: before swaps: [corner_summary $corner]"
}
set hold_before [expr {min([hold_slack slow], [hold_slack fast])}]

# Cells and their masters before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# =============================================================================
# Register skew by clock buffer flavours
# =============================================================================

# Late arrival of the rising edge at each clk register's clock pin at SS, in
# ps, as make check-clock measures it, with the banks left out
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
    set vertex [lindex [$pin vertices] 0]
    set edges [::clock_arrival::edges $vertex rise max]
    if {[dict exists $edges {clk slow rise}]} {
      dict set found $pin [expr {[dict get $edges {clk slow rise}] * 1e12}]
    }
  }
  return $found
}

proc arrival_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Cells on the clock path of a pin, from the driver of its net upwards,
# as far as the first cell that is no buffer
proc clock_path_cells {pin levels} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < $levels} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $iterm eq "NULL"} break
  }
  return $cells
}

proc swap_all {moves side} {
  dict for {name flavours} $moves {
    replace_cell $name [dict get $flavours $side]
  }
}

# The specification budgets 40 ps of skew over the clk registers at SS. Past
# it, each round takes the pins that lie within the excess of the earliest
# or the latest arrival, and moves the nearest cell on each pin's clock path
# that still has a flavour left: slower for an early pin, faster for a late
# one. A round that does not lower the skew is taken back, and its cells are
# not tried again. On run r15's ECO layout two rounds took the skew from
# 60.2 to 35.6 ps with 289 swaps, 257 of them to R, for 0.8 ps of setup.
set skew_budget 40.0

# SKEW_BUDGET sets a tighter budget, to see the end check of the stage fail
if {[info exists ::env(SKEW_BUDGET)]} {
  set skew_budget $::env(SKEW_BUDGET)
}
set skew_swaps  0
set tried       {}
set arrivals    [register_arrivals]
set skew        [arrival_spread $arrivals]
puts $summary [format "register skew before swaps: %.1f ps at SS" $skew]
for {set round 1} {$round <= 30 && $skew > $skew_budget} {incr round} {
  set values [dict values $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late   [tcl::mathfunc::max {*}$values]
  set early  [tcl::mathfunc::min {*}$values]
  set excess [expr {$skew - $skew_budget}]
  set moves  {}
  set directions {}
  dict for {pin arrival} $arrivals {
    if {$arrival > $early + $excess && $arrival < $late - $excess} continue
    set direction [expr {$arrival < $mean ? "slower" : "faster"}]
    foreach inst [clock_path_cells $pin 3] {
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      if {[dict exists $directions $name]} {
        # A cell above early and late pins alike is left alone
        if {[dict get $directions $name] ne $direction} {
          dict set tried $name 1
          dict unset moves $name
        }
        break
      }
      set target [${direction}_flavour [$inst getMaster]]
      if {$target eq ""} continue
      dict set directions $name $direction
      dict set moves $name [dict create before [[$inst getMaster] getName] after $target]
      break
    }
  }
  if {[dict size $moves] == 0} {
    puts $summary "register skew: no cell on the clock paths of the earliest or latest pins has a flavour left"
    break
  }
  swap_all $moves after
  set new_arrivals [register_arrivals]
  set new_skew     [arrival_spread $new_arrivals]
  foreach name [dict keys $moves] {
    dict set tried $name 1
  }
  if {$new_skew >= $skew} {
    swap_all $moves before
    puts $summary [format "register skew: round %d, %d cells kept %.1f ps, taken back" $round [dict size $moves] $new_skew]
    set arrivals [register_arrivals]
    continue
  }
  dict for {name flavours} $moves {
    puts $summary "register skew: round $round, $name [dict get $flavours before] to [dict get $flavours after]"
  }
  puts $summary [format "register skew: round %d, %d cells, %.1f to %.1f ps" $round [dict size $moves] $skew $new_skew]
  set arrivals $new_arrivals
  set skew     $new_skew
  incr skew_swaps [dict size $moves]
}
puts $summary [format "register skew swaps: %d cells, skew %.1f ps at SS" $skew_swaps $skew]
puts [format "swap: register skew %.1f ps at SS after %d swaps" $skew $skew_swaps]
step_time "skew swapped"

set setup_swaps [swap_for_setup swap $margin]
puts $summary "setup swaps: $setup_swaps cells one flavour faster"
step_time "setup swapped"

# =============================================================================
# Hold by slower flavours
# =============================================================================

# A cell slowed for hold keeps this much setup slack at the slow corner
set hold_setup_reserve 25.0
set hold_swaps [swap_for_hold swap $hold_setup_reserve]
puts $summary "hold swaps: $hold_swaps cells one flavour slower"
step_time "hold swapped"

# =============================================================================
# Clock slew by faster flavours
# =============================================================================

# Sign-off holds the slew at every clock pin to 60 ps at the typical corner,
# which the flow does not load. At SS the slew of a register clock pin read
# 1.31 times its typical figure in run r15 (spare_opreg_5_flop/CLK, 80.8 ps
# against 61.6 ps), so a pin over 70 ps at SS gets its driver one flavour
# faster. In run r15 that took the pin from 80.8 to 72.8 ps at SS.
set clock_slew_limit 70.0
set clock_swaps 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst   [$driver getInst]
  set faster [faster_flavour [$inst getMaster]]
  if {![string match BUF* [[$inst getMaster] getName]] || $faster eq ""} {
    puts "swap: clock pin [get_full_name $pin] at [format %.1f $slew] ps has no faster driver flavour"
    continue
  }
  replace_cell [$inst getName] $faster
  incr clock_swaps
  puts $summary [format "clock slew: %s %.1f to %.1f ps at SS, driver %s to %s" [get_full_name $pin] \
    $slew [get_property $pin slew_max] [$inst getName] $faster]
}
puts $summary "clock slew swaps: $clock_swaps drivers one flavour faster"
step_time "clock slew swapped"

# =============================================================================
# Checks: only swaps, with the same outline and pins
# =============================================================================

proc box_of {mterm} {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the repair added cell $name, which would need routing"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  # Same cell in another flavour: the name differs only in its suffix
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_base
  if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$name changed from [$old getName] to [$new getName], not a flavour swap"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [box_of $mterm] ne [box_of $other]} {
      error "$name: pin [$mterm getName] differs between [$old getName] and [$new getName]"
    }
  }
  puts $summary "swapped $name: [$old getName] to [$new getName]"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the repair removed cells"
}
puts $summary "$swapped cells swapped"
puts "swap: $swapped cells swapped"

foreach corner {slow fast} {
  puts $summary "after swaps: [corner_summary $corner]"
  puts "swap: after swaps: [corner_summary $corner]"
}
set hold_after [expr {min([hold_slack slow], [hold_slack fast])}]

# The hold and clock slew swaps above can also change clock buffers, so
# the skew is measured again after every swap.
set final_skew [arrival_spread [register_arrivals]]
puts $summary [format "register skew after all swaps: %.1f ps at SS, budget %.1f ps" $final_skew $skew_budget]
puts [format "swap: register skew after all swaps %.1f ps at SS" $final_skew]

# A swap to a faster flavour may take hold slack from paths through the
# same cells, and a slower one setup slack: the stage fails if hold got
# worse below zero, setup fell below zero or the skew is over the budget,
# and names every one of these that holds.
set faults {}
if {$hold_after < 0 && $hold_after < $hold_before} {
  lappend faults "hold at $hold_after ps"
}
if {[setup_slack slow] < 0} {
  lappend faults "setup at [setup_slack slow] ps"
}
if {$final_skew > $skew_budget} {
  lappend faults [format "register skew at %.1f ps, over the %.1f ps budget" $final_skew $skew_budget]
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts $summary "swaps left $fault"
  }
  close $summary
  error "swaps left [join $faults {, }], see $reports/summary.txt"
}

write_db $out/mxu.odb
file copy -force $input_spef $out/mxu.spef
file mkdir $reports/extracted
timing_reports $reports/extracted
cell_summary $summary
close $summary
step_time "done"
