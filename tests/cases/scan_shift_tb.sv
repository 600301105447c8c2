`timescale 1ns / 100fs

module scan_shift_tb;

  localparam realtime TESTER_HALF = 5ns;
  localparam int REPORTED = 4;

  logic tester_clk = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;
  wire s_axis_pix_tready;
  wire m_axis_vec_tvalid;
  wire [63:0] m_axis_vec_tdata;
  wire m_axis_vec_tlast;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // both clocks from the tester clock, functional inputs held
  dargaville_me dut (
    .clk(tester_clk),
    .cfg_clk(tester_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_axis_pix_tvalid(1'b0),
    .s_axis_pix_tdata(64'd0),
    .s_axis_pix_tuser(2'd0),
    .s_axis_pix_tlast(1'b0),
    .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_vec_tvalid(m_axis_vec_tvalid),
    .m_axis_vec_tdata(m_axis_vec_tdata),
    .m_axis_vec_tlast(m_axis_vec_tlast),
    .m_axis_vec_tready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_chains.svh"

  always #(TESTER_HALF) tester_clk = ~tester_clk;

  // Every flop starts unknown, so scan_out of a chain of n flops stays unknown for its first n - 1
  // clocks and then repeats scan_in from n clocks before, inverted when n is odd. The state of every
  // chain flop is checked in every clock once the longest chain is full, so that two neighbours
  // swapped in the chain cannot pass by chance, and the shift runs only a little beyond that.
  localparam int CYCLES = LONGEST + 128;
  logic [15:0] stream [CYCLES];
  int first_known [CHAIN_COUNT];
  int output_errors [CHAIN_COUNT];
  int state_errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int failures = 0;

  task automatic check_output(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = chain_length(chain);
      logic expected;
      logic observed = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(observed))
        first_known[chain] = cycle + 1;
      if (cycle < length - 1) begin
        expected = 1'bx;
      end else begin
        expected = stream[cycle - length + 1][chain] ^ length[0];
        compared[chain]++;
      end
      if (observed !== expected) begin
        output_errors[chain]++;
        if (output_errors[chain] <= REPORTED)
          $display("scan: chain %0d after clock %0d: scan_out %b, expected %b", chain, cycle + 1, observed, expected);
      end
    end
  endtask

  // the flop at position p holds the bit that entered p clocks earlier, inverted p + 1 times
  task automatic check_state(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [LONGEST-1:0] state = chain_state(chain);
      for (int position = 0; position < chain_length(chain); position++) begin
        logic expected = stream[cycle - position][chain] ^ !position[0];
        if (state[position] !== expected) begin
          state_errors[chain]++;
          if (state_errors[chain] <= REPORTED)
            $display("scan: chain %0d position %0d after clock %0d: QN %b, expected %b", chain, position, cycle + 1,
                     state[position], expected);
        end
      end
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int cycle = 0; cycle < CYCLES; cycle++)
      stream[cycle] = $random(seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_known[chain] = -1;
      output_errors[chain] = 0;
      state_errors[chain] = 0;
      compared[chain] = 0;
    end

    // shift, scan_in set and scan_out sampled at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      @(posedge tester_clk);
      @(negedge tester_clk);
      check_output(cycle);
      if (cycle >= LONGEST - 1)
        check_state(cycle);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d: %0d flops, out after %0d clocks, %0d bits compared, %0d output errors, %0d state errors",
               chain, chain_length(chain), first_known[chain], compared[chain], output_errors[chain],
               state_errors[chain]);
      if (first_known[chain] != chain_length(chain) || output_errors[chain] != 0 || state_errors[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
