source /opt/signoff/sdc.tcl

# clocks
# The clk period is the speed grade's, in ps: 941 for the base clock and 842 for the 1.1875 GHz grade.
# The bounds below that follow from it are derived from this one figure.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [get_ports {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata m_axis_vec_tlast}]
set_load 10 [get_ports {cfg_ack cfg_rdata scan_out}]

# pixel stream from the stripe DMA
set clk_outside [at_mean_arrival clk]
set pixel_inputs [get_ports {s_axis_pix_tvalid s_axis_pix_tdata s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay {*}$clk_outside -max 420 $pixel_inputs
set_input_delay {*}$clk_outside -min 0 $pixel_inputs
set_output_delay {*}$clk_outside -max 420 [get_ports s_axis_pix_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_pix_tready]

# vector stream to the warp-and-merge block
set vector_outputs [get_ports {m_axis_vec_tvalid m_axis_vec_tdata m_axis_vec_tlast}]
set_output_delay {*}$clk_outside -max 375 $vector_outputs
set_output_delay {*}$clk_outside -min 0 $vector_outputs
set_input_delay {*}$clk_outside -max 375 [get_ports m_axis_vec_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_vec_tready]

# register port from the control hub
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata}]

# scan ports, 30% of the clk period
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out]

# Both reset pins enter two-flop synchronizers and have no clock outside the block.
# They are launched at the clock edge of their own domain and get a bound of one clk period and no hold check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk are asynchronous. Every path between them ends in a synchronizer or in a register
# whose source the handshake holds steady, so it gets a bound of one clk period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Window reads from the select registers of the read ports to the lane operand registers are reported
# apart. They stay one-cycle paths with no exception.
group_path -name window_read \
  -from [get_pins u_window_file.g_port*/CLK] \
  -to [get_pins g_lane*.u_sad_lane.window_operand_q*/D]
