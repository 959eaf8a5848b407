# =============================================================================
# scan_enable_open.tcl  Fault: one flop of chain 7 loses scan_en
# =============================================================================

# The chain still traces from SI to QN, so only the shift itself shows the
# flop that no longer takes SI.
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

set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set position 0} {$position <= 200} {incr position} {
  set flop [[scan_load $net] getInst]
  set net [[$flop findITerm QN] getNet]
}

[$flop findITerm SE] disconnect
puts "[$flop getName] has no scan enable"

write_db $::env(FAULT_DB)
