# ==============================================================================
# mxu.toml  Andesite-MXU sign-off configuration
# ==============================================================================
include = ["signoff/mxu.limits.toml", "signoff/mxu.power.toml"]
design  = "design.json"

# The layout under judgement: the final stage, or a metal-only change on a
# copy of it (signoff/mxu_eco.toml with -D layout=eco_metal)
[vars]
layout = "final"

[files]
synth = "build/mxu/synth/mxu.v"
odb   = "build/mxu/$layout/mxu.odb"
gds   = "build/mxu/$layout/mxu.gds"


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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*request_level*", "u_regs*ack_level*"]
reason = "the register port's four-phase handshake passes the request level into clk and the acknowledge level into cfg_clk, each through a two-flop mxu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*held_we*", "u_regs*held_addr*", "u_regs*held_wdata*"]
reason = "held request fields, loaded at the cfg_clk edge that raises the request level and first used in clk at the second edge after the first stage of the two-flop request synchronizer can catch that level, so they settle within the 1111 ps bound a clk period before use"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*read_hold*"]
reason = "read data, loaded into read_hold at the clk edge that raises the acknowledge level and into reg_rdata at the second cfg_clk edge after the first stage of the two-flop acknowledge synchronizer can catch that level, so it settles within the 1111 ps bound before use"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-flop mxu_reset_sync in its own domain"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]"]
reason = "op_data bits 39 to 28 are an unused field of the op encoding, ignored by every op"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ------------------------------------------------------------------------------
# Scan ports carry no data in functional mode and take the core ports' budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Scan shift at 100 MHz gives the tester 4 ns each way on the scan ports.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional ports keep their functional budgets in shift, and none is
# tighter than the core ports' 445 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Core-side drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 158.76 x 158.76 um
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min    = 25204.7
max    = 25204.8

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each committed view against the one that make views built from this
# checkout. Text views are compared word for word, and their header line
# names the commit that built them, which can never be the commit that holds
# them. Their copies under rebuilt/ therefore carry the committed header line
# when only its commit differs. The Liberty views hold the header in comments,
# which the Liberty comparison leaves out, so they are compared as built.
[[rebuilt]]
committed = "views/mxu.lef"
built     = "build/mxu/views/rebuilt/mxu.lef"

[[rebuilt]]
committed = "views/mxu_slow.lib"
built     = "build/mxu/views/mxu_slow.lib"

[[rebuilt]]
committed = "views/mxu_fast.lib"
built     = "build/mxu/views/mxu_fast.lib"

[[rebuilt]]
committed = "views/mxu_func.sdc"
built     = "build/mxu/views/rebuilt/mxu_func.sdc"

[[rebuilt]]
committed = "views/mxu_shift.sdc"
built     = "build/mxu/views/rebuilt/mxu_shift.sdc"

[[rebuilt]]
committed = "views/mxu_scan_chains.txt"
built     = "build/mxu/views/rebuilt/mxu_scan_chains.txt"

[[rebuilt]]
committed = "views/mxu_port_timing.csv"
built     = "build/mxu/views/rebuilt/mxu_port_timing.csv"
