# =============================================================================
# pin_wrong_edge.tcl  Fault: op_valid on the north edge
# =============================================================================

# deliberate test bug: the op_valid pin moves from the west edge to the north
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set width [$layer getWidth]
set depth [$block micronsToDbu 0.5]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]

set bterm [$block findBTerm op_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(FAULT_DB)
