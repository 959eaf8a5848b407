# =============================================================================
# die_stretched.tcl  Fault: die 1.4 times taller than wide
# =============================================================================

# deliberate test bug: the outline grows north past the aspect ratio limit
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set height [expr {round(1.4 * ([$die xMax] - [$die xMin]))}]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]

write_db $::env(FAULT_DB)
