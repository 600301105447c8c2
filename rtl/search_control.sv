module search_control #(
  parameter int LANES = 8,
  localparam int READ_PORTS = LANES / 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         job_start,
  input  logic [8:0]                   job_frame_rows,
  input  logic [1:0]                   job_range_l2,
  input  logic [1:0]                   job_range_l1,
  input  logic [1:0]                   job_range_l0,
  input  logic [15:0]                  job_threshold,

  input  logic [9:0]                   groups_stored,
  output logic [8:0]                   tile_rows_done,

  output logic                         fill_valid,
  output logic                         fill_tile,
  output logic [1:0]                   fill_level,
  output logic [11:0]                  fill_row,
  output logic [8:0]                   fill_x0,
  output logic [4:0]                   fill_dest,

  output logic [READ_PORTS-1:0][4:0]   window_read_row,
  output logic [READ_PORTS-1:0][2:0]   window_read_column,
  output logic [3:0]                   tile_read_row,

  output logic [LANES-1:0]             lane_valid,
  output logic                         lane_first,
  output logic [1:0]                   lane_level,
  input  logic [LANES-1:0][15:0]       lane_cost,

  output logic                         fit_valid,
  input  logic                         fit_ready,
  output logic signed [4:0]            fit_vector_y,
  output logic signed [4:0]            fit_vector_x,
  output logic [15:0]                  fit_cost,
  output logic [15:0]                  fit_cost_left,
  output logic [15:0]                  fit_cost_right,
  output logic [15:0]                  fit_cost_up,
  output logic [15:0]                  fit_cost_down,
  output logic [3:0]                   fit_neighbours,
  output logic [10:0]                  fit_tile,
  output logic                         fit_last
);

  // searches of a tile in the order they run
  typedef enum logic [2:0] {
    SEARCH_L2  = 3'd0,
    SEARCH_L1A = 3'd1,
    SEARCH_L1B = 3'd2,
    SEARCH_L0A = 3'd3,
    SEARCH_L0B = 3'd4,
    SEARCH_END = 3'd5
  } search_t;

  typedef struct packed {
    logic signed [4:0] y;
    logic signed [4:0] x;
  } vector_t;

  typedef struct packed {
    logic [READ_PORTS-1:0]      port_valid;
    logic [READ_PORTS-1:0]      pair_valid;
    logic [3*READ_PORTS-1:0]    row_offset;
    logic [3*READ_PORTS-1:0]    column;
    logic [2:0]                 lowest_row;
    logic [2:0]                 highest_row;
    logic [2:0]                 next_lowest_row;
    logic                       last;
  } pass_setup_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] cost;
    logic [2:0]  row;
    logic [2:0]  column;
  } candidate_t;

  // a candidate in the lane tree, with its distance from the search's predictor as the low bits of its key
  typedef struct packed {
    logic        valid;
    logic [15:0] cost;
    logic [2:0]  distance;
    logic [2:0]  row;
    logic [2:0]  column;
  } ranked_t;

  typedef struct packed {
    logic        valid;
    search_t     search;
    logic [2:0]  pass;
  } pass_tag_t;

  typedef struct packed {
    logic [15:0]      cost;
    vector_t          vector;
    logic [3:0][15:0] neighbour_cost;
    logic [3:0]       neighbour_valid;
  } fit_entry_t;

  localparam int COST_ENTRIES = 30;
  localparam int PASSES_R1 = (6 + READ_PORTS - 1) / READ_PORTS;
  localparam int PASSES_R2 = (15 + READ_PORTS - 1) / READ_PORTS;

  function automatic logic [1:0] level_of(input search_t search);
    case (search)
      SEARCH_L2:              level_of = 2'd2;
      SEARCH_L1A, SEARCH_L1B: level_of = 2'd1;
      default:                level_of = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] range_of(input logic [1:0] level);
    case (level)
      2'd2:    range_of = job_range_l2;
      2'd1:    range_of = job_range_l1;
      default: range_of = job_range_l0;
    endcase
  endfunction

  function automatic logic first_at_level(input search_t search);
    first_at_level = search == SEARCH_L2 || search == SEARCH_L1A || search == SEARCH_L0A;
  endfunction

  // slot number divided by the slots in a candidate row
  function automatic logic [4:0] slot_row(input logic [5:0] slot, input logic [1:0] range);
    case (range)
      2'd0:    slot_row = slot[4:0];
      2'd1:    slot_row = slot[5:1];
      default: slot_row = 5'(slot / 6'd3);
    endcase
  endfunction

  function automatic logic [5:0] slot_count(input logic [1:0] range);
    case (range)
      2'd0:    slot_count = 6'd1;
      2'd1:    slot_count = 6'd6;
      default: slot_count = 6'd15;
    endcase
  endfunction

  // read port p takes slot pass * READ_PORTS + p; a slot is a pair of candidates (dy, dx) and (dy, dx + 1)
  function automatic pass_setup_t pass_setup(input logic [2:0] pass, input logic [1:0] range);
    logic [5:0]                  slot;
    logic [4:0]                  row;
    logic [5:0]                  pair;
    logic [5:0]                  last_slot;
    logic [5:0]                  next_slot;
    logic [READ_PORTS-1:0]       port_valid;
    logic [READ_PORTS-1:0]       pair_valid;
    logic [3*READ_PORTS-1:0]     row_offset;
    logic [3*READ_PORTS-1:0]     column;
    for (int port = 0; port < READ_PORTS; port++) begin
      slot = 6'(pass) * 6'(READ_PORTS) + 6'(port);
      row = slot_row(slot, range);
      pair = slot - 6'(row) * (6'(range) + 6'd1);
      port_valid[port] = slot < slot_count(range);
      pair_valid[port] = slot < slot_count(range) && pair < 6'(range);
      row_offset[3*port +: 3] = 3'(row) + 3'd2 - 3'(range);
      column[3*port +: 3] = 3'(pair) * 3'd2 + 3'd2 - 3'(range);
    end
    next_slot = (6'(pass) + 6'd1) * 6'(READ_PORTS);
    last_slot = (next_slot < slot_count(range) ? next_slot : slot_count(range)) - 6'd1;
    pass_setup.port_valid = port_valid;
    pass_setup.pair_valid = pair_valid;
    pass_setup.row_offset = row_offset;
    pass_setup.column = column;
    pass_setup.lowest_row = 3'(slot_row(6'(pass) * 6'(READ_PORTS), range)) + 3'd2 - 3'(range);
    pass_setup.highest_row = 3'(slot_row(last_slot, range)) + 3'd2 - 3'(range);
    pass_setup.next_lowest_row = 3'(slot_row(next_slot, range)) + 3'd2 - 3'(range);
    pass_setup.last = next_slot >= slot_count(range);
  endfunction

  function automatic logic [2:0] pass_count(input logic [1:0] range);
    case (range)
      2'd0:    pass_count = 3'd1;
      2'd1:    pass_count = 3'(PASSES_R1);
      default: pass_count = 3'(PASSES_R2);
    endcase
  endfunction

  function automatic candidate_t candidate(input logic valid, input logic [15:0] cost, input logic [2:0] row,
                                          input logic [2:0] column);
    candidate.valid = valid;
    candidate.cost = cost;
    candidate.row = row;
    candidate.column = column;
  endfunction

  // distance of a candidate from the search's predictor, which sits at row 2 and column 2
  function automatic logic [2:0] distance(input logic [2:0] row, input logic [2:0] column);
    logic [2:0] rows_away;
    logic [2:0] columns_away;
    rows_away = (row > 3'd2) ? row - 3'd2 : 3'd2 - row;
    columns_away = (column > 3'd2) ? column - 3'd2 : 3'd2 - column;
    distance = rows_away + columns_away;
  endfunction

  // distance of a lane's candidate in a pass; elaborated into a table, see capture_distance
  function automatic logic [2:0] lane_distance(input logic [2:0] pass, input logic [1:0] range, input int lane);
    /* verilator lint_off UNUSEDSIGNAL */
    // the row limits of the setup serve the pass side only
    pass_setup_t setup;
    /* verilator lint_on UNUSEDSIGNAL */
    // The fields are copied out before the indexed select, which Icarus takes only on a plain vector.
    logic [3*READ_PORTS-1:0] row_offset;
    logic [3*READ_PORTS-1:0] column;
    setup = pass_setup(pass, range);
    row_offset = setup.row_offset;
    column = setup.column;
    lane_distance = distance(row_offset[3*(lane/2) +: 3], column[3*(lane/2) +: 3] + 3'(lane % 2));
  endfunction

  // A registered candidate and its registered distance, as the tree compares them. The distance is
  // registered beside the candidate where the candidate is formed, and the tree's multiplexers carry it
  // along, so no node computes one.
  function automatic ranked_t ranked(input candidate_t registered, input logic [2:0] registered_distance);
    ranked.valid = registered.valid;
    ranked.cost = registered.cost;
    ranked.distance = registered_distance;
    ranked.row = registered.row;
    ranked.column = registered.column;
  endfunction

  // the candidate without its distance, which is registered apart (see tree_distance_q)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic candidate_t unranked(input ranked_t node);
    unranked.valid = node.valid;
    unranked.cost = node.cost;
    unranked.row = node.row;
    unranked.column = node.column;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // least key {cost, distance}, one compare; at equal keys the first argument, which holds the earlier lanes
  function automatic ranked_t lesser(input ranked_t first, input ranked_t second);
    if (first.valid && (!second.valid || {first.cost, first.distance} <= {second.cost, second.distance}))
      lesser = first;
    else
      lesser = second;
  endfunction

  function automatic vector_t clamp_vector(input vector_t vector, input logic signed [4:0] limit);
    clamp_vector.y = (vector.y > limit) ? limit : (vector.y < -limit) ? -limit : vector.y;
    clamp_vector.x = (vector.x > limit) ? limit : (vector.x < -limit) ? -limit : vector.x;
  endfunction

  function automatic vector_t twice(input vector_t vector);
    twice.y = vector.y <<< 1;
    twice.x = vector.x <<< 1;
  endfunction

  function automatic vector_t add_offset(input vector_t vector, input logic [2:0] row, input logic [2:0] column);
    add_offset.y = vector.y + 5'(row) - 5'sd2;
    add_offset.x = vector.x + 5'(column) - 5'sd2;
  endfunction

  // fill side, working on the search that runs or on the one after it, never further ahead,
  // because the window file holds a single window
  search_t             fill_search;
  logic [7:0]          fill_tile_row;
  logic [2:0]          fill_tile_column;
  logic [1:0]          fill_sequence;
  logic                fill_tile_phase;
  logic [4:0]          fill_tile_next;
  logic [4:0]          fill_window_next;
  logic                fill_origin_valid;
  vector_t             fill_predictor;
  logic signed [13:0]  fill_origin_row;
  logic signed [8:0]   fill_origin_column;
  logic                fill_ahead;
  logic                groups_ok_q;

  // pass side
  search_t             pass_search;
  logic [1:0]          pass_sequence;
  logic                pass_drained;
  logic                pass_started;
  logic [2:0]          pass_index;
  logic [3:0]          pass_row;
  pass_setup_t         pass_setup_q;

  // rows the pass side no longer needs, seen by the fill side
  logic [4:0]          window_freed_q;
  logic [4:0]          window_top_q;
  logic [4:0]          tile_freed_q;
  logic [4:0]          tile_top_q;

  // fill progress as the pass side may use it, three cycles late
  logic [1:0]          snapshot_sequence [3];
  logic [4:0]          snapshot_window [3];
  logic [4:0]          snapshot_tile [3];

  logic [3:0]          row_done_q;

  // minimum tracking
  pass_tag_t [6:0]     tag_q;
  pass_tag_t           capture_tag_q;
  pass_tag_t           tree_tag_q;
  candidate_t [3:0]    tree_q;
  logic [3:0][2:0]     tree_distance_q;
  logic [15:0]         best_cost_q;
  logic [2:0]          best_row_q;
  logic [2:0]          best_column_q;
  logic                done_valid_q;
  search_t             done_search_q;
  logic [15:0]         done_cost_q;
  logic [2:0]          done_row_q;
  logic [2:0]          done_column_q;
  logic [15:0]         cost_store [COST_ENTRIES];

  // results
  vector_t             predictor_l1a;
  vector_t             predictor_l1b;
  vector_t             predictor_l0a;
  vector_t             predictor_l0b;
  vector_t             level2_vector;
  logic                level2_valid;
  logic                l1_a_valid;
  logic                l1_b_valid;
  logic                l1_b_skipped;
  logic [15:0]         l1_a_cost;
  logic [15:0]         l1_b_cost;
  vector_t             l1_a_vector;
  vector_t             l1_b_vector;
  vector_t             level1_vector;
  logic                level1_valid;
  vector_t             left_l1;
  vector_t             left_l0;

  // neighbour extraction and level-0 choice
  logic                extract_active;
  logic                extract_b;
  logic [1:0]          extract_step;
  logic [4:0]          extract_centre;
  logic [2:0]          extract_row;
  logic [2:0]          extract_column;
  logic [15:0]         extract_centre_cost;
  vector_t             extract_vector;
  logic [15:0]         extract_cost [3];
  logic [2:0]          extract_valid;
  logic [63:0]         extracted_up_to_down;
  fit_entry_t          extracted;
  fit_entry_t          fit_a_q;
  fit_entry_t          fit_b_q;
  logic                l0_a_valid;
  logic                l0_b_valid;
  logic                l0_b_skipped;
  logic                level0_open;
  logic                selected;
  logic                selected_b;
  logic [10:0]         result_tile;

  logic [1:0]          fill_level_now;
  logic [1:0]          fill_range_now;
  logic [4:0]          fill_tile_rows;
  logic [4:0]          window_end;
  logic                tile_row_free;
  logic                window_row_free;
  logic                fill_job_complete;
  logic                fill_advance;
  logic                request_tile;
  logic                request_window;
  logic                fill_last_tile;
  logic                skip_b_q;
  logic                left_l0_ready_q;
  logic                fill_predictor_ready;
  vector_t             predictor_now;
  vector_t             neighbour_l1;
  vector_t             neighbour_l0;
  vector_t             neighbour_l1_q;
  vector_t             neighbour_l0_q;
  search_t             fill_next;
  logic [7:0]          next_tile_row;
  logic [2:0]          next_tile_column;
  logic signed [13:0]  level_last_row;
  logic signed [13:0]  window_row;

  logic [1:0]          pass_level_now;
  logic [1:0]          pass_range_now;
  logic [4:0]          pass_tile_rows;
  logic                snapshot_same;
  logic                snapshot_ahead;
  logic                window_ready;
  logic                tile_ready;
  logic                search_b;
  logic                a_valid_now;
  logic [15:0]         a_cost_now;
  logic [15:0]         threshold_now;
  logic                threshold_check;
  logic                threshold_wait;
  logic                threshold_skip;
  logic                level0_wait;
  logic                issue;
  logic                last_row;
  logic                finish;
  logic                move_pass;
  logic [4:0]          window_freed;

  logic [2:0]          stride;
  logic [4:0]          extract_index;
  logic                extract_present;
  logic                l1_choose_b;
  logic                l0_choose_b;
  /* verilator lint_off UNUSEDSIGNAL */
  // the row limits of the setup serve the pass side only
  pass_setup_t         capture_setup;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          capture_range;
  logic [2:0]          capture_distance [LANES];
  logic [2:0]          best_distance;
  candidate_t          capture_q [LANES];
  logic [2:0]          capture_distance_q [LANES];
  ranked_t [15:0]      leaf;
  ranked_t [7:0]       tree_first;
  ranked_t [3:0]       tree_second;
  ranked_t [1:0]       tree_third;
  /* verilator lint_off UNUSEDSIGNAL */
  // the winner's distance is not kept: the best so far's comes from its row and column
  ranked_t             winner;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_entry_t          fit_entry;
  logic                capture_clock;
  logic                tree_clock;
  logic                result_clock;
  logic                extract_clock;
  logic                fit_a_clock;
  logic                fit_b_clock;

  assign fill_level_now = level_of(fill_search);
  assign fill_range_now = range_of(fill_level_now);
  assign fill_tile_rows = 5'd16 >> fill_level_now;
  assign window_end = fill_tile_rows + 5'd2 + 5'(fill_range_now);

  // the left neighbour is zero in the first tile of a tile row
  assign neighbour_l1 = (fill_tile_column == 3'd0) ? '0 : clamp_vector(left_l1, 5'sd4);
  assign neighbour_l0 = (fill_tile_column == 3'd0) ? '0 : clamp_vector(left_l0, 5'sd12);

  // a search B takes its predictor at least a cycle after its left neighbour or tile column last changed
  always_ff @(posedge clk) begin
    neighbour_l1_q <= neighbour_l1;
    neighbour_l0_q <= neighbour_l0;
  end

  // 2 v2 and 2 v1 are within 4 and 12 by their ranges, so the clamps of a1 and a0 never act
  always_comb begin
    case (fill_search)
      SEARCH_L2: begin
        predictor_now = '0;
        fill_predictor_ready = 1'b1;
      end
      SEARCH_L1A: begin
        predictor_now = twice(level2_vector);
        fill_predictor_ready = level2_valid;
      end
      SEARCH_L1B: begin
        predictor_now = neighbour_l1_q;
        fill_predictor_ready = 1'b1;
      end
      SEARCH_L0A: begin
        predictor_now = twice(level1_vector);
        fill_predictor_ready = level1_valid;
      end
      SEARCH_L0B: begin
        predictor_now = neighbour_l0_q;
        fill_predictor_ready = 1'b1;
      end
      default: begin
        predictor_now = '0;
        fill_predictor_ready = 1'b0;
      end
    endcase
  end

  // next search
  always_comb begin
    next_tile_column = fill_tile_column + 3'd1;
    next_tile_row = (fill_tile_column == 3'd7) ? fill_tile_row + 8'd1 : fill_tile_row;
    if (fill_search == SEARCH_L2)
      fill_next = SEARCH_L1A;
    else if (fill_search == SEARCH_L1A && !skip_b_q)
      fill_next = SEARCH_L1B;
    else if (fill_search == SEARCH_L1A || fill_search == SEARCH_L1B)
      fill_next = SEARCH_L0A;
    else if (fill_search == SEARCH_L0A && !skip_b_q)
      fill_next = SEARCH_L0B;
    else if (fill_last_tile)
      fill_next = SEARCH_END;
    else
      fill_next = SEARCH_L2;
  end

  // search B is skipped when its predictor equals that of search A; both are settled several cycles
  // before search A's fill completes, so the compare and the last-tile check are registered
  always_ff @(posedge clk) begin
    if (reset) begin
      skip_b_q <= 1'b0;
      fill_last_tile <= 1'b0;
    end else begin
      skip_b_q <= (fill_search == SEARCH_L1A) ? neighbour_l1 == fill_predictor : neighbour_l0 == fill_predictor;
      fill_last_tile <= fill_tile_row == 8'(job_frame_rows - 9'd1) && fill_tile_column == 3'd7;
    end
  end

  // a row may be written once the search before has read it for the last time
  assign tile_row_free = !fill_ahead || fill_tile_next < tile_freed_q || fill_tile_next >= tile_top_q;
  assign window_row_free = !fill_ahead || fill_window_next < window_freed_q || fill_window_next >= window_top_q;
  assign fill_job_complete = !fill_tile_phase && fill_window_next == window_end;

  // search A of level 0 is left once the left neighbour's v0 is chosen and skip_b_q has seen it
  always_ff @(posedge clk) begin
    if (reset)
      left_l0_ready_q <= 1'b0;
    else
      left_l0_ready_q <= (pass_search == SEARCH_L0A && pass_started) || !level0_open;
  end

  assign fill_advance = fill_search != SEARCH_END && !fill_ahead && (fill_job_complete || pass_drained)
                        && (fill_search != SEARCH_L0A || left_l0_ready_q);

  assign request_tile = fill_search != SEARCH_END && groups_ok_q && fill_tile_phase && tile_row_free;
  assign request_window = fill_search != SEARCH_END && groups_ok_q && !fill_tile_phase && fill_origin_valid
                          && fill_window_next != window_end && window_row_free && !fill_advance;

  assign level_last_row = 14'({1'b0, job_frame_rows, 4'd0} >> fill_level_now) - 14'sd1;
  assign window_row = fill_origin_row + 14'(fill_window_next);

  // fill sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_search <= SEARCH_END;
      fill_ahead <= 1'b0;
      fill_tile_phase <= 1'b0;
      fill_origin_valid <= 1'b0;
      fill_sequence <= 2'd0;
      fill_tile_row <= 8'd0;
      fill_tile_column <= 3'd0;
      fill_tile_next <= 5'd0;
      fill_window_next <= 5'd0;
    end else if (job_start) begin
      // the pass side starts drained and one search behind, so it takes this position next
      fill_search <= SEARCH_L2;
      fill_ahead <= 1'b1;
      fill_tile_phase <= 1'b1;
      fill_origin_valid <= 1'b0;
      fill_sequence <= 2'd1;
      fill_tile_row <= 8'd0;
      fill_tile_column <= 3'd0;
      fill_tile_next <= 5'd0;
      fill_window_next <= 5'd0;
    end else begin
      if (fill_advance) begin
        fill_search <= fill_next;
        fill_ahead <= 1'b1;
        fill_sequence <= fill_sequence + 2'd1;
        fill_tile_phase <= first_at_level(fill_next);
        fill_origin_valid <= 1'b0;
        fill_tile_next <= 5'd0;
        fill_window_next <= 5'd2 - 5'(range_of(level_of(fill_next)));
        if (fill_next == SEARCH_L2) begin
          fill_tile_row <= next_tile_row;
          fill_tile_column <= next_tile_column;
        end
      end else begin
        if (move_pass)
          fill_ahead <= 1'b0;
        if (!fill_origin_valid && fill_predictor_ready)
          fill_origin_valid <= 1'b1;
        if (request_tile) begin
          fill_tile_next <= fill_tile_next + 5'd1;
          if (fill_tile_next == fill_tile_rows - 5'd1) begin
            fill_tile_phase <= 1'b0;
            fill_window_next <= 5'd2 - 5'(fill_range_now);
          end
        end
        if (request_window)
          fill_window_next <= fill_window_next + 5'd1;
      end
    end
  end

  // window origin, once the predictor is known
  always_ff @(posedge clk) begin
    if (!fill_advance && !fill_origin_valid && fill_predictor_ready) begin
      fill_predictor <= predictor_now;
      fill_origin_row <= 14'({fill_tile_row, 4'd0} >> fill_level_now) + 14'(predictor_now.y) - 14'sd2;
      fill_origin_column <= 9'({fill_tile_column, 4'd0} >> fill_level_now) + 9'(predictor_now.x) - 9'sd2;
      case (fill_search)
        SEARCH_L1A: predictor_l1a <= predictor_now;
        SEARCH_L1B: predictor_l1b <= predictor_now;
        SEARCH_L0A: predictor_l0a <= predictor_now;
        SEARCH_L0B: predictor_l0b <= predictor_now;
        default: ;
      endcase
    end
  end

  // fill request
  always_ff @(posedge clk) begin
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= request_tile || request_window;
  end

  always_ff @(posedge clk) begin
    fill_tile <= request_tile;
    fill_level <= fill_level_now;
    if (request_tile) begin
      fill_row <= 12'({fill_tile_row, 4'd0} >> fill_level_now) | 12'(fill_tile_next);
      fill_x0 <= 9'({fill_tile_column, 4'd0} >> fill_level_now);
      fill_dest <= fill_tile_next;
    end else begin
      fill_row <= (window_row < 14'sd0) ? 12'd0 : (window_row > level_last_row) ? 12'(level_last_row)
                  : 12'(window_row);
      fill_x0 <= fill_origin_column;
      fill_dest <= fill_window_next;
    end
  end

  // tile row R is searched once groups_stored >= R + 2; the check restarts with each new tile row
  always_ff @(posedge clk) begin
    if (reset)
      groups_ok_q <= 1'b0;
    else
      groups_ok_q <= !job_start && !(fill_advance && fill_next == SEARCH_L2 && fill_tile_column == 3'd7)
                     && groups_stored >= 10'(fill_tile_row) + 10'd2;
  end

  // a tile row is done when the last fill of its last tile is more than four cycles old
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      row_done_q <= 4'd0;
      tile_rows_done <= 9'd0;
    end else begin
      row_done_q <= {row_done_q[2:0], fill_advance && fill_tile_column == 3'd7
                                      && (fill_next == SEARCH_L2 || fill_next == SEARCH_END)};
      if (row_done_q[3])
        tile_rows_done <= tile_rows_done + 9'd1;
    end
  end

  // the pass side sees the fill progress as it was three cycles ago: a row requested in cycle c
  // is written at the end of cycle c + 4, and a read select shown from cycle c + 4 reads it.
  // job_start clears it too, because the last job's sequence can read as one search ahead.
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      for (int stage = 0; stage < 3; stage++) begin
        snapshot_sequence[stage] <= 2'd0;
        snapshot_window[stage] <= 5'd0;
        snapshot_tile[stage] <= 5'd0;
      end
    end else begin
      snapshot_sequence[0] <= fill_sequence;
      snapshot_window[0] <= fill_window_next;
      snapshot_tile[0] <= fill_tile_next;
      for (int stage = 1; stage < 3; stage++) begin
        snapshot_sequence[stage] <= snapshot_sequence[stage-1];
        snapshot_window[stage] <= snapshot_window[stage-1];
        snapshot_tile[stage] <= snapshot_tile[stage-1];
      end
    end
  end

  assign pass_level_now = level_of(pass_search);
  assign pass_range_now = range_of(pass_level_now);
  assign pass_tile_rows = 5'd16 >> pass_level_now;

  assign snapshot_same = snapshot_sequence[2] == pass_sequence;
  assign snapshot_ahead = snapshot_sequence[2] == pass_sequence + 2'd1;
  assign window_ready = snapshot_ahead
                        || (snapshot_same && 5'(pass_row) + 5'(pass_setup_q.highest_row) < snapshot_window[2]);
  assign tile_ready = !first_at_level(pass_search) || snapshot_ahead
                      || (snapshot_same && 5'(pass_row) < snapshot_tile[2]);

  // search B waits for the least cost of search A when a threshold is set
  assign search_b = pass_search == SEARCH_L1B || pass_search == SEARCH_L0B;
  assign a_valid_now = (pass_level_now == 2'd1) ? l1_a_valid : l0_a_valid;
  assign a_cost_now = (pass_level_now == 2'd1) ? l1_a_cost : fit_a_q.cost;
  assign threshold_now = (pass_level_now == 2'd1) ? job_threshold >> 2 : job_threshold;
  assign threshold_check = search_b && !pass_started && job_threshold != 16'd0;
  assign threshold_wait = threshold_check && !a_valid_now;
  assign threshold_skip = threshold_check && a_valid_now && a_cost_now <= threshold_now;

  // level 0 of a tile starts once the previous tile's level-0 result has gone to the fit
  assign level0_wait = pass_search == SEARCH_L0A && !pass_started && (level0_open || selected);

  assign issue = pass_search != SEARCH_END && !pass_drained && window_ready && tile_ready
                 && !threshold_wait && !threshold_skip && !level0_wait;
  assign last_row = 5'(pass_row) == pass_tile_rows - 5'd1;
  assign finish = (issue && last_row && pass_setup_q.last) || threshold_skip;
  assign move_pass = (finish || pass_drained) && fill_ahead;

  // pass sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_search <= SEARCH_END;
      pass_sequence <= 2'd0;
      pass_drained <= 1'b0;
      pass_started <= 1'b0;
      pass_index <= 3'd0;
      pass_row <= 4'd0;
    end else if (job_start) begin
      pass_search <= SEARCH_L2;
      pass_sequence <= 2'd0;
      pass_drained <= 1'b1;
      pass_started <= 1'b0;
      pass_index <= 3'd0;
      pass_row <= 4'd0;
    end else if (move_pass) begin
      pass_search <= fill_search;
      pass_sequence <= fill_sequence;
      pass_drained <= 1'b0;
      pass_started <= 1'b0;
      pass_index <= 3'd0;
      pass_row <= 4'd0;
    end else if (finish) begin
      pass_drained <= 1'b1;
    end else if (issue) begin
      pass_started <= 1'b1;
      if (last_row) begin
        pass_row <= 4'd0;
        pass_index <= pass_index + 3'd1;
      end else begin
        pass_row <= pass_row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_pass)
      pass_setup_q <= pass_setup(3'd0, range_of(level_of(fill_search)));
    else if (issue && last_row)
      pass_setup_q <= pass_setup(pass_index + 3'd1, pass_range_now);
  end

  // read selects and lane controls
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_first <= 1'b0;
      lane_level <= 2'd0;
      tile_read_row <= 4'd0;
    end else if (issue) begin
      tile_read_row <= pass_row;
      lane_first <= pass_row == 4'd0;
      lane_level <= pass_level_now;
    end
  end

  for (genvar port = 0; port < READ_PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset) begin
        window_read_row[port] <= 5'd0;
        window_read_column[port] <= 3'd0;
        lane_valid[2*port+1 -: 2] <= 2'b00;
      end else if (issue) begin
        window_read_row[port] <= 5'(pass_row) + 5'(pass_setup_q.row_offset[3*port +: 3]);
        window_read_column[port] <= pass_setup_q.column[3*port +: 3];
        lane_valid[2*port+1 -: 2] <= {pass_setup_q.pair_valid[port], pass_setup_q.port_valid[port]};
      end else begin
        lane_valid[2*port+1 -: 2] <= 2'b00;
      end
    end
  end

  // rows below the lowest row still to be read, and rows past the search's window, are free
  always_comb begin
    if (pass_setup_q.last || 5'(pass_row) + 5'(pass_setup_q.lowest_row) < 5'(pass_setup_q.next_lowest_row))
      window_freed = 5'(pass_row) + 5'(pass_setup_q.lowest_row);
    else
      window_freed = 5'(pass_setup_q.next_lowest_row);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_freed_q <= 5'd0;
      window_top_q <= 5'd0;
      tile_freed_q <= 5'd0;
      tile_top_q <= 5'd0;
    end else begin
      window_freed_q <= (pass_drained || pass_search == SEARCH_END) ? 5'd31 : window_freed;
      window_top_q <= pass_tile_rows + 5'd2 + 5'(pass_range_now);
      tile_freed_q <= (pass_drained || pass_search == SEARCH_END) ? 5'd31 : pass_setup_q.last ? 5'(pass_row) : 5'd0;
      tile_top_q <= pass_tile_rows;
    end
  end

  // pass tags travel with the last tile row of each pass and meet the lane costs seven cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 7; stage++)
        tag_q[stage] <= '0;
    end else begin
      tag_q[0] <= {issue && last_row, pass_search, pass_index};
      for (int stage = 1; stage < 7; stage++)
        tag_q[stage] <= tag_q[stage-1];
    end
  end

  // One compare per lane of the key {cost, distance} against the best so far's; the first pass of a search
  // takes every lane, and a later lane wins a tie of cost only when it is nearer the predictor. The lane's
  // distance is a table over the pass and the range, elaborated from the pass setup, so it takes no slot
  // arithmetic, and it is registered beside the lane's candidate. The best so far's distance comes from the
  // best row and column registers.
  assign capture_range = range_of(level_of(tag_q[6].search));
  assign capture_setup = pass_setup(tag_q[6].pass, capture_range);
  assign best_distance = distance(best_row_q, best_column_q);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_distance
    always_comb begin
      capture_distance[lane] = 3'd0;
      for (int range = 0; range < 4; range++)
        for (int pass = 0; pass < 8; pass++)
          if (capture_range == 2'(range) && tag_q[6].pass == 3'(pass))
            capture_distance[lane] = lane_distance(3'(pass), 2'(range), lane);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_tag_q <= '0;
    else
      capture_tag_q <= tag_q[6];
  end

  // The lane results and the tree stage are read only behind the valid of their tag, so they load only
  // with a valid tag.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tag_q[6].valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge capture_clock) begin
      capture_q[lane] <= candidate(tag_q[6].valid
                                   && ((lane % 2 == 1) ? capture_setup.pair_valid[lane/2]
                                                       : capture_setup.port_valid[lane/2])
                                   && (tag_q[6].pass == 3'd0
                                       || {lane_cost[lane], capture_distance[lane]} < {best_cost_q, best_distance}),
                                   lane_cost[lane],
                                   capture_setup.row_offset[3*(lane/2) +: 3],
                                   capture_setup.column[3*(lane/2) +: 3] + 3'(lane % 2));
      capture_distance_q[lane] <= capture_distance[lane];
    end
  end

  // tree over the lanes; at equal cost and distance the lower lane wins, which is the earlier candidate in
  // raster order
  always_comb begin
    leaf = '0;
    for (int lane = 0; lane < LANES; lane++)
      leaf[lane] = ranked(capture_q[lane], capture_distance_q[lane]);
  end

  for (genvar node = 0; node < 8; node++) begin : g_first
    assign tree_first[node] = lesser(leaf[2*node], leaf[2*node+1]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      tree_tag_q <= '0;
    else
      tree_tag_q <= capture_tag_q;
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (capture_tag_q.valid),
    .test_enable (test_enable),
    .gated_clk   (tree_clock)
  );

  for (genvar node = 0; node < 4; node++) begin : g_second
    assign tree_second[node] = lesser(tree_first[2*node], tree_first[2*node+1]);

    always_ff @(posedge tree_clock) begin
      tree_q[node] <= unranked(tree_second[node]);
      tree_distance_q[node] <= tree_second[node].distance;
    end
  end

  always_comb begin
    tree_third[0] = lesser(ranked(tree_q[0], tree_distance_q[0]), ranked(tree_q[1], tree_distance_q[1]));
    tree_third[1] = lesser(ranked(tree_q[2], tree_distance_q[2]), ranked(tree_q[3], tree_distance_q[3]));
    winner = lesser(tree_third[0], tree_third[1]);
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (tree_tag_q.valid),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (tree_tag_q.valid && winner.valid) begin
      best_cost_q <= winner.cost;
      best_row_q <= winner.row;
      best_column_q <= winner.column;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      done_valid_q <= 1'b0;
    else
      done_valid_q <= tree_tag_q.valid
                      && tree_tag_q.pass == pass_count(range_of(level_of(tree_tag_q.search))) - 3'd1;
  end

  always_ff @(posedge result_clock) begin
    if (tree_tag_q.valid) begin
      done_search_q <= tree_tag_q.search;
      done_cost_q <= winner.valid ? winner.cost : best_cost_q;
      done_row_q <= winner.valid ? winner.row : best_row_q;
      done_column_q <= winner.valid ? winner.column : best_column_q;
    end
  end

  // level-0 costs, entry 2 (r + 1)(dy + r) + dx + r written by lane entry mod LANES in pass entry / LANES;
  // the extraction below reads them within eight cycles, before the next level-0 pass, 16 rows long, ends
  for (genvar pass = 0; pass * LANES < COST_ENTRIES; pass++) begin : g_cost_pass
    logic cost_load;
    logic cost_clock;

    assign cost_load = capture_tag_q.valid && level_of(capture_tag_q.search) == 2'd0
                       && capture_tag_q.pass == 3'(pass);

    clock_gate u_cost_gate (
      .clk         (clk),
      .enable      (cost_load),
      .test_enable (test_enable),
      .gated_clk   (cost_clock)
    );

    for (genvar lane = 0; lane < LANES && pass * LANES + lane < COST_ENTRIES; lane++) begin : g_entry
      logic [15:0] cost_q;

      always_ff @(posedge cost_clock) begin
        if (cost_load)
          cost_q <= leaf[lane].cost;
      end

      assign cost_store[pass * LANES + lane] = cost_q;
    end
  end

  assign stride = 3'(job_range_l0) * 3'd2 + 3'd2;

  always_comb begin
    case (extract_step)
      2'd0: begin
        extract_index = extract_centre - 5'd1;
        extract_present = extract_column > 3'd2 - 3'(job_range_l0);
      end
      2'd1: begin
        extract_index = extract_centre + 5'd1;
        extract_present = extract_column < 3'd2 + 3'(job_range_l0);
      end
      2'd2: begin
        extract_index = extract_centre - 5'(stride);
        extract_present = extract_row > 3'd2 - 3'(job_range_l0);
      end
      default: begin
        extract_index = extract_centre + 5'(stride);
        extract_present = extract_row < 3'd2 + 3'(job_range_l0);
      end
    endcase
  end

  assign l1_choose_b = l1_b_valid && l1_b_cost < l1_a_cost;
  assign l0_choose_b = l0_b_valid && fit_b_q.cost < fit_a_q.cost;

  // search results
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      level2_valid <= 1'b0;
      l1_a_valid <= 1'b0;
      l1_b_valid <= 1'b0;
      l1_b_skipped <= 1'b0;
      level1_valid <= 1'b0;
      extract_active <= 1'b0;
      l0_a_valid <= 1'b0;
      l0_b_valid <= 1'b0;
      l0_b_skipped <= 1'b0;
      level0_open <= 1'b0;
      selected <= 1'b0;
      result_tile <= 11'd0;
    end else begin
      if (!fill_advance && !fill_origin_valid && fill_predictor_ready) begin
        if (fill_search == SEARCH_L1A)
          level2_valid <= 1'b0;
        if (fill_search == SEARCH_L0A)
          level1_valid <= 1'b0;
      end

      if (done_valid_q) begin
        case (done_search_q)
          SEARCH_L2:  level2_valid <= 1'b1;
          SEARCH_L1A: l1_a_valid <= 1'b1;
          SEARCH_L1B: l1_b_valid <= 1'b1;
          default:    extract_active <= 1'b1;
        endcase
      end

      if (fill_advance && fill_search == SEARCH_L1A && fill_next == SEARCH_L0A)
        l1_b_skipped <= 1'b1;
      if (fill_advance && fill_search == SEARCH_L0A && fill_next != SEARCH_L0B)
        l0_b_skipped <= 1'b1;
      if (threshold_skip && pass_level_now == 2'd1)
        l1_b_skipped <= 1'b1;
      if (threshold_skip && pass_level_now == 2'd0)
        l0_b_skipped <= 1'b1;

      // v1: search B only when strictly better
      if (l1_a_valid && (l1_b_valid || l1_b_skipped) && !level1_valid) begin
        level1_valid <= 1'b1;
        l1_a_valid <= 1'b0;
        l1_b_valid <= 1'b0;
        l1_b_skipped <= 1'b0;
      end

      if (extract_active && extract_step == 2'd3) begin
        extract_active <= 1'b0;
        if (extract_b)
          l0_b_valid <= 1'b1;
        else
          l0_a_valid <= 1'b1;
      end

      if (issue && pass_search == SEARCH_L0A && !pass_started)
        level0_open <= 1'b1;

      // v0 and the fit entry it came from
      if (l0_a_valid && (l0_b_valid || l0_b_skipped) && !selected) begin
        selected <= 1'b1;
        level0_open <= 1'b0;
        l0_a_valid <= 1'b0;
        l0_b_valid <= 1'b0;
        l0_b_skipped <= 1'b0;
      end

      if (fit_valid && fit_ready) begin
        selected <= 1'b0;
        result_tile <= result_tile + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid_q) begin
      case (done_search_q)
        SEARCH_L2: begin
          level2_vector <= add_offset('0, done_row_q, done_column_q);
        end
        SEARCH_L1A: begin
          l1_a_cost <= done_cost_q;
          l1_a_vector <= add_offset(predictor_l1a, done_row_q, done_column_q);
        end
        SEARCH_L1B: begin
          l1_b_cost <= done_cost_q;
          l1_b_vector <= add_offset(predictor_l1b, done_row_q, done_column_q);
        end
        default: begin
          extract_b <= done_search_q == SEARCH_L0B;
          extract_row <= done_row_q;
          extract_column <= done_column_q;
          extract_centre <= (5'(done_row_q) + 5'(job_range_l0) - 5'd2) * 5'(stride)
                            + 5'(done_column_q) + 5'(job_range_l0) - 5'd2;
          extract_centre_cost <= done_cost_q;
          extract_vector <= add_offset((done_search_q == SEARCH_L0B) ? predictor_l0b : predictor_l0a,
                                             done_row_q, done_column_q);
        end
      endcase
    end

    if (l1_a_valid && (l1_b_valid || l1_b_skipped) && !level1_valid) begin
      level1_vector <= l1_choose_b ? l1_b_vector : l1_a_vector;
      left_l1 <= l1_choose_b ? l1_b_vector : l1_a_vector;
    end

    if (l0_a_valid && (l0_b_valid || l0_b_skipped) && !selected) begin
      selected_b <= l0_choose_b;
      left_l0 <= l0_choose_b ? fit_b_q.vector : fit_a_q.vector;
    end
  end

  // neighbour costs of the level-0 minimum, one a cycle: left, right, up, down
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      extract_step <= 2'd0;
    end else if (extract_active) begin
      extract_step <= extract_step + 2'd1;
    end
  end

  clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (extract_active && extract_step != 2'd3),
    .test_enable (test_enable),
    .gated_clk   (extract_clock)
  );

  always_ff @(posedge extract_clock) begin
    if (extract_active && extract_step != 2'd3)
      extract_cost[extract_step] <= extract_present ? cost_store[extract_index] : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (extract_active && extract_step != 2'd3)
      extract_valid[extract_step] <= extract_present;
  end

  clock_gate u_fit_a_gate (
    .clk         (clk),
    .enable      (extract_active && extract_step == 2'd3 && !extract_b),
    .test_enable (test_enable),
    .gated_clk   (fit_a_clock)
  );

  clock_gate u_fit_b_gate (
    .clk         (clk),
    .enable      (extract_active && extract_step == 2'd3 && extract_b),
    .test_enable (test_enable),
    .gated_clk   (fit_b_clock)
  );

  always_ff @(posedge fit_a_clock) begin
    if (extract_active && extract_step == 2'd3 && !extract_b)
      fit_a_q <= extracted;
  end

  always_ff @(posedge fit_b_clock) begin
    if (extract_active && extract_step == 2'd3 && extract_b)
      fit_b_q <= extracted;
  end

  assign extracted_up_to_down = {extract_present ? cost_store[extract_index] : 16'd0,
                                 extract_cost[2], extract_cost[1], extract_cost[0]};
  assign extracted = {extract_centre_cost, extract_vector, extracted_up_to_down,
                      extract_present, extract_valid};

  // hand-off to the fit
  assign fit_entry = selected_b ? fit_b_q : fit_a_q;
  assign fit_valid = selected;
  assign fit_vector_y = fit_entry.vector.y;
  assign fit_vector_x = fit_entry.vector.x;
  assign fit_cost = fit_entry.cost;
  assign fit_cost_left = fit_entry.neighbour_cost[0];
  assign fit_cost_right = fit_entry.neighbour_cost[1];
  assign fit_cost_up = fit_entry.neighbour_cost[2];
  assign fit_cost_down = fit_entry.neighbour_cost[3];
  assign fit_neighbours = fit_entry.neighbour_valid;
  assign fit_tile = result_tile;
  assign fit_last = result_tile == 11'({job_frame_rows, 3'd0} - 12'd1);

endmodule
