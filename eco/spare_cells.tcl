# =============================================================================
# spare_cells.tcl  Spare cell group added to a routed layout
# =============================================================================

# Layouts placed before spare cells existed (run r08 and earlier) get one
# group here, so that a metal-only change can be tried on them. The group
# is named as the placement stage names its own: spare_<region>_<index>_<kind>
# with every input on spare_<region>_<index>_tie. INPUT_ODB is the routed
# layout, SPARE_ANCHOR the instance that the group is placed beside and
# SPARE_ODB the layout written.

foreach name {INPUT_ODB SPARE_ANCHOR SPARE_ODB} {
  if {![info exists ::env($name)]} {
    error "spare_cells: $name is not set"
  }
}
set stage_start [clock seconds]

read_db $::env(INPUT_ODB)
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block  [ord::get_db_block]
set anchor [$block findInst $::env(SPARE_ANCHOR)]
if {$anchor eq "NULL"} {
  error "spare_cells: no instance $::env(SPARE_ANCHOR)"
}
set group [$anchor getGroup]
if {$group eq "NULL"} {
  error "spare_cells: $::env(SPARE_ANCHOR) is in no region"
}
set region [$group getName]

# =============================================================================
# Cells
# =============================================================================

set kinds {
  tie  TIELOx1_ASAP7_75t_R
  inv  INVx2_ASAP7_75t_R
  buf  BUFx4_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor  NOR2x1_ASAP7_75t_R
  aoi  AOI22x1_ASAP7_75t_R
  oai  OAI22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}

set index 0
while {[$block findInst spare_${region}_${index}_tie] ne "NULL"} {
  incr index
}
set prefix spare_${region}_${index}

# Fill is cleared from a window beside the anchor, inside its region, and
# the group is legalized into it while every other cell is locked.
set dbu    [$block getDefUnits]
set row    [[$anchor getMaster] getHeight]
set box    [$anchor getBBox]
set fence  [lindex [[$group getRegion] getBoundaries] 0]
set x_low  [expr {max([$fence xMin], [$box xMin] - 4 * $dbu)}]
set x_high [expr {min([$fence xMax], [$box xMax] + 8 * $dbu)}]
set y_low  [expr {max([$fence yMin], [$box yMin] - 2 * $row)}]
set y_high [expr {min([$fence yMax], [$box yMax] + 2 * $row)}]
set cleared 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMin] >= $x_low && [$cell xMax] <= $x_high && [$cell yMin] >= $y_low && [$cell yMax] <= $y_high} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}

global_route -start_incremental

set spares {}
foreach {kind master_name} $kinds {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master ${prefix}_$kind]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  dict set spares $kind $inst
}

set tie_net [odb::dbNet_create $block ${prefix}_tie]
[[dict get $spares tie] findITerm L] connect $tie_net
dict for {kind inst} $spares {
  if {$kind eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
check_placement -verbose
dict for {kind inst} $spares {
  puts "spare_cells: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
puts "spare_cells: $cleared fill cells cleared for the group"

# =============================================================================
# Tie net route
# =============================================================================

global_route -end_incremental
detailed_route -verbose 1
if {![design_is_routed]} {
  error "spare_cells: the design has unrouted nets"
}

write_db $::env(SPARE_ODB)
puts [format "spare_cells: written at %d s" [expr {[clock seconds] - $stage_start}]]
