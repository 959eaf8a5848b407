# =============================================================================
# hold_buffers.tcl  Hold buffers by path, clock gate and skew
# =============================================================================

# Inputs and overrides
set input_odb   build/mxu/final/mxu.odb
set input_spef  build/mxu/swap/mxu.spef
set report_file build/mxu/hold_buffers/hold_buffers.rpt
set threads     4
foreach {variable name} {input_odb DB input_spef SPEF report_file REPORT threads THREADS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
foreach file [list $input_odb $input_spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file delete -force $report_file
set start [clock seconds]

# Database, libraries and extracted wires
read_db $input_odb
source flow/setup.tcl
set_thread_count $threads

foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]

# Timing update
sta::worst_slack_cmd min

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Netlist tracing
# =============================================================================

# Cell helpers
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_pin_of {inst} {
  foreach iterm [signal_pins $inst INPUT] {
    if {[$iterm getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# Register inputs, bank inputs and output ports reached from a net, through
# buffers and any other logic
proc endpoints_of {net} {
  set found    {}
  set visited  {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found [list pin $iterm]
          continue
        }
        foreach output [signal_pins $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Launching register or input port behind a net. Buffers and inverters are
# followed in the netlist. Behind a cell of several inputs, the start of
# the earliest arriving path is taken, which is the launch that sets hold.
proc launch_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list register $inst]
    }
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      if {$net eq "NULL"} {
        return {}
      }
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/[[$driver getMTerm] getName]] vertices] 0]
    set path   [sta::vertex_worst_arrival_path $vertex min]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    set start_pin [[$path start_path] pin]
    if {[$start_pin is_top_level_port]} {
      return [list port [get_full_name $start_pin]]
    }
    return [list register [sta::sta_to_db_inst [$start_pin instance]]]
  }
}

# Clock gate whose GCLK reaches a clock pin through buffers, or "ungated"
set gate_cache {}
proc gate_of {clock_iterm} {
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} {
    error "[[$clock_iterm getInst] getName] has no clock net"
  }
  if {[dict exists $::gate_cache $net]} {
    return [dict get $::gate_cache $net]
  }
  set gate  ungated
  set above $net
  while {[set driver [$above getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [string map {\\ ""} [$inst getName]]
      break
    }
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] != 1} {
      error "clock of [[$clock_iterm getInst] getName] passes [$inst getName], neither a buffer nor a clock gate"
    }
    set above [[lindex $inputs 0] getNet]
  }
  dict set ::gate_cache $net $gate
  return $gate
}

# Fast-corner clock arrival of a register in ps, by clock
set arrival_cache {}
proc arrivals_of {register} {
  if {[dict exists $::arrival_cache $register]} {
    return [dict get $::arrival_cache $register]
  }
  set clock_iterm [clock_pin_of $register]
  set pin [sta::find_pin [$register getName]/[[$clock_iterm getMTerm] getName]]
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners fast]} {
      dict set arrivals $clock [expr {[dict get $corners fast] * 1e12}]
    }
  }
  dict set ::arrival_cache $register $arrivals
  return $arrivals
}

# Capture minus launch arrival on the first clock the two share, or ""
proc skew_of {launch capture} {
  set launch_arrivals  [arrivals_of $launch]
  set capture_arrivals [arrivals_of $capture]
  foreach clock [lsort [dict keys $capture_arrivals]] {
    if {[dict exists $launch_arrivals $clock]} {
      return [expr {[dict get $capture_arrivals $clock] - [dict get $launch_arrivals $clock]}]
    }
  }
  return ""
}

# =============================================================================
# Classification
# =============================================================================

# Hold buffers, flops and cell area
set flops     0
set cell_area 0.0
set holds     {}
set misnamed  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
    incr flops
  }
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* $name] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  if {![string match hold* [$inst getName]]} continue
  if {[regexp {^(BUF|HB)} $name]} {
    lappend holds $inst
  } else {
    lappend misnamed "[$inst getName] ($name)"
  }
}

set records   {}
set failures  {}
set endpoints {}
foreach inst $holds {
  set name   [$inst getName]
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} {
    lappend failures "$name: [[$inst getMaster] getName] has no A or Y pin"
    continue
  }

  # Endpoints
  set reached {}
  if {[$output getNet] ne "NULL"} {
    set reached [endpoints_of [$output getNet]]
  }
  if {![llength $reached]} {
    lappend failures "$name: its output reaches no register, bank or output port"
    continue
  }

  # Launch
  set launch {}
  if {[$input getNet] ne "NULL"} {
    set launch [launch_of [$input getNet]]
  }
  if {![llength $launch]} {
    lappend failures "$name: its input is driven by no register or input port"
    continue
  }
  lassign $launch launch_kind launch_object

  # Of several endpoints, the one of largest skew is kept, because it sets
  # the delay that the buffer has to add.
  set capture      {}
  set capture_skew ""
  foreach endpoint $reached {
    lassign $endpoint kind object
    set skew ""
    if {$kind eq "pin" && $launch_kind eq "register"} {
      set skew [skew_of $launch_object [$object getInst]]
    }
    if {![llength $capture] || ($skew ne "" && ($capture_skew eq "" || $skew > $capture_skew))} {
      set capture      $endpoint
      set capture_skew $skew
    }
  }
  lassign $capture kind object

  # Capture gate and endpoint pin
  if {$kind eq "pin"} {
    set register [$object getInst]
    set master       [[$register getMaster] getName]
    set pin          [[$object getMTerm] getName]
    set endpoint     "[$register getName]/$pin"
    set capture_gate [gate_of [clock_pin_of $register]]
    if {[[$register getMaster] isBlock]} {
      set pin_kind "bank input"
    } elseif {[string match ICG* $master]} {
      set pin_kind "clock gate enable"
    } elseif {$pin in {SI D SE}} {
      set pin_kind "flop $pin"
    } else {
      set pin_kind "flop, other pin"
    }
  } else {
    set master       port
    set pin          ""
    set endpoint     [$object getName]
    set capture_gate port
    set pin_kind     "output port"
  }
  dict incr endpoints $endpoint

  # Path class
  if {$launch_kind eq "port"} {
    set class port
  } elseif {[string match SDFH* $master] && $pin eq "SI"} {
    set class shift
  } elseif {$kind eq "pin" && ![string match ICG* $master]} {
    set class functional
  } else {
    set class other
  }

  # Gate relation
  if {$launch_kind eq "port"} {
    set launch_gate port
    set relation    "from an input port"
  } else {
    set launch_gate [gate_of [clock_pin_of $launch_object]]
    if {$capture_gate eq "port"} {
      set relation "to an output port"
    } elseif {$launch_gate eq "ungated" && $capture_gate eq "ungated"} {
      set relation "ungated at both ends"
    } elseif {$launch_gate eq $capture_gate} {
      set relation "same gate"
    } else {
      set relation "cross gate"
    }
  }

  lappend records [dict create \
    name         $name \
    area         [area_of $inst] \
    master       [[$inst getMaster] getName] \
    class        $class \
    pin_kind     $pin_kind \
    launch       $launch_kind \
    relation     $relation \
    launch_gate  $launch_gate \
    capture_gate $capture_gate \
    skew         $capture_skew \
    fanout       [llength $reached]]
}

# =============================================================================
# Report
# =============================================================================

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc report_line {{text ""}} {
  puts $::report $text
  puts $text
}

# Count, area and mean skew of a list of records
proc summary {group} {
  set area  0.0
  set skews {}
  foreach record $group {
    set area [expr {$area + [dict get $record area]}]
    if {[dict get $record skew] ne ""} {
      lappend skews [dict get $record skew]
    }
  }
  set mean [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]
  return [list [llength $group] $area $mean]
}

proc group_by {key} {
  set groups {}
  foreach record $::records {
    dict lappend groups [dict get $record $key] $record
  }
  return $groups
}

report_line "hold buffers of $input_odb"
report_line "wires from $input_spef, SDC flow/mxu_flow.sdc"
report_line "skew: capture minus launch clock arrival at the fast corner, midway between early and late, in ps"
report_line ""

# Totals
set count [llength $holds]
set area  0.0
foreach inst $holds {
  set area [expr {$area + [area_of $inst]}]
}
report_line "totals"
report_line [format "  %-34s %10d" "hold buffers" $count]
report_line [format "  %-34s %10d" "traced and classified" [llength $records]]
report_line [format "  %-34s %10.2f um2, %.2f%% of %.1f um2 of cells" "area" $area \
  [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}] $cell_area]
report_line [format "  %-34s %10d" "flops" $flops]
if {$flops > 0} {
  report_line [format "  %-34s %10.1f buffers, %.2f um2" "per 1,000 flops" \
    [expr {1000.0 * $count / $flops}] [expr {1000.0 * $area / $flops}]]
}
report_line [format "  %-34s %10d" "endpoints with hold buffers" [dict size $endpoints]]
if {[dict size $endpoints]} {
  set chains [lsort -integer [dict values $endpoints]]
  report_line [format "  %-34s %10.2f, longest %d" "buffers per endpoint" \
    [expr {double($count) / [dict size $endpoints]}] [lindex $chains end]]
}
set shared 0
foreach record $records {
  if {[dict get $record fanout] > 1} {
    incr shared
  }
}
report_line [format "  %-34s %10d" "buffers reaching several endpoints" $shared]
dict for {master group} [group_by master] {
  report_line [format "  %-34s %10d" $master [llength $group]]
}
report_line ""

# Path class
report_line "path class (launch from a port first, then by endpoint pin)"
report_line [format "  %-22s %8s %12s %12s" class buffers "area um2" "mean skew"]
set classes [group_by class]
foreach class {shift functional port other} {
  set group [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  lassign [summary $group] count area mean
  report_line [format "  %-22s %8d %12.2f %12s" $class $count $area $mean]
}
report_line ""

# Endpoint pin
report_line "endpoint pin, of several the one of largest skew"
report_line [format "  %-22s %8s %12s %12s" pin "from flops" "from ports" "area um2"]
set pin_kinds [group_by pin_kind]
foreach pin_kind {"flop SI" "flop D" "flop SE" "flop, other pin" "bank input" "clock gate enable" "output port"} {
  set group [expr {[dict exists $pin_kinds $pin_kind] ? [dict get $pin_kinds $pin_kind] : {}}]
  set from_ports 0
  foreach record $group {
    if {[dict get $record launch] eq "port"} {
      incr from_ports
    }
  }
  lassign [summary $group] count area mean
  report_line [format "  %-22s %8d %12d %12.2f" $pin_kind [expr {$count - $from_ports}] $from_ports $area]
}
report_line ""

# Clock gate relation
report_line "clock gate of launch and capture"
report_line [format "  %-22s %8s %12s %12s" relation buffers "area um2" "mean skew"]
set relations [group_by relation]
foreach relation {"same gate" "cross gate" "ungated at both ends" "from an input port" "to an output port"} {
  set group [expr {[dict exists $relations $relation] ? [dict get $relations $relation] : {}}]
  lassign [summary $group] count area mean
  report_line [format "  %-22s %8d %12.2f %12s" $relation $count $area $mean]
}
report_line ""

# =============================================================================
# Skew histogram
# =============================================================================

set bins {}
set no_skew 0
foreach record $records {
  set skew [dict get $record skew]
  if {$skew eq ""} {
    incr no_skew
    continue
  }
  set bin [expr {int(floor($skew / 10.0)) * 10}]
  dict incr bins [list $bin [dict get $record class]]
  dict incr bins [list $bin all]
}
set bin_values [lsort -unique -integer [lmap key [dict keys $bins] {lindex $key 0}]]

report_line "skew histogram, 10 ps bins"
report_line [format "  %-16s %8s %10s %8s %8s" "skew ps" shift functional other all]
if {[llength $bin_values]} {
  set largest 0
  foreach bin $bin_values {
    set largest [expr {max($largest, [dict get $bins [list $bin all]])}]
  }
  for {set bin [lindex $bin_values 0]} {$bin <= [lindex $bin_values end]} {incr bin 10} {
    set counts {}
    foreach class {shift functional other all} {
      lappend counts [expr {[dict exists $bins [list $bin $class]] ? [dict get $bins [list $bin $class]] : 0}]
    }
    set bar [string repeat # [expr {int(ceil(50.0 * [lindex $counts end] / $largest))}]]
    report_line [format "  %-16s %8d %10d %8d %8d  %s" [format "%4d to %4d" $bin [expr {$bin + 10}]] {*}$counts $bar]
  }
}
report_line [format "  %-16s %37d" "no skew (ports)" $no_skew]
report_line ""

# =============================================================================
# Gate pairs
# =============================================================================

set pairs {}
foreach record $records {
  dict lappend pairs "[dict get $record launch_gate] -> [dict get $record capture_gate]" $record
}
set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 \
  [lmap {pair group} $pairs {list $pair [llength $group]}]]]

set shown [lrange $ranked 0 14]
set width 4
foreach entry $shown {
  set width [expr {max($width, [string length [lindex $entry 0]])}]
}
report_line "gate pairs by buffer count, launch gate -> capture gate, 15 of [dict size $pairs]"
report_line [format "  %-*s %8s %12s" $width pair buffers "mean skew"]
foreach entry $shown {
  set pair [lindex $entry 0]
  lassign [summary [dict get $pairs $pair]] count area mean
  report_line [format "  %-*s %8d %12s" $width $pair $count $mean]
}

# Buffers not traced
if {[llength $misnamed] || [llength $failures]} {
  report_line ""
  report_line "not traced"
  foreach entry $misnamed {
    report_line "  $entry is named as a hold buffer but is no buffer"
  }
  foreach entry $failures {
    report_line "  $entry"
  }
}
close $report

puts [format "hold_buffers: %d buffers in %d s, report %s" [llength $records] \
  [expr {[clock seconds] - $start}] $report_file]

if {[llength $misnamed] || [llength $failures]} {
  puts stderr "hold_buffers: [expr {[llength $misnamed] + [llength $failures]}] hold buffers not traced, see $report_file"
  exit 1
}
