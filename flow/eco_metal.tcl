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

  # Spares are dont_touch so that no repair moves or sizes them, and a
  # dont_touch cell's pins cannot be moved (ODB-0370)
  $best setDoNotTouch 0
  return $best
}

# A pin moves from its net, a spare's tie net included, to another
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # A spare's tie net is dont_touch, which stops the disconnect
    # (ODB-0372), so it is lifted for that step only
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

# =============================================================================
# Change
# =============================================================================

set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

source $::env(ECO_PATCH)

# The change may rewire cells, never add or remove one
if {[llength [$block getInsts]] != $cells_before} {
  error "eco_metal: $::env(ECO_PATCH) added or removed cells"
}

set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
record "[file tail $::env(ECO_PATCH)] changed [llength $changed] nets: $changed"

# =============================================================================
# Route of the changed nets
# =============================================================================

# Every other signal net keeps its wires exactly. A plain detailed route of
# the block with only these nets unrouted stopped with DRT-1231 on pins of
# untouched nets (ECO runbook, section 1.3).
source flow/eco_route.tcl
eco_route $changed $reports/route
step_time "routed"

set released {}
if {[file exists $reports/route/released_nets.txt]} {
  set channel  [open $reports/route/released_nets.txt]
  set released [split [string trim [read $channel]] \n]
  close $channel
}
record "[llength $released] unchanged nets routed again with them: $released"
set channel [open $reports/changed_nets.txt w]
puts $channel [join [concat $changed $released] \n]
close $channel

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

if {$antennas > 0} {
  error "eco_metal: $antennas antenna violations, see $reports"
}
