module column_rotator (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,

  input  logic           fill_valid,
  input  logic           fill_tile,
  input  logic [1:0]     fill_level,
  input  logic           fill_row_odd,
  input  logic [8:0]     fill_x0,
  input  logic [4:0]     fill_dest,

  input  logic [511:0]   bank_read_data,

  output logic           window_write_valid,
  output logic           tile_write_valid,
  output logic [4:0]     write_row,
  output logic [159:0]   write_pixels
);

  logic [1:0]            valid_q;
  logic [1:0]            tile_q;
  logic [1:0]            level_q [2];
  logic [1:0]            row_odd_q;
  logic [8:0]            x0_q [2];
  logic [4:0]            dest_q [2];

  logic                  level_two;
  logic [6:0]            column_limit;
  logic signed [9:0]     start_column;
  logic [2:0]            rotate_bank;
  logic [7:0]            rotate_select;
  logic [7:0]            shift_select;
  logic [19:0]           left_edge;
  logic [19:0]           right_edge;

  logic                  select_valid_q;
  logic                  select_tile_q;
  logic [4:0]            select_dest_q;
  logic [7:0]            rotate_select_q;
  logic [7:0]            shift_select_q;
  logic [19:0]           left_edge_q;
  logic [19:0]           right_edge_q;
  logic                  left_upper_q;
  logic                  right_lower_q;

  logic [63:0]           bank_word [8];
  logic [63:0]           rotated_word [4];
  logic [7:0]            rotated_byte [32];
  logic [7:0]            left_pixel;
  logic [7:0]            right_pixel;
  logic [159:0]          pixels;

  logic                  window_valid_q;
  logic                  tile_valid_q;
  logic [4:0]            row_q;
  logic [159:0]          pixels_q;
  logic                  staging_clock;

  // request info, two cycles while the banks are read
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 2'b00;
    else
      valid_q <= {valid_q[0], fill_valid};
  end

  always_ff @(posedge clk) begin
    tile_q <= {tile_q[0], fill_tile};
    row_odd_q <= {row_odd_q[0], fill_row_odd};
    level_q[0] <= fill_level;
    level_q[1] <= level_q[0];
    x0_q[0] <= fill_x0;
    x0_q[1] <= x0_q[0];
    dest_q[0] <= fill_dest;
    dest_q[1] <= dest_q[0];
  end

  // select decode one cycle ahead of the data
  assign level_two = level_q[1][1];
  assign column_limit = level_two ? 7'd31 : (level_q[1] == 2'd1 ? 7'd63 : 7'd127);
  assign start_column = {x0_q[1][8], x0_q[1]};
  assign rotate_bank = {x0_q[1][5] ^ (level_two & row_odd_q[1]), x0_q[1][4:3]};
  assign rotate_select = 8'(1) << rotate_bank;
  assign shift_select = 8'(1) << x0_q[1][2:0];

  for (genvar i = 0; i < 20; i++) begin : g_edge
    localparam logic signed [9:0] OFFSET = 10'(i);
    logic signed [9:0] column;
    assign column = start_column + OFFSET;
    assign left_edge[i] = column[9];
    assign right_edge[i] = ~column[9] & (column[8:0] > {2'b00, column_limit});
  end

  always_ff @(posedge clk) begin
    if (reset)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= valid_q[1];
  end

  always_ff @(posedge clk) begin
    select_tile_q <= tile_q[1];
    select_dest_q <= dest_q[1];
    rotate_select_q <= rotate_select;
    shift_select_q <= shift_select;
    left_edge_q <= left_edge;
    right_edge_q <= right_edge;
    left_upper_q <= level_two & row_odd_q[1];
    right_lower_q <= level_two & ~row_odd_q[1];
  end

  // word rotate by the first column group
  for (genvar b = 0; b < 8; b++) begin : g_word
    assign bank_word[b] = bank_read_data[64*b +: 64];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated_word[k] = '0;
      for (int b = 0; b < 8; b++)
        rotated_word[k] = rotated_word[k] | ({64{rotate_select_q[b]}} & bank_word[(b + k) % 8]);
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_byte
    assign rotated_byte[k] = rotated_word[k / 8][8*(k % 8) +: 8];
  end

  // byte shift by the first column, then edge replication
  // the edge pixels come straight from the banks of the first and last group, four banks on for odd level-2 rows
  assign left_pixel = left_upper_q ? bank_word[4][7:0] : bank_word[0][7:0];
  assign right_pixel = right_lower_q ? bank_word[3][63:56] : bank_word[7][63:56];

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      logic [7:0] shifted;
      shifted = '0;
      for (int s = 0; s < 8; s++)
        shifted = shifted | ({8{shift_select_q[s]}} & rotated_byte[s + i]);
      if (left_edge_q[i])
        pixels[8*i +: 8] = left_pixel;
      else if (right_edge_q[i])
        pixels[8*i +: 8] = right_pixel;
      else
        pixels[8*i +: 8] = shifted;
    end
  end

  // write staging register
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid_q <= 1'b0;
      tile_valid_q <= 1'b0;
    end else begin
      window_valid_q <= select_valid_q & ~select_tile_q;
      tile_valid_q <= select_valid_q & select_tile_q;
    end
  end

  // The staging register is written to a file only behind window_valid_q or tile_valid_q, which
  // follow select_valid_q, so it loads only then.
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (test_enable),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    row_q <= select_dest_q;
    pixels_q <= pixels;
  end

  assign window_write_valid = window_valid_q;
  assign tile_write_valid = tile_valid_q;
  assign write_row = row_q;
  assign write_pixels = pixels_q;

endmodule
