# =============================================================================
# views.tcl  Hand-off views of the final layout
# =============================================================================

# VIEW names the session: a corner (slow, fast) writes its parasitics, its
# timing model and the flat port timing, a mode (func, shift) its
# constraints, and layout the abstract, netlists and scan chains.
set view  $::env(VIEW)
set views build/mxu/views
set raw   $views/raw
file mkdir $raw

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

proc read_corner {kit_corner args} {
  global liberty_dir
  foreach vt {LVT RVT SLVT} {
    foreach family {AO OA SIMPLE} {
      read_liberty {*}$args $liberty_dir/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$args $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$args $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  read_liberty {*}$args $liberty_dir/fakeram7_64x256.lib
}

# =============================================================================
# Corner: parasitics, flat port timing and timing model
# =============================================================================

if {$view in {slow fast}} {
  # With both corners loaded, the fast model would take the slow
  # clock-to-output, so each session loads one.
  read_corner [dict get {slow SS fast FF} $view]
  read_db build/mxu/final/mxu.odb

  # The kit has one set of extraction rules, so both corners carry the
  # same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/mxu_$view.spef
  read_spef $views/mxu_$view.spef

  # The model leaves the driver out, because the core times its own driver
  # into every arc. Port delays stay on the ideal clock edge, so that none
  # has a reference pin.
  set ::clock_tree_built 0
  set ::writing_views    1

  # Derates are kept as the SDC sets them, to be folded into the arc delays
  # further down.
  set derates {}
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {
    lappend ::derates $args
    sdc_set_timing_derate {*}$args
  }
  read_sdc flow/mxu_func.sdc
  rename set_timing_derate {}
  rename sdc_set_timing_derate set_timing_derate
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------------------
  # Flat port timing
  # ---------------------------------------------------------------------------

  # Each figure is referred to the clock edge at the block's clock pin, as a
  # Liberty constraint is. Setup is the data arrival past the port less the
  # capture clock's arrival plus the library setup time, and hold the
  # reverse. Clock-to-output is the arrival at the output port under the
  # SDC's load.
  set flat [open $views/mxu_${view}_flat.csv w]
  puts $flat "port,clock,check,edge,ps,load_ff"

  foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {[llength [get_clocks -quiet $port]]} {
      continue
    }
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max -group_path_count 20] {
        set clock   [get_full_name [lindex [get_property [get_property $end endpoint_clock] sources] 0]]
        set start   [get_property [lindex [get_property $end points] 0] arrival]
        set data    [expr {[$end data_arrival_time] * 1e12 - $start}]
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set margin  [expr {[$end margin] * 1e12}]
        if {[$end min_max] eq "max"} {
          set key   $clock,setup
          set value [expr {$data - $capture + $margin}]
        } else {
          set key   $clock,hold
          set value [expr {$capture - $data + $margin}]
        }
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        puts $flat [format "%s,%s,%s,%.3f," $port $key $edge $value]
      }
    }
  }

  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1] {
        set clock [get_full_name [lindex [get_property [get_property $end startpoint_clock] sources] 0]]
        puts $flat [format "%s,%s,clock_to_output,%s,%.3f,%.3f" $port $clock $edge \
          [expr {[$end data_arrival_time] * 1e12}] $load]
      }
    }
  }
  close $flat

  # ---------------------------------------------------------------------------
  # Derates folded into the arc delays
  # ---------------------------------------------------------------------------

  # The model adds the load on its own table to the delay at the load that
  # the SDC set, so the outputs are unloaded first. The parasitics are read
  # again because the timer keeps each net's reduced model past a set_load.
  set_load 0 [all_outputs]
  read_spef $views/mxu_$view.spef
  sta::find_delays

  # write_timing_model leaves out set_timing_derate, which takes the block's
  # own 5% OCV out of every port figure (30 ps of setup at SS on run r08).
  # Each delay arc is annotated with its derated early and late delay
  # instead, and the derates are then set to 1.
  set early_late [dict create cell {1 1} net {1 1}]
  set cell_derates {}
  foreach call $derates {
    set kind  ""
    set side  ""
    set cells {}
    foreach word $call {
      switch -glob -- $word {
        -early      { set side 0 }
        -late       { set side 1 }
        -cell_delay { set kind cell }
        -net_delay  { set kind net }
        -*          { error "views: set_timing_derate $word can't be folded into arc delays" }
        default {
          if {[string is double -strict $word]} {
            set factor $word
          } else {
            set cells [lmap cell $word {get_name $cell}]
          }
        }
      }
    }
    if {$side eq "" || $kind eq "" || ([llength $cells] && $kind ne "cell")} {
      error "views: set_timing_derate $call can't be folded into arc delays"
    }
    if {![llength $cells]} {
      dict set early_late $kind [lreplace [dict get $early_late $kind] $side $side $factor]
    }
    foreach cell $cells {
      if {![dict exists $cell_derates $cell]} {
        dict set cell_derates $cell {{} {}}
      }
      dict set cell_derates $cell [lreplace [dict get $cell_derates $cell] $side $side $factor]
    }
  }

  # A library cell's own derate stands in for the general one on its side
  dict for {cell factors} $cell_derates {
    dict set early_late $cell [lmap factor $factors general [dict get $early_late cell] {
      expr {$factor eq "" ? $general : $factor}
    }]
  }
  puts "views: early and late derates $early_late"

  set scene [sta::cmd_scene]
  set annotated 0
  foreach instance [concat [list [sta::top_instance]] [get_cells *]] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set role [$edge role]
          if {$role eq "wire"} {
            set factors [dict get $early_late net]
          } elseif {$role in {combinational {Reg Clk to Q} {Latch D to Q} {Latch En to Q}}} {
            set cell [get_name [[[$edge from_pin] instance] cell]]
            set factors [dict get $early_late [expr {[dict exists $early_late $cell] ? $cell : "cell"}]]
          } else {
            continue
          }
          foreach arc [$edge timing_arcs] {
            lassign [$edge arc_delays $arc] early late
            sta::set_arc_delay $edge $arc $scene min [expr {$early * [lindex $factors 0]}]
            sta::set_arc_delay $edge $arc $scene max [expr {$late * [lindex $factors 1]}]
            incr annotated
          }
        }
        $edges finish
      }
    }
    $pins finish
  }
  puts "views: $annotated arcs annotated"

  foreach call $derates {
    set_timing_derate {*}[lmap word $call {expr {[string is double -strict $word] ? 1.0 : $word}}]
  }

  write_timing_model -library_name mxu_$view $raw/mxu_$view.lib
}

# =============================================================================
# Mode: constraints as sign-off reads them
# =============================================================================

if {$view in {func shift}} {
  define_corners slow fast
  read_corner SS -corner slow
  read_corner FF -corner fast
  read_db build/mxu/final/mxu.odb
  read_spef -corner slow $views/mxu_slow.spef
  read_spef -corner fast $views/mxu_fast.spef

  # Port delays refer to the register nearest the mean clock arrival, which
  # write_sdc names as a reference pin.
  set ::clock_tree_built 1
  read_sdc flow/mxu_$view.sdc
  write_sdc -no_timestamp $raw/mxu_$view.sdc
}

# =============================================================================
# Layout: abstract, netlists and scan chains
# =============================================================================

if {$view eq "layout"} {
  read_db build/mxu/final/mxu.odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------------------
  # Netlists
  # ---------------------------------------------------------------------------

  # Physical-only cells are the masters without a signal pin: fill, tap and
  # decap.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/mxu.v
  write_verilog -include_pwr_gnd $views/mxu_physical.v

  # ---------------------------------------------------------------------------
  # Scan chains
  # ---------------------------------------------------------------------------

  # Clock port behind a clock net, through clock gates and buffers
  proc clock_port {net} {
    global clock_port_of
    set start $net
    while {![info exists clock_port_of($net)]} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set clock_port_of($net) [[lindex $bterms 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "views: clock net [$net getName] has no driver"
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1} {
        error "views: clock net [$net getName] is driven by [$driver getName], no gate or buffer"
      }
      set net [lindex $inputs 0]
    }
    set clock_port_of($start) $clock_port_of($net)
    return $clock_port_of($net)
  }

  # Scan inputs and scan-out ports that a net reaches through buffers and
  # inverters, each with the inversions passed
  proc scan_loads {net} {
    set found   {}
    set pending [list [list $net 0]]
    set seen    {}
    while {[llength $pending]} {
      lassign [lindex $pending end] net inversions
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    return $found
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend chains $index
    }
  }

  set listing [open $raw/mxu_scan_chains.txt w]
  puts $listing "# Scan chains of the final layout in shift order, traced from each scan-in"
  puts $listing "# port through the SI pins. A chain line gives the chain, its scan-in and"
  puts $listing "# scan-out ports, its clock, its length in flops, and whether scan-out"
  puts $listing "# carries the scan-in data inverted or the same. Flop lines follow, with"
  puts $listing "# the chain, the position from scan-in (0 first) and the instance as the"
  puts $listing "# netlist names it."
  puts $listing "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH POLARITY"
  puts $listing "# flop  INDEX POSITION INSTANCE"
  foreach index [lsort -integer $chains] {
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set inversions 0
    set clocks {}
    set visited {}
    while {1} {
      set found [scan_loads $net]
      if {[llength $found] != 1} {
        error "views: chain $index reaches [llength $found] scan inputs or ports after [llength $flops] flops"
      }
      lassign [lindex $found 0] kind target passed
      incr inversions $passed
      if {$kind eq "port"} {
        if {$target ne $scan_out} {
          error "views: chain $index ends on $target"
        }
        break
      }
      if {[dict exists $visited [$target getId]]} {
        error "views: chain $index loops at [$target getName]"
      }
      dict set visited [$target getId] 1

      # Names as the netlist and the SDC give them, without the database's
      # escapes before brackets
      lappend flops [regsub -all {\\(.)} [$target getName] {\1}]
      dict set clocks [clock_port [[$target findITerm CLK] getNet]] 1
      if {[$target findITerm QN] ne "NULL" && [[$target findITerm QN] getNet] ne "NULL"} {
        incr inversions
        set net [[$target findITerm QN] getNet]
      } else {
        set net [[$target findITerm Q] getNet]
      }
    }
    if {[dict size $clocks] != 1} {
      error "views: chain $index runs on [join [dict keys $clocks] { and }]"
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "same"}]
    puts $listing [format "chain %-2d %-12s %-13s %-7s %4d %s" $index $scan_in $scan_out \
      [dict keys $clocks] [llength $flops] $polarity]
    set position 0
    foreach flop $flops {
      puts $listing [format "flop  %-2d %4d %s" $index $position $flop]
      incr position
    }
    puts "views: chain $index from $scan_in to $scan_out on [dict keys $clocks], [llength $flops] flops, $polarity"
  }
  close $listing

  # ---------------------------------------------------------------------------
  # Abstract
  # ---------------------------------------------------------------------------

  # Supply pins of the database, against which the abstract's are checked
  set supplies [open $raw/mxu_supply_pins.txt w]
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        puts $supplies [format "%s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
          [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
      }
    }
  }
  close $supplies

  # Written last, since make takes this file for the whole session
  write_abstract_lef -bloat_occupied_layers $raw/mxu.lef
}
