# =============================================================================
# scan_enable_report.tcl  Scan enable timing at every SE pin
# =============================================================================

# One corner a session, REPORT_CORNER slow or fast. INPUT_ODB, INPUT_SPEF
# and REPORT_DIR point the report at a copy of the layout.
set input_odb  build/mxu/final/mxu.odb
set input_spef build/mxu/swap/mxu.spef
set out        build/mxu/scan_enable
foreach {name variable} {INPUT_ODB input_odb INPUT_SPEF input_spef REPORT_DIR out} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set corner     $::env(REPORT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
file mkdir $out

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1010

foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram7_64x256.lib

read_db $input_odb
read_spef $input_spef

set ::clock_tree_built 1
read_sdc flow/mxu_scan_enable.sdc
set_cmd_units -time ps -capacitance fF

set failures {}

# =============================================================================
# SE pins of the netlist
# =============================================================================

# The database escapes the brackets in instance names, and the timer does not.
# Spare cells (spare_*) are on no chain: each input of a spare is tied to its
# group's tie-low cell, which is checked here in place of an arrival.
set kinds {}
set spares_tied 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]/SE
  if {[string match spare_* [$inst getName]] && ([string match SDFH* $master] || [string match ICG* $master])} {
    set net    [[$inst findITerm SE] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend failures "spare $name is not tied low"
    } else {
      incr spares_tied
    }
    continue
  }
  if {[string match SDFH* $master]} {
    dict set kinds $name flop
  } elseif {[string match ICG* $master]} {
    dict set kinds $name gate
  }
}
if {[dict size $kinds] == 0} {
  error "no SDFH or ICG cell in $input_odb"
}

# =============================================================================
# Paths from scan_en
# =============================================================================

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst path of each SE pin from scan_en on one clock, as {clock slack
# arrival tester}. The tester figure is how long scan_en must be stable at
# its pin before the capture edge (setup, one period after launch) or after
# the launch edge (hold), counted from the edge at the clock pin. The path's
# start is the port, whose arrival holds the reference pin's latency and
# the input delay.
proc pin_paths {delay} {
  set found {}
  foreach clock {clk cfg_clk} {
    set period [ps [[sta::find_clock $clock] period]]
    foreach end [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] \
                   -to [get_clocks $clock] -path_delay $delay \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [ps [$end slack]]
      set start [ps [[[$end path] start_path] arrival]]
      if {$delay eq "max"} {
        set tester [expr {$period - $start - $slack}]
      } else {
        set tester [expr {$start - $slack}]
      }
      dict set found [get_full_name [$end pin]] \
        [list $clock $slack [ps [$end data_arrival_time]] $tester]
    }
  }
  return $found
}

set setup_paths [pin_paths max]
set hold_paths  [pin_paths min]

# =============================================================================
# Pin count and arrivals
# =============================================================================

set missing {}
dict for {pin kind} $kinds {
  if {![dict exists $setup_paths $pin] || ![dict exists $hold_paths $pin]} {
    lappend missing $pin
  }
}
set reached [lmap pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] { get_full_name $pin }]
set extra   [lmap pin $reached { if {[dict exists $kinds $pin]} continue; set pin }]

if {[llength $missing]} {
  lappend failures "[llength $missing] SE pins have no arrival from scan_en, first [lindex $missing 0]"
}
if {[llength $reached] != [dict size $kinds]} {
  lappend failures "scan_en reaches [llength $reached] endpoints, the netlist has [dict size $kinds] SE pins"
}
if {[llength $extra]} {
  lappend failures "scan_en reaches [llength $extra] endpoints that are no SE pin, first [lindex $extra 0]"
}

# =============================================================================
# Slew against the Liberty and SDC limits
# =============================================================================

set slews {}
foreach pin [get_pins -hierarchical */SE] {
  set name [get_full_name $pin]
  if {![dict exists $kinds $name]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  dict set slews $name [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}
if {[dict size $slews] != [dict size $kinds]} {
  lappend failures "[dict size $slews] SE pins found by the timer, [dict size $kinds] in the netlist"
}

# The timer's own violator list carries every limit that applies to a pin.
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 3
set text [sta::redirect_string_end]

set over {}
foreach line [split $text \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "unread line in the slew check: $line"
  }
  if {[dict exists $kinds $pin]} {
    dict set over $pin $limit
  }
}
if {[dict size $over]} {
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 [dict filter $slews script {pin slew} {dict exists $over $pin}]] 0]
  lappend failures [format "%d SE pins over their slew limit, worst %s %.1f ps (limit %.1f ps)" \
    [dict size $over] $worst [dict get $slews $worst] [dict get $over $worst]]
}

# =============================================================================
# Report
# =============================================================================

set report [open $out/scan_enable_$corner.rpt w]

proc report_line {{line ""}} {
  puts $::report $line
  puts $line
}

report_line "scan enable at the SE pins, $corner corner ($kit_corner)"
report_line "  database  $input_odb"
report_line "  wires     $input_spef"
report_line ""
report_line [format "  %-30s %6d (%d scan flops, %d clock gates)" "SE pins in the netlist" [dict size $kinds] \
  [llength [lsearch -all [dict values $kinds] flop]] [llength [lsearch -all [dict values $kinds] gate]]]
report_line [format "  %-30s %6d" "endpoints reached by scan_en" [llength $reached]]
report_line [format "  %-30s %6d" "spare SE pins, tied low" $spares_tied]
report_line [format "  %-30s %6d" "SE pins with no arrival" [llength $missing]]
report_line [format "  %-30s %6d" "SE pins over the slew limit" [dict size $over]]
report_line ""

# Figures by clock and cell kind
report_line "Times in ps. Tester setup and hold are the times that scan_en must be stable at"
report_line "its pin before the capture edge and after the launch edge, counted at the clock pin."
report_line ""
report_line [format "  %-14s %5s %8s %8s %7s %17s %17s %8s %8s" \
  "" "" earliest latest worst "setup slack" "hold slack" tester tester]
report_line [format "  %-14s %5s %8s %8s %7s %8s %8s %8s %8s %8s %8s" \
  pins count arrival arrival slew min max min max setup hold]
foreach clock {clk cfg_clk} {
  foreach kind {flop gate} {
    set pins [dict keys [dict filter $kinds script {pin value} {
      expr {$value eq $kind && [dict exists $setup_paths $pin] && [lindex [dict get $setup_paths $pin] 0] eq $clock}
    }]]
    if {![llength $pins]} {
      continue
    }
    set setup  [lmap pin $pins { lindex [dict get $setup_paths $pin] 1 }]
    set hold   [lmap pin $pins { lindex [dict get $hold_paths $pin] 1 }]
    set late   [lmap pin $pins { lindex [dict get $setup_paths $pin] 2 }]
    set early  [lmap pin $pins { lindex [dict get $hold_paths $pin] 2 }]
    set before [lmap pin $pins { lindex [dict get $setup_paths $pin] 3 }]
    set after  [lmap pin $pins { lindex [dict get $hold_paths $pin] 3 }]
    set slew   [lmap pin $pins { dict get $slews $pin }]
    report_line [format "  %-14s %5d %8.1f %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
      "$clock [dict get {flop flops gate gates} $kind]" [llength $pins] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$slew] \
      [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::max {*}$setup] \
      [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::max {*}$hold] \
      [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
  }
}
report_line ""

# Ten worst pins
foreach {title paths} [list "setup slack" $setup_paths "hold slack" $hold_paths] {
  report_line "ten worst pins by $title"
  report_line [format "  %-56s %-8s %8s %8s %7s" pin clock slack arrival slew]
  set ranked [lsort -real -index 2 [lmap {pin path} $paths { list $pin {*}[lrange $path 0 2] }]]
  foreach row [lrange $ranked 0 9] {
    lassign $row pin clock slack arrival
    # A pin reached by scan_en that is no SE pin of a scan cell has no slew
    # here; it is a failure above.
    set slew [expr {[dict exists $slews $pin] ? [format %.1f [dict get $slews $pin]] : "-"}]
    report_line [format "  %-56s %-8s %8.1f %8.1f %7s" $pin $clock $slack $arrival $slew]
  }
  report_line ""
}

report_line "ten worst pins by slew"
report_line [format "  %-56s %8s %8s" pin slew limit]
foreach {pin slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $slews] 0 19] {
  set limit [expr {[dict exists $over $pin] ? [format %.1f [dict get $over $pin]] : "met"}]
  report_line [format "  %-56s %8.1f %8s" $pin $slew $limit]
}
report_line ""

if {[llength $failures]} {
  foreach failure $failures {
    report_line "FAIL: $failure"
  }
} else {
  report_line "PASS"
}
close $report
exit [expr {[llength $failures] > 0}]
