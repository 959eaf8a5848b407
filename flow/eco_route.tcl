# =============================================================================
# eco_route.tcl  Route changed nets with every other wire held
# =============================================================================

# The changed nets are routed in a scratch session read from DEF, in which
# every other signal net is special and its wires are fixed shapes. The
# router can neither move nor rip up special wires. Held nets were made
# special on a DEF because the same edit on a block read from an .odb
# crashed on sky130hd.

# =============================================================================
# Wire shapes
# =============================================================================

proc eco_route_opcodes {} {
  set names {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  return $names
}

# Patches of a DEF by net, as def_patches.py lists them
proc eco_route_read_patches {file} {
  set patches {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $patches
}

# A wire's shapes in a form that compares exactly: {layer x1 y1 x2 y2} for
# segments and patches, {via name x y} for vias. The decoder gives a patch
# but not its offsets, which come from the DEF's list in the same order.
proc eco_route_wire_shapes {net patches} {
  set opcodes [eco_route_opcodes]
  set wire    [$net getWire]
  set shapes  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer   ""
  set point   {}
  set index   0
  while {[set code [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $code {
      PATH {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      JUNCTION - SHORT - VWIRE {
        error "eco_route: [$net getName] has a wire branch ($code), which the copy does not handle"
      }
      POINT - POINT_EXT {
        if {$point ne ""} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list [[$shape getTechLayer] getName] \
                            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        set point [lrange [$decoder getPoint] 0 1]
      }
      TECH_VIA {
        lappend shapes [list via [[$decoder getTechVia] getName] {*}$point]
      }
      VIA {
        lappend shapes [list via [[$decoder getVia] getName] {*}$point]
      }
      RECT {
        lassign [lindex $patches $index] patch_layer x y dx1 dy1 dx2 dy2
        if {$patch_layer ne $layer || [list $x $y] ne $point} {
          error "eco_route: patch $index of [$net getName] is at $patch_layer $x $y in the DEF and $layer $point in the block"
        }
        lappend shapes [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        incr index
      }
    }
  }
  if {$index != [llength $patches]} {
    error "eco_route: [$net getName] has $index patches in the block and [llength $patches] in the DEF"
  }
  return [lsort $shapes]
}

# Shapes of every routed signal net outside the given set
proc eco_route_held_shapes {block changed patches_file} {
  set patches [eco_route_read_patches $patches_file]
  set shapes  {}
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set own {}
    if {[dict exists $patches [$net getName]]} {
      set own [dict get $patches [$net getName]]
    }
    dict set shapes [$net getName] [eco_route_wire_shapes $net $own]
  }
  return $shapes
}

# Nets whose shapes differ between two sets, named in the log
proc eco_route_compare {label before after} {
  set differences 0
  dict for {name shapes} $before {
    if {![dict exists $after $name]} {
      set other "no wire"
    } else {
      set other [dict get $after $name]
    }
    if {$other ne $shapes} {
      incr differences
      if {$differences <= 5} {
        set lost  {}
        set added {}
        foreach shape $shapes {
          if {$shape ni $other} {
            lappend lost $shape
          }
        }
        foreach shape $other {
          if {$shape ni $shapes} {
            lappend added $shape
          }
        }
        puts "eco_route: $label: $name differs, lost [lrange $lost 0 3], added [lrange $added 0 3]"
      }
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      incr differences
      puts "eco_route: $label: $name was not routed before"
    }
  }
  puts "eco_route: $label: [dict size $before] nets, $differences differ"
  return $differences
}

proc eco_route_peak_memory {} {
  set channel [open /proc/[pid]/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s+(\d+)} $status -> kilobytes
  return [format "%.2f GB" [expr {$kilobytes / 1048576.0}]]
}

# Markers of a check_drc report as {key sources bbox}: the key is the
# marker's type, sources and box as written, the box {x1 y1 x2 y2} in
# microns
proc eco_route_read_markers {file} {
  set markers {}
  set type    ""
  set sources ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set type $line
    } elseif {[string match "srcs:*" $line]} {
      set sources $line
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list "$type|$sources|$line" $sources [list $x1 $y1 $x2 $y2]]
    } elseif {$line ne ""} {
      error "eco_route: unparsed line in $file: $line"
    }
  }
  close $channel
  return $markers
}

# Net names in a marker's sources. The line is split on blanks, since a
# list would drop the escapes in bus names.
proc eco_route_marker_nets {sources} {
  set names {}
  foreach source [lrange [regexp -all -inline {\S+} $sources] 1 end] {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  return $names
}

# Markers of the block check of one round (check_drc_ROUND.rpt) as three
# lists: markers that name a changed net and count, markers that name
# changed nets only and that check_drc also finds on the scratch DEF, and
# the number of markers that name no changed net
proc eco_route_judge {changed reports round units} {
  set on_changed {}
  set existing   0
  foreach marker [eco_route_read_markers $reports/check_drc_$round.rpt] {
    set named 0
    foreach name [eco_route_marker_nets [lindex $marker 1]] {
      if {[dict exists $changed $name]} {
        set named 1
      }
    }
    if {$named} {
      lappend on_changed $marker
    } else {
      incr existing
    }
  }

  # check_drc and the detailed router do not judge alike: on run r12's
  # routed block the router left 1 marker and check_drc found 1,078,
  # and on the scratch session's own DEF check_drc found 11 markers on
  # a net that the router had just routed with none. A bare check_drc
  # reports false markers at the edges of its tiles, which move with the
  # window it is given. A marker that names a held net always releases
  # it. A marker that names changed nets only is checked again in a
  # window over it, on the block's DEF and on the scratch session's DEF,
  # which holds the same wires of the changed nets: it counts when the
  # block's window finds it and the scratch's does not. Otherwise it does
  # not come from holding the other wires, and it is listed in
  # check_only_markers.txt and left to sign-off's check of the routing.
  set markers    {}
  set check_only {}
  set own        {}
  foreach marker $on_changed {
    set held_named 0
    foreach name [eco_route_marker_nets [lindex $marker 1]] {
      if {![dict exists $changed $name]} {
        set held_named 1
      }
    }
    if {$held_named} {
      lappend markers $marker
    } else {
      lappend own $marker
    }
  }
  # Windows: each marker's box 5 um wider on each side, overlapping
  # windows merged. On run r12's scratch DEF a window 3 um wider than the
  # markers of u_store/net11701 found none of them, and windows 5 and
  # 8 um wider found all 11.
  set windows {}
  foreach marker $own {
    lassign [lindex $marker 2] x1 y1 x2 y2
    lappend windows [list [expr {$x1 - 5.0}] [expr {$y1 - 5.0}] [expr {$x2 + 5.0}] [expr {$y2 + 5.0}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] u1 v1 u2 v2
        if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
          lset result $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $window
      }
    }
    set windows $result
  }
  # Each window is checked on the block's DEF and on the scratch DEF
  set found {after {} scratch {}}
  set index 0
  foreach window $windows {
    incr index
    foreach {label def} [list after $reports/after.def scratch $reports/routed.def] {
      set ::env(ECO_ROUTE_CHECK_DEF)    $def
      set ::env(ECO_ROUTE_CHECK_REPORT) $reports/check_drc_${label}_${round}_$index.rpt
      set ::env(ECO_ROUTE_CHECK_BOX)    [lmap value $window {expr {round($value * $units)}}]
      if {[catch {exec openroad -no_init -exit flow/eco_route_check.tcl >& $reports/check_${label}_${round}_$index.log}]} {
        error "eco_route: the window check of $def failed, see $reports/check_${label}_${round}_$index.log"
      }
      unset ::env(ECO_ROUTE_CHECK_BOX)
      foreach marker [eco_route_read_markers $reports/check_drc_${label}_${round}_$index.rpt] {
        dict set found $label [lindex $marker 0] 1
      }
    }
  }
  foreach marker $own {
    set key [lindex $marker 0]
    if {[dict exists $found after $key] && ![dict exists $found scratch $key]} {
      lappend markers $marker
    } elseif {[dict exists $found scratch $key]} {
      lappend check_only [list "also on the scratch DEF" $key]
    } else {
      lappend check_only [list "not found in the window" $key]
    }
  }
  set channel [open $reports/check_only_markers.txt [expr {$round == 1 ? "w" : "a"}]]
  foreach entry $check_only {
    puts $channel "round $round\t[join $entry \t]"
  }
  close $channel
  return [list $markers $check_only $existing]
}

# Held nets that a marker of the scratch session names, and for a marker
# that names only obstructions besides changed nets, the held nets with a
# shape that touches its box, found through a grid of 10 um squares. On
# run r14's ECO, held nets within 0.2 um of the 23 markers were 140, whose
# new route in the next round left 5,357 markers after its first pass and
# ran out of memory; the markers themselves named 5 held nets.
proc eco_route_nets_under {held markers units} {
  set names  {}
  set step   [expr {10 * $units}]
  set margin [expr {round(0.01 * $units)}]
  set boxes  {}
  set grid   {}
  foreach marker $markers {
    set named 0
    foreach name [eco_route_marker_nets [lindex $marker 1]] {
      if {[dict exists $held $name]} {
        dict set names $name 1
        set named 1
      }
    }
    if {$named || ![string match *obstruction:* [lindex $marker 1]]} continue
    lassign [lindex $marker 2] x1 y1 x2 y2
    set box [list [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
                  [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
    set index [llength $boxes]
    lappend boxes $box
    lassign $box u1 v1 u2 v2
    for {set i [expr {$u1 / $step}]} {$i <= $u2 / $step} {incr i} {
      for {set j [expr {$v1 / $step}]} {$j <= $v2 / $step} {incr j} {
        dict lappend grid $i,$j $index
      }
    }
  }
  if {[llength $boxes] == 0} {
    return [dict keys $names]
  }
  dict for {name shapes} $held {
    if {[dict exists $names $name]} continue
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape - x1 y1 x2 y2
      }
      set hit 0
      for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step && !$hit} {incr i} {
        for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step && !$hit} {incr j} {
          if {![dict exists $grid $i,$j]} continue
          foreach index [dict get $grid $i,$j] {
            lassign [lindex $boxes $index] u1 v1 u2 v2
            if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        dict set names $name 1
        break
      }
    }
  }
  return [dict keys $names]
}

# =============================================================================
# Route
# =============================================================================

proc eco_route {nets reports} {
  set start   [clock seconds]
  set block   [ord::get_db_block]
  set tech    [[ord::get_db] getTech]
  file mkdir $reports

  # Supply nets join new cells by abutment with the rails, so the grid
  # stays as it is
  set changed {}
  set supplies 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      incr supplies
      continue
    }
    dict set changed $name 1
  }

  # Block as it stands
  write_def -version 5.8 $reports/before.def
  exec python3 scripts/def_patches.py $reports/before.def $reports/before_patches.txt
  set before [eco_route_held_shapes $block $changed $reports/before_patches.txt]
  puts "eco_route: [dict size $changed] nets to route, $supplies supply nets left out, [dict size $before] held"

  # Scratch session
  set lefs [list $::platform_dir/lef/[$tech getName].lef]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs $::platform_dir/lef/[$lib getName].lef
  }
  set ::env(ECO_ROUTE_REPORTS) $reports
  set ::env(ECO_ROUTE_LEFS)    $lefs
  set ::env(ECO_ROUTE_THREADS) [ord::thread_count]

  # The router in the scratch session checks no corner spacing against the
  # held wires, and only the check of the block below finds such markers.
  # A held net named in one is released: it is routed again with the
  # changed nets in the next round.
  set released {}
  for {set round 1} {$round <= 3} {incr round} {
    set released_before [llength $released]
    set channel [open $reports/changed_nets.txt w]
    puts $channel [join [dict keys $changed] \n]
    close $channel
    if {[catch {exec openroad -no_init -exit flow/eco_route_scratch.tcl >& $reports/scratch.log}]} {
      error "eco_route: the scratch session failed, see $reports/scratch.log"
    }
    puts "eco_route: round $round, scratch session done at [expr {[clock seconds] - $start}] s"

    # Markers left by the router release the held nets under them, since a
    # changed net that cannot reach its pin past held wires keeps its
    # markers however many passes it gets. The held shapes are obstructions
    # in the scratch session, so a marker need not name the net.
    set scratch_markers [eco_route_read_markers $reports/drc.rpt]
    file copy -force $reports/drc.rpt $reports/drc_$round.rpt
    puts "eco_route: round $round, detailed route left [llength $scratch_markers] DRC markers"
    if {[llength $scratch_markers] > 0} {
      set under [eco_route_nets_under $before $scratch_markers [$block getDbUnitsPerMicron]]
      foreach name $under {
        dict set changed $name 1
        dict unset before $name
        lappend released $name
      }
      if {[llength $released] == $released_before} {
        error "eco_route: [llength $scratch_markers] DRC markers in the scratch session and no held net under them, see $reports/drc_$round.rpt"
      }
      if {$round == 3} {
        break
      }
      puts "eco_route: released for the next round: [lrange $released $released_before end]"
      continue
    }

    # Held wires as the router saw them
    set channel [open $reports/held_routed.txt]
    set routed [read $channel]
    close $channel
    if {[eco_route_compare "held wires in the scratch session" $before $routed] > 0} {
      error "eco_route: the scratch session changed held wires"
    }

    # New wires into the block
    set channel [open $reports/wires.txt]
    set wires [read $channel]
    close $channel
    set encoder [odb::dbWireEncoder]
    foreach name [dict keys $changed] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![dict exists $wires $name]} {
        continue
      }
      $encoder begin [odb::dbWire_create $net]
      set pending {}
      foreach operation [concat [dict get $wires $name] {{end}}] {
        set arguments [lassign $operation kind]
        if {$kind eq "rule"} {
          lassign $pending layer type
          set rule [$block findNonDefaultRule [lindex $arguments 0]]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule [lindex $arguments 0]]
          }
          $encoder newPath $layer $type [$rule getLayerRule $layer]
          set pending {}
          continue
        }
        if {$pending ne ""} {
          $encoder newPath {*}$pending
          set pending {}
        }
        switch $kind {
          path {
            lassign $arguments layer type
            set pending [list [$tech findLayer $layer] $type]
          }
          point - point_ext {
            $encoder addPoint {*}$arguments
          }
          tech_via {
            $encoder addTechVia [$tech findVia [lindex $arguments 0]]
          }
          via {
            set via [$block findVia [lindex $arguments 0]]
            if {$via eq "NULL"} {
              error "eco_route: via [lindex $arguments 0] of $name is missing from the block"
            }
            $encoder addVia $via
          }
          rect {
            $encoder addRect {*}$arguments
          }
        }
      }
      $encoder end
    }
    puts "eco_route: wires of [dict size $wires] nets copied at [expr {[clock seconds] - $start}] s"

    # The router's own check on the block, where every net is a plain net
    # again. It runs in a session of its own on a DEF, because a second
    # check_drc in one session reported the first one's markers again.
    # Markers that name no changed net stood before the change.
    write_def -version 5.8 $reports/after.def
    set ::env(ECO_ROUTE_CHECK_DEF)    $reports/after.def
    set ::env(ECO_ROUTE_CHECK_REPORT) $reports/check_drc_$round.rpt
    unset -nocomplain ::env(ECO_ROUTE_CHECK_BOX)
    if {[catch {exec openroad -no_init -exit flow/eco_route_check.tcl >& $reports/check_$round.log}]} {
      error "eco_route: the check session failed, see $reports/check_$round.log"
    }
    lassign [eco_route_judge $changed $reports $round [$block getDbUnitsPerMicron]] markers check_only existing
    puts "eco_route: round $round, check of the block: [llength $check_only] markers on changed nets only, left to sign-off, see $reports/check_only_markers.txt"
    foreach marker $markers {
      foreach name [eco_route_marker_nets [lindex $marker 1]] {
        set net [$block findNet $name]
        if {![dict exists $changed $name] && [$net getSigType] ni {POWER GROUND}} {
          dict set changed $name 1
          dict unset before $name
          lappend released $name
        }
      }
    }
    puts "eco_route: round $round, check of the block: [llength $markers] markers on changed nets, $existing on others"
    if {[llength $markers] == 0} {
      break
    }
    # A round that releases no held net would route the same nets again
    # and repeat its markers, as run r12's second round did
    if {[llength $released] == $released_before} {
      error "eco_route: [llength $markers] DRC markers on changed nets and no held net to release, see $reports/check_drc_$round.rpt"
    }
    puts "eco_route: released for the next round: $released"
  }
  set channel [open $reports/released_nets.txt w]
  puts $channel [join $released \n]
  close $channel
  if {[llength $scratch_markers] > 0} {
    error "eco_route: [llength $scratch_markers] DRC markers in the scratch session after three rounds, see $reports/drc_3.rpt"
  }
  if {[llength $markers] > 0} {
    error "eco_route: [llength $markers] DRC markers on changed nets after three rounds, see $reports/check_drc_3.rpt"
  }

  # Held wires after the copy
  exec python3 scripts/def_patches.py $reports/after.def $reports/after_patches.txt
  set after [eco_route_held_shapes $block $changed $reports/after_patches.txt]
  if {[eco_route_compare "held wires in the block" $before $after] > 0} {
    error "eco_route: held wires changed in the block"
  }

  # New wires in the block against the scratch session's
  set patches [eco_route_read_patches $reports/after_patches.txt]
  set copied  {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      set own {}
      if {[dict exists $patches $name]} {
        set own [dict get $patches $name]
      }
      dict set copied $name [eco_route_wire_shapes $net $own]
    }
  }
  set channel [open $reports/new_shapes.txt]
  set routed [read $channel]
  close $channel
  if {[eco_route_compare "new wires in the block" $routed $copied] > 0} {
    error "eco_route: the copied wires differ from the scratch session's"
  }
  puts "eco_route: done at [expr {[clock seconds] - $start}] s, [eco_route_peak_memory] peak"
}
