`timescale 1ps / 1ps

module status_order_tb;

  import dargaville_me_model::ROW_BEATS;
  import dargaville_me_model::STRIPE_WIDTH;
  import dargaville_me_model::TILE_SIZE;
  import dargaville_me_model::place_row;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [31:0] CLEAR_AND_START = 32'h3;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int FRAME_ROWS = 2;
  localparam int TILES = FRAME_ROWS * STRIPE_WIDTH / TILE_SIZE;
  localparam int BEATS = 2 * TILE_SIZE * FRAME_ROWS * ROW_BEATS;
  localparam int CFG_PERIOD_PS = 10000;
  localparam int READ_LIMIT = 5000;

  // Each job's last vector is held at the port and released this long after a read's edge, at both
  // parities of the reads, so that the job ends at every phase of the cfg_clk cycle.
  localparam int RELEASE_OFFSETS_PS[5] = '{300, 2300, 4300, 6300, 8300};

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
  logic m_axis_vec_tready = 0;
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

  int period_ps = 941;
  int cfg_phase_ps = 3217;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %s", message);
  endtask

  // clocks
  initial begin
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2);
      clk = 1;
      #(period_ps - period_ps / 2);
      clk = 0;
    end
  end

  longint cfg_edge = 0;

  initial begin
    #(cfg_phase_ps);
    forever begin
      cfg_clk = 1;
      cfg_edge++;
      #(CFG_PERIOD_PS / 2);
      cfg_clk = 0;
      #(CFG_PERIOD_PS / 2);
    end
  end

  // pixel source, rows in the block's input order
  int job_number = 0;
  int beat_index = BEATS;

  always @(posedge clk) begin
    if (s_axis_pix_tvalid && s_axis_pix_tready)
      beat_index <= beat_index + 1;
  end

  always @(negedge clk) begin
    bit is_alternate;
    int y;
    int b;
    if (beat_index < BEATS) begin
      place_row(FRAME_ROWS, beat_index / ROW_BEATS, is_alternate, y);
      b = beat_index % ROW_BEATS;
      s_axis_pix_tvalid <= 1;
      s_axis_pix_tdata <= {32'(2654435761 * (job_number * 1024 + is_alternate * 512 + y * 16 + b)), 32'(y * 16 + b)};
      s_axis_pix_tuser <= {is_alternate, b == 0};
      s_axis_pix_tlast <= b == ROW_BEATS - 1;
    end else begin
      s_axis_pix_tvalid <= 0;
    end
  end

  // vector sink, which holds the job's last vector until it is released
  int vectors = 0;
  bit release_last = 0;

  always @(posedge clk)
    if (m_axis_vec_tvalid && m_axis_vec_tready)
      vectors <= vectors + 1;

  always @(negedge clk)
    m_axis_vec_tready <= vectors < TILES - 1 || (release_last && vectors < TILES);

  // register port, driven between edges of cfg_clk
  longint access_edge;
  time hub_free_at = -1;

  // A request raised at the negedge at which the last one ended keeps reads two edges apart.
  task automatic register_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    int waited;
    if ($time != hub_free_at)
      @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    access_edge = cfg_edge + 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 8);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for address %02h", address));
    value = cfg_rdata;
    cfg_req = 0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < 8);
    if (cfg_ack)
      fail($sformatf("cfg_ack still high after the access of address %02h", address));
    hub_free_at = $time;
  endtask

  // STATUS read back to back from the start to the end of a job
  task automatic poll_status(int job);
    bit [31:0] value;
    longint done_edge;
    longint busy_low_edge;
    int reads;
    done_edge = -1;
    busy_low_edge = -1;
    reads = 0;
    do begin
      register_access(0, STATUS, 0, value);
      reads++;
      if (!value[BUSY] && !value[DONE])
        fail($sformatf("job %0d: STATUS %08h at cfg_clk edge %0d reads neither busy nor done", job, value, access_edge));
      if (value[DONE] && done_edge < 0)
        done_edge = access_edge;
      if (!value[BUSY] && busy_low_edge < 0)
        busy_low_edge = access_edge;
    end while (busy_low_edge < 0 && reads < READ_LIMIT);
    if (busy_low_edge < 0)
      fail($sformatf("job %0d: busy still reads 1 after %0d reads", job, reads));
    $display("status order: job %0d, done first read at edge %0d, busy low first read at edge %0d, last vector at edge %0d",
             job, done_edge, busy_low_edge, last_vector_edge);
  endtask

  // The release waits for a read whose edge has the wanted parity, then for the offset, so that the
  // transfer comes at the next clk edge.
  longint last_vector_edge;

  task automatic release_vector(int offset_ps, int parity);
    while (!(vectors == TILES - 1 && m_axis_vec_tvalid))
      @(negedge clk);
    do
      @(posedge cfg_clk);
    while (cfg_edge % 2 != (access_edge + parity) % 2);
    #(offset_ps);
    release_last = 1;
    while (vectors < TILES)
      @(posedge clk);
    last_vector_edge = cfg_edge;
  endtask

  task automatic run_job(int offset_ps, int parity);
    bit [31:0] ignored;
    int job;
    job = job_number;
    vectors = 0;
    release_last = 0;
    beat_index = 0;
    register_access(1, CONTROL, CLEAR_AND_START, ignored);
    fork
      poll_status(job);
      release_vector(offset_ps, parity);
    join
    if (vectors != TILES)
      fail($sformatf("job %0d: %0d vectors, expected %0d", job, vectors, TILES));
    if (beat_index != BEATS)
      fail($sformatf("job %0d: %0d of %0d beats taken", job, beat_index, BEATS));
    job_number++;
  endtask

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    fail("watchdog: the run did not finish in 2 ms");
    $finish;
  end

  initial begin
    #(120_000);
    cfg_rst_n = 1;
    #(3_000);
    rst_n = 1;
    repeat (5) @(negedge cfg_clk);
    for (int parity = 0; parity < 2; parity++)
      foreach (RELEASE_OFFSETS_PS[i])
        run_job(RELEASE_OFFSETS_PS[i], parity);
    $display("status order: %0d jobs, %0d failures", job_number, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
