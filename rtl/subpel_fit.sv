module subpel_fit (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              fit_valid,
  output logic              fit_ready,
  input  logic signed [4:0] fit_vector_y,
  input  logic signed [4:0] fit_vector_x,
  input  logic [15:0]       fit_cost,
  input  logic [15:0]       fit_cost_left,
  input  logic [15:0]       fit_cost_right,
  input  logic [15:0]       fit_cost_up,
  input  logic [15:0]       fit_cost_down,
  input  logic [3:0]        fit_neighbours,
  input  logic [10:0]       fit_tile,
  input  logic              fit_last,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [63:0]       result_word,
  output logic              result_last
);

  typedef struct packed {
    logic signed [4:0] vector_y;
    logic signed [4:0] vector_x;
    logic [15:0]       cost;
    logic [10:0]       tile;
    logic              last;
  } tile_info_t;

  logic               input_valid_q;
  logic               curve_valid_q;
  logic               fraction_valid_q;
  logic               result_valid_q;

  tile_info_t         input_info_q;
  logic [3:0][15:0]   neighbour_cost_q;
  logic [3:0]         neighbour_valid_q;

  tile_info_t         curve_info_q;
  logic [16:0]        curvature_x_q;
  logic [16:0]        curvature_y_q;
  logic [15:0]        slope_x_q;
  logic [15:0]        slope_y_q;
  logic               negative_x_q;
  logic               negative_y_q;

  tile_info_t         fraction_info_q;
  logic signed [2:0]  fraction_x_q;
  logic signed [2:0]  fraction_y_q;
  logic [7:0]         confidence_q;

  logic [63:0]        result_word_q;
  logic               result_last_q;

  logic               accept;
  logic signed [2:0]  fraction_x;
  logic signed [2:0]  fraction_y;
  logic [16:0]        confidence;
  logic signed [9:0]  quarter_x;
  logic signed [9:0]  quarter_y;
  logic               input_clock;
  logic               curve_clock;
  logic               fraction_clock;
  logic               result_clock;

  // quarter-pel step from the slope d and curvature c: |2d / c| >= 2 when |d| >= c, >= 1 when 2|d| >= c
  function automatic logic signed [2:0] fraction(input logic [15:0] magnitude, input logic negative,
                                                 input logic [16:0] curvature);
    logic [1:0] step;
    if (curvature == 17'd0)
      step = 2'd0;
    else if ({1'b0, magnitude} >= curvature)
      step = 2'd2;
    else if ({magnitude, 1'b0} >= curvature)
      step = 2'd1;
    else
      step = 2'd0;
    fraction = negative ? -3'(step) : 3'(step);
  endfunction

  // one tile at a time
  assign fit_ready = ~(input_valid_q | curve_valid_q | fraction_valid_q | result_valid_q);
  assign accept = fit_valid & fit_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
      curve_valid_q <= 1'b0;
      fraction_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
      curve_valid_q <= input_valid_q;
      fraction_valid_q <= curve_valid_q;
      if (fraction_valid_q)
        result_valid_q <= 1'b1;
      else if (result_ready)
        result_valid_q <= 1'b0;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (accept) begin
      input_info_q <= {fit_vector_y, fit_vector_x, fit_cost, fit_tile, fit_last};
      neighbour_cost_q <= {fit_cost_down, fit_cost_up, fit_cost_right, fit_cost_left};
      neighbour_valid_q <= fit_neighbours;
    end
  end

  // curvature and slope per axis
  // the centre is the least cost of its search, so the curvature is never negative;
  // a missing neighbour makes the curvature count as zero
  clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (test_enable),
    .gated_clk   (curve_clock)
  );

  always_ff @(posedge curve_clock) begin
    if (input_valid_q) begin
      curve_info_q <= input_info_q;
      curvature_x_q <= (neighbour_valid_q[0] & neighbour_valid_q[1])
                       ? 17'(neighbour_cost_q[0]) + 17'(neighbour_cost_q[1]) - {input_info_q.cost, 1'b0} : 17'd0;
      curvature_y_q <= (neighbour_valid_q[2] & neighbour_valid_q[3])
                       ? 17'(neighbour_cost_q[2]) + 17'(neighbour_cost_q[3]) - {input_info_q.cost, 1'b0} : 17'd0;
      negative_x_q <= neighbour_cost_q[0] < neighbour_cost_q[1];
      negative_y_q <= neighbour_cost_q[2] < neighbour_cost_q[3];
      slope_x_q <= (neighbour_cost_q[0] < neighbour_cost_q[1]) ? neighbour_cost_q[1] - neighbour_cost_q[0]
                                                               : neighbour_cost_q[0] - neighbour_cost_q[1];
      slope_y_q <= (neighbour_cost_q[2] < neighbour_cost_q[3]) ? neighbour_cost_q[3] - neighbour_cost_q[2]
                                                               : neighbour_cost_q[2] - neighbour_cost_q[3];
    end
  end

  // fraction and confidence
  always_comb begin
    fraction_x = fraction(slope_x_q, negative_x_q, curvature_x_q);
    fraction_y = fraction(slope_y_q, negative_y_q, curvature_y_q);
    confidence = (curvature_x_q < curvature_y_q) ? curvature_x_q : curvature_y_q;
  end

  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (curve_valid_q),
    .test_enable (test_enable),
    .gated_clk   (fraction_clock)
  );

  always_ff @(posedge fraction_clock) begin
    if (curve_valid_q) begin
      fraction_info_q <= curve_info_q;
      fraction_x_q <= fraction_x;
      fraction_y_q <= fraction_y;
      confidence_q <= (confidence > 17'd255) ? 8'd255 : confidence[7:0];
    end
  end

  // output word
  always_comb begin
    quarter_x = 10'(fraction_info_q.vector_x) * 10'sd4 + 10'(fraction_x_q);
    quarter_y = 10'(fraction_info_q.vector_y) * 10'sd4 + 10'(fraction_y_q);
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fraction_valid_q),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (fraction_valid_q) begin
      result_word_q <= {9'd0, fraction_info_q.tile, confidence_q, fraction_info_q.cost, quarter_y, quarter_x};
      result_last_q <= fraction_info_q.last;
    end
  end

  assign result_valid = result_valid_q;
  assign result_word = result_word_q;
  assign result_last = result_last_q;

endmodule
