# =============================================================================
# eco_route_scratch.tcl  Scratch session of eco_route
# =============================================================================

source flow/eco_route.tcl

set reports $::env(ECO_ROUTE_REPORTS)
set_thread_count $::env(ECO_ROUTE_THREADS)
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $reports/before.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set changed {}
set channel [open $reports/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# =============================================================================
# Held nets as special wires
# =============================================================================

set patches [eco_route_read_patches $reports/before_patches.txt]
set held    {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set own {}
  if {[dict exists $patches $name]} {
    set own [dict get $patches $name]
  }
  set shapes [eco_route_wire_shapes $net $own]
  set swire  [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco_route_scratch: [llength $held] nets held, [dict size $changed] to route"

# =============================================================================
# Global and detailed route
# =============================================================================

# Each held shape is also an obstruction. The global router ignores the
# wires of special signal nets, and the detailed router checks no corner
# spacing against them: with special wires alone, the gcd test left two
# corner spacing markers against held nets that only a check of the
# copied wires found.
set obstructions 0
foreach net $held {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr obstructions
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach part [$via getBoxes] {
        odb::dbObstruction_create $block [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        incr obstructions
      }
    }
  }
}

puts "eco_route_scratch: $obstructions obstructions"

# The held shapes take most tracks where the block is dense, so the global
# route of the few changed nets may overflow there. It goes on, since its
# guides only steer the detailed route, whose markers are checked below.
source flow/layers.tcl
set_layer_adjustments
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose


# The passes end at 4. On run r14's ECO the markers stood at 23 from pass 4,
# and the router's pass 6, its first on stubborn tiles, grew the session
# from 24 to 44 GB until the kernel ended it; an end at 6 still ran that
# pass. Markers left after the last pass release the held nets under them
# for the next round.
detailed_route \
  -output_drc           $reports/drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      4 \
  -verbose              1

# =============================================================================
# Held wires and new wires
# =============================================================================

set routed {}
foreach net $held {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set routed [$net getName] [lsort $shapes]
}
set channel [open $reports/held_routed.txt w]
puts $channel $routed
close $channel

# Each changed net's wire as encoder operations. Patch offsets come from the
# routed DEF, since the decoder does not give them.
write_def -version 5.8 $reports/routed.def
exec python3 scripts/def_patches.py $reports/routed.def $reports/routed_patches.txt \
  --nets $reports/changed_nets.txt
set patches [eco_route_read_patches $reports/routed_patches.txt]
set opcodes    [eco_route_opcodes]
set wires      {}
set new_shapes {}
foreach name [dict keys $changed] {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set own {}
  if {[dict exists $patches $name]} {
    set own [dict get $patches $name]
  }
  set operations {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set index 0
  while {[set code [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $code {
      PATH {
        lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      RULE {
        lappend operations [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      POINT {
        lappend operations [list point {*}[lrange [$decoder getPoint] 0 1]]
      }
      POINT_EXT {
        lappend operations [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2]]
      }
      TECH_VIA {
        lappend operations [list tech_via [[$decoder getTechVia] getName]]
      }
      VIA {
        lappend operations [list via [[$decoder getVia] getName]]
      }
      RECT {
        lappend operations [list rect {*}[lrange [lindex $own $index] 3 6]]
        incr index
      }
      JUNCTION - SHORT - VWIRE {
        error "eco_route_scratch: $name has a wire branch ($code), which the copy does not handle"
      }
    }
  }
  if {$index != [llength $own]} {
    error "eco_route_scratch: $name has $index patches in the block and [llength $own] in the DEF"
  }
  dict set wires $name $operations
  dict set new_shapes $name [eco_route_wire_shapes $net $own]
}
set channel [open $reports/wires.txt w]
puts $channel $wires
close $channel
set channel [open $reports/new_shapes.txt w]
puts $channel $new_shapes
close $channel
puts "eco_route_scratch: wires of [dict size $wires] nets written, [eco_route_peak_memory] peak"
