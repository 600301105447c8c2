diff --git a/model/dargaville_me_model.sv b/model/dargaville_me_model.sv
index 7866fea..003cc48 100644
--- a/model/dargaville_me_model.sv
+++ b/model/dargaville_me_model.sv
@@ -113,6 +113,8 @@ package dargaville_me_model;
     function new(plane alternate, plane reference, int top, int left, int size, vector_t centre, int range);
       int sum;
       int difference;
+      int distance;
+      int best_distance;
       this.centre = centre;
       this.range = range;
       least = -1;
@@ -127,9 +129,11 @@ package dargaville_me_model;
           end
           cost[dy + 2][dx + 2] = sum;
 
-          // strict compare, so the first candidate in raster order keeps a tie
-          if (least < 0 || sum < least) begin
+          // a tie goes to the candidate nearer the predictor, then to the first in raster order
+          distance = (dy < 0 ? -dy : dy) + (dx < 0 ? -dx : dx);
+          if (least < 0 || sum < least || (sum == least && distance < best_distance)) begin
             least = sum;
+            best_distance = distance;
             best.y = centre.y + dy;
             best.x = centre.x + dx;
           end
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index b4de87f..10dd34e 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -34,6 +34,7 @@ module register_port #(
   localparam logic [7:0] THRESHOLD_ADDRESS = 8'h10;
   localparam logic [7:0] ID_ADDRESS = 8'h14;
   localparam logic [23:0] ID_VALUE = {8'(LANES), 16'h4D45};
+  localparam logic [7:0] REVISION = 8'd1;
 
   logic        ack_q;
   logic [23:0] rdata_q;
@@ -146,6 +147,8 @@ module register_port #(
       rdata_q <= read_value;
   end
 
-  assign cfg_rdata = {8'd0, rdata_q};
+  // The revision goes out whenever the read data holds a lane count, which only ID has, so the read
+  // data register keeps its 24 bits.
+  assign cfg_rdata = {(rdata_q[23:16] != 8'd0) ? REVISION : 8'd0, rdata_q};
 
 endmodule
diff --git a/rtl/search_control.sv b/rtl/search_control.sv
index d972f5d..239fef6 100644
--- a/rtl/search_control.sv
+++ b/rtl/search_control.sv
@@ -79,6 +79,15 @@ module search_control #(
     logic [2:0]  column;
   } candidate_t;
 
+  // a candidate in the lane tree, with its distance from the search's predictor as the low bits of its key
+  typedef struct packed {
+    logic        valid;
+    logic [15:0] cost;
+    logic [2:0]  distance;
+    logic [2:0]  row;
+    logic [2:0]  column;
+  } ranked_t;
+
   typedef struct packed {
     logic        valid;
     search_t     search;
@@ -181,8 +190,54 @@ module search_control #(
     candidate.column = column;
   endfunction
 
-  function automatic candidate_t lesser(input candidate_t first, input candidate_t second);
-    if (first.valid && (!second.valid || first.cost <= second.cost))
+  // distance of a candidate from the search's predictor, which sits at row 2 and column 2
+  function automatic logic [2:0] distance(input logic [2:0] row, input logic [2:0] column);
+    logic [2:0] rows_away;
+    logic [2:0] columns_away;
+    rows_away = (row > 3'd2) ? row - 3'd2 : 3'd2 - row;
+    columns_away = (column > 3'd2) ? column - 3'd2 : 3'd2 - column;
+    distance = rows_away + columns_away;
+  endfunction
+
+  // distance of a lane's candidate in a pass; elaborated into a table, see capture_distance
+  function automatic logic [2:0] lane_distance(input logic [2:0] pass, input logic [1:0] range, input int lane);
+    /* verilator lint_off UNUSEDSIGNAL */
+    // the row limits of the setup serve the pass side only
+    pass_setup_t setup;
+    /* verilator lint_on UNUSEDSIGNAL */
+    // The fields are copied out before the indexed select, which Icarus takes only on a plain vector.
+    logic [3*READ_PORTS-1:0] row_offset;
+    logic [3*READ_PORTS-1:0] column;
+    setup = pass_setup(pass, range);
+    row_offset = setup.row_offset;
+    column = setup.column;
+    lane_distance = distance(row_offset[3*(lane/2) +: 3], column[3*(lane/2) +: 3] + 3'(lane % 2));
+  endfunction
+
+  // A registered candidate and its registered distance, as the tree compares them. The distance is
+  // registered beside the candidate where the candidate is formed, and the tree's multiplexers carry it
+  // along, so no node computes one.
+  function automatic ranked_t ranked(input candidate_t registered, input logic [2:0] registered_distance);
+    ranked.valid = registered.valid;
+    ranked.cost = registered.cost;
+    ranked.distance = registered_distance;
+    ranked.row = registered.row;
+    ranked.column = registered.column;
+  endfunction
+
+  // the candidate without its distance, which is registered apart (see tree_distance_q)
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic candidate_t unranked(input ranked_t node);
+    unranked.valid = node.valid;
+    unranked.cost = node.cost;
+    unranked.row = node.row;
+    unranked.column = node.column;
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  // least key {cost, distance}, one compare; at equal keys the first argument, which holds the earlier lanes
+  function automatic ranked_t lesser(input ranked_t first, input ranked_t second);
+    if (first.valid && (!second.valid || {first.cost, first.distance} <= {second.cost, second.distance}))
       lesser = first;
     else
       lesser = second;
@@ -246,6 +301,7 @@ module search_control #(
   pass_tag_t           capture_tag_q;
   pass_tag_t           tree_tag_q;
   candidate_t [3:0]    tree_q;
+  logic [3:0][2:0]     tree_distance_q;
   logic [15:0]         best_cost_q;
   logic [2:0]          best_row_q;
   logic [2:0]          best_column_q;
@@ -354,11 +410,18 @@ module search_control #(
   pass_setup_t         capture_setup;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0]          capture_range;
+  logic [2:0]          capture_distance [LANES];
+  logic [2:0]          best_distance;
   candidate_t          capture_q [LANES];
-  candidate_t [15:0]   leaf;
-  candidate_t [7:0]    tree_first;
-  candidate_t [1:0]    tree_third;
-  candidate_t          winner;
+  logic [2:0]          capture_distance_q [LANES];
+  ranked_t [15:0]      leaf;
+  ranked_t [7:0]       tree_first;
+  ranked_t [3:0]       tree_second;
+  ranked_t [1:0]       tree_third;
+  /* verilator lint_off UNUSEDSIGNAL */
+  // the winner's distance is not kept: the best so far's comes from its row and column
+  ranked_t             winner;
+  /* verilator lint_on UNUSEDSIGNAL */
   fit_entry_t          fit_entry;
   logic                capture_clock;
   logic                tree_clock;
@@ -737,9 +800,24 @@ module search_control #(
     end
   end
 
-  // one compare per lane against the best so far; the first pass of a search takes every lane
+  // One compare per lane of the key {cost, distance} against the best so far's; the first pass of a search
+  // takes every lane, and a later lane wins a tie of cost only when it is nearer the predictor. The lane's
+  // distance is a table over the pass and the range, elaborated from the pass setup, so it takes no slot
+  // arithmetic, and it is registered beside the lane's candidate. The best so far's distance comes from the
+  // best row and column registers.
   assign capture_range = range_of(level_of(tag_q[6].search));
   assign capture_setup = pass_setup(tag_q[6].pass, capture_range);
+  assign best_distance = distance(best_row_q, best_column_q);
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_distance
+    always_comb begin
+      capture_distance[lane] = 3'd0;
+      for (int range = 0; range < 4; range++)
+        for (int pass = 0; pass < 8; pass++)
+          if (capture_range == 2'(range) && tag_q[6].pass == 3'(pass))
+            capture_distance[lane] = lane_distance(3'(pass), 2'(range), lane);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -762,18 +840,21 @@ module search_control #(
       capture_q[lane] <= candidate(tag_q[6].valid
                                    && ((lane % 2 == 1) ? capture_setup.pair_valid[lane/2]
                                                        : capture_setup.port_valid[lane/2])
-                                   && (tag_q[6].pass == 3'd0 || lane_cost[lane] < best_cost_q),
+                                   && (tag_q[6].pass == 3'd0
+                                       || {lane_cost[lane], capture_distance[lane]} < {best_cost_q, best_distance}),
                                    lane_cost[lane],
                                    capture_setup.row_offset[3*(lane/2) +: 3],
                                    capture_setup.column[3*(lane/2) +: 3] + 3'(lane % 2));
+      capture_distance_q[lane] <= capture_distance[lane];
     end
   end
 
-  // tree over the lanes, ties to the lower lane, which is the earlier candidate in raster order
+  // tree over the lanes; at equal cost and distance the lower lane wins, which is the earlier candidate in
+  // raster order
   always_comb begin
     leaf = '0;
     for (int lane = 0; lane < LANES; lane++)
-      leaf[lane] = capture_q[lane];
+      leaf[lane] = ranked(capture_q[lane], capture_distance_q[lane]);
   end
 
   for (genvar node = 0; node < 8; node++) begin : g_first
@@ -795,14 +876,17 @@ module search_control #(
   );
 
   for (genvar node = 0; node < 4; node++) begin : g_second
+    assign tree_second[node] = lesser(tree_first[2*node], tree_first[2*node+1]);
+
     always_ff @(posedge tree_clock) begin
-      tree_q[node] <= lesser(tree_first[2*node], tree_first[2*node+1]);
+      tree_q[node] <= unranked(tree_second[node]);
+      tree_distance_q[node] <= tree_second[node].distance;
     end
   end
 
   always_comb begin
-    tree_third[0] = lesser(tree_q[0], tree_q[1]);
-    tree_third[1] = lesser(tree_q[2], tree_q[3]);
+    tree_third[0] = lesser(ranked(tree_q[0], tree_distance_q[0]), ranked(tree_q[1], tree_distance_q[1]));
+    tree_third[1] = lesser(ranked(tree_q[2], tree_distance_q[2]), ranked(tree_q[3], tree_distance_q[3]));
     winner = lesser(tree_third[0], tree_third[1]);
   end
 
diff --git a/tb/dargaville_me_stimulus.sv b/tb/dargaville_me_stimulus.sv
index 12952c5..34f64c8 100644
--- a/tb/dargaville_me_stimulus.sv
+++ b/tb/dargaville_me_stimulus.sv
@@ -201,6 +201,42 @@ package dargaville_me_stimulus;
     endfunction
   endclass
 
+  // frame pairs drawn by rule, for cases whose vectors are worked out by hand
+  function automatic void flat_pair(int frame_rows, int level, output plane reference, output plane alternate);
+    reference = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    alternate = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    for (int y = 0; y < reference.height; y++) begin
+      for (int x = 0; x < STRIPE_WIDTH; x++) begin
+        reference.put(y, x, level);
+        alternate.put(y, x, level);
+      end
+    end
+  endfunction
+
+  // dark above a horizontal step and bright below, with the reference's step motion rows lower
+  function automatic void step_pair(int frame_rows, int edge_row, int motion, int dark, int bright, output plane reference, output plane alternate);
+    reference = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    alternate = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    for (int y = 0; y < reference.height; y++) begin
+      for (int x = 0; x < STRIPE_WIDTH; x++) begin
+        reference.put(y, x, y < edge_row + motion ? dark : bright);
+        alternate.put(y, x, y < edge_row ? dark : bright);
+      end
+    end
+  endfunction
+
+  // columns alternating between two values, the alternate frame shifted by one column
+  function automatic void stripe_pair(int frame_rows, int even, int odd, output plane reference, output plane alternate);
+    reference = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    alternate = new(TILE_SIZE * frame_rows, STRIPE_WIDTH);
+    for (int y = 0; y < reference.height; y++) begin
+      for (int x = 0; x < STRIPE_WIDTH; x++) begin
+        reference.put(y, x, x % 2 == 0 ? even : odd);
+        alternate.put(y, x, x % 2 == 0 ? odd : even);
+      end
+    end
+  endfunction
+
   // the beats of one job in the input order, which tests may then spoil
   class pixel_stream;
     beat_t beats[$];
diff --git a/tb/dargaville_me_tb.sv b/tb/dargaville_me_tb.sv
index 3c5a1e9..bdd05fc 100644
--- a/tb/dargaville_me_tb.sv
+++ b/tb/dargaville_me_tb.sv
@@ -19,7 +19,7 @@ module dargaville_me_tb;
   localparam bit [31:0] START = 32'h1;
   localparam bit [31:0] CLEAR = 32'h2;
   localparam bit [31:0] CLEAR_AND_START = 32'h3;
-  localparam bit [31:0] ID_VALUE = 32'h0006_4D45;
+  localparam bit [31:0] ID_VALUE = 32'h0106_4D45;
   localparam int CFG_PERIOD_PS = 10000;
 
   // ports
@@ -89,6 +89,7 @@ module dargaville_me_tb;
 
   string test_name = "workload";
   int seed = 1;
+  int tie_case = 0;
   int clk_high_ps = 470;
   int clk_low_ps = 471;
   int cfg_phase_ps = 3217;
@@ -631,7 +632,7 @@ module dargaville_me_tb;
     int sign_y;
     int sign_x;
     frame_rows = 3;
-    for (int j = 0; j < 4; j++) begin
+    for (int j = 0; j < 4 && tie_case == 0; j++) begin
       sign_y = j[0] ? -1 : 1;
       sign_x = j[1] ? -1 : 1;
       pixel_gap_percent = 10 * j;
@@ -650,6 +651,99 @@ module dargaville_me_tb;
       r = make_job($sformatf("edges job %0d", j), picture, frame_rows, 10'h222, j == 3 ? 700 : 0);
       run_job(r);
     end
+
+    // ties with known vectors, one case alone under +tie_case
+    pixel_gap_percent = 0;
+    vector_stall_percent = 0;
+    if (tie_case == 0 || tie_case == 1)
+      tie_flat_frames();
+    if (tie_case == 0 || tie_case == 2)
+      tie_moving_edge();
+    if (tie_case == 0 || tie_case == 3)
+      tie_stripes();
+    if (tie_case == 0 || tie_case == 4)
+      tie_flat_frames_range_one();
+  endtask
+
+  function automatic job_record pair_job(string name, plane reference, plane alternate, int frame_rows,
+                                         bit [9:0] search_range = 10'h222);
+    job_record r;
+    r = new();
+    r.name = name;
+    r.model = new(frame_rows, search_range, 0);
+    r.stream = new();
+    r.reference = reference;
+    r.alternate = alternate;
+    r.stream.build(reference, alternate, frame_rows);
+    return r;
+  endfunction
+
+  function automatic void expect_tile(job_record r, int tile, int vx, int vy, int sad, int confidence);
+    bit [63:0] word;
+    if (tile >= r.received.size()) begin
+      fail($sformatf("%s tile %0d: no word received", r.name, tile));
+      return;
+    end
+    word = r.received[tile];
+    if (word[63:44] != tile || $signed(word[9:0]) != vx || $signed(word[19:10]) != vy || word[35:20] != sad || word[43:36] != confidence)
+      fail($sformatf("%s tile %0d: expected vx %0d vy %0d sad %0d confidence %0d by the tie rule, received %s", r.name, tile, vx, vy, sad, confidence, describe(word)));
+  endfunction
+
+  // every candidate costs nothing, so every search stays at its predictor
+  task automatic tie_flat_frames();
+    job_record r;
+    plane reference;
+    plane alternate;
+    flat_pair(2, 173, reference, alternate);
+    r = pair_job("flat frames", reference, alternate, 2);
+    run_job(r);
+    for (int tile = 0; tile < r.model.tiles(); tile++)
+      expect_tile(r, tile, 0, 0, 0, 0);
+  endtask
+
+  // The same at range 1 on every level. The first pass of a range-1 search holds the predictor in its last
+  // lane, beside a lane at distance 1 in the same node of the tree, and leaves no later pass a candidate
+  // nearer than the one it keeps, so its tree alone decides the vector.
+  task automatic tie_flat_frames_range_one();
+    job_record r;
+    plane reference;
+    plane alternate;
+    flat_pair(2, 91, reference, alternate);
+    r = pair_job("flat frames at range 1", reference, alternate, 2, 10'h111);
+    run_job(r);
+    for (int tile = 0; tile < r.model.tiles(); tile++)
+      expect_tile(r, tile, 0, 0, 0, 0);
+  endtask
+
+  // The tile row that holds the alternate step matches only at the motion, and one row up or down costs
+  // the same, so the fit adds no fraction. The tile rows above and below see flat frames within reach.
+  task automatic tie_moving_edge();
+    job_record r;
+    plane reference;
+    plane alternate;
+    int edge_row;
+    int motion;
+    edge_row = 21;
+    motion = 3;
+    step_pair(3, edge_row, motion, 40, 200, reference, alternate);
+    r = pair_job("moving edge", reference, alternate, 3);
+    run_job(r);
+    for (int tile = 0; tile < r.model.tiles(); tile++)
+      expect_tile(r, tile, 0, tile / TILE_COLUMNS == edge_row / TILE_SIZE ? 4 * motion : 0, 0, 0);
+  endtask
+
+  // One column left and one right both match at distance 1, and raster order takes the left one. In the
+  // first tile the replicated edge column moves the coarse vectors to (0, 1) and (0, 2), so level 0
+  // searches around (0, 4) and the same tie gives (0, 3).
+  task automatic tie_stripes();
+    job_record r;
+    plane reference;
+    plane alternate;
+    stripe_pair(2, 60, 180, reference, alternate);
+    r = pair_job("stripes", reference, alternate, 2);
+    run_job(r);
+    for (int tile = 0; tile < r.model.tiles(); tile++)
+      expect_tile(r, tile, tile % TILE_COLUMNS == 0 ? 12 : -4, 0, 0, 0);
   endtask
 
   task automatic test_ranges();
@@ -1400,6 +1494,7 @@ module dargaville_me_tb;
     period_ns = 0.941;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("tie_case=%d", tie_case));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
     period_ps = int'(period_ns * 1000.0);
