source /opt/signoff/sdc.tcl

# One tester clock drives both clock pins in shift, so clk and cfg_clk are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The same 10% on its setup and hold times. Both are taken larger, so the hold check is derated early.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# drivers and loads
# Every input is driven by a BUFx2 through the top's own wire, 7 fF to each data, scan and reset pin and
# 3 fF to each clock pin, which sets the transition budgets: at least 40 ps on both edges at SS at every
# data pin. The clock pins have less, because their edge adds to every register's latency.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 7 [all_inputs -no_clocks]
set_load 3 [get_ports {clk cfg_clk}]
set_load 5 [get_ports {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata m_axis_vec_tlast cfg_ack cfg_rdata}]
set_load 10 [get_ports scan_out]

# every data port, 30% of the period
# scan_en is timed as one of these inputs, so its tree to every SE pin and clock gate test enable is
# held to the budget at sign-off and buffered from these constraints in the flow.
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set clk_inputs [get_ports {s_axis_pix_tvalid s_axis_pix_tdata s_axis_pix_tuser s_axis_pix_tlast m_axis_vec_tready
  scan_en scan_in}]
set clk_outputs [get_ports {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata m_axis_vec_tlast scan_out}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$cfg_outside -max $budget [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$cfg_outside -max $budget [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata}]

# Both reset pins enter two-flop synchronizers and have no clock outside the block.
# They are launched at the clock edge of their own domain and get a bound of one functional clk period
# and no hold check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
