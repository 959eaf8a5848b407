# =============================================================================
# region_crowded.tcl  Fault: register file squeezed into half its region
# =============================================================================

# deliberate test bug: the register file region loses its south half and its
# cells are pressed into the north half
read_db $::env(FAULT_DB)
set block  [ord::get_db_block]
set region [$block findRegion opreg]

set box  [lindex [$region getBoundaries] 0]
set x1   [$box xMin]
set y1   [$box yMin]
set x2   [$box xMax]
set top  [$box yMax]
set half [expr {($top + $y1) / 2}]
set type [$region getRegionType]

# odb keeps a region's boundary once made, so the region is made anew and
# the register file's group moves to it
set group [$block findGroup opreg]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block opreg]
odb::dbBox_create $region $x1 $half $x2 $top
$region setRegionType $type
$region addGroup $group

foreach inst [$block getInsts] {
  if {![regexp {^u_opreg[./]} [$inst getName]]} continue
  set location [$inst getLocation]
  set y [lindex $location 1]
  if {$y >= $y1} {
    $inst setLocation [lindex $location 0] [expr {$top - ($top - $y) / 2}]
  }
}

write_db $::env(FAULT_DB)
