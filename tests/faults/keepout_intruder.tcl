# =============================================================================
# keepout_intruder.tcl  Fault: a row path cell in a bank pin face
# =============================================================================

# deliberate test bug: one netlist cell of u_rowpath sits against bank 0's pins
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank0[./]} [$inst getName]]} {
    set bank_box [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^u_rowpath[./]} [$inst getName]] && [$inst getSourceType] ne "TIMING" && ![[$inst getMaster] isBlock]} {
    set row_height [[$inst getMaster] getHeight]
    $inst setLocation [$bank_box xMax] [expr {[$bank_box yMin] + 40 * $row_height}]
    break
  }
}

write_db $::env(FAULT_DB)
