# =============================================================================
# core_shrunk.tcl  Fault: floorplan core 10 um smaller on each side
# =============================================================================

# deliberate test bug: the same netlist in a smaller core raises utilization
read_db $::env(FAULT_DB)
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set margin [$block micronsToDbu 10.0]

$block setCoreArea [odb::new_Rect [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
  [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

write_db $::env(FAULT_DB)
