# =============================================================================
# flavour.tcl  Threshold-voltage swaps on a routed layout
# =============================================================================

# A swap between the L, R and SL flavours of a cell keeps its outline and its
# pins, so the routed wires and their extraction stay valid and no routing
# is redone. The ECO stage swaps before it adds or resizes any cell, and the
# swap stage after it mends what the ECO's new route leaves. Both source
# these procedures after the SDC and the extracted wires are read. The
# caller names itself in the log lines with its stage name.

proc hold_slack {corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}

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

# Worst setup slack at the slow corner of any path through an output of inst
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

# Logic cells of a path's data path, by name. The pins of a path run from
# its endpoint back to the clock port, through the launch register and the
# launch clock's tree, so the walk stops at the launch register or an input
# port, and a pin on a clock net is never taken: a flavour swap there moves
# the register skew that the swap stage trims.
proc data_path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] ne [[$path_end vertex] pin]} {
    error "path pins do not start at the endpoint [get_full_name [[$path_end vertex] pin]]"
  }
  foreach pin [lrange $pins 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      break
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      break
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set cells [$inst getName] $inst
  }
  return $cells
}

# Setup: each round takes the paths under the margin at the slow corner and
# moves every cell on their data path one flavour faster: R to L, or L to
# SL where no R cell is left on the path. Rounds end when setup meets the
# margin or no cell can be moved. Returns the number of swaps.
proc swap_for_setup {stage margin} {
  set swaps 0
  for {set round 1} {$round <= 10 && [setup_slack slow] < $margin} {incr round} {
    set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set moves {}
    foreach path_end $paths {
      set on_path [data_path_cells $path_end]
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
    puts "$stage: setup round $round, [llength $paths] paths under the margin"
    if {[dict size $moves] == 0} {
      break
    }
    dict for {name faster} $moves {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    }
    incr swaps [dict size $moves]
    puts "$stage: setup round $round moved [dict size $moves] cells, [corner_summary slow]"
  }
  return $swaps
}

# Hold: paths under zero hold slack at the fast corner get each logic cell
# on their data path one flavour slower (SL to L, L to R), where the cell's
# worst setup path at the slow corner keeps the reserve. Hold misses of a
# few ps then need no new buffers. Returns the number of swaps.
proc swap_for_hold {stage reserve} {
  set swaps 0
  for {set round 1} {$round <= 6 && [hold_slack fast] < 0} {incr round} {
    set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    # The path list is freed by the next path search, so the cells are
    # collected before their setup paths are searched.
    set candidates {}
    foreach path_end $paths {
      set candidates [dict merge $candidates [data_path_cells $path_end]]
    }
    set path_count [llength $paths]
    set moves {}
    dict for {name inst} $candidates {
      set slower [slower_flavour [$inst getMaster]]
      if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
        continue
      }
      if {[setup_slack_through $inst] < $reserve} {
        continue
      }
      dict set moves $name $slower
    }
    puts "$stage: hold round $round, $path_count paths under zero at the fast corner"
    if {[dict size $moves] == 0} {
      break
    }
    dict for {name slower} $moves {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    }
    incr swaps [dict size $moves]
    puts "$stage: hold round $round moved [dict size $moves] cells, [corner_summary fast]"
  }
  return $swaps
}
