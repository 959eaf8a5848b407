# =============================================================================
# cpl_tag_invert.tcl  Completion tag bit 0 inverted at its port
# =============================================================================

# The port buffer drives a new net into the nearest spare inverter, and the
# inverter drives the port's own net, so the port keeps its net name.
set port   [$block findBTerm {cpl_tag[0]}]
set net    [$port getNet]
set driver [$net getFirstOutput]
set spare  [take_spare inv [$driver getInst]]
set inner  [odb::dbNet_create $block eco_cpl_tag_0]

move_pin $driver $inner
move_pin [$spare findITerm A] $inner
move_pin [$spare findITerm Y] $net
