module dargaville_me #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        s_axis_pix_tvalid,
  input  logic [63:0] s_axis_pix_tdata,
  input  logic [1:0]  s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  output logic        s_axis_pix_tready,

  output logic        m_axis_vec_tvalid,
  output logic [63:0] m_axis_vec_tdata,
  output logic        m_axis_vec_tlast,
  input  logic        m_axis_vec_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan is stitched after placement
  assign scan_out = '0;

  logic reset;
  logic reset_n_sync;
  logic cfg_reset;
  logic cfg_reset_n_sync;
  logic [8:0]  frame_rows;
  logic [1:0]  range_l2;
  logic [1:0]  range_l1;
  logic [1:0]  range_l0;
  logic [15:0] threshold;
  logic        start_request;
  logic        start_refused;
  logic        status_busy;
  logic        status_engine_reset;
  logic        done_event;
  logic        input_error_event;
  logic        job_start;
  logic [8:0]  job_frame_rows;
  logic [1:0]  job_range_l2;
  logic [1:0]  job_range_l1;
  logic [1:0]  job_range_l0;
  logic [15:0] job_threshold;
  logic        job_done;
  logic        result_ready;
  localparam int READ_PORTS = LANES / 2;
  logic [8:0]                   tile_rows_done;
  logic                         fill_valid;
  logic                         fill_tile;
  logic [1:0]                   fill_level;
  logic [11:0]                  fill_row;
  logic [8:0]                   fill_x0;
  logic [4:0]                   fill_dest;
  logic [READ_PORTS-1:0][4:0]   window_read_row;
  logic [READ_PORTS-1:0][2:0]   window_read_column;
  logic [READ_PORTS-1:0][135:0] window_read_pixels;
  logic [3:0]                   tile_read_row;
  logic [127:0]                 tile_read_pixels;
  logic [LANES-1:0]             lane_valid;
  logic                         lane_first;
  logic [1:0]                   lane_level;
  logic [LANES-1:0][15:0]       lane_cost;
  logic                         fit_valid;
  logic                         fit_ready;
  logic signed [4:0]            fit_vector_y;
  logic signed [4:0]            fit_vector_x;
  logic [15:0]                  fit_cost;
  logic [15:0]                  fit_cost_left;
  logic [15:0]                  fit_cost_right;
  logic [15:0]                  fit_cost_up;
  logic [15:0]                  fit_cost_down;
  logic [3:0]                   fit_neighbours;
  logic [10:0]                  fit_tile;
  logic                         fit_last;
  logic                         result_valid;
  logic [63:0]                  result_word;
  logic                         result_last;
  logic         input_error;
  logic [9:0]   groups_stored;
  logic         pyramid_request_valid;
  logic         pyramid_request_write;
  logic [2:0]   pyramid_request_bank;
  logic [7:0]   pyramid_request_address;
  logic [63:0]  pyramid_request_data;
  logic         pyramid_request_level;
  logic         pyramid_request_group_end;
  logic         pyramid_request_ready;
  logic         readback_valid;
  logic         readback_level;
  logic [63:0]  readback_data;
  logic         group_written;
  logic [511:0] bank_read_data;
  logic         window_write_valid;
  logic         tile_write_valid;
  logic [4:0]   write_row;
  logic [159:0] write_pixels;

  // resets

  synchronizer #(
    .WIDTH(1)
  ) u_reset_sync_clk (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(reset_n_sync)
  );

  assign reset = ~reset_n_sync;

  synchronizer #(
    .WIDTH(1)
  ) u_reset_sync_cfg (
    .clk(cfg_clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_reset_n_sync)
  );

  assign cfg_reset = ~cfg_reset_n_sync;

  // register port and crossing

  register_port #(
    .LANES(LANES)
  ) u_register_port (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .frame_rows(frame_rows),
    .range_l2(range_l2),
    .range_l1(range_l1),
    .range_l0(range_l0),
    .threshold(threshold),
    .start_request(start_request),
    .start_refused(start_refused),
    .status_busy(status_busy),
    .status_engine_reset(status_engine_reset),
    .done_event(done_event),
    .input_error_event(input_error_event)
  );

  config_crossing u_config_crossing (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .clk(clk),
    .reset(reset),
    .start_request(start_request),
    .frame_rows(frame_rows),
    .range_l2(range_l2),
    .range_l1(range_l1),
    .range_l0(range_l0),
    .threshold(threshold),
    .start_refused(start_refused),
    .status_busy(status_busy),
    .status_engine_reset(status_engine_reset),
    .done_event(done_event),
    .input_error_event(input_error_event),
    .job_start(job_start),
    .job_frame_rows(job_frame_rows),
    .job_range_l2(job_range_l2),
    .job_range_l1(job_range_l1),
    .job_range_l0(job_range_l0),
    .job_threshold(job_threshold),
    .job_done(job_done),
    .input_error(input_error)
  );

  // vector port

  vector_output u_vector_output (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_word(result_word),
    .result_last(result_last),
    .result_ready(result_ready),
    .m_axis_vec_tvalid(m_axis_vec_tvalid),
    .m_axis_vec_tdata(m_axis_vec_tdata),
    .m_axis_vec_tlast(m_axis_vec_tlast),
    .m_axis_vec_tready(m_axis_vec_tready),
    .job_done(job_done)
  );

  // search side

  search_control #(
    .LANES (LANES)
  ) u_search_control (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .job_start          (job_start),
    .job_frame_rows     (job_frame_rows),
    .job_range_l2       (job_range_l2),
    .job_range_l1       (job_range_l1),
    .job_range_l0       (job_range_l0),
    .job_threshold      (job_threshold),
    .groups_stored      (groups_stored),
    .tile_rows_done     (tile_rows_done),
    .fill_valid         (fill_valid),
    .fill_tile          (fill_tile),
    .fill_level         (fill_level),
    .fill_row           (fill_row),
    .fill_x0            (fill_x0),
    .fill_dest          (fill_dest),
    .window_read_row    (window_read_row),
    .window_read_column (window_read_column),
    .tile_read_row      (tile_read_row),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_level         (lane_level),
    .lane_cost          (lane_cost),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit_vector_y       (fit_vector_y),
    .fit_vector_x       (fit_vector_x),
    .fit_cost           (fit_cost),
    .fit_cost_left      (fit_cost_left),
    .fit_cost_right     (fit_cost_right),
    .fit_cost_up        (fit_cost_up),
    .fit_cost_down      (fit_cost_down),
    .fit_neighbours     (fit_neighbours),
    .fit_tile           (fit_tile),
    .fit_last           (fit_last)
  );

  window_file #(
    .READ_PORTS (READ_PORTS)
  ) u_window_file (
    .clk                (clk),
    .test_enable        (scan_en),
    .window_write_valid (window_write_valid),
    .write_row          (write_row),
    .write_pixels       (write_pixels),
    .read_row           (window_read_row),
    .read_column        (window_read_column),
    .read_pixels        (window_read_pixels)
  );

  tile_file u_tile_file (
    .clk              (clk),
    .test_enable      (scan_en),
    .tile_write_valid (tile_write_valid),
    .write_row        (write_row),
    .write_pixels     (write_pixels[127:0]),
    .read_row         (tile_read_row),
    .read_pixels      (tile_read_pixels)
  );

  // lane 2p + h takes read port p from pixel h
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sad_lane u_sad_lane (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .lane_valid    (lane_valid[lane]),
      .lane_first    (lane_first),
      .lane_level    (lane_level),
      .window_pixels (window_read_pixels[lane / 2][8 * (lane % 2) +: 128]),
      .tile_pixels   (tile_read_pixels),
      .cost          (lane_cost[lane])
    );
  end

  subpel_fit u_subpel_fit (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .fit_valid      (fit_valid),
    .fit_ready      (fit_ready),
    .fit_vector_y   (fit_vector_y),
    .fit_vector_x   (fit_vector_x),
    .fit_cost       (fit_cost),
    .fit_cost_left  (fit_cost_left),
    .fit_cost_right (fit_cost_right),
    .fit_cost_up    (fit_cost_up),
    .fit_cost_down  (fit_cost_down),
    .fit_neighbours (fit_neighbours),
    .fit_tile       (fit_tile),
    .fit_last       (fit_last),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_word    (result_word),
    .result_last    (result_last)
  );

  // pyramid store side

  pyramid_builder u_pyramid_builder (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tready (s_axis_pix_tready),
    .job_start         (job_start),
    .job_frame_rows    (job_frame_rows),
    .input_error       (input_error),
    .groups_stored     (groups_stored),
    .tile_rows_done    (tile_rows_done),
    .request_valid     (pyramid_request_valid),
    .request_write     (pyramid_request_write),
    .request_bank      (pyramid_request_bank),
    .request_address   (pyramid_request_address),
    .request_data      (pyramid_request_data),
    .request_level     (pyramid_request_level),
    .request_group_end (pyramid_request_group_end),
    .request_ready     (pyramid_request_ready),
    .readback_valid    (readback_valid),
    .readback_level    (readback_level),
    .readback_data     (readback_data),
    .group_written     (group_written)
  );

  pyramid_store u_pyramid_store (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .fill_valid        (fill_valid),
    .fill_tile         (fill_tile),
    .fill_level        (fill_level),
    .fill_row          (fill_row[5:0]),
    .fill_x0           (fill_x0),
    .request_valid     (pyramid_request_valid),
    .request_write     (pyramid_request_write),
    .request_bank      (pyramid_request_bank),
    .request_address   (pyramid_request_address),
    .request_data      (pyramid_request_data),
    .request_level     (pyramid_request_level),
    .request_group_end (pyramid_request_group_end),
    .request_ready     (pyramid_request_ready),
    .readback_valid    (readback_valid),
    .readback_level    (readback_level),
    .readback_data     (readback_data),
    .group_written     (group_written),
    .bank_read_data    (bank_read_data)
  );

  column_rotator u_column_rotator (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_valid         (fill_valid),
    .fill_tile          (fill_tile),
    .fill_level         (fill_level),
    .fill_row_odd       (fill_row[0]),
    .fill_x0            (fill_x0),
    .fill_dest          (fill_dest),
    .bank_read_data     (bank_read_data),
    .window_write_valid (window_write_valid),
    .tile_write_valid   (tile_write_valid),
    .write_row          (write_row),
    .write_pixels       (write_pixels)
  );

endmodule
