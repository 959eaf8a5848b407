# =============================================================================
# register_clock_open.tcl  Fault: one array register loses its clock
# =============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set target "NULL"
foreach inst [$block getInsts] {
  if {[string match u_array/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  error "no array register found"
}

[$target findITerm CLK] disconnect
puts "[$target getName] has no clock"

write_db $::env(FAULT_DB)
