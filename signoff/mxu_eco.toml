# ==============================================================================
# mxu_eco.toml  Sign-off of a metal-only change on a copy of the final layout
# ==============================================================================
# Run with -D layout=eco_metal, so that the files are the changed copy's.
include = ["signoff/mxu.toml"]
name    = "mxu"

# A metal-only change keeps every cell, pin and the outline where the final
# layout has them. It rewires on M1 to M6 only, so that M7, which holds the
# supply pins under the core's M8 straps, and the layers above stay as
# released.
[frozen]
start  = "build/mxu/final/mxu.odb"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
