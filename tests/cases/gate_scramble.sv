// Registers that loaded every cycle before their gate was added are read only in the cycle after a
// load. This module fills each of them with random bits after every edge its gate held back, so that
// the bench's bit-exact vectors fail if any reader takes a held value.
module gate_scramble;

  dargaville_me_tb bench ();

  logic capture_held;
  logic tree_held;
  logic staging_held;
  logic [7:0] read_held;
  logic queue_held;
  int   groups;

  initial begin
    if (!$value$plusargs("scramble=%d", groups))
      groups = 15;
  end

  always @(posedge bench.dut.clk) begin
    capture_held = !bench.dut.u_search_control.u_capture_gate.enable_latch;
    tree_held = !bench.dut.u_search_control.u_tree_gate.enable_latch;
    staging_held = !bench.dut.u_column_rotator.u_staging_gate.enable_latch;
    read_held[0] = !bench.dut.u_pyramid_store.g_bank[0].u_read_gate.enable_latch;
    read_held[1] = !bench.dut.u_pyramid_store.g_bank[1].u_read_gate.enable_latch;
    read_held[2] = !bench.dut.u_pyramid_store.g_bank[2].u_read_gate.enable_latch;
    read_held[3] = !bench.dut.u_pyramid_store.g_bank[3].u_read_gate.enable_latch;
    read_held[4] = !bench.dut.u_pyramid_store.g_bank[4].u_read_gate.enable_latch;
    read_held[5] = !bench.dut.u_pyramid_store.g_bank[5].u_read_gate.enable_latch;
    read_held[6] = !bench.dut.u_pyramid_store.g_bank[6].u_read_gate.enable_latch;
    read_held[7] = !bench.dut.u_pyramid_store.g_bank[7].u_read_gate.enable_latch;
    queue_held = !bench.dut.u_pyramid_builder.g_queue_entry[0].u_queue_gate.enable_latch;
  end

  always @(negedge bench.dut.clk) begin
    if (groups[0] && capture_held) begin
      bench.dut.u_search_control.capture_q[0] = {$urandom, $urandom};
      bench.dut.u_search_control.capture_q[1] = {$urandom, $urandom};
      bench.dut.u_search_control.capture_q[2] = {$urandom, $urandom};
      bench.dut.u_search_control.capture_q[3] = {$urandom, $urandom};
      bench.dut.u_search_control.capture_q[4] = {$urandom, $urandom};
      bench.dut.u_search_control.capture_q[5] = {$urandom, $urandom};
    end
    if (groups[1] && tree_held) begin
      bench.dut.u_search_control.tree_q[0] = {$urandom, $urandom};
      bench.dut.u_search_control.tree_q[1] = {$urandom, $urandom};
      bench.dut.u_search_control.tree_q[2] = {$urandom, $urandom};
      bench.dut.u_search_control.tree_q[3] = {$urandom, $urandom};
    end
    if (groups[2] && staging_held) begin
      bench.dut.u_column_rotator.pixels_q = {$urandom, $urandom, $urandom, $urandom, $urandom};
      bench.dut.u_column_rotator.row_q = $urandom;
    end
    if (groups[3] && read_held[0]) bench.dut.u_pyramid_store.g_bank[0].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[1]) bench.dut.u_pyramid_store.g_bank[1].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[2]) bench.dut.u_pyramid_store.g_bank[2].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[3]) bench.dut.u_pyramid_store.g_bank[3].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[4]) bench.dut.u_pyramid_store.g_bank[4].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[5]) bench.dut.u_pyramid_store.g_bank[5].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[6]) bench.dut.u_pyramid_store.g_bank[6].data_q = {$urandom, $urandom};
    if (groups[3] && read_held[7]) bench.dut.u_pyramid_store.g_bank[7].data_q = {$urandom, $urandom};

    // a queue entry holds its beat until the entry is read, so scrambling it must break the vectors
    if (groups[4] && queue_held)
      bench.dut.u_pyramid_builder.g_queue_entry[0].data_q = {$urandom, $urandom};
  end

endmodule
