# =============================================================================
# check_base.tcl  Base layers and wires of a metal-only change
# =============================================================================

# START_ODB is the layout before the change, ECO_ODB the layout after it,
# and ECO_NETS a file that names, one a line, the nets allowed new wires.

foreach name {START_ODB ECO_ODB ECO_NETS} {
  if {![info exists ::env($name)]} {
    error "check_base: $name is not set"
  }
}

# Master, place, orientation and status of every instance, fill included
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Each routed net's wire as its length in entries and a digest of them
proc wire_digests {block} {
  set digests {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set digest 0
    set count  [$wire count]
    for {set index 0} {$index < $count} {incr index} {
      set digest [expr {($digest * 31 + [$wire getData $index]) & 0xffffffff}]
    }
    dict set digests [$net getName] [list $count $digest]
  }
  return $digests
}

proc load_block {path} {
  if {![file exists $path]} {
    error "check_base: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  return [list [base_layers $block] [wire_digests $block]]
}

lassign [load_block $::env(START_ODB)] start_cells start_wires
lassign [load_block $::env(ECO_ODB)]   eco_cells   eco_wires

set channel [open $::env(ECO_NETS)]
set allowed {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    dict set allowed [string trim $line] 1
  }
}
close $channel

# =============================================================================
# Base layers
# =============================================================================

set faults {}
dict for {name cell} $start_cells {
  if {![dict exists $eco_cells $name]} {
    lappend faults "removed: $name ([lindex $cell 0])"
  } elseif {[dict get $eco_cells $name] ne $cell} {
    lappend faults "changed: $name $cell -> [dict get $eco_cells $name]"
  }
}
dict for {name cell} $eco_cells {
  if {![dict exists $start_cells $name]} {
    lappend faults "added: $name ([lindex $cell 0])"
  }
}

# =============================================================================
# Wires
# =============================================================================

set rewired 0
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $eco_wires]]] {
  set old [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : "none"}]
  set new [expr {[dict exists $eco_wires $name] ? [dict get $eco_wires $name] : "none"}]
  if {$old eq $new} {
    continue
  }
  if {[dict exists $allowed $name]} {
    incr rewired
  } else {
    lappend faults "wires changed on net $name, which the change does not name"
  }
}

puts [format "check_base: %d instances, %d routed nets, %d named nets rewired" \
        [dict size $eco_cells] [dict size $eco_wires] $rewired]
foreach fault [lrange $faults 0 19] {
  puts "check_base: $fault"
}
if {[llength $faults] > 0} {
  error "check_base: [llength $faults] differences outside the named nets"
}
puts "check_base: base layers unchanged"
