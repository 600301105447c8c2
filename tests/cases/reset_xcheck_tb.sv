`timescale 1ns / 100fs

module reset_xcheck_tb;

  localparam logic [7:0] STATUS = 8'h04;
  localparam realtime CLK_HALF = 0.4705ns;
  localparam realtime CFG_CLK_HALF = 5ns;
  localparam realtime CFG_CLK_PHASE = 3.217ns;
  localparam int CYCLES = 256;
  localparam int ACK_TIMEOUT = 8;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic s_axis_pix_tvalid = 0;
  logic [63:0] s_axis_pix_tdata = 0;
  logic [1:0] s_axis_pix_tuser = 0;
  logic s_axis_pix_tlast = 0;
  wire s_axis_pix_tready;
  wire m_axis_vec_tvalid;
  wire [63:0] m_axis_vec_tdata;
  wire m_axis_vec_tlast;
  logic m_axis_vec_tready = 1;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  dargaville_me dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_vec_tvalid(m_axis_vec_tvalid),
    .m_axis_vec_tdata(m_axis_vec_tdata),
    .m_axis_vec_tlast(m_axis_vec_tlast),
    .m_axis_vec_tready(m_axis_vec_tready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef XCHECK_FAULT
  `include "xcheck_fault.svh"
`endif

  // clocks, cfg_clk at an arbitrary phase to clk
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(CFG_CLK_PHASE);
    forever begin
      cfg_clk = 1;
      #(CFG_CLK_HALF);
      cfg_clk = 0;
      #(CFG_CLK_HALF);
    end
  end

  // control outputs, sampled in the middle of each clock's cycle
  logic checking = 0;
  int unknown_count = 0;

  task automatic sample(string domain);
    logic [3:0] controls;
    controls = {s_axis_pix_tready, m_axis_vec_tvalid, m_axis_vec_tlast, cfg_ack};
    if (checking && $isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("xcheck: %0t on %s: s_axis_pix_tready=%b m_axis_vec_tvalid=%b m_axis_vec_tlast=%b cfg_ack=%b",
                 $realtime, domain, s_axis_pix_tready, m_axis_vec_tvalid, m_axis_vec_tlast, cfg_ack);
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge cfg_clk) sample("cfg_clk");

  // clock gate enables, written by the script for the design under test
  `include "xcheck_gates.svh"

  task automatic wait_ack(logic level, output bit timed_out);
    timed_out = 1;
    repeat (ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      if (cfg_ack === level) begin
        timed_out = 0;
        return;
      end
    end
  endtask

  // Both resets are held for the specification's minimum of 50 ns from time zero, with every flop
  // still unknown. The plusarg reset_ps shortens them for a fault run.
  int reset_ps = 50000;
  int failures = 0;
  bit timed_out;
  logic [31:0] status;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("reset_ps=%d", reset_ps));

    // the run means nothing unless the design starts unknown
    #0.1ns;
    if (!$isunknown({s_axis_pix_tready, m_axis_vec_tvalid, m_axis_vec_tlast, cfg_ack})) begin
      $display("xcheck: control outputs known before any clock edge");
      failures++;
    end
    #(reset_ps * 1ps - 0.1ns);
    rst_n = 1;
    cfg_rst_n = 1;
    checking = 1;
    $display("xcheck: resets released at %0t", $realtime);

    repeat (CYCLES) @(negedge clk);
    $display("xcheck: %0d clk cycles after the resets, %0d unknown samples", CYCLES, unknown_count);

    // one register read
    @(negedge cfg_clk);
    cfg_addr = STATUS;
    cfg_we = 0;
    cfg_req = 1;
    wait_ack(1, timed_out);
    if (timed_out) begin
      $display("xcheck: no cfg_ack on the read of STATUS");
      failures++;
    end
    status = cfg_rdata;
    if ($isunknown(status)) begin
      $display("xcheck: STATUS read as %b", status);
      failures++;
    end else begin
      $display("xcheck: STATUS read as 0x%08h", status);
    end
    cfg_req = 0;
    wait_ack(0, timed_out);
    if (timed_out) begin
      $display("xcheck: cfg_ack did not fall after the read");
      failures++;
    end

    repeat (CYCLES) @(negedge clk);
    $display("xcheck: %0d clk cycles after the read, %0d unknown samples in all", CYCLES, unknown_count);

    $display("xcheck: %0d clock gates, %0d unknown enable samples", gate_count, gate_unknown_count);
    if (failures == 0 && unknown_count == 0 && gate_unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
