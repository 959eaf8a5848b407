# =============================================================================
# stream_gds.tcl  GDS of a changed copy of the final layout
# =============================================================================

# A metal-only change needs its own GDS for DRC and LVS at sign-off. The
# stream follows the final stage's: the same LEF and GDS files, with the
# kit's KLayout technology pointed at the LEF files by absolute path.
set copy build/mxu/eco_metal
if {[info exists ::env(ECO_DIR)]} {
  set copy $::env(ECO_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $copy/mxu.odb
write_def $copy/mxu.def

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
set channel [open $copy/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set ::env(GDS_ALLOW_EMPTY) {fakeram7_64x256}
exec klayout -zz \
  -rd design_name=mxu \
  -rd in_def=$copy/mxu.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$copy/mxu.gds \
  -rd tech_file=$copy/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $copy/stream.log 2>@1

# A LEF that was not found shows only as a warning in the stream log
set channel [open $copy/stream.log]
set stream_log [read $channel]
close $channel
puts $stream_log
if {[regexp -nocase -line {^.*(error|could not|cannot|not found).*$} $stream_log problem]} {
  error "GDS stream: $problem"
}
