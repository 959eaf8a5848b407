# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# Clock domain of each flop
# =============================================================================

# Follow the CK net back through clock gates and buffers to a clock port.
proc clock_port {net} {
  global clock_port_of
  set start $net
  while {![info exists clock_port_of($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_port_of($net) [[lindex $bterms 0] getName]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [$inst getName], which is no gate or buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  set clock_port_of($start) $clock_port_of($net)
  return $clock_port_of($net)
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
    set domain_of($inst) $domain
  }
}
foreach domain [dict keys $flops] {
  if {$domain ni {clk cfg_clk}} {
    error "flops clocked from $domain, which is neither clk nor cfg_clk"
  }
}

# =============================================================================
# Order by location
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group's flops run north through its west half and back south through
# its east half.
proc band_order {insts} {
  set by_x {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend by_x [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# clk flops are grouped by the net on their clock pin, which is one clock
# gate's part or, for ungated flops, the clock itself. Groups follow each
# other in bands by the place of their middle, each group's flops in their
# own band order, and the sequence is cut into equal chains. Most shift
# paths from QN to SI then stay under one gate, where the tree adds little
# skew, and need no hold buffer.
proc middle {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set clock_groups {}
foreach inst [dict get $flops clk] {
  dict lappend clock_groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set group_places {}
dict for {name insts} $clock_groups {
  lassign [middle $insts] x y
  lappend group_places [list $name $x $y]
}

set group_columns 8
set group_places [lsort -integer -index 1 $group_places]
set column_size  [expr {int(ceil([llength $group_places] / double($group_columns)))}]
set clk_flops    {}
for {set column 0} {$column < $group_columns} {incr column} {
  set members [lrange $group_places [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
  set members [lsort -integer -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $members]
  foreach entry $members {
    lappend clk_flops {*}[band_order [dict get $clock_groups [lindex $entry 0]]]
  }
}

set chains {}
set clk_chains 15
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains [band_order [dict get $flops cfg_clk]]
puts "scan_stitch: [dict size $clock_groups] clock groups of clk flops"

# =============================================================================
# Chain ends
# =============================================================================

# A chain must not end on a flop that captures another domain or an
# asynchronous pin (a synchronizer's first stage), because scan_out would
# then load that stage. Such a flop trades places with an earlier one.
proc captures_foreign {inst} {
  global domain_of
  set domain $domain_of($inst)
  set seen {}
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n cfg_rst_n}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[info exists domain_of($driver)]} {
          if {$domain_of($driver) ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  for {set position $end} {$position > 0 && [captures_foreign [lindex $chain $position]]} {incr position -1} {}
  if {$position != $end} {
    set moved [lindex $chain $end]
    lset chain $end [lindex $chain $position]
    lset chain $position $moved
    puts "scan_stitch: [[lindex $chain $end] getName] ends its chain in place of [$moved getName]"
  }
  lappend ordered $chain
}
set chains $ordered

# =============================================================================
# Stitch
# =============================================================================

# Drop what drove an output port before, once nothing else reads it.
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
  odb::dbNet_destroy $net
}

set listing [open build/mxu/place/scan_chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl"
puts $listing "# SDFH cells have QN only, so every stage inverts: a bit shifted through n"
puts $listing "# flops leaves scan_out inverted when n is odd."
puts $listing "# chain position instance clock"

set chain_index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
      [$inst findITerm QN] connect $net
    }
    puts $listing [format "%-2d %5d %s %s" $chain_index $position [$inst getName] $domain_of($inst)]
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie ne "NULL"} {
    remove_dead_driver $tie
  }
  puts "scan_stitch: chain $chain_index has [llength $chain] flops"
  incr chain_index
}
close $listing
