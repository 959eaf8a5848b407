# =============================================================================
# image.tcl  Layout picture of the placed design, units coloured
# =============================================================================

read_db build/mxu/place/mxu.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true

# One highlight colour for each unit
set group 0
foreach unit {u_opreg u_array u_rowpath u_sched u_regs u_fill u_store} {
  select -name "$unit/*" -type Inst -highlight $group
  incr group
}

# The picture is empty unless its area is given
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1200 build/mxu/place/mxu_place.png
exit
