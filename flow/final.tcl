# =============================================================================
# final.tcl  Final database, DEF, netlist and GDS
# =============================================================================

# INPUT_ODB reads a copy of the routed design while routing is being redone
set input_odb build/mxu/swap/mxu.odb
if {[info exists ::env(INPUT_ODB)]} {
  set input_odb $::env(INPUT_ODB)
}

read_db $input_odb
source flow/setup.tcl

set final build/mxu/final
file mkdir $final

# Every clock pin on a driven net, since no timing report shows a register
# that lost its clock
source flow/clock_pins.tcl
check_clock_pins final

# =============================================================================
# Database, DEF and netlist
# =============================================================================

write_db  $final/mxu.odb
write_def $final/mxu.def

# Fill and tap cells have no logic and stay out of the netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $final/mxu.v

# =============================================================================
# GDS
# =============================================================================

# The platform's KLayout technology names its LEF files relative to the
# folder of the DEF, and a LEF that is not found costs the GDS its vias
# with only a warning. The run-time copy names them by absolute path.
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_64x256.lef]
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef $lef_files {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $final/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# The bank has no layout, so its cell stays empty and is a black box at
# sign-off. Every standard cell stays an instance of its library cell.
set ::env(GDS_ALLOW_EMPTY) {fakeram7_64x256}
exec klayout -zz \
  -rd design_name=mxu \
  -rd in_def=$final/mxu.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$final/mxu.gds \
  -rd tech_file=$final/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $final/stream.log 2>@1

# A LEF that was not found shows only as a warning in the stream log
set channel [open $final/stream.log]
set stream_log [read $channel]
close $channel
puts $stream_log
if {[regexp -nocase -line {^.*(error|could not|cannot|not found).*$} $stream_log problem]} {
  error "GDS stream: $problem"
}

# =============================================================================
# Overflow of the final layout
# =============================================================================

# A global route of the final layout, for its overflow only; the table is
# in the stage log. The database is already written, so the routes are not
# kept. The global router skips every net that has wires, so the wires are
# taken out of the session's copy first: without that it routed no net and
# read 0 overflow on the layout of run r10.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source flow/layers.tcl
set_layer_adjustments
global_route -allow_congestion -verbose -congestion_report_file $final/congestion.rpt
