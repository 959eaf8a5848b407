# =============================================================================
# cts.tcl  Clock trees and timing repair after the tree
# =============================================================================

# INPUT_ODB reads a copy of the placement while the placement is being redone
set input_odb build/mxu/place/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}
set stage_start [clock seconds]

read_db $input_odb
source flow/setup.tcl
read_sdc flow/mxu_flow.sdc

# Flops and clock gates stay LVT, so timing repair swaps threshold voltage
# on logic only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

source flow/backend.tcl

# Signal wires at 1.25 times the platform's capacitance, clock wires as M5
set_backend_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports build/mxu/cts/reports
file mkdir $reports

proc step_time {name} {
  puts [format "cts: %-28s at %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Placement repair may have swapped a few flops to RVT or SLVT. They go
# back to LVT before the tree is built on them.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(SDFH\w+_ASAP7_75t)_(R|SL)$} $name {\1_L} lvt_name]} {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr swapped
  }
}
puts "cts: $swapped flops swapped back to LVT"

# =============================================================================
# Banks off the tree
# =============================================================================

# The tree builder puts the banks on one macro tree with the clock gates,
# which clocked them anywhere from 40 ps ahead of the registers' mean to
# 30 ps behind it. Their clock pins are taken off here and tapped from the
# register tree below, where the lead can be set.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off clk"

# =============================================================================
# Trees of clk and cfg_clk
# =============================================================================

# LVT buffers only. Dummy loads are left out, because the tree builder
# looks them up in the fast corner's libraries and stops (CTS-0118).
#
# The tree is built without the builder's insertion delay. With it (runs
# r10 and r11) the builder treats each clock gate's CLK pin as a sink and
# puts delay buffers above some gates for the gated branch below (24 in
# r11, CTS-0036); three of them stacked above five cloned array gates
# clocked 77 registers over 310 ps and the skew over the clk registers
# was 49.6 ps at SS. Without them the gated branches lie within 27.3 ps
# and the ungated registers come about 75 ps early, which the balance
# below makes up on their own leaf nets (runs/r11_release.rst, section 5).
# Clock pins and their nets before the tree, for the check below
source flow/clock_pins.tcl
set sinks_before {}
foreach iterm [clock_pins] {
  if {[$iterm getNet] ne "NULL"} {
    dict lappend sinks_before [[$iterm getNet] getName] $iterm
  }
}

step_time "tree start"
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay \
  -dont_use_dummy_load
step_time "tree built"
report_cts -out_file $reports/cts.rpt

# The tree builder can leave a sink on no net: on the placement of run r11
# it took the CLK pin of u_opreg/g_register[7].u_gate/u_icg off clk and put
# it on none of its leaf nets, so the gate's 32 registers had no clock, and
# no timing report showed it (runs r12 and r13). Such a pin goes on the
# leaf net of the nearest pin that shared its net before the tree; the
# balance below then sets its arrival like any other group's.
set lost_report [open $reports/tree_sinks.txt w]
set lost 0
dict for {net_name iterms} $sinks_before {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set nearest  "NULL"
    set distance 1e12
    foreach other $iterms {
      if {[$other getNet] eq "NULL"} continue
      lassign [$other getAvgXY] found other_x other_y
      set reach [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$reach < $distance} {
        set distance $reach
        set nearest  $other
      }
    }
    if {$nearest eq "NULL"} {
      error "cts: [[$iterm getInst] getName] left on no net, and no pin of $net_name is on the tree"
    }
    $iterm connect [$nearest getNet]
    puts $lost_report [format "%-46s was on %-10s now on %-40s beside %s, %.1f um" \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net_name [[$nearest getNet] getName] \
      [[$nearest getInst] getName] [expr {double($distance) / $dbu}]]
    incr lost
  }
}
puts $lost_report "$lost clock pins left on no net by the tree builder"
close $lost_report
puts "cts: $lost clock pins left on no net by the tree builder, put on the nearest leaf net"

# =============================================================================
# Root buffer at the west clk pin
# =============================================================================

# The tree builder puts its root buffer at the middle of the sinks and
# leaves the port to drive the trunk to it. One buffer beside the pin takes
# that load, so the insertion delay does not follow the driver outside.
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set root_x     [ord::dbu_to_microns [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]]
set root_y     [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

join_regions
detailed_placement

# The SDC is read again now that the tree is built, so the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/mxu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a clock pin in ps at one corner, midway between early and
# late, as the port budgets measure it
proc arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# The clock gate above a register, or "ungated"
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# Group of a register for the balance: its clock gate, or for an ungated
# register the clock net that drives it
proc group_of {pin} {
  set gate [gate_of $pin]
  if {$gate ne "ungated"} {
    return $gate
  }
  return "net:[[[sta::sta_to_db_pin $pin] getNet] getName]"
}

# Ungated registers of one leaf net in clusters, each register within
# cluster_reach of another in its cluster. A delay chain serves one cluster,
# so its last buffer stands beside its loads. In run r14 one chain drove
# two spare flops 32 um apart, and the routed wire up to M7 gave 80.8 ps of
# slew at SS and put them 20 ps behind every other register.
set cluster_reach 10.0

proc pin_clusters {pins} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::cluster_reach * $dbu}]
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $x $y]
  }
  set cluster [lrepeat [llength $pins] -1]
  set count 0
  for {set seed 0} {$seed < [llength $pins]} {incr seed} {
    if {[lindex $cluster $seed] >= 0} continue
    lset cluster $seed $count
    set frontier [list $seed]
    while {[llength $frontier]} {
      set next {}
      foreach i $frontier {
        lassign [lindex $points $i] x y
        for {set j 0} {$j < [llength $pins]} {incr j} {
          if {[lindex $cluster $j] >= 0} continue
          lassign [lindex $points $j] u v
          if {abs($x - $u) + abs($y - $v) <= $reach} {
            lset cluster $j $count
            lappend next $j
          }
        }
      }
      set frontier $next
    }
    incr count
  }
  return $cluster
}

# Mean slow-corner arrival of the registers of each group, with the
# groups' clock pins kept in group_pins
proc gate_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set members {}
  dict for {pin corners} $pins {
    dict lappend members [group_of $pin] [list $pin [expr {[dict get $corners slow] * 1e12}]]
  }
  set groups {}
  set ::group_pins {}
  dict for {group entries} $members {
    set keys [lrepeat [llength $entries] $group]
    if {[string match net:* $group]} {
      set keys [lmap index [pin_clusters [lmap entry $entries {lindex $entry 0}]] {
        string cat $group # $index
      }]
    }
    foreach entry $entries key $keys {
      lassign $entry pin arrival
      dict lappend groups $key $arrival
      dict lappend ::group_pins $key [get_full_name $pin]
    }
  }
  return [dict map {gate values} $groups {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# =============================================================================
# Clock gate balance
# =============================================================================

# The tree builder times each gated branch from the gate down but leaves
# the gates' own spread, and the ungated registers, which hang on the
# tree's leaves with no gate between, come early. A group clocked more
# than gate_tolerance ahead of the median gets delay buffers, one for each
# 25 ps: on the gate's clock input, or for ungated registers between their
# leaf net and their clock pins. On the placement of run r11 this gave
# 31.7 ps of skew at SS after timing repair, against 49.6 ps with the
# builder's insertion delay and a tolerance of 15 ps.
set gate_tolerance 10
set gate_means     [gate_arrivals]
set median         [lindex [lsort -real [dict values $gate_means]] [expr {[dict size $gate_means] / 2}]]
set balance_report [open $reports/gate_balance.txt w]
puts $balance_report [format "median of %d gate groups %.1f ps at the slow corner" [dict size $gate_means] $median]
dict for {gate mean} $gate_means {
  set count [expr {round(($median - $mean) / 25.0)}]
  if {$median - $mean <= $gate_tolerance || $count < 1} continue
  if {[string match net:* $gate]} {
    set loads [get_pins [dict get $::group_pins $gate]]
  } else {
    set loads [get_pins $gate/CLK]
  }
  # The nets get a prefix of their own: insert_buffer numbers buffers and
  # nets from one counter, so with one prefix 260 of run r12's 277 delay
  # nets took the name of another delay buffer, the SPEF reader then took
  # their nodes for that buffer's pins (STA-1652), and a netlist with a
  # net and an instance of one name is not legal Verilog.
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clock_delay -net_name clock_delay_net
  }
  puts $balance_report [format "%-44s %6.1f ps, %d delay buffers" $gate $mean $count]
}

join_regions
detailed_placement
estimate_parasitics -placement

set gate_means [gate_arrivals]
dict for {gate mean} $gate_means {
  puts $balance_report [format "after %-38s %6.1f ps" $gate $mean]
}
close $balance_report
step_time "gates balanced"

# =============================================================================
# Bank clock taps
# =============================================================================

# Nets of the register tree that lie above the clock gates, found from the
# port through buffers only
set tree_nets {}
set frontier [list [$clock_port getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

# Each bank gets a pair of clock buffers of its own, fed from the tree net
# whose arrival puts the bank bank_lead ahead of the registers that drive
# its inputs at the fast corner, where the 50 ps hold at the bank pins
# binds. The read path gains the same time. pair_delay is the pair's delay
# with the wire between them at the fast corner.
set bank_lead   40
set pair_delay  45

set bank_report [open $reports/bank_taps.txt w]
set bank_taps {}
foreach iterm $bank_pins {
  set bank [$iterm getInst]
  set name [$bank getName]

  set arrivals {}
  foreach cell [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                  -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} continue
    foreach register_pin [$inst getITerms] {
      if {[$register_pin getSigType] eq "CLOCK" && [$register_pin getNet] ne "NULL"} {
        lappend arrivals [arrival [sta::find_pin [get_full_name $cell]/[[$register_pin getMTerm] getName]] fast]
      }
    }
  }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set wanted    [expr {$reference - $bank_lead - $pair_delay}]

  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Net within 60 um of the pin whose arrival is closest to the one wanted
  set best "NULL"
  set best_error 1e9
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance 1e9
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set nearest  [list $x $y]
      }
    }
    if {$distance > 60 * $dbu} continue
    set error [expr {abs([arrival [sta::find_pin [[$driver getInst] getName]/Y] fast] - $wanted)}]
    if {$error < $best_error} {
      set best       $net
      set best_error $error
      set best_point $nearest
    }
  }
  if {$best eq "NULL"} {
    error "no clock tree net within 60 um of $name/clk"
  }

  dict set bank_taps $iterm [list $best {*}$best_point]
  puts $bank_report [format "%-14s tap %-36s registers at %6.1f ps, tap wanted at %6.1f ps, fast corner" \
    $name [$best getName] $reference $wanted]
}

# A small buffer at the point of the tap net nearest the bank drives the
# wire to a large buffer beside the bank pin face. The tap net, which also
# clocks gates and registers, then sees one small input, and the bank's
# 25 fF clock pin hangs on the large buffer. The cells are made in the
# database directly, because insert_buffer stops on the disconnected pin
# (EST-0104). The output net gets a name of its own, because a netlist
# with an instance and a net of one name is not legal Verilog.
proc add_clock_buffer {name master input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

dict for {iterm tap} $bank_taps {
  lassign $tap tap_net tap_x tap_y
  set bank [$iterm getInst]
  regsub {/u_ram$} [$bank getName] {} bank_name
  set pin_box   [$iterm getBBox]
  set face_side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
  set bank_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $face_side * 6 * $dbu}]
  set bank_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set wire [add_clock_buffer ${bank_name}_clock_tap BUFx4_ASAP7_75t_L $tap_net $tap_x $tap_y]
  $iterm connect [add_clock_buffer ${bank_name}_clock BUFx12f_ASAP7_75t_L $wire $bank_x $bank_y]
}
close $bank_report
global_connect
step_time "banks tapped"

join_regions
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Trunk rule
# =============================================================================

# Nets of the tree above the clock gates and the register leaves are routed
# at twice the spacing on M4 to M7, which lowers their coupling, and with it
# the skew between branches. The width stays the layers' own: every layer
# of the kit is rectangle-only, and a double-width trunk in run r09 left
# 876 rectangle-only markers and 3.4 times run r08's spacing markers on M4
# to M6 after the first detailed-route pass, which took twice the CPU time
# of run r08's and converged far more slowly. The delay chains of the
# balance above are short and local and keep the default rule; on the
# placement of run r11 they would have put 184 more nets on the rule.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
set frontier [list [$clock_port getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set trunk 1
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match clock_delay* [$inst getName]]} {
        continue
      } elseif {[string match BUF* $name]} {
        lappend below [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $name]} {
        set trunk 0
      }
    }
    if {$trunk} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
      lappend next {*}$below
    }
  }
  set frontier $next
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# =============================================================================
# Timing repair after the tree
# =============================================================================

foreach corner {slow fast} {
  puts "cts: before repair [corner_summary $corner]"
}

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
step_time "setup repaired"

# Hold is repaired with no margin beyond the SDC's 8 ps of uncertainty.
# Most hold paths here are scan shift paths between registers of
# different clock gates, where every ps of margin costs hundreds of
# buffers, and the ECO repairs what extraction finds after routing.
repair_timing -hold
step_time "hold repaired"

join_regions
detailed_placement
optimize_mirroring

# Legalization and mirroring move cells, so hold is checked once more
estimate_parasitics -placement
repair_timing -hold
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "cts: after repair [corner_summary $corner]"
}

check_clock_pins cts
write_db build/mxu/cts/mxu.odb
step_time "written"

# =============================================================================
# Reports
# =============================================================================

timing_reports $reports
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [corner_summary $corner]
}
clock_summary $summary
cell_summary $summary
close $summary
step_time "done"
