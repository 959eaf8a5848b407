# =============================================================================
# mxu_flow.sdc  Functional constraints with the scan enable free
# =============================================================================

# The flow times the functional constraints with scan_en free, so that the
# shift paths from QN to SI get hold repair at the fast corner as well.
source flow/mxu_func.sdc
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Scan enable, clk
# =============================================================================

set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 445 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# Sign-off holds scan_en constant in each mode, so its paths to SE pins and
# clock gates are never timed there. The flow leaves them out too, and only
# repairs their slew and capacitance.
set_false_path -from [get_ports scan_en]
