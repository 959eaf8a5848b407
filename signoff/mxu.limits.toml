# ==============================================================================
# mxu.limits.toml  Andesite-MXU sign-off limits from the specification
# ==============================================================================
kind  = "block"
kit   = "asap7"
cells = 104000        # ceiling: twice the 52,000-cell estimate

[limits]
ir_drop_pct = 2       # static drop per rail: the block's share of 3%, 1% left to the core's grid

# signal routing on M1 to M7; M8 and M9 belong to the core's grid
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# each bank at full rate, for IR analysis
[power]
macro_mw.fakeram7_64x256 = 3.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "l2_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

# ------------------------------------------------------------------------------
# Throughput: cycles per OPA in the sustained workload
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_cpi"
max    = 9.0

# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze: 158.76 x 158.76 um, from 56% starting
# utilization (standard cells with scan flops and the four banks over the core)
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 25205.0
