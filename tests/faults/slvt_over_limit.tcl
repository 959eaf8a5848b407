# =============================================================================
# slvt_over_limit.tcl  Fault: LVT and RVT cells swapped to SLVT past 26%
# =============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Standard cells as the check counts them
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
}

set target [expr {int(0.26 * [llength $cells]) + 1}]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

# Spare cells are dont_touch and keep their flavour
foreach inst $cells {
  if {$slvt >= $target} break
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster]} continue
  set master [$db findMaster $faster]
  if {$master eq "NULL"} continue
  if {[$inst swapMaster $master]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "$slvt of [llength $cells] cells are SLVT"

write_db $::env(FAULT_DB)
