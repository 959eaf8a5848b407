# =============================================================================
# chain_open.tcl  Fault: chain 5 cut after its first flop
# =============================================================================

# deliberate test bug: the second flop of chain 5 loses its scan input
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Port and repair buffers may sit between a port or QN and the next SI
proc scan_load {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "no scan input after [$net getName]"
}

set first  [[scan_load [[$block findBTerm "scan_in\[5\]"] getNet]] getInst]
set second [scan_load [[$first findITerm QN] getNet]]
$second disconnect

write_db $::env(FAULT_DB)
