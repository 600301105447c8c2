# Functional constraints of the block, moved to the ports of a top that holds it as a hard macro. The
# caller sets the block's clock insertion (clk_insertion, cfg_insertion) and the rising and falling
# transition of every input (input_transitions), so that the same file serves the top and the block.

# clocks
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get a 10% derate in place of 5%. The top sees no SRAM.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# inputs and loads
# Every input arrives with the transition that the block's driving cell gave it at sign-off, and with no
# driver, as the timing models are written. A driver would see the block's pin as the one lumped
# capacitance of the model in the top, but behind the wire inside the block in the block's own timing.
dict for {port edges} $input_transitions {
  set_input_transition -rise [lindex $edges 0] [get_ports $port]
  set_input_transition -fall [lindex $edges 1] [get_ports $port]
}
set_load 5 [get_ports {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata* m_axis_vec_tlast}]
set_load 10 [get_ports {cfg_ack cfg_rdata* scan_out*}]

# Budgets count from the clock edge at the clock port plus the block's insertion, which stands in for
# the mean clock arrival at the block's registers. An input's budget adds to that arrival, and an
# output's is the time that the outside register needs before it.
set clk_outside [list -clock clk]
set cfg_outside [list -clock cfg_clk]

# pixel stream from the stripe DMA
set pixel_inputs [get_ports {s_axis_pix_tvalid s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast}]
set_input_delay {*}$clk_outside -max [expr {420 + $clk_insertion}] $pixel_inputs
set_input_delay {*}$clk_outside -min $clk_insertion $pixel_inputs
set_output_delay {*}$clk_outside -max [expr {420 - $clk_insertion}] [get_ports s_axis_pix_tready]
set_output_delay {*}$clk_outside -min [expr {-$clk_insertion}] [get_ports s_axis_pix_tready]

# vector stream to the warp-and-merge block
set vector_outputs [get_ports {m_axis_vec_tvalid m_axis_vec_tdata* m_axis_vec_tlast}]
set_output_delay {*}$clk_outside -max [expr {375 - $clk_insertion}] $vector_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_insertion}] $vector_outputs
set_input_delay {*}$clk_outside -max [expr {375 + $clk_insertion}] [get_ports m_axis_vec_tready]
set_input_delay {*}$clk_outside -min $clk_insertion [get_ports m_axis_vec_tready]

# register port from the control hub
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max [expr {5000 + $cfg_insertion}] $cfg_inputs
set_input_delay {*}$cfg_outside -min $cfg_insertion $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {5000 - $cfg_insertion}] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min [expr {-$cfg_insertion}] [get_ports {cfg_ack cfg_rdata*}]

# scan ports, 30% of the clk period
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_outside -max [expr {$scan_budget + $clk_insertion}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -min $clk_insertion [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_outside -max [expr {$scan_budget - $clk_insertion}] [get_ports scan_out*]
set_output_delay {*}$clk_outside -min [expr {-$clk_insertion}] [get_ports scan_out*]

# Both reset pins enter two-flop synchronizers and have no clock outside the block.
# They are launched at the clock edge of their own domain and get a bound of one clk period and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk are asynchronous, and every path between them inside the block ends in a synchronizer
# or in a register whose source the handshake holds steady.
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
