design = "design.json"
patience = 4

[files]
synth = "build/synth/dargaville_me.v"
odb = "build/final/dargaville_me.odb"
gds = "build/final/dargaville_me.gds"

[[macro]]
name = "fakeram_256x64"

[[rebuilt]]
committed = "views/dargaville_me.lef"
built = "build/views/dargaville_me.lef"

[[rebuilt]]
committed = "views/dargaville_me_SS.lib"
built = "build/views/dargaville_me_SS.lib"

[[rebuilt]]
committed = "views/dargaville_me_SS_min.lib"
built = "build/views/dargaville_me_SS_min.lib"

[[rebuilt]]
committed = "views/dargaville_me_FF.lib"
built = "build/views/dargaville_me_FF.lib"

[[rebuilt]]
committed = "views/dargaville_me_FF_min.lib"
built = "build/views/dargaville_me_FF_min.lib"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
reason = "reset pins, each sampled by a two-flop synchronizer on its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q", "u_config_crossing.start_ack_q", "u_config_crossing.busy_return_q",
  "u_config_crossing.event_request_q", "u_config_crossing.event_ack_q"]
reason = "start request and acknowledge, busy level, and the done and input error event handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_clk.sync_out"]
to = ["u_config_crossing.u_sync_engine_reset.stage1_q"]
reason = "the engine-in-reset status level, taken from the clk reset synchronizer's output into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.frame_rows", "u_register_port.range_l0", "u_register_port.range_l1",
  "u_register_port.range_l2", "u_register_port.threshold"]
to = ["u_config_crossing.job_frame_rows", "u_config_crossing.job_range_l0", "u_config_crossing.job_range_l1",
  "u_config_crossing.job_range_l2", "u_config_crossing.job_threshold"]
reason = "the job configuration is held by the register port from start request to acknowledge and captured on clk only when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.start_refused_q"]
to = ["u_register_port.refused_q"]
reason = "the start result is held with the acknowledge and read on cfg_clk only after the synchronized acknowledge rises"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of scan chain 15 between the cfg_clk and the clk flops"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]",
  "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]",
  "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "read data bits that no register defines, or that the ID register holds at zero for six lanes and revision 1"

[[allow]]
what = "constant_output"
names = ["m_axis_vec_tdata[55]", "m_axis_vec_tdata[56]", "m_axis_vec_tdata[57]", "m_axis_vec_tdata[58]",
  "m_axis_vec_tdata[59]", "m_axis_vec_tdata[60]", "m_axis_vec_tdata[61]", "m_axis_vec_tdata[62]",
  "m_axis_vec_tdata[63]"]
reason = "upper bits of the 20-bit tile index, which stay zero because a job holds at most 256 tile rows of 8 tiles"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has fields above bit 15"
