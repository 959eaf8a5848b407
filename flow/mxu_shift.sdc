# =============================================================================
# mxu_shift.sdc  Scan shift constraints, times in ps
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# Shift runs both clocks at 100 MHz.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# =============================================================================
# Mode
# =============================================================================

# Shift mode: the scan enable is held high, so every SDFH takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Decoded op and completion, clk
# =============================================================================

# The functional ports keep their functional budgets in shift.
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 445 [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {op_valid op_data[*]}]
set_output_delay {*}$outside -max 445 [get_ports {op_ready cpl_valid cpl_tag[*]}]
set_output_delay {*}$outside -min 0   [get_ports {op_ready cpl_valid cpl_tag[*]}]

# =============================================================================
# L2 fill and store, clk
# =============================================================================

set_input_delay  {*}$outside -max 555 [get_ports {l2_fill_valid l2_fill_data[*] l2_store_ready}]
set_input_delay  {*}$outside -min 0   [get_ports {l2_fill_valid l2_fill_data[*] l2_store_ready}]
set_output_delay {*}$outside -max 555 [get_ports {l2_fill_ready l2_store_valid l2_store_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {l2_fill_ready l2_store_valid l2_store_data[*]}]

# =============================================================================
# Scan chains 0 to 14, clk
# =============================================================================

set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chain_inputs  [get_ports "scan_in\[$chain\]"]
  lappend chain_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$outside -max 4000 $chain_inputs
set_input_delay  {*}$outside -min 0    $chain_inputs
set_output_delay {*}$outside -max 4000 $chain_outputs
set_output_delay {*}$outside -min 0    $chain_outputs

# =============================================================================
# Register port and scan chain 15, cfg_clk
# =============================================================================

set outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$outside -max 2200 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2200 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0    [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[15]}]

# =============================================================================
# Crossings between clk and cfg_clk
# =============================================================================

# The held request fields are loaded at the cfg_clk edge that raises the
# request level, and stay put until the acknowledge returns. clk first uses
# them at the second edge after the one at which the first synchronizer
# stage can catch the level, so they settle within the 1111 ps bound a clk
# period before that use. Hold not checked.
set held_request [get_cells {u_regs/held_we* u_regs/held_addr* u_regs/held_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Request level into its clk synchronizer. Bounded to 1111 ps, hold not
# checked.
set request_level [get_cells u_regs/request_level*]
set_max_delay 1111 -ignore_clock_latency -from $request_level -to [get_pins u_regs/u_request_sync/first_stage*/D]
set_false_path -hold -from $request_level -to [get_pins u_regs/u_request_sync/first_stage*/D]

# Acknowledge level into its cfg_clk synchronizer. Bounded to 1111 ps, hold
# not checked.
set ack_level [get_cells u_regs/ack_level*]
set_max_delay 1111 -ignore_clock_latency -from $ack_level -to [get_pins u_regs/u_ack_sync/first_stage*/D]
set_false_path -hold -from $ack_level -to [get_pins u_regs/u_ack_sync/first_stage*/D]

# The read-data hold register is loaded at the clk edge that raises the
# acknowledge level. reg_rdata takes it at the second cfg_clk edge after the
# one at which the first synchronizer stage can catch the level, so it
# settles within the 1111 ps bound well before that. Hold not checked.
set read_hold [get_cells u_regs/read_hold*]
set_max_delay 1111 -ignore_clock_latency -from $read_hold -to [get_clocks cfg_clk]
set_false_path -hold -from $read_hold -to [get_clocks cfg_clk]

# =============================================================================
# Asynchronous resets
# =============================================================================

# The compute reset pin is asynchronous and reaches only the first stage of
# its two-flop synchronizer. Bounded to 1111 ps, hold not checked.
set compute_reset [get_pins u_rst_sync/first_stage*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $compute_reset
set_false_path -hold -from [get_ports rst_n] -to $compute_reset

# The configuration reset pin likewise reaches only the first stage of its
# synchronizer. Bounded to 1111 ps, hold not checked.
set config_reset [get_pins u_cfg_rst_sync/first_stage*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $config_reset
set_false_path -hold -from [get_ports cfg_rst_n] -to $config_reset
