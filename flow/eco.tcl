# =============================================================================
# eco.tcl  Timing repair on the routed layout's extracted wires
# =============================================================================

# INPUT_ODB and INPUT_SPEF read copies while the route stage is being redone
set input_odb  build/mxu/route/mxu.odb
set input_spef build/mxu/route/mxu.spef
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb  $::env(INPUT_ODB)
  set input_spef $::env(INPUT_SPEF)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl

# The extracted wires come before the SDC: its port budgets refer to the
# register whose clock arrival is nearest the mean, and that register is
# chosen from the arrivals known when the SDC is read. In the other order
# the r08 input read FF hold -21.4 ps where sign-off read -5.0 ps, and the
# repair added 1,416 hold buffers where 63 served.
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

source flow/backend.tcl
source flow/flavour.tcl
set_backend_rc
source flow/layers.tcl
set_layer_adjustments

set block   [ord::get_db_block]
set out     build/mxu/eco
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

proc step_time {name} {
  puts [format "eco: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Slew and capacitance misses over both corners. Neither Liberty nor the
# SDC limits fanout.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Each net's pins with their instances' masters and places. A net whose
# entry changes in the repair loses its wires and is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# =============================================================================
# Extracted timing before repair
# =============================================================================

foreach corner {slow fast} {
  puts $summary "routed, extracted:     [corner_summary $corner]"
  puts "eco: routed, extracted: [corner_summary $corner]"
}
set misses [electrical_misses]
puts $summary "routed, extracted:     $misses slew and capacitance misses"

# Signal nets named in the DRC markers that the route stage left. The
# route stops at pass 30, and a net in a marker is routed again here.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    error "eco: $report is missing"
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} {
      continue
    }
    # Split on blanks, since a list would drop the escapes in bus names
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$::block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "eco: marker names an unknown net, $source"
      }
      if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  close $channel
  return $names
}
set route_marker_nets [marker_nets [file dirname $input_odb]/reports/drc.rpt]
puts $summary "routed:                [llength $route_marker_nets] signal nets in the route stage's DRC markers"
puts "eco: [llength $route_marker_nets] signal nets in the route stage's DRC markers: $route_marker_nets"

proc is_clean {misses} {
  return [expr {[setup_slack slow] >= 0 && [setup_slack fast] >= 0 &&
                [hold_slack slow] >= 0 && [hold_slack fast] >= 0 && $misses == 0 &&
                [llength $::route_marker_nets] == 0}]
}

# Flavour swaps come first, since they need no routing: setup to a margin
# of 5 ps, and hold where the slowed cell keeps 25 ps of setup. Slew and
# capacitance misses need buffers or larger cells, which swaps do not give.
set swaps 0
if {![is_clean $misses]} {
  incr swaps [swap_for_setup eco 5.0]
  incr swaps [swap_for_hold eco 25.0]
  foreach corner {slow fast} {
    puts $summary "after $swaps swaps:    [corner_summary $corner]"
    puts "eco: after $swaps swaps: [corner_summary $corner]"
  }
}

# A clean layout is written with its routing unchanged
if {[is_clean $misses]} {
  puts $summary "no repair beyond $swaps flavour swaps needed"
  close $summary
  write_db $out/mxu.odb
  file copy -force $input_spef $out/mxu.spef
  step_time "written unchanged"
  exit
}

# =============================================================================
# Repair
# =============================================================================

set before  [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# Each repair works to no margin beyond the SDC's uncertainty. Only the
# touched nets get new wires from eco_route, and every other wire stays as
# extracted. In run r14 margins of 10% on slew and 2 ps on hold turned one
# hold miss of 0.6 ps and no slew miss into 18 cells on 36 nets in the
# register file region, where eco_route could not route them with every
# other wire held. Should eco_route stop and the whole block be routed
# again, the hold swaps of the swap stage mend what that route takes.
if {$misses > 0} {
  repair_design
}
repair_timing -setup -repair_tns 100
repair_timing -hold
step_time "repaired"

# Only new and resized cells move in legalization. They keep a site clear
# on each side, which leaves room for their neighbours' pin access.
set locked  {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dpl::set_padding_inst $inst 1 1
    lappend changed $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
puts $summary "repair added or resized [llength $changed] cells"
puts "eco: repair added or resized [llength $changed] cells"

# Nets whose pins changed or moved are counted, and their global routes
# redone, with the nets of the route stage's markers
set after   [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $route_marker_nets} {
    set net  [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts $summary "repair touched [llength $touched] nets"
puts "eco: repair touched [llength $touched] nets"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
step_time "globally routed"

# =============================================================================
# Detailed route, antennas and fill
# =============================================================================

write_db $out/repaired.odb

# The touched nets are routed with every other wire held (eco_route, ECO
# runbook section 3). A plain detailed route of the block with only these
# nets unrouted stopped with DRT-1231 on pins of untouched nets (runbook,
# section 1.3). Should eco_route stop, the wires of every net are
# destroyed and the whole block is routed again on its global routes, as
# this stage did before.
source flow/eco_route.tcl
set markers 0
if {![catch {eco_route $touched $reports/route} message]} {
  set released {}
  if {[file exists $reports/route/released_nets.txt]} {
    set channel  [open $reports/route/released_nets.txt]
    set released [split [string trim [read $channel]] \n]
    close $channel
  }
  puts $summary "eco_route: [llength $touched] touched nets and [llength $released] released nets routed, every other wire held"
  puts "eco: eco_route routed [llength $touched] touched nets and [llength $released] released nets"
  step_time "touched nets routed"
} else {
  puts $summary "eco_route stopped: $message"
  puts "eco: eco_route stopped: $message"
  puts "eco: the whole block is routed again"

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts $summary "wires of $destroyed nets destroyed for the new detailed route"
  puts "eco: wires of $destroyed nets destroyed for the new detailed route"

  detailed_route \
    -output_drc           $reports/drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      30 \
    -verbose              1
  step_time "detailed routed"

  set channel [open $reports/drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  puts $summary "detailed route: $markers DRC markers"
  puts "eco: detailed route left $markers DRC markers"
}

# As in the route stage: the kit gives no antenna rules and no diode, so
# the count is recorded and any violation stops the stage
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts $summary "antenna check: $antennas violating nets"
puts "eco: antenna check found $antennas violating nets"
if {$antennas > 0} {
  close $summary
  error "$antennas nets violate antenna rules, see $reports/antennas.rpt"
}

filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $out/mxu.odb
step_time "written"

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/mxu.spef
read_extracted $out/mxu.spef
foreach corner {slow fast} {
  puts $summary "after repair, extracted: [corner_summary $corner]"
  puts "eco: after repair, extracted: [corner_summary $corner]"
}
puts $summary "after repair, extracted: [electrical_misses] slew and capacitance misses"
file mkdir $reports/extracted
timing_reports $reports/extracted
clock_summary $summary
cell_summary $summary
close $summary
step_time "done"

if {$markers > 0} {
  error "detailed route left $markers DRC markers, see $reports/drc.rpt"
}
