// Registers that loaded every cycle before their gate was added are read only in the cycle after a
// load. This module fills each of them with random bits after every edge its gate held back, so that
// the bench's bit-exact vectors fail if any reader takes a held value.
// It also counts the edges that each gate of a held-register group held back. A gate that never
// holds is reported, because it would cost power and no test at the ports could tell.
module gate_scramble;

  dargaville_me_tb bench ();

  logic capture_held;
  logic tree_held;
  logic staging_held;
  logic [7:0] read_held;
  logic queue_held;
  int   groups;
  int   held_edges [39];
  longint clock_edges;

  initial begin
    if (!$value$plusargs("scramble=%d", groups))
      groups = 15;
    foreach (held_edges[gate])
      held_edges[gate] = 0;
    clock_edges = 0;
    // a gate held open, as a mutant of its enable or test enable would leave it
    if (groups[5])
      force bench.dut.u_pyramid_store.g_bank[1].u_read_gate.enable_latch = 1'b1;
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

  always @(posedge bench.dut.clk) begin
    clock_edges++;
    if (!bench.dut.u_search_control.u_capture_gate.enable_latch) held_edges[0]++;
    if (!bench.dut.u_search_control.u_tree_gate.enable_latch) held_edges[1]++;
    if (!bench.dut.u_search_control.u_result_gate.enable_latch) held_edges[2]++;
    if (!bench.dut.u_search_control.g_cost_pass[0].u_cost_gate.enable_latch) held_edges[3]++;
    if (!bench.dut.u_search_control.g_cost_pass[1].u_cost_gate.enable_latch) held_edges[4]++;
    if (!bench.dut.u_search_control.g_cost_pass[2].u_cost_gate.enable_latch) held_edges[5]++;
    if (!bench.dut.u_search_control.g_cost_pass[3].u_cost_gate.enable_latch) held_edges[6]++;
    if (!bench.dut.u_search_control.g_cost_pass[4].u_cost_gate.enable_latch) held_edges[7]++;
    if (!bench.dut.u_search_control.u_extract_gate.enable_latch) held_edges[8]++;
    if (!bench.dut.u_search_control.u_fit_a_gate.enable_latch) held_edges[9]++;
    if (!bench.dut.u_search_control.u_fit_b_gate.enable_latch) held_edges[10]++;
    if (!bench.dut.u_pyramid_store.g_bank[0].u_read_gate.enable_latch) held_edges[11]++;
    if (!bench.dut.u_pyramid_store.g_bank[1].u_read_gate.enable_latch) held_edges[12]++;
    if (!bench.dut.u_pyramid_store.g_bank[2].u_read_gate.enable_latch) held_edges[13]++;
    if (!bench.dut.u_pyramid_store.g_bank[3].u_read_gate.enable_latch) held_edges[14]++;
    if (!bench.dut.u_pyramid_store.g_bank[4].u_read_gate.enable_latch) held_edges[15]++;
    if (!bench.dut.u_pyramid_store.g_bank[5].u_read_gate.enable_latch) held_edges[16]++;
    if (!bench.dut.u_pyramid_store.g_bank[6].u_read_gate.enable_latch) held_edges[17]++;
    if (!bench.dut.u_pyramid_store.g_bank[7].u_read_gate.enable_latch) held_edges[18]++;
    if (!bench.dut.u_pyramid_builder.g_queue_entry[0].u_queue_gate.enable_latch) held_edges[19]++;
    if (!bench.dut.u_pyramid_builder.g_queue_entry[1].u_queue_gate.enable_latch) held_edges[20]++;
    if (!bench.dut.u_pyramid_builder.g_queue_entry[2].u_queue_gate.enable_latch) held_edges[21]++;
    if (!bench.dut.u_pyramid_builder.g_level0_entry[0].u_level0_gate.enable_latch) held_edges[22]++;
    if (!bench.dut.u_pyramid_builder.g_level0_entry[1].u_level0_gate.enable_latch) held_edges[23]++;
    if (!bench.dut.u_pyramid_builder.u_top_gate.enable_latch) held_edges[24]++;
    if (!bench.dut.u_pyramid_builder.u_sum_gate.enable_latch) held_edges[25]++;
    if (!bench.dut.u_pyramid_builder.g_level_tap[0].u_tap_gate.enable_latch) held_edges[26]++;
    if (!bench.dut.u_pyramid_builder.g_level_tap[1].u_tap_gate.enable_latch) held_edges[27]++;
    if (!bench.dut.u_pyramid_builder.g_level1_entry[0].u_level1_gate.enable_latch) held_edges[28]++;
    if (!bench.dut.u_pyramid_builder.g_level1_entry[1].u_level1_gate.enable_latch) held_edges[29]++;
    if (!bench.dut.u_pyramid_builder.g_filter_entry[0].u_filter_gate.enable_latch) held_edges[30]++;
    if (!bench.dut.u_pyramid_builder.g_filter_entry[1].u_filter_gate.enable_latch) held_edges[31]++;
    if (!bench.dut.u_pyramid_builder.u_level2_gate.enable_latch) held_edges[32]++;
    if (!bench.dut.u_subpel_fit.u_input_gate.enable_latch) held_edges[33]++;
    if (!bench.dut.u_subpel_fit.u_curve_gate.enable_latch) held_edges[34]++;
    if (!bench.dut.u_subpel_fit.u_fraction_gate.enable_latch) held_edges[35]++;
    if (!bench.dut.u_subpel_fit.u_result_gate.enable_latch) held_edges[36]++;
    if (!bench.dut.u_column_rotator.u_staging_gate.enable_latch) held_edges[37]++;
    if (!bench.dut.u_vector_output.u_skid_gate.enable_latch) held_edges[38]++;
  end

  final begin
    $display("GATE u_search_control.u_capture_gate held %0d of %0d edges", held_edges[0], clock_edges);
    $display("GATE u_search_control.u_tree_gate held %0d of %0d edges", held_edges[1], clock_edges);
    $display("GATE u_search_control.u_result_gate held %0d of %0d edges", held_edges[2], clock_edges);
    $display("GATE u_search_control.g_cost_pass[0].u_cost_gate held %0d of %0d edges", held_edges[3], clock_edges);
    $display("GATE u_search_control.g_cost_pass[1].u_cost_gate held %0d of %0d edges", held_edges[4], clock_edges);
    $display("GATE u_search_control.g_cost_pass[2].u_cost_gate held %0d of %0d edges", held_edges[5], clock_edges);
    $display("GATE u_search_control.g_cost_pass[3].u_cost_gate held %0d of %0d edges", held_edges[6], clock_edges);
    $display("GATE u_search_control.g_cost_pass[4].u_cost_gate held %0d of %0d edges", held_edges[7], clock_edges);
    $display("GATE u_search_control.u_extract_gate held %0d of %0d edges", held_edges[8], clock_edges);
    $display("GATE u_search_control.u_fit_a_gate held %0d of %0d edges", held_edges[9], clock_edges);
    $display("GATE u_search_control.u_fit_b_gate held %0d of %0d edges", held_edges[10], clock_edges);
    $display("GATE u_pyramid_store.g_bank[0].u_read_gate held %0d of %0d edges", held_edges[11], clock_edges);
    $display("GATE u_pyramid_store.g_bank[1].u_read_gate held %0d of %0d edges", held_edges[12], clock_edges);
    $display("GATE u_pyramid_store.g_bank[2].u_read_gate held %0d of %0d edges", held_edges[13], clock_edges);
    $display("GATE u_pyramid_store.g_bank[3].u_read_gate held %0d of %0d edges", held_edges[14], clock_edges);
    $display("GATE u_pyramid_store.g_bank[4].u_read_gate held %0d of %0d edges", held_edges[15], clock_edges);
    $display("GATE u_pyramid_store.g_bank[5].u_read_gate held %0d of %0d edges", held_edges[16], clock_edges);
    $display("GATE u_pyramid_store.g_bank[6].u_read_gate held %0d of %0d edges", held_edges[17], clock_edges);
    $display("GATE u_pyramid_store.g_bank[7].u_read_gate held %0d of %0d edges", held_edges[18], clock_edges);
    $display("GATE u_pyramid_builder.g_queue_entry[0].u_queue_gate held %0d of %0d edges", held_edges[19], clock_edges);
    $display("GATE u_pyramid_builder.g_queue_entry[1].u_queue_gate held %0d of %0d edges", held_edges[20], clock_edges);
    $display("GATE u_pyramid_builder.g_queue_entry[2].u_queue_gate held %0d of %0d edges", held_edges[21], clock_edges);
    $display("GATE u_pyramid_builder.g_level0_entry[0].u_level0_gate held %0d of %0d edges", held_edges[22], clock_edges);
    $display("GATE u_pyramid_builder.g_level0_entry[1].u_level0_gate held %0d of %0d edges", held_edges[23], clock_edges);
    $display("GATE u_pyramid_builder.u_top_gate held %0d of %0d edges", held_edges[24], clock_edges);
    $display("GATE u_pyramid_builder.u_sum_gate held %0d of %0d edges", held_edges[25], clock_edges);
    $display("GATE u_pyramid_builder.g_level_tap[0].u_tap_gate held %0d of %0d edges", held_edges[26], clock_edges);
    $display("GATE u_pyramid_builder.g_level_tap[1].u_tap_gate held %0d of %0d edges", held_edges[27], clock_edges);
    $display("GATE u_pyramid_builder.g_level1_entry[0].u_level1_gate held %0d of %0d edges", held_edges[28], clock_edges);
    $display("GATE u_pyramid_builder.g_level1_entry[1].u_level1_gate held %0d of %0d edges", held_edges[29], clock_edges);
    $display("GATE u_pyramid_builder.g_filter_entry[0].u_filter_gate held %0d of %0d edges", held_edges[30], clock_edges);
    $display("GATE u_pyramid_builder.g_filter_entry[1].u_filter_gate held %0d of %0d edges", held_edges[31], clock_edges);
    $display("GATE u_pyramid_builder.u_level2_gate held %0d of %0d edges", held_edges[32], clock_edges);
    $display("GATE u_subpel_fit.u_input_gate held %0d of %0d edges", held_edges[33], clock_edges);
    $display("GATE u_subpel_fit.u_curve_gate held %0d of %0d edges", held_edges[34], clock_edges);
    $display("GATE u_subpel_fit.u_fraction_gate held %0d of %0d edges", held_edges[35], clock_edges);
    $display("GATE u_subpel_fit.u_result_gate held %0d of %0d edges", held_edges[36], clock_edges);
    $display("GATE u_column_rotator.u_staging_gate held %0d of %0d edges", held_edges[37], clock_edges);
    $display("GATE u_vector_output.u_skid_gate held %0d of %0d edges", held_edges[38], clock_edges);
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
