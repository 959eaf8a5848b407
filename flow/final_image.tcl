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

# The heat map is drawn from the route stage's guides, which were written
# after the last repair and so name every signal net of this database.
read_guides build/mxu/route/mxu.guide
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 build/mxu/final/mxu_congestion.png
exit
