# =============================================================================
# views.tcl  Hand-off views of the routed block, one corner a session
# =============================================================================

# The corner comes from the environment. With both corners loaded, the fast
# model would get the slow clock-to-output, so each session loads one.
set corner     $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set views      build/mxu/views
file mkdir $views

set_thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram7_64x256.lib

read_db build/mxu/final/mxu.odb

# =============================================================================
# Parasitics
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/mxu_$corner.spef
read_spef $views/mxu_$corner.spef

# =============================================================================
# Timing model
# =============================================================================

set ::clock_tree_built 1
set ::writing_views    1
read_sdc flow/mxu_func.sdc

write_timing_model -library_name mxu_$corner $views/mxu_$corner.lib

# =============================================================================
# Abstract, netlist and constraints, once
# =============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mxu.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mxu.v
  write_sdc -no_timestamp $views/mxu.sdc
}
