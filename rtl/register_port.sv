module register_port #(
  parameter int LANES = 8
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [8:0]  frame_rows,
  output logic [1:0]  range_l2,
  output logic [1:0]  range_l1,
  output logic [1:0]  range_l0,
  output logic [15:0] threshold,

  output logic        start_request,
  input  logic        start_refused,
  input  logic        status_busy,
  input  logic        status_engine_reset,
  input  logic        done_event,
  input  logic        input_error_event
);

  localparam logic [7:0] CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS = 8'h04;
  localparam logic [7:0] FRAME_ROWS_ADDRESS = 8'h08;
  localparam logic [7:0] SEARCH_RANGE_ADDRESS = 8'h0C;
  localparam logic [7:0] THRESHOLD_ADDRESS = 8'h10;
  localparam logic [7:0] ID_ADDRESS = 8'h14;
  localparam logic [23:0] ID_VALUE = {8'(LANES), 16'h4D45};
  localparam logic [7:0] REVISION = 8'd1;

  logic        ack_q;
  logic [23:0] rdata_q;
  logic        done_q;
  logic        input_error_q;
  logic        refused_q;

  logic        access;
  logic        write;
  logic        control_write;
  logic        frame_rows_write;
  logic        search_range_write;
  logic        threshold_write;
  logic        locked;
  logic        frame_rows_legal;
  logic        search_range_legal;
  logic        start;
  logic        clear;
  logic        refuse;
  logic        frame_rows_update;
  logic        search_range_update;
  logic        threshold_update;
  logic [23:0] read_value;

  // handshake
  assign access = cfg_req & ~ack_q;
  assign write = access & cfg_we;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      ack_q <= 1'b0;
    else
      ack_q <= cfg_req;
  end

  assign cfg_ack = ack_q & ~cfg_reset;

  // write decode
  assign control_write = write & (cfg_addr == CONTROL_ADDRESS);
  assign frame_rows_write = write & (cfg_addr == FRAME_ROWS_ADDRESS);
  assign search_range_write = write & (cfg_addr == SEARCH_RANGE_ADDRESS);
  assign threshold_write = write & (cfg_addr == THRESHOLD_ADDRESS);

  // refusals
  assign locked = status_busy | status_engine_reset;
  assign frame_rows_legal = (cfg_wdata[8:0] >= 9'd2) & (cfg_wdata[8:0] <= 9'd256);
  assign search_range_legal = (cfg_wdata[1:0] != 2'd3) & (cfg_wdata[5:4] != 2'd3) & (cfg_wdata[9:8] != 2'd3);

  assign start = control_write & cfg_wdata[0];
  assign clear = control_write & cfg_wdata[1];
  assign start_request = start & ~locked;

  assign frame_rows_update = frame_rows_write & ~locked & frame_rows_legal;
  assign search_range_update = search_range_write & ~locked & search_range_legal;
  assign threshold_update = threshold_write & ~locked;

  assign refuse = (start & locked)
                | (frame_rows_write & ~frame_rows_update)
                | (search_range_write & ~search_range_update)
                | (threshold_write & ~threshold_update);

  // configuration
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      frame_rows <= 9'd2;
      range_l2 <= 2'd2;
      range_l1 <= 2'd2;
      range_l0 <= 2'd2;
      threshold <= 16'd0;
    end else begin
      if (frame_rows_update)
        frame_rows <= cfg_wdata[8:0];
      if (search_range_update) begin
        range_l2 <= cfg_wdata[1:0];
        range_l1 <= cfg_wdata[5:4];
        range_l0 <= cfg_wdata[9:8];
      end
      if (threshold_update)
        threshold <= cfg_wdata[15:0];
    end
  end

  // sticky status, a set in the cycle of a clear wins
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      done_q <= 1'b0;
      input_error_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      done_q <= done_event | (done_q & ~clear);
      input_error_q <= input_error_event | (input_error_q & ~clear);
      refused_q <= refuse | start_refused | (refused_q & ~clear);
    end
  end

  // read data
  always_comb begin
    case (cfg_addr)
      STATUS_ADDRESS:       read_value = {19'd0, status_engine_reset, refused_q, input_error_q, done_q, status_busy};
      FRAME_ROWS_ADDRESS:   read_value = {15'd0, frame_rows};
      SEARCH_RANGE_ADDRESS: read_value = {14'd0, range_l0, 2'd0, range_l1, 2'd0, range_l2};
      THRESHOLD_ADDRESS:    read_value = {8'd0, threshold};
      ID_ADDRESS:           read_value = ID_VALUE;
      default:              read_value = 24'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (access & ~cfg_we)
      rdata_q <= read_value;
  end

  // The revision goes out whenever the read data holds a lane count, which only ID has, so the read
  // data register keeps its 24 bits.
  assign cfg_rdata = {(rdata_q[23:16] != 8'd0) ? REVISION : 8'd0, rdata_q};

endmodule
