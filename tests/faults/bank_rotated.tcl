# =============================================================================
# bank_rotated.tcl  Fault: bank 0 turned to R0
# =============================================================================

# deliberate test bug: bank 0 keeps its corner but faces the west core edge
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank0[./]} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FAULT_DB)
