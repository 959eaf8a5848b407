# ==============================================================================
# mxu.toml  Andesite-MXU sign-off configuration
# ==============================================================================
include = "signoff/mxu.limits.toml"
design  = "design.json"

[files]
synth = "build/mxu/synth/mxu.v"
odb   = "build/mxu/final/mxu.odb"
gds   = "build/mxu/final/mxu.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after global placement, so the chains exist only in the layout"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/mxu_shift.sdc"]
