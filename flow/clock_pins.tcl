# =============================================================================
# clock_pins.tcl  Clock pins of registers, clock gates and banks
# =============================================================================

# Clock pins of the block: CLK of every flop and clock gate and clk of every
# bank, spares included.
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins [$inst findITerm clk]
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

# Fails when a clock pin is on no net, or on a net with no driver and no
# port. Run r13's tree stage left the CLK pin of one register-file clock
# gate on no net, which no timing report shows: its 32 registers were
# simply unclocked.
proc check_clock_pins {stage} {
  set open {}
  set count 0
  foreach iterm [clock_pins] {
    incr count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on no net"
    } elseif {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on undriven net [$net getName]"
    }
  }
  if {$count == 0} {
    error "$stage: no clock pins found"
  }
  if {[llength $open]} {
    foreach line [lrange $open 0 19] {
      puts "$stage: clock pin $line"
    }
    error "$stage: [llength $open] of $count clock pins open"
  }
  puts "$stage: $count clock pins connected"
}
