module pyramid_builder (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        s_axis_pix_tvalid,
  input  logic [63:0] s_axis_pix_tdata,
  input  logic [1:0]  s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  output logic        s_axis_pix_tready,

  input  logic        job_start,
  input  logic [8:0]  job_frame_rows,
  output logic        input_error,
  output logic [9:0]  groups_stored,
  input  logic [8:0]  tile_rows_done,

  output logic        request_valid,
  output logic        request_write,
  output logic [2:0]  request_bank,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  output logic        request_level,
  output logic        request_group_end,
  input  logic        request_ready,

  input  logic        readback_valid,
  input  logic        readback_level,
  input  logic [63:0] readback_data,
  input  logic        group_written
);

  // row position in the job: group k and row j within the group, j of 16 and above for the alternate frame
  function automatic logic [13:0] next_position(input logic [8:0] group, input logic [4:0] index,
                                                input logic [8:0] rows);
    logic [8:0] following;
    following = group + 9'd1;
    if (group == 9'd0 && index == 5'd15)
      next_position = {9'd1, 5'd0};
    else if (index == 5'd31)
      next_position = {following, following == rows ? 5'd16 : 5'd0};
    else
      next_position = {group, index + 5'd1};
  endfunction

  // pixel port
  logic        ready_q;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic        beat_start_q;
  logic        beat_alternate_q;
  logic        beat_last_q;

  // row framing
  logic        job_active_q;
  logic        row_open_q;
  logic [3:0]  beat_count_q;
  logic [8:0]  frame_group_q;
  logic [4:0]  frame_index_q;
  logic        error_q;
  logic        zero_mismatch_q;
  logic        mismatch;
  logic        zero_mismatch;
  logic        frame_error;
  logic        row_zero;
  logic        last_row;
  logic [13:0] position_1;
  logic [13:0] position_2;
  logic        position_1_last;
  logic        restart;
  logic        early_start;
  logic        open_row;
  logic        append;
  logic        sixteenth;
  logic        closes_current;
  logic        closes_next;
  logic        placed;
  logic        placed_frame;
  logic        short_row;
  logic        dropped;
  logic        job_ends;
  logic        job_active_next;
  logic        row_open_next;
  logic [3:0]  beat_count_next;
  logic [8:0]  frame_group_next;
  logic [4:0]  frame_index_next;

  // port ready
  logic        next_last;
  logic        next_second_last;
  logic        pin_beat;
  logic        pin_ends_job;
  logic        ready_next;

  // beat queue
  logic [63:0] queue_data_q [3];
  logic        queue_first_q [3];
  logic        queue_restart_q [3];
  logic        queue_close_q [3];
  logic        queue_pad_only_q [3];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;

  // row placement
  logic [8:0]  row_group_q;
  logic [4:0]  row_index_q;
  logic [3:0]  column_q;
  logic        padding_q;
  logic [7:0]  pad_pixel_q;
  logic        frame;
  logic        odd_row;
  logic        first_group;
  logic [5:0]  ring_row;
  logic [5:0]  middle_row;
  logic [5:0]  top_row;
  logic [13:0] row_position_next;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_restart;
  logic        head_close;
  logic        head_pad_only;
  logic        pad_before;
  logic        item_valid;
  logic [3:0]  item_column;
  logic [63:0] item_pixels;
  logic [7:0]  item_context;
  logic        slot_free;

  // filter work queues
  logic [63:0] level0_pixels_q [2];
  logic [3:0]  level0_column_q [2];
  logic [7:0]  level0_context_q [2];
  logic        level0_write_q;
  logic        level0_read_q;
  logic [1:0]  level0_count_q;
  logic [63:0] level1_word_q [2];
  logic [2:0]  level1_column_q [2];
  logic [7:0]  level1_context_q [2];
  logic        level1_write_q;
  logic        level1_read_q;
  logic [1:0]  level1_count_q;
  logic [1:0]  level1_credit_q;
  logic [63:0] filter_word_q [2];
  logic [2:0]  filter_column_q [2];
  logic [7:0]  filter_context_q [2];
  logic        filter_write_q;
  logic        filter_read_q;
  logic [1:0]  filter_count_q;
  logic        level2_valid_q;
  logic        level2_reserved_q;
  logic [63:0] level2_word_q;
  logic [1:0]  level2_column_q;
  logic [5:0]  level2_context_q;

  // request sequencing
  logic        level1_valid;
  logic [63:0] level1_word;
  logic [2:0]  level1_column;
  logic [7:0]  level1_context;
  logic        level1_odd_row;
  logic        level1_makes_level2;
  logic [4:0]  level1_middle_row;
  logic [4:0]  level1_top_row;
  logic        level0_room;
  logic        filter_room;
  logic        level0_start_ok;
  logic        level1_start_ok;
  logic        phase_q;
  logic        middle_return;
  logic        level0_pop;
  logic        filter_pop;
  logic [1:0]  level0_step_q;
  logic [1:0]  level1_step_q;
  logic        request_valid_q;
  logic        request_write_q;
  logic [2:0]  request_bank_q;
  logic [7:0]  request_address_q;
  logic [63:0] request_data_q;
  logic        request_level_q;
  logic        request_group_end_q;
  logic        load;
  logic        issue;
  logic        issue_write;
  logic [2:0]  issue_bank;
  logic [7:0]  issue_address;
  logic [63:0] issue_data;
  logic        issue_level;
  logic        issue_group_end;
  logic        level0_start;
  logic        level0_done;
  logic        level1_start;
  logic        level1_done;
  logic        level2_done;
  logic        item_done;

  // filter taps
  logic [63:0] top_q;
  logic        top_clock;
  logic        sum_clock;
  logic        level2_clock;
  logic [9:0]  sum_q [8];
  logic        sum_valid_q;
  logic        sum_level_q;
  logic [3:0]  sum_column_q;
  logic [7:0]  sum_context_q;
  logic [3:0]  middle_column;
  logic [63:0] current_row;
  logic        sum_first_q;
  logic [9:0]  previous_left_q;
  logic [9:0]  previous_q [2];
  logic [31:0] low_half_q [2];
  logic [9:0]  left_sum;
  logic [31:0] filtered;
  logic        level1_push;
  logic        level2_push;

  logic [9:0]  groups_stored_q;

  // pixel port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid_q <= s_axis_pix_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= s_axis_pix_tdata;
    beat_start_q <= s_axis_pix_tuser[0];
    beat_alternate_q <= s_axis_pix_tuser[1];
    beat_last_q <= s_axis_pix_tlast;
  end

  assign s_axis_pix_tready = ready_q & ~reset;

  // row framing
  assign row_zero = (frame_group_q == 9'd0) && (frame_index_q == 5'd0);
  assign last_row = (frame_group_q == job_frame_rows) && (frame_index_q == 5'd31);
  assign position_1 = next_position(frame_group_q, frame_index_q, job_frame_rows);
  assign position_2 = next_position(position_1[13:5], position_1[4:0], job_frame_rows);
  assign position_1_last = (position_1[13:5] == job_frame_rows) && (position_1[4:0] == 5'd31);

  assign restart = beat_valid_q & beat_start_q & row_open_q & row_zero;
  assign early_start = beat_valid_q & beat_start_q & row_open_q & ~row_zero;
  assign open_row = beat_valid_q & beat_start_q & ~row_open_q;
  assign append = beat_valid_q & ~beat_start_q & row_open_q;
  assign sixteenth = append & (beat_count_q == 4'd15);

  assign closes_current = early_start | ((restart | open_row) & beat_last_q) | (append & (beat_last_q | sixteenth));
  assign closes_next = early_start & ~last_row & beat_last_q;
  assign placed = restart | (early_start & ~last_row) | open_row | append;
  assign placed_frame = early_start ? position_1[4] : frame_index_q[4];
  assign short_row = early_start | ((restart | open_row) & beat_last_q) | (append & beat_last_q & ~sixteenth);
  assign dropped = (beat_valid_q & ~beat_start_q & ~row_open_q & ~row_zero) | (early_start & last_row);
  assign job_ends = (closes_current & last_row) | (closes_next & position_1_last);

  // A restart discards row 0, so its frame bit errors are held until row 0 closes. A stale beat left from
  // an aborted job then sets no error.
  assign mismatch = placed & (beat_alternate_q != placed_frame);
  assign zero_mismatch = (~restart & zero_mismatch_q) | mismatch;
  assign frame_error = row_zero ? (closes_current & zero_mismatch) : mismatch;

  always_comb begin
    row_open_next = row_open_q;
    beat_count_next = beat_count_q;
    frame_group_next = frame_group_q;
    frame_index_next = frame_index_q;
    if (restart | open_row | early_start)
      beat_count_next = 4'd1;
    else if (append)
      beat_count_next = beat_count_q + 4'd1;
    if (early_start)
      row_open_next = ~last_row & ~beat_last_q;
    else if (restart | open_row)
      row_open_next = ~beat_last_q;
    else if (append)
      row_open_next = ~beat_last_q & ~sixteenth;
    if (closes_next) begin
      frame_group_next = position_2[13:5];
      frame_index_next = position_2[4:0];
    end else if (closes_current) begin
      frame_group_next = position_1[13:5];
      frame_index_next = position_1[4:0];
    end
  end

  assign job_active_next = job_active_q & ~job_ends;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active_q <= 1'b0;
      row_open_q <= 1'b0;
      beat_count_q <= 4'd0;
      frame_group_q <= 9'd0;
      frame_index_q <= 5'd0;
      error_q <= 1'b0;
      zero_mismatch_q <= 1'b0;
    end else begin
      error_q <= short_row | dropped | (sixteenth & ~beat_last_q) | frame_error;
      zero_mismatch_q <= row_zero & row_open_next & zero_mismatch & ~job_start;
      if (job_start) begin
        job_active_q <= 1'b1;
        row_open_q <= 1'b0;
        beat_count_q <= 4'd0;
        frame_group_q <= 9'd0;
        frame_index_q <= 5'd0;
      end else begin
        job_active_q <= job_active_next;
        row_open_q <= row_open_next;
        beat_count_q <= beat_count_next;
        frame_group_q <= frame_group_next;
        frame_index_q <= frame_index_next;
      end
    end
  end

  assign input_error = error_q;

  // ready falls right after the beat that closes the last row, so the next job's first beat waits at the port
  assign next_last = (frame_group_next == job_frame_rows) && (frame_index_next == 5'd31);
  assign next_second_last = (frame_group_next == job_frame_rows) && (frame_index_next == 5'd30);
  assign pin_beat = s_axis_pix_tvalid & ready_q;
  assign pin_ends_job = pin_beat & ((row_open_next & next_last
                                     & (s_axis_pix_tuser[0] | s_axis_pix_tlast | beat_count_next == 4'd15))
                                    | (~row_open_next & next_last & s_axis_pix_tuser[0] & s_axis_pix_tlast)
                                    | (row_open_next & next_second_last & s_axis_pix_tuser[0] & s_axis_pix_tlast));
  assign ready_next = job_start | (job_active_next & ~pin_ends_job & (queue_count_next <= 2'd1));

  // beat queue, three entries so that beats in the port registers always find room
  assign queue_push = placed | (early_start & last_row);
  assign queue_count_next = queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_next;
      if (queue_push)
        queue_write_q <= (queue_write_q == 2'd2) ? 2'd0 : queue_write_q + 2'd1;
      if (queue_pop)
        queue_read_q <= (queue_read_q == 2'd2) ? 2'd0 : queue_read_q + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue_entry
    logic        queue_load;
    logic        queue_clock;
    logic [63:0] data_q;
    logic        first_q;
    logic        restart_q;
    logic        close_q;
    logic        pad_only_q;

    assign queue_load = queue_push && queue_write_q == 2'(entry);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (test_enable),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (queue_load) begin
        data_q <= beat_data_q;
        first_q <= beat_start_q;
        restart_q <= restart;
        close_q <= beat_last_q;
        pad_only_q <= ~placed;
      end
    end

    assign queue_data_q[entry] = data_q;
    assign queue_first_q[entry] = first_q;
    assign queue_restart_q[entry] = restart_q;
    assign queue_close_q[entry] = close_q;
    assign queue_pad_only_q[entry] = pad_only_q;
  end

  // row placement
  assign frame = row_index_q[4];
  assign odd_row = row_index_q[0];
  assign first_group = frame ? (row_group_q == 9'd1) : (row_group_q == 9'd0);
  assign ring_row = frame ? {1'b0, ~row_group_q[0], row_index_q[3:0]} : {row_group_q[1:0], row_index_q[3:0]};
  assign middle_row = ring_row - 6'd1;
  assign top_row = (first_group && row_index_q[3:0] == 4'd1) ? 6'd0 : ring_row - 6'd2;
  assign row_position_next = next_position(row_group_q, row_index_q, job_frame_rows);

  assign head_valid = (queue_count_q != 2'd0);
  assign head_data = queue_data_q[queue_read_q];
  assign head_first = queue_first_q[queue_read_q];
  assign head_restart = queue_restart_q[queue_read_q];
  assign head_close = queue_close_q[queue_read_q];
  assign head_pad_only = queue_pad_only_q[queue_read_q];

  assign pad_before = ~padding_q & head_valid & head_first & ~head_restart & (column_q != 4'd0);
  assign item_valid = padding_q | (head_valid & ~head_pad_only & ~pad_before);
  assign item_column = (~padding_q & head_restart) ? 4'd0 : column_q;
  assign item_pixels = padding_q ? {8{pad_pixel_q}} : head_data;

  // level-1 row context: frame, level-1 row modulo 32, top row clamped, last row of its group
  assign item_context = {frame, ring_row[5:1], first_group && row_index_q[3:0] == 4'd3,
                         (row_group_q == 9'd0 && row_index_q == 5'd15) || row_index_q == 5'd31};

  // group k reuses the slots of group k-4, which tile row k-3 reads until its search ends
  assign slot_free = ({1'b0, tile_rows_done} + 10'd2) >= {1'b0, row_group_q};

  // filter work queues
  assign middle_return = readback_valid & phase_q;
  assign level0_pop = middle_return & ~readback_level;
  assign filter_pop = middle_return & readback_level;

  assign level1_valid = (level1_count_q != 2'd0);
  assign level1_word = level1_word_q[level1_read_q];
  assign level1_column = level1_column_q[level1_read_q];
  assign level1_context = level1_context_q[level1_read_q];
  assign level1_odd_row = level1_context[2];
  assign level1_makes_level2 = level1_odd_row & level1_column[0];
  assign level1_middle_row = level1_context[6:2] - 5'd1;
  assign level1_top_row = level1_context[1] ? 5'd0 : level1_context[6:2] - 5'd2;

  assign level0_room = (level0_count_q != 2'd2) | level0_pop;
  assign filter_room = (filter_count_q != 2'd2) | filter_pop;
  assign level0_start_ok = item_valid & slot_free
                           & (~odd_row | (level0_room & (~item_column[0] | level1_credit_q != 2'd2)));
  assign level1_start_ok = level1_valid
                           & (~level1_odd_row | (filter_room & (~level1_makes_level2 | ~level2_reserved_q)));

  // request sequencing: a level-2 write, then a level-1 sequence, then a level-0 sequence,
  // each readback pair issued back to back so that returns alternate top and middle rows
  function automatic logic [7:0] level0_address(input logic alternate, input logic [5:0] row, input logic upper);
    level0_address = alternate ? 8'd168 + {2'b00, row[4:0], upper} : {1'b0, row, upper};
  endfunction

  function automatic logic [7:0] level1_address(input logic alternate, input logic [4:0] row);
    level1_address = alternate ? 8'd232 + {4'b0000, row[3:0]} : 8'd128 + {3'b000, row};
  endfunction

  assign load = ~request_valid_q | request_ready;

  always_comb begin
    issue = 1'b0;
    issue_write = 1'b0;
    issue_bank = item_column[2:0];
    issue_address = level0_address(frame, ring_row, item_column[3]);
    issue_data = item_pixels;
    issue_level = 1'b0;
    issue_group_end = 1'b0;
    level0_start = 1'b0;
    level0_done = 1'b0;
    level1_start = 1'b0;
    level1_done = 1'b0;
    level2_done = 1'b0;
    if (level0_step_q != 2'd0) begin
      issue = 1'b1;
      if (level0_step_q == 2'd1) begin
        issue_address = level0_address(frame, middle_row, item_column[3]);
      end else begin
        issue_write = 1'b1;
        level0_done = 1'b1;
      end
    end else if (level1_step_q != 2'd0) begin
      issue = 1'b1;
      issue_bank = level1_column;
      issue_data = level1_word;
      if (level1_step_q == 2'd1) begin
        issue_address = level1_address(level1_context[7], level1_middle_row);
        issue_level = 1'b1;
      end else begin
        issue_address = level1_address(level1_context[7], level1_context[6:2]);
        issue_write = 1'b1;
        level1_done = 1'b1;
      end
    end else if (level2_valid_q) begin
      issue = 1'b1;
      issue_write = 1'b1;
      issue_bank = {level2_context_q[1], level2_column_q};
      issue_address = level2_context_q[5] ? 8'd248 + {6'd0, level2_context_q[3:2]}
                                          : 8'd160 + {5'd0, level2_context_q[4:2]};
      issue_data = level2_word_q;
      issue_group_end = level2_context_q[0] & (level2_column_q == 2'd3);
      level2_done = 1'b1;
    end else if (level1_start_ok) begin
      issue = 1'b1;
      issue_bank = level1_column;
      issue_data = level1_word;
      if (level1_odd_row) begin
        issue_address = level1_address(level1_context[7], level1_top_row);
        issue_level = 1'b1;
        level1_start = 1'b1;
      end else begin
        issue_address = level1_address(level1_context[7], level1_context[6:2]);
        issue_write = 1'b1;
        level1_done = 1'b1;
      end
    end else if (level0_start_ok) begin
      issue = 1'b1;
      if (odd_row) begin
        issue_address = level0_address(frame, top_row, item_column[3]);
        level0_start = 1'b1;
      end else begin
        issue_write = 1'b1;
        level0_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
      level0_step_q <= 2'd0;
      level1_step_q <= 2'd0;
    end else if (load) begin
      request_valid_q <= issue;
      if (level0_start)
        level0_step_q <= 2'd1;
      else if (level0_step_q != 2'd0)
        level0_step_q <= (level0_step_q == 2'd2) ? 2'd0 : 2'd2;
      if (level1_start)
        level1_step_q <= 2'd1;
      else if (level1_step_q != 2'd0)
        level1_step_q <= (level1_step_q == 2'd2) ? 2'd0 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_write_q <= issue_write;
      request_bank_q <= issue_bank;
      request_address_q <= issue_address;
      request_data_q <= issue_data;
      request_level_q <= issue_level;
      request_group_end_q <= issue_group_end;
    end
  end

  assign request_valid = request_valid_q;
  assign request_write = request_write_q;
  assign request_bank = request_bank_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;
  assign request_level = request_level_q;
  assign request_group_end = request_group_end_q;

  // row placement state, advanced by each level-0 write
  assign item_done = load & level0_done;
  assign queue_pop = (item_done & ~padding_q) | (~padding_q & head_valid & head_pad_only);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_group_q <= 9'd0;
      row_index_q <= 5'd0;
      column_q <= 4'd0;
      padding_q <= 1'b0;
    end else if (job_start) begin
      row_group_q <= 9'd0;
      row_index_q <= 5'd0;
    end else if (item_done) begin
      column_q <= item_column + 4'd1;
      if (item_column == 4'd15) begin
        padding_q <= 1'b0;
        row_group_q <= row_position_next[13:5];
        row_index_q <= row_position_next[4:0];
      end else if (~padding_q & head_close) begin
        padding_q <= 1'b1;
      end
    end else if ((head_valid & head_pad_only & ~padding_q) | pad_before) begin
      padding_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (item_done & ~padding_q)
      pad_pixel_q <= head_data[63:56];
  end

  // level-0 rows waiting for their readbacks
  always_ff @(posedge clk) begin
    if (reset) begin
      level0_write_q <= 1'b0;
      level0_read_q <= 1'b0;
      level0_count_q <= 2'd0;
    end else begin
      level0_count_q <= level0_count_q + {1'b0, load & level0_start} - {1'b0, level0_pop};
      if (load & level0_start)
        level0_write_q <= ~level0_write_q;
      if (level0_pop)
        level0_read_q <= ~level0_read_q;
    end
  end

  // the free entry is written ahead of the start, which keeps the port stall off these enables
  // The gate leaves out level0_room, which follows this cycle's grant. Its enable covers the load.
  for (genvar entry = 0; entry < 2; entry++) begin : g_level0_entry
    logic        level0_clock;
    logic [63:0] entry_pixels_q;
    logic [3:0]  entry_column_q;
    logic [7:0]  entry_context_q;

    clock_gate u_level0_gate (
      .clk         (clk),
      .enable      (item_valid & odd_row & level0_write_q == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (level0_clock)
    );

    always_ff @(posedge level0_clock) begin
      if (level0_room & item_valid & odd_row & level0_write_q == 1'(entry)) begin
        entry_pixels_q <= item_pixels;
        entry_column_q <= item_column;
        entry_context_q <= item_context;
      end
    end

    assign level0_pixels_q[entry] = entry_pixels_q;
    assign level0_column_q[entry] = entry_column_q;
    assign level0_context_q[entry] = entry_context_q;
  end

  // vertical taps
  assign middle_column = readback_level ? {1'b0, filter_column_q[filter_read_q]} : level0_column_q[level0_read_q];
  assign current_row = readback_level ? filter_word_q[filter_read_q] : level0_pixels_q[level0_read_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      if (readback_valid)
        phase_q <= ~phase_q;
      sum_valid_q <= middle_return;
    end
  end

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (readback_valid & ~phase_q),
    .test_enable (test_enable),
    .gated_clk   (top_clock)
  );

  always_ff @(posedge top_clock) begin
    if (readback_valid & ~phase_q)
      top_q <= readback_data;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (middle_return),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (middle_return) begin
      for (int i = 0; i < 8; i++)
        sum_q[i] <= {2'b00, top_q[8*i +: 8]} + {1'b0, readback_data[8*i +: 8], 1'b0} + {2'b00, current_row[8*i +: 8]};
      sum_level_q <= readback_level;
      sum_column_q <= middle_column;
      sum_first_q <= (middle_column == 4'd0);
      previous_left_q <= previous_q[readback_level];
      sum_context_q <= readback_level ? filter_context_q[filter_read_q] : level0_context_q[level0_read_q];
    end
  end

  // horizontal taps, the left neighbour kept from the previous word of the same level
  assign left_sum = sum_first_q ? sum_q[0] : previous_left_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      filtered[8*k +: 8] = 8'(((k == 0 ? {2'b00, left_sum} : {2'b00, sum_q[2*k-1]}) + {1'b0, sum_q[2*k], 1'b0}
                               + {2'b00, sum_q[2*k+1]} + 12'd8) >> 4);
    end
  end

  assign level1_push = sum_valid_q & ~sum_level_q & sum_column_q[0];
  assign level2_push = sum_valid_q & sum_level_q & sum_column_q[0];

  for (genvar level = 0; level < 2; level++) begin : g_level_tap
    logic        tap_load;
    logic        tap_clock;
    logic [9:0]  previous_word_q;
    logic [31:0] low_word_q;

    assign tap_load = sum_valid_q & sum_level_q == 1'(level);

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_load),
      .test_enable (test_enable),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      if (tap_load) begin
        previous_word_q <= sum_q[7];
        if (~sum_column_q[0])
          low_word_q <= filtered;
      end
    end

    assign previous_q[level] = previous_word_q;
    assign low_half_q[level] = low_word_q;
  end

  // level-1 words waiting for their requests
  always_ff @(posedge clk) begin
    if (reset) begin
      level1_write_q <= 1'b0;
      level1_read_q <= 1'b0;
      level1_count_q <= 2'd0;
      level1_credit_q <= 2'd0;
    end else begin
      level1_count_q <= level1_count_q + {1'b0, level1_push} - {1'b0, load & level1_done};
      level1_credit_q <= level1_credit_q + {1'b0, load & level0_start & item_column[0]} - {1'b0, load & level1_done};
      if (level1_push)
        level1_write_q <= ~level1_write_q;
      if (load & level1_done)
        level1_read_q <= ~level1_read_q;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_level1_entry
    logic        level1_load;
    logic        level1_clock;
    logic [63:0] entry_word_q;
    logic [2:0]  entry_column_q;
    logic [7:0]  entry_context_q;

    assign level1_load = level1_push & level1_write_q == 1'(entry);

    clock_gate u_level1_gate (
      .clk         (clk),
      .enable      (level1_load),
      .test_enable (test_enable),
      .gated_clk   (level1_clock)
    );

    always_ff @(posedge level1_clock) begin
      if (level1_load) begin
        entry_word_q <= {filtered, low_half_q[0]};
        entry_column_q <= sum_column_q[3:1];
        entry_context_q <= sum_context_q;
      end
    end

    assign level1_word_q[entry] = entry_word_q;
    assign level1_column_q[entry] = entry_column_q;
    assign level1_context_q[entry] = entry_context_q;
  end

  // level-1 words waiting for their readbacks
  always_ff @(posedge clk) begin
    if (reset) begin
      filter_write_q <= 1'b0;
      filter_read_q <= 1'b0;
      filter_count_q <= 2'd0;
    end else begin
      filter_count_q <= filter_count_q + {1'b0, load & level1_start} - {1'b0, filter_pop};
      if (load & level1_start)
        filter_write_q <= ~filter_write_q;
      if (filter_pop)
        filter_read_q <= ~filter_read_q;
    end
  end

  // The gate leaves out filter_room, which follows this cycle's grant. Its enable covers the load.
  for (genvar entry = 0; entry < 2; entry++) begin : g_filter_entry
    logic        filter_clock;
    logic [63:0] entry_word_q;
    logic [2:0]  entry_column_q;
    logic [7:0]  entry_context_q;

    clock_gate u_filter_gate (
      .clk         (clk),
      .enable      (level1_valid & level1_odd_row & filter_write_q == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (filter_clock)
    );

    always_ff @(posedge filter_clock) begin
      if (filter_room & level1_valid & level1_odd_row & filter_write_q == 1'(entry)) begin
        entry_word_q <= level1_word;
        entry_column_q <= level1_column;
        entry_context_q <= level1_context;
      end
    end

    assign filter_word_q[entry] = entry_word_q;
    assign filter_column_q[entry] = entry_column_q;
    assign filter_context_q[entry] = entry_context_q;
  end

  // level-2 word, reserved when its last level-1 sequence starts
  always_ff @(posedge clk) begin
    if (reset) begin
      level2_valid_q <= 1'b0;
      level2_reserved_q <= 1'b0;
    end else begin
      if (level2_push)
        level2_valid_q <= 1'b1;
      else if (load & level2_done)
        level2_valid_q <= 1'b0;
      if (load & level1_start & level1_makes_level2)
        level2_reserved_q <= 1'b1;
      else if (load & level2_done)
        level2_reserved_q <= 1'b0;
    end
  end

  clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (level2_push),
    .test_enable (test_enable),
    .gated_clk   (level2_clock)
  );

  always_ff @(posedge level2_clock) begin
    if (level2_push) begin
      level2_word_q <= {filtered, low_half_q[1]};
      level2_column_q <= sum_column_q[2:1];
      level2_context_q <= {sum_context_q[7:3], sum_context_q[0]};
    end
  end

  // groups stored
  always_ff @(posedge clk) begin
    if (reset | job_start)
      groups_stored_q <= 10'd0;
    else if (group_written)
      groups_stored_q <= groups_stored_q + 10'd1;
  end

  assign groups_stored = groups_stored_q;

endmodule
