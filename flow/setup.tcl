# =============================================================================
# setup.tcl  Libraries and corners for the stages
# =============================================================================

set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM
set vt_names     {LVT RVT SLVT}

source $platform_dir/liberty_suppressions.tcl

# The FF views lack a few of the SS views' timing groups on XOR, XNOR and
# half-adder cells. Those arcs are timed from the view that has them.
suppress_message STA 1111

# =============================================================================
# Corners
# =============================================================================

# Slow (SS, 0.63 V, 100 C) for setup and fast (FF, 0.77 V) for hold. The
# bank has a typical view only, which the SDC derates by 10%.
define_corners slow fast

foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt $vt_names {
    foreach family {AO OA SIMPLE} {
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $liberty_dir/fakeram7_64x256.lib
}
