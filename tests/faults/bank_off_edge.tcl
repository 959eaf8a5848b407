# =============================================================================
# bank_off_edge.tcl  Fault: bank 1 moved off the east core edge
# =============================================================================

# deliberate test bug: bank 1 sits 5 um west of the east core edge
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set shift [$block micronsToDbu 5.0]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank1[./]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FAULT_DB)
