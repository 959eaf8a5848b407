# =============================================================================
# chain_ends_first_stage.tcl  Fault: chain 15 ends on a synchronizer
# =============================================================================

# deliberate test bug: the last synchronizer first stage of chain 15 trades
# places with the chain's last flop, so scan_out[15] loads that stage
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Port and repair buffers may sit between a port or QN and the next SI
proc scan_sink {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm $net]
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "chain breaks after [$net getName]"
}

# Chain 15 in shift order, with the pin that each QN feeds first
set flops {}
set net [[$block findBTerm "scan_in\[15\]"] getNet]
while {1} {
  lassign [scan_sink $net] kind pin
  if {$kind eq "port"} break
  lappend flops [$pin getInst]
  set net [[[$pin getInst] findITerm QN] getNet]
}

set last [lindex $flops end]
set moved ""
foreach inst [lrange $flops 0 end-1] {
  if {[string match *first_stage* [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "chain 15 holds no synchronizer first stage"
}
set follower [lindex $flops [expr {[lsearch $flops $moved] + 1}]]

# Inputs of the swapped places, taken before any pin moves
set moved_in  [[$moved findITerm SI] getNet]
set last_in   [[$last findITerm SI] getNet]
set moved_out [[$moved findITerm QN] getNet]
set last_out  [[$last findITerm QN] getNet]

# The pin on the last flop's QN net that leads to scan_out[15]
set out_pin ""
foreach bterm [$last_out getBTerms] {
  set out_pin $bterm
}
foreach iterm [$last_out getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set buffer_out [[[$iterm getInst] findITerm Y] getNet]
    if {![catch {scan_sink $buffer_out} found] && [lindex $found 0] eq "port"} {
      set out_pin $iterm
    }
  }
}
if {$out_pin eq ""} {
  error "no path from [$last getName] to scan_out\[15\]"
}

[$last findITerm SI] disconnect
[$last findITerm SI] connect $moved_in
if {$follower eq $last} {
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $last_out
} else {
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $last_in
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $last_out
}
$out_pin disconnect
$out_pin connect $moved_out
puts "chain 15 now ends on [$moved getName]"

write_db $::env(FAULT_DB)
