# =============================================================================
# chain_flop_moved.tcl  Fault: a flop of chain 3 restitched into chain 4
# =============================================================================

# Both chains still shift from their own ports, but chain 3 is one flop
# shorter and chain 4 one longer than the chain list says.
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

proc chain_flops {block index count} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[llength $flops] < $count} {
    set pin [scan_load $net]
    lappend flops [$pin getInst]
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  return $flops
}

set third  [chain_flops $block 3 102]
set fourth [chain_flops $block 4 102]
set moved  [lindex $third 100]

# Nets into the moved flop, into its follower on chain 3, and into the
# flop of chain 4 that it goes ahead of
set moved_in [[$moved findITerm SI] getNet]
set moved_out [[[lindex $third 101] findITerm SI] getNet]
set fourth_in [[[lindex $fourth 101] findITerm SI] getNet]

# Chain 3 closes over the gap
[[lindex $third 101] findITerm SI] disconnect
[[lindex $third 101] findITerm SI] connect $moved_in

# Chain 4 takes the flop ahead of its position 101
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $fourth_in
[[lindex $fourth 101] findITerm SI] disconnect
[[lindex $fourth 101] findITerm SI] connect $moved_out
puts "[$moved getName] moved from chain 3 to chain 4"

write_db $::env(FAULT_DB)
