# =============================================================================
# final_image.tcl  Pictures of the final layout and its congestion
# =============================================================================

read_db build/mxu/final/mxu.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# =============================================================================
# Layout
# =============================================================================

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1200 build/mxu/final/mxu_final.png

# =============================================================================
# Global-route congestion
# =============================================================================

# The heat map needs the global router's own grid, which a database does
# not keep, so the global route is run again here and not written.
source flow/layers.tcl
set_layer_adjustments
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 build/mxu/final/mxu_congestion.png
exit
