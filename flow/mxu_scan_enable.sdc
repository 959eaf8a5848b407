# =============================================================================
# mxu_scan_enable.sdc  Functional constraints with scan_en timed
# =============================================================================

# Used only by the scan enable report. The mode change from shift to capture
# and back is timed here, so scan_en has no case value and no false path.
source flow/mxu_func.sdc
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Scan enable, clk
# =============================================================================

set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 445 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# =============================================================================
# Scan enable, cfg_clk
# =============================================================================

# Chain 15 and the register port's clock gates capture on cfg_clk, so
# scan_en is also timed against that clock, with the budget of scan_in[15].
# The report reads only the paths that launch and capture on one clock.
set outside [at_mean_arrival cfg_clk]

set_input_delay {*}$outside -max 2200 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0    -add_delay [get_ports scan_en]
