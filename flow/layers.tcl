# =============================================================================
# layers.tcl  Routing layers and global-route capacity after placement
# =============================================================================

# Signals on M2 to M7 and the tree on M4 to M7. M8 and M9 belong to the
# core's grid.
#
# The global route keeps part of each layer's tracks free for the detailed
# router. With 0.25 off every layer (to run r13) the global route put 240k
# units of demand on M2, the layer every cell pin is reached from, and
# left M7 at 9% use; the detailed route's first pass then left 38,124
# markers, most of them end-of-line and spacing markers on M2 to M4, and
# its tail (passes 4 to 19, about 2.7 hours on a few threads) ran in the
# register-file rows above bank 3. Taking more off the pin layers and less
# off the upper ones (0.55 on M2, 0.35 on M3, 0.25 on M4, 0.10 on M5 to
# M7) cut M2 demand to 148k and the first pass's markers to 27,741, and
# the global route still closed with 0 overflow (run r13 record, section
# 3). Placement keeps 0.25 on every layer for its congestion estimate.
proc set_layer_adjustments {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
}
