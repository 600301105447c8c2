module pyramid_store (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,

  input  logic           fill_valid,
  input  logic           fill_tile,
  input  logic [1:0]     fill_level,
  input  logic [5:0]     fill_row,
  input  logic [8:0]     fill_x0,

  input  logic           request_valid,
  input  logic           request_write,
  input  logic [2:0]     request_bank,
  input  logic [7:0]     request_address,
  input  logic [63:0]    request_data,
  input  logic           request_level,
  input  logic           request_group_end,
  output logic           request_ready,

  output logic           readback_valid,
  output logic           readback_level,
  output logic [63:0]    readback_data,
  output logic           group_written,

  output logic [511:0]   bank_read_data
);

  logic                  level_one;
  logic                  level_two;
  logic [1:0]            group_extent;
  logic signed [6:0]     first_group_raw;
  logic signed [6:0]     last_group_raw;
  logic signed [6:0]     group_limit;
  logic [3:0]            first_group;
  logic [3:0]            last_group;
  logic [1:0]            group_span;
  logic [2:0]            start_bank;
  logic [7:0]            fill_take;
  logic [7:0]            fill_upper;
  logic [7:0]            fill_address [8];

  logic                  candidate_valid;
  logic                  candidate_write;
  logic [2:0]            candidate_bank;
  logic [7:0]            candidate_address;
  logic [63:0]           candidate_data;
  logic                  candidate_level;
  logic                  candidate_group_end;
  logic [7:0]            candidate_select;
  logic                  lose;
  logic                  grant;

  logic                  held_valid_q;
  logic                  held_write_q;
  logic [2:0]            held_bank_q;
  logic [7:0]            held_address_q;
  logic [63:0]           held_data_q;
  logic                  held_level_q;
  logic                  held_group_end_q;

  logic [7:0]            bank_enable_q;
  logic [7:0]            bank_write_q;
  logic [7:0]            bank_address_q [8];
  logic [63:0]           write_data_q;
  logic [63:0]           ram_data [8];
  logic [63:0]           read_data_q [8];
  logic [7:0]            read_issued_q;

  logic [2:0]            pending_valid_q;
  logic [2:0]            pending_level_q;
  logic [7:0]            pending_select_q [3];
  logic [63:0]           selected_data;
  logic                  readback_valid_q;
  logic                  readback_level_q;
  logic [63:0]           readback_data_q;
  logic                  group_written_q;

  // fill columns and banks
  assign level_one = (fill_level == 2'd1);
  assign level_two = fill_level[1];
  assign group_limit = level_two ? 7'sd3 : (level_one ? 7'sd7 : 7'sd15);
  assign first_group_raw = {fill_x0[8], fill_x0[8:3]};
  assign group_extent = fill_tile ? ((fill_x0[2:0] != 3'd0) ? 2'd2 : 2'd1) : ((fill_x0[2:0] >= 3'd5) ? 2'd3 : 2'd2);
  assign last_group_raw = first_group_raw + {5'd0, group_extent};

  always_comb begin
    if (first_group_raw < 0)
      first_group = 4'd0;
    else if (first_group_raw > group_limit)
      first_group = group_limit[3:0];
    else
      first_group = first_group_raw[3:0];
  end

  always_comb begin
    if (last_group_raw < 0)
      last_group = 4'd0;
    else if (last_group_raw > group_limit)
      last_group = group_limit[3:0];
    else
      last_group = last_group_raw[3:0];
  end

  assign group_span = 2'(last_group - first_group);
  assign fill_upper = {8{first_group[3]}} | ((8'd1 << first_group[2:0]) - 8'd1);
  assign start_bank = {first_group[2] ^ (level_two & fill_row[0]), first_group[1:0]};

  for (genvar b = 0; b < 8; b++) begin : g_fill
    logic [2:0] distance;
    assign distance = 3'(b) - start_bank;
    assign fill_take[b] = fill_valid & (distance <= {1'b0, group_span});

    always_comb begin
      if (level_two)
        fill_address[b] = fill_tile ? 8'd248 + 8'(fill_row[2:1]) : 8'd160 + 8'(fill_row[3:1]);
      else if (level_one)
        fill_address[b] = fill_tile ? 8'd232 + 8'(fill_row[3:0]) : 8'd128 + 8'(fill_row[4:0]);
      else
        fill_address[b] = fill_tile ? 8'd168 + {2'b00, fill_row[4:0], fill_upper[b]}
                                    : {1'b0, fill_row[5:0], fill_upper[b]};
    end
  end

  // builder request, held while it loses to a fill
  assign candidate_valid = held_valid_q | request_valid;
  assign candidate_write = held_valid_q ? held_write_q : request_write;
  assign candidate_bank = held_valid_q ? held_bank_q : request_bank;
  assign candidate_address = held_valid_q ? held_address_q : request_address;
  assign candidate_data = held_valid_q ? held_data_q : request_data;
  assign candidate_level = held_valid_q ? held_level_q : request_level;
  assign candidate_group_end = held_valid_q ? held_group_end_q : request_group_end;
  assign candidate_select = 8'(1) << candidate_bank;
  assign lose = candidate_valid & |(fill_take & candidate_select);
  assign grant = candidate_valid & ~lose;
  assign request_ready = ~held_valid_q;

  always_ff @(posedge clk) begin
    if (reset)
      held_valid_q <= 1'b0;
    else
      held_valid_q <= lose;
  end

  always_ff @(posedge clk) begin
    if (lose) begin
      held_write_q <= candidate_write;
      held_bank_q <= candidate_bank;
      held_address_q <= candidate_address;
      held_data_q <= candidate_data;
      held_level_q <= candidate_level;
      held_group_end_q <= candidate_group_end;
    end
  end

  // bank port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_q <= 8'h00;
      bank_write_q <= 8'h00;
    end else begin
      bank_enable_q <= fill_take | ({8{grant}} & candidate_select);
      bank_write_q <= {8{grant & candidate_write}} & candidate_select;
    end
  end

  // only the builder writes, so one data register serves every bank
  always_ff @(posedge clk) begin
    write_data_q <= candidate_data;
  end

  // A bank's read register loads only in the cycle after the bank was read. Its readers select it in
  // that cycle alone, and bytes of an unread bank at a clamped edge are replaced by edge pixels.
  always_ff @(posedge clk) begin
    if (reset)
      read_issued_q <= 8'h00;
    else
      read_issued_q <= bank_enable_q & ~bank_write_q;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        read_clock;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      bank_address_q[b] <= fill_take[b] ? fill_address[b] : candidate_address;
    end

    sram_bank u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable_q[b]),
      .write_enable (bank_write_q[b]),
      .address      (bank_address_q[b]),
      .write_data   (write_data_q),
      .read_data    (ram_data[b])
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued_q[b]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      data_q <= ram_data[b];
    end

    assign read_data_q[b] = data_q;

    assign bank_read_data[64*b +: 64] = read_data_q[b];
  end

  // readback return, four cycles after the grant
  always_ff @(posedge clk) begin
    if (reset)
      pending_valid_q <= 3'b000;
    else
      pending_valid_q <= {pending_valid_q[1:0], grant & ~candidate_write};
  end

  always_ff @(posedge clk) begin
    pending_level_q <= {pending_level_q[1:0], candidate_level};
    pending_select_q[0] <= candidate_select;
    pending_select_q[1] <= pending_select_q[0];
    pending_select_q[2] <= pending_select_q[1];
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 8; b++)
      selected_data = selected_data | ({64{pending_select_q[2][b]}} & read_data_q[b]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_valid_q <= 1'b0;
      group_written_q <= 1'b0;
    end else begin
      readback_valid_q <= pending_valid_q[2];
      group_written_q <= grant & candidate_write & candidate_group_end;
    end
  end

  always_ff @(posedge clk) begin
    readback_level_q <= pending_level_q[2];
    readback_data_q <= selected_data;
  end

  assign readback_valid = readback_valid_q;
  assign readback_level = readback_level_q;
  assign readback_data = readback_data_q;
  assign group_written = group_written_q;

endmodule
