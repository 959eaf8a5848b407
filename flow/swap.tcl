# =============================================================================
# swap.tcl  Setup repair on the routed layout by threshold-voltage swaps only
# =============================================================================

# A swap between the L, R and SL flavours of a cell keeps its outline and its
# pins, so the routed wires and their extraction stay valid, and no routing
# is redone. The stage mends the last few picoseconds of setup and hold that
# the ECO stage leaves.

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
set_backend_rc

set block   [ord::get_db_block]
set out     build/mxu/swap
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

proc step_time {name} {
  puts [format "swap: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

proc hold_slack {corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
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

# Each round takes the paths under the margin at the slow corner and moves
# every cell on their data path one flavour faster: R to L, or L to SL
# where no R cell is left on the path. Rounds end when setup meets the
# margin or no cell can be moved.
proc faster_flavour {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

for {set round 1} {$round <= 10 && [setup_slack slow] < $margin} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set moves {}
  foreach path_end $paths {
    set on_path {}
    foreach pin [[$path_end path] pins] {
      # A port has no instance
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set on_path [$inst getName] $inst
    }
    # R cells first; L cells only on a path with no R cell left
    set flavour_r [dict filter $on_path script {name inst} {string match *_R [[$inst getMaster] getName]}]
    set chosen [expr {[dict size $flavour_r] > 0 ? $flavour_r : $on_path}]
    dict for {name inst} $chosen {
      set faster [faster_flavour [$inst getMaster]]
      if {$faster ne "" && [get_lib_cells -quiet */$faster] ne ""} {
        dict set moves $name $faster
      }
    }
  }
  puts "swap: round $round, [llength $paths] paths under the margin"
  if {[dict size $moves] == 0} {
    break
  }
  dict for {name faster} $moves {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  }
  puts "swap: round $round moved [dict size $moves] cells, [corner_summary slow]"
}
step_time "setup swapped"

# =============================================================================
# Hold by slower flavours
# =============================================================================

# Paths under zero hold slack at the fast corner get each logic cell on
# their data path one flavour slower (SL to L, L to R), where the cell's
# worst setup path at the slow corner keeps hold_setup_reserve. A swap
# needs no routing, so hold misses of a few ps do not need new buffers.
set hold_setup_reserve 25.0

proc slower_flavour {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc setup_slack_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    foreach path_end [find_timing_paths -through $pin -scenes slow -path_delay max] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

set hold_swaps 0
for {set round 1} {$round <= 6 && [hold_slack fast] < 0} {incr round} {
  set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 2000 \
               -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  # The path list is freed by the next path search, so the cells are
  # collected before their setup paths are searched.
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      # The path's pins start in the launch clock's tree, whose cells stay
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set path_count [llength $paths]
  set moves {}
  dict for {name inst} $candidates {
    set slower [slower_flavour [$inst getMaster]]
    if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
      continue
    }
    if {[setup_slack_through $inst] < $hold_setup_reserve} {
      continue
    }
    dict set moves $name $slower
  }
  puts "swap: hold round $round, $path_count paths under zero at the fast corner"
  if {[dict size $moves] == 0} {
    break
  }
  dict for {name slower} $moves {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
  }
  incr hold_swaps [dict size $moves]
  puts "swap: hold round $round moved [dict size $moves] cells, [corner_summary fast]"
}
puts $summary "hold swaps: $hold_swaps cells one flavour slower"
step_time "hold swapped"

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

# A swap to a faster flavour may take hold slack from paths through the
# same cells, and a slower one setup slack: the stage fails if hold got
# worse below zero or setup fell below zero.
if {$hold_after < 0 && $hold_after < $hold_before} {
  close $summary
  error "swaps left hold at $hold_after ps, see $reports/summary.txt"
}
if {[setup_slack slow] < 0} {
  close $summary
  error "swaps left setup at [setup_slack slow] ps, see $reports/summary.txt"
}

write_db $out/mxu.odb
file copy -force $input_spef $out/mxu.spef
file mkdir $reports/extracted
timing_reports $reports/extracted
cell_summary $summary
close $summary
step_time "done"
