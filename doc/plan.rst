Dargaville-ME specification
===========================

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It aligns an
alternate frame to a reference frame for video stabilization and burst merge. Both frames arrive as
128-pixel stripes of 8-bit luma over AXI4-Stream. The block builds a three-level pyramid of each frame in
eight single-port SRAM banks, searches every 16x16 tile of the alternate frame coarse to fine, and returns
one motion vector per tile in quarter pels with its minimum SAD and a confidence. It is one flat level on
ASAP7, clocked at 1.0625 GHz (941 ps), with a register port on its own 100 MHz clock.

The ports and registers are specified in the Dargaville-ME interface specification. This document gives
the function, the architecture and the implementation plan.

Jobs
----

A job is one frame pair. Its height is ``FRAME_ROWS`` tile rows (F below, 2 to 256), so each frame is
128 pixels wide and 16F rows high and holds 8F tiles. A job starts when a start written to ``CONTROL`` is
accepted. It ends when the vector of its last tile has been handed over at the vector port, and the done
bit is then set.

Input order
~~~~~~~~~~~

The input comes in F+1 groups of rows. Group 0 carries reference rows 0 to 15. Group k, for k from 1 to
F-1, carries reference rows 16k to 16k+15 and then alternate rows 16(k-1) to 16(k-1)+15. Group F carries
alternate rows 16(F-1) to 16F-1. A job therefore takes exactly 32F rows, and its row n is

* reference row n, for n below 16,
* otherwise, with m = n - 16, k = m div 32 + 1 and j = m mod 32: reference row 16k + j when j is below 16
  and k is below F, else alternate row 16(k-1) + (j mod 16).

Each row is 16 beats of eight pixels, the leftmost pixel in bits 7:0 of ``s_axis_pix_tdata``.
``tuser[0]`` marks the first beat of a row, ``tuser[1]`` is 1 on every beat of an alternate row, and
``tlast`` marks the sixteenth beat.

Row framing
~~~~~~~~~~~

Rows are framed by ``tuser[0]`` and ``tlast`` and placed by the block's own count of rows in the job, never
by ``tuser[1]``. A row is open from its first beat until it is closed. Each accepted beat is handled in
order as follows.

1. A beat with ``tuser[0]`` set closes the open row, if there is one, as a short row. It then opens a new
   row of which it is the first beat.
2. A beat without ``tuser[0]`` is appended to the open row. With no row open it is dropped.
3. A row is closed when its sixteenth beat is appended or a beat with ``tlast`` is appended, whichever
   comes first. A short row is padded to 128 pixels with its last received pixel.
4. The row count advances when a row closes. When it reaches 32F the job takes no more input, and a beat
   that was accepted together with that closing (an early ``tuser[0]``) is dropped.

Each of the following sets the input error bit: a short row, a sixteenth beat without ``tlast``, a dropped
beat, and a placed beat whose ``tuser[1]`` differs from the frame of its row.

The first row of a job is treated differently, because after an abort the source may still hold a beat of
the stopped stream. Until row 0 has closed, a beat without ``tuser[0]`` and with no row open is discarded,
and a beat with ``tuser[0]`` while row 0 is open discards the open row and starts row 0 again without
advancing the row count. Neither sets the input error bit, and the frame bits of row 0 are judged only
when row 0 closes, so a discarded beat of an alternate row sets none either. The source must flush everything behind a held
beat before it sends the next job, so that at most that one beat is stale. A row 0 cut short by a beat with
``tuser[0]`` is therefore taken as a restart, and such a job waits for one more row than the source sent.
A row 0 closed early by ``tlast`` is a short row.

Pyramid
-------

Level 0 is the input. Level n, for n of 1 and 2, is half the size of level n-1 in each direction: W(n) =
128 >> n pixels wide and H(n) = 16F >> n rows high. Its pixel at row y and column x is centred on row 2y
and column 2x of level n-1::

    P(n, y, x) = ( sum over i, j in {-1, 0, 1} of w(i) w(j) P(n-1, cy(2y+i), cx(2x+j)) + 8 ) >> 4

with w(-1) = w(1) = 1 and w(0) = 2. Both the reference and the alternate frame have their own pyramid.
cy and cx clamp a coordinate to the level-(n-1) frame (0 to H(n-1)-1 and 0 to W(n-1)-1), so the filter
repeats the edge pixel at the stripe's left edge and the frame's top and bottom. The sum is taken from
three raw rows and rounded once, half up.

Search
------

A tile of level n is T(n) = 16 >> n pixels square (16, 8 and 4). The level-0 tile at tile row R and tile
column C has the level-n tile with origin (R T(n), C T(n)), so every level-0 tile has its own coarse
search. Tiles are handled in raster order, and the tile index is 8R + C.

Costs
~~~~~

A vector v = (vy, vx) is the reference position minus the alternate position. Its cost at level n is::

    S(v) = sum over t, u in 0 .. T(n)-1 of | A(n, RT + t, CT + u) - B(n, RT + t + vy, CT + u + vx) |

where A is the alternate pyramid, B the reference pyramid with coordinates clamped to the level's frame
(a reference pixel outside the stripe or the frame takes the value of the nearest edge pixel), and T =
T(n). The cost fits 16 bits (at most 256 times 255).

A search S(p, r) around a predictor p with range r evaluates the (2r+1) squared candidates p + (dy, dx),
with dy and dx from -r to r. Its result is the candidate of least cost. Among equal costs the candidate
nearest the predictor wins, by the distance \|dy\| + \|dx\|, and among equal costs at equal distance the
first in raster order (dy ascending, then dx ascending), which is the order of the pass schedule below.
The search keeps the cost of every candidate for the fit.

The distance rule keeps a search at its predictor where the costs give no answer. Every candidate of a
search costs the same only where all that the search reads is flat: the tile, its margin of the search
range at level 0, and the wider windows of the coarse searches at levels 1 and 2. On such a tile (inside a
black bar, a clipped highlight or a flat wall larger than those windows) every search returns its
predictor, so the vector is zero. Where the windows differ from the tile, the coarse searches can move the
predictor first: in the bench's stripes job (the reference 60 in even and 180 in odd columns, the
alternate the reverse) every tile ties between one column left and one right (-4 quarter pels by the
raster rule), but the first tile, at the frame's left edge, gives +12, because the replicated edge column
moves its coarse vectors. Along a straight edge the costs tie along the edge, and
the search stays at the predictor's position along it. Releases up to 1.1 gave every tie to the first
candidate in raster order, the search's top left corner. With ``SEARCH_RANGE`` 0x222 a tile without
texture then gave v2 = (-2, -2), v1 = (-6, -6) and v0 = (-14, -14), an output of (-56, -56) quarter pels,
which was also the next tile's left neighbour. The revision field of ``ID`` tells which rule a block
applies.

Levels
~~~~~~

The ranges r2, r1 and r0 are the fields of ``SEARCH_RANGE`` (0 to 2 each). clamp(v, m) clamps each
component to -m .. m. The left neighbour is the tile at column C-1 of the same tile row; the first tile of a
tile row has the zero vector as its left neighbour at every level.

1. Level 2: v2 is the result of S(0, r2).
2. Level 1: search A is S(a1, r1) with a1 = clamp(2 v2, 4). Search B is S(b1, r1) with b1 = clamp of the
   left neighbour's v1 to 4. v1 is the result of B if B's least cost is strictly less than A's, else that of
   A. The range of v1 is +/-6.
3. Level 0: likewise with a0 = clamp(2 v1, 12), b0 = clamp of the left neighbour's v0 to 12, and range r0.
   The range of v0 is +/-14.

Search B is skipped when b equals a. When ``THRESHOLD`` is not zero, it is also skipped when A's least
cost is at most ``THRESHOLD`` (level 0) or ``THRESHOLD >> 2`` (level 1). v1 and v0 are whole-pixel vectors
and are what the next tile takes as its left neighbour.

Sub-pixel fit and confidence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit uses the level-0 search (A or B) whose result became v0, and the costs it holds. For the x axis,
S(-1) and S(+1) are the costs of v0 - (0, 1) and v0 + (0, 1), and S(0) that of v0. With
c = S(-1) + S(+1) - 2 S(0), the fraction is::

    fx = 2 (S(-1) - S(+1)) / c, truncated toward zero and clamped to -2 .. 2

It is zero, and c counts as zero, when c is not positive or when either neighbour lies outside that
search's candidates. The y axis is the same with (1, 0). The output vector in quarter pels is 4 v0 + f,
and the confidence is the smaller of cx and cy, saturated to 255. The minimum SAD is S(0).

Output word
~~~~~~~~~~~

========== =========================================================
Bits       Field
========== =========================================================
9:0        vx, signed quarter pels
19:10      vy, signed quarter pels
35:20      minimum SAD
43:36      confidence
63:44      tile index, counted from zero in raster order in the job
========== =========================================================

``m_axis_vec_tlast`` marks the job's last tile (index 8F-1).

Architecture
------------

========================== ================= ===================================================================
Unit                       Module            Function
========================== ================= ===================================================================
Pyramid builder            pyramid_builder   input skid buffer, row framing, filter and decimation, bank requests
Pyramid store              pyramid_store     eight sram_bank instances, address map, arbiter, read registers
Column rotator             column_rotator    aligns a bank read to a window or tile row, with edge replication
Window file                window_file       20x20 pixels of flops, one write port, LANES/2 read ports of 17 pixels
Tile file                  tile_file         16x16 pixels of flops, one write port, one 16-pixel read port
SAD lanes                  sad_lane          16 absolute differences a cycle, compressor tree, accumulator
Search control             search_control    levels, predictors, pass schedule, fills, minimum tracking
Sub-pixel fit              subpel_fit        parabolic fit per axis, confidence, output word
Vector output              vector_output     two-entry skid buffer on the vector port
Register port              register_port     handshake, registers and status on cfg_clk
Crossing                   config_crossing   start handshake, configuration capture, status events
Wrappers                   sram_bank,        SRAM macro, integrated clock gate and two-flop synchronizer
                           clock_gate,
                           synchronizer
========================== ================= ===================================================================

``LANES`` is even, from 6 to 12, and is set to 6. The first synthesis gave 65,279 cells at 8 lanes and
56,129 at 6, and the first placement kept 0.97 of the synthesized cells, so 6 lanes come nearest the
estimate of 52,000 placed cells once the clock tree and repair are added. The sizing record in runs/ gives
the counts by unit. Lane (p, h), with index 2p + h, takes read port p and horizontal offset h,
so each read port serves two horizontally adjacent candidates.

Pass schedule
~~~~~~~~~~~~~

A search of range r has 2r+1 candidate rows and r+1 slots in each row, each slot a pair of adjacent
candidates (dx, dx+1) with dx = -r, -r+2, and so on. The last slot of a row is half used. Slots are numbered
in raster order, and pass k gives slot k LANES/2 + p to read port p. A pass takes one cycle per tile row.

===== ===== =========== ================================== ==================================
Range Slots Candidates  Passes (LANES 6, 8, 10, 12)        Cycles a search at levels 2, 1, 0
===== ===== =========== ================================== ==================================
2     15    25          5, 4, 3, 3                         4, 8, 16 per pass
1     6     9           2, 2, 2, 1                         4, 8, 16 per pass
0     1     1           1, 1, 1, 1                         4, 8, 16 per pass
===== ===== =========== ================================== ==================================

The window of a search is the tile plus two pixels on each side (20x20, 12x12 and 8x8), taken from the
reference pyramid at the predictor's offset and held in the top left corner of the window file. Read port
p reads row t + dy + 2 of the window at tile row t and 17 pixels from column dx + 2. Lanes mask the
columns beyond the tile width.

Minimum tracking
~~~~~~~~~~~~~~~~

A candidate is ranked by the key {cost, distance}, its 16-bit cost above and its distance from the
predictor, \|dy\| + \|dx\|, in three bits below, and the whole key is compared at once. The lane capture
compares each lane's key with the key of the best candidate so far, and each node of the tree over the
lanes keeps the lesser key, the lower lane at equal keys. The candidates of one pass are in raster order by
lane, and a later pass replaces the best so far only with a strictly lower key, so the first candidate in
raster order keeps a tie at equal distance, as Costs requires.

Every distance comes from registers, and none is computed after a multiplexer:

- A lane's distance depends only on the lane, the pass and the range of the search. It is elaborated from
  the pass setup into a table, which is read with the pass tag and the range at capture, so no slot
  arithmetic runs in the capture cycle.
- The distance is registered beside the lane's candidate (``capture_distance_q``), and the tree's
  multiplexers carry it with the cost. The tree registers keep the distance of each node that they hold
  (``tree_distance_q``).
- The distance of the best so far comes from ``best_row_q`` and ``best_column_q``, which already hold its
  position.

At six lanes the distances take 24 registers, three bits for each lane and three for each of the two tree
nodes that six lanes use. They are scan flops on the capture and tree clock gates, like the registers
beside them.

The revision in bits 31:24 of ``ID`` is 1. It is driven from the register port's read data register.
Only ``ID`` has a nonzero lane-count field (bits 23:16), so the revision is set whenever that field is,
and the read data register keeps its 24 bits.

Releases 1.2 and 1.2.1 carried this rule as an ECO (Release 1.2 ECO). From release 1.3 on it is part of
the RTL of ``search_control`` and ``register_port``.

Pyramid store
~~~~~~~~~~~~~

Bank b holds the column groups g (eight pixels each) with g mod 8 = b, so a row of up to 64 pixels is read
in one cycle. Level-2 row y puts group g in bank (g + 4 (y mod 2)) mod 8 to spread its words. Each region is
a ring, indexed by row modulo its depth.

============================= ====== ================ ============================================
Region                        Rows   Words per bank   Word address in every bank
============================= ====== ================ ============================================
Reference level 0             64     128              2 (y mod 64) + g div 8
Reference level 1             32     32               128 + (y mod 32)
Reference level 2             16     8                160 + (y mod 16) div 2
Alternate level 0             32     64               168 + 2 (y mod 32) + g div 8
Alternate level 1             16     16               232 + (y mod 16)
Alternate level 2             8      4                248 + (y mod 8) div 2
Total                                252 of 256
============================= ====== ================ ============================================

Tile row R needs reference rows up to 16R + 31 at level 0 (a vector of 14, a tile of 16 and a margin of 2),
and the corresponding rows at levels 1 and 2, so it is searched once group R+1 is stored at every level.
While it is searched group R+2 is accepted. The rows of group R+3 wait for the search of tile row R to
finish, since their slots still hold group R-1, so ``s_axis_pix_tready`` falls whenever the next row has
no free slot. The same relation holds for the alternate rings, which hold two tile rows.

Arbitration is fixed: window fill, tile load, filter readback, pyramid write. The builder works in order, so
a request that loses arbitration stalls it, and the stall reaches ``s_axis_pix_tready`` through the skid
buffer. A readback of a row is never issued before every write of that row has been granted. A window row
spans at most four column groups, so four banks.

Fill pipeline
~~~~~~~~~~~~~

A window or tile row requested in cycle c is in the window or tile file at the end of cycle c+4, and a read
port can select it from cycle c+4. The stages are the arbiter and bank address register, the SRAM access,
the read data register, the rotation into the write staging register, and the write. The rotation is a
word rotate by the first column group, a byte shift by the first column, and edge replication, so output
pixel i of a window row is B(n, y, clamp(x0 + i)) for a start column x0.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

At 6 lanes and range 2, a search takes five passes, so a tile takes 20 cycles of level-2 passes,
2 x 40 of level 1 and 2 x 80 of level 0, 260 cycles in all. Because the fill latency is fixed and fills have
the highest priority, the first pass of a search starts while its window is still being filled, as soon
as the rows it reads are in place, and the tile load of the next level overlaps the drain of the last pass.
Search A of level 1 and of level 0 takes its predictor from the result of the level above, so its first
pass issues 15 and 16 cycles after that level's last pass, once the result has left the lanes and the
first rows of its window are filled. A tile therefore takes 31 cycles more than its passes whatever the
content: at most 291 cycles at 6 lanes, when search B runs at levels 1 and 0, 251 with search B at level
0 only and 171 with none, with the input always valid and the output always ready (run 031, frames in
which every tile has its own motion). The 8-lane figure on these terms has not been measured. Against
the 384 cycles that the target requires (0.71 Gpx/s) and the 544 the product needs (0.5 Gpx/s), 291
cycles at 941 ps is 0.94 Gpx/s. The testbench's sustained workload skips search B on part of its tiles
and takes 275 cycles a tile at 6 lanes (231 at 8). A fault that only slows the schedule still gives the
right vectors, so the testbench fails its workload run above those two figures.

The bank load per tile is about 84 writes, 80 readbacks, 72 window rows and 28 tile rows. The builder needs
about 1,450 cycles for a group of 32 rows while fills take a quarter of the bank cycles, against 8 x 275
cycles of search a tile row, so the input keeps ahead of the search with the input always valid.

The testbench prints ``FIGURE tile_cycles N`` from its sustained-workload run, with N the mean number of
cycles a tile over the job after the first output, rounded up, with the input always valid, the output
always ready and ``THRESHOLD`` at zero.

Clocks, resets and crossings
----------------------------

``clk`` (941 ps) runs the engine. ``cfg_clk`` (10 ns, asynchronous to ``clk``) runs the register port and
the configuration side of the crossing.

Resets
~~~~~~

Each reset pin enters a two-flop synchronizer on its own clock. Assertion and release are both
synchronous, so the reset reaches every flop of its domain in one known cycle and never changes a flop
input within a clock period. The synchronizer output resets the domain's logic synchronously, so every
other flop can be a scan flop, and gates the domain's handshake outputs (``s_axis_pix_tready``,
``m_axis_vec_tvalid`` and ``cfg_ack``), so that no port accepts a transfer while the logic behind it is in
reset. The four synchronizer flops stay out of the scan chains. A reset takes effect two or three edges of
its clock after the pin falls, and a transfer completed before then is part of the traffic that the reset
discards.

``rst_n`` alone aborts the job: the engine returns to idle, ``s_axis_pix_tready`` stays low until the next
start is captured, and the registers keep their values. The engine-in-reset status bit is set while the
``clk`` side is in reset, and a start that is waiting in the crossing is dropped and reported as refused.
Its minimum length is three ``clk`` periods to enter reset plus four ``cfg_clk`` periods for engine-in-reset
to reach the register port and drop a waiting start, 42.8 ns, which is rounded up to 50 ns.

``cfg_rst_n`` alone restores the register defaults and clears the status bits, and a running job finishes.
Its minimum length is four ``cfg_clk`` periods (40 ns): three for the synchronizer and one for the register
state. The crossing's synchronizers are not reset, so the register port sees the true busy and
engine-in-reset levels from the first cycle after its reset ends. Done and input error events that meet a
``cfg_rst_n`` are reported as the Dargaville-ME interface specification gives in Requests that meet.

Both resets together, for at least 50 ns with both clocks running, start the block from any state. A reset
is required after scan shift.

Start crossing
~~~~~~~~~~~~~~

A start crosses to ``clk`` as a request level with a four-phase acknowledge, through two-flop
synchronizers. The register port raises the request at the edge after the access that wrote the start, so
that a start whose ``cfg_ack`` the ``cfg_rst_n`` synchronizer masks is dropped by the same reset at that
edge and never reaches ``clk``. It raises the request only while the acknowledge it sees is low, and holds
``FRAME_ROWS``, ``SEARCH_RANGE`` and ``THRESHOLD`` from request to acknowledge. The ``clk`` side takes a
request only after it has seen the request low since its own reset ended. It accepts it when it is idle,
captures the configuration and starts the job, or refuses it at once when it is busy, and returns that
result as a bit held with the acknowledge. A start is therefore never left waiting for a job to end. The
register port drops a waiting request and sets the refused bit when engine-in-reset reaches it.

Status return
~~~~~~~~~~~~~

Busy and engine-in-reset return as levels through synchronizers. Done and input error return as events:
each is held on ``clk`` as a request until the ``cfg_clk`` side acknowledges it, and a further event that
occurs meanwhile stays pending and is sent after the handshake completes. The sticky status bits are set on
``cfg_clk`` from these events only, so a clear can never be undone by an old level, and an event is never
lost to a short pulse.

Synchronizer first stages
~~~~~~~~~~~~~~~~~~~~~~~~~

A synchronizer's first stage may resolve late after a metastable capture, so the path to the second
stage stays as synthesis leaves it. The kit's flops have an inverted output only, so the first stage's
output net drives one inverter, whose output drives the second stage's D pin, and, where the stages are
scan flops, the scan input of the next flop in the chain, which is the same second stage (Test). Once the
scan chains have their final order in the clock tree stage, both nets of each of the ten synchronizers
(eight in the configuration crossing and two reset synchronizers), 20 nets in all, are marked dont_touch,
so no later repair buffers them or splits their loads.

No hold buffer can then mend the path between the stages, so the clock tree stage moves each second stage
onto its first stage's leaf net. On one leaf the path keeps about 17 ps of hold slack at FF on the scan
input (32 ps from clock to output, less 7.6 ps of hold time and 8 ps of uncertainty) and about 25 ps on
the data input through the inverter. ``make sync-check`` requires on the final database that both stages
share one clock net and that only the inverter and flops load these nets, and it fails on a planted
buffer.

Test
----

The block has full scan in 16 chains over every flop but the four reset synchronizer flops and the spare
registers (Spare cells). Chains 0 to 14 hold ``clk`` flops. Chain 15 holds the ``cfg_clk`` flops followed
by ``clk`` flops behind one lockup latch. All chains are within 2% of one length. In the shift mode both
clocks run at 10 ns from one tester clock, timed as synchronous, and ``scan_en`` is timed as an input
with 30% of the period (3 ns), like the other scan ports, so that its tree to every SE pin and clock gate
test enable is held to that budget. The tester holds ``scan_en`` at 1 while it shifts. Every clock gate
takes ``scan_en`` on its test enable. The SRAMs are not in the chains. Scan ports stand in the RTL with
the outputs tied low, and the chains are stitched after placement.

The stitching stage orders the ``clk`` flops along a serpentine of 32 horizontal bands, south to north,
and cuts the order into runs, so that each chain stays within a band or two. With
12,859 scan flops the chains hold 803 or 804
flops. Chain 15 starts with the 65 ``cfg_clk`` flops, then a ``DLLx1`` lockup latch clocked by
``cfg_clk`` and transparent while it is low, then 738 ``clk``
flops. A synchronizer's first stage is always placed directly ahead of its second stage, so its output
feeds that flop alone and no chain ends on it. Once the clock tree is built, the chains are ordered again
by clock leaf, as the Scan chain order section below describes, with the same lengths. ``SDFH`` flops
have only an inverted output, so every stage inverts the shifted bit. Each scan port has its own buffer
beside its pin.

Scan enable port buffer
~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``buffer_ports`` leaves out inputs that the constraints hold by case analysis, and the
functional constraints hold ``scan_en`` at 0. The global placement stage therefore inserts the ``scan_en``
port buffer itself before global placement, so that the placer puts it beside the pin. The buffer is
found by its connection, not by its name. The port counts as buffered when it drives one buffer and
nothing else, and the stage then adds none. The shift session of the ECO round applies the same test and
adds no second buffer. Up to release 1.2.1 that session inserted the buffer. The port's own net is then
marked dont_touch, because shift-mode hold repair otherwise puts the delay that every scan enable pin
needs between the port and its buffer, as it did in development run 025.

The shift stage, before it buffers the ``scan_en`` tree, shares the port buffer's loads out in x order
between four ``BUFx24`` beside it (``scan_en_split_0`` to ``scan_en_split_3``, about 3,290 pins each) and
marks the port buffer's output net dont_touch as well. Each quarter's tree, and any hold delay, is then
built behind its own buffer, and no repair can put a buffer in series behind the port buffer. In release
1.3.1 the stage's ``repair_design`` put a wire buffer there and its hold repair a ``BUFx2``, one behind the
other (run 031). ``make scan-en-check`` checks the connection on the final database.

Timing
------

At SS, 0.63 V and 100 C, a ``clk`` cycle of 941 ps leaves about 800 ps for clock to output, logic and setup
after 28 ps of uncertainty, 5% derate and skew. The planned stages are as follows.

================== ===============================================================================
Path               Stages
================== ===============================================================================
Window read        one-hot row select register, replicated per column quarter, 20:1 row select,
                   column start select, lane operand register; one cycle, no exception
Bank read          SRAM (218 ps typical, derated 10%) through the channel to the read data register
Rotation           read data register, word rotate, byte shift and replication, write staging register
SAD lane           operand register, absolute differences, compressor tree in two stages,
                   accumulate; five stages
Minimum tracking   one 16-bit compare per lane per pass, registered, then a tree over the lanes
Ports              input register and output flop at the pin edge
================== ===============================================================================

The window read paths form the path group ``window_read``.

Speed grade
~~~~~~~~~~~

A second speed grade of 1.1875 GHz (842 ps), two steps of 62.5 MHz above the base clock of 1.0625 GHz
(941 ps), is planned for one layout signed off at both clocks, by the sign-off configurations
``dargaville_me`` (941 ps) and ``dargaville_me_1188`` (842 ps). The grade is deferred: releases 1.3.1 and
1.3.2 are closed at 941 ps and judged by ``dargaville_me`` alone. The two configurations' limits differ only in
the ``clk`` period, the bound on crossings and the throughput formula. The constraints take the ``clk``
period in ps from ``CLK_PERIOD_PS``, which each configuration's modes set and the flow sets to 941, and
the bounds of one ``clk`` period on the crossings and reset pins and the scan budgets of 30% of the period
follow from it. The outside budgets of the interface stay absolute, so at 842 ps each ``clk``
port keeps 99 ps less inside the block.

============================================ ========== ================ ================
Ports                                        Outside    Left at 941 ps   Left at 842 ps
============================================ ========== ================ ================
pixel stream inputs, ``s_axis_pix_tready``   420 ps     521 ps           422 ps
vector stream, ``m_axis_vec_tready``         375 ps     566 ps           467 ps
``scan_in``, ``scan_out`` (functional mode)  30%        658.7 ps         589.4 ps
``rst_n``, ``cfg_rst_n``, crossings          bound      941 ps           842 ps
============================================ ========== ================ ================

Uncertainty stays 28 ps for setup and 8 ps for hold. At SS a cycle of 842 ps leaves about 700 ps for
clock to output, logic and setup. Power outside the SRAMs scales with the clock, so its goal is 28.5 mW at
842 ps, the 25.5 mW of the base clock scaled by 941/842, and the workload that gives the activity for power
and drop runs at the grade's period (``[power]`` in the grade's configuration).

Minimum tracking paths
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 computed each tree node's distance from the row and column that the node before it had
chosen, so every node added an absolute value, a 3-bit add and a 3-bit compare after its multiplexer, and
its capture compare took the lane's distance from the slot arithmetic of the pass setup. Its worst tree
path was 17 cells from the lane capture registers once routed, and it missed setup at SS by 3.3 ps. With
the distances from registers (Minimum tracking), the development of release 1.2.1 (run 023) gave the
following worst setup paths at SS into each group, before and after the repair of the new logic on
placement estimates whose wire capacitance was raised to what the route gave.

========================= ======================== ======================== ====================================
Registers                 Before repair            After repair             Worst path from
========================= ======================== ======================== ====================================
Tree (``tree_q``)         19 cells, -164.6 ps      19 cells, +15.4 ps       a lane capture register's cost bit
Tree distances            19 cells, -129.9 ps      17 cells, +40.2 ps       the same, then a lane distance
Lane capture (valid bits) 18 cells, -281.5 ps      22 cells, -79.5 ps       ``job_range_l2``, through the range
Lane distances            11 cells, -0.8 ps        15 cells, +164.0 ps      ``job_range_l2``, through the table
Best so far               13 cells, +117.7 ps      13 cells, +117.7 ps      a tree register
========================= ======================== ======================== ====================================

The lane capture's worst path starts at the job's range in the configuration crossing, whose clock
arrives about 80 ps after the clock of the capture registers, and runs through cells that also drive the
distance table. In release 1.2.1 those cells were outside the repair of the new logic, and the finishing
repair on the routed extraction closed the path by sizing them. In release 1.3 this logic is synthesized,
placed and repaired with the rest of the block. On the final database of development run 026 and its
extraction, the worst setup slack at SS into the groups of the table was +48.5 ps (tree), +77.4 ps
(tree distances), +64.5 ps (lane capture), +285.8 ps (lane distances) and +158.4 ps (best so far)
(``scripts/group_paths.tcl``).

Input transition budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Each input is driven in the constraints by ``BUFx2_ASAP7_75t_R`` through the top's own wire, which is
modelled as a load on the input: 7 fF on every data, scan and reset input and 3 fF on each clock pin. The
clock pins get a smaller load because their edge adds to the latency of every register. The transition that
this gives at a pin is the pin's budget at each corner, and at SS every data pin has at least 40 ps on
both edges. The Dargaville-ME integration notes list the budgets by class of input and corner (Input
transition budgets).

The timing views are characterised over these budgets. Each input pin's ``max_transition`` in the
Liberty models is its budget at that corner, the smaller of its two edges (the rising edge on a clock
pin), or the Liberty limit of its loads where that is lower. The models hold for any edge from a step up
to the budget. Setup checks and the earliest clock-to-output are timed with the data at its budget and the
clocks at a step, and hold checks and the latest clock-to-output with the clocks at their budget and the
data at a step. A top must drive each pin within its budget on both edges. The driver's rising edge is
the slower one (at SS about 58 ps into the 7 fF and a pin, against 44 ps falling), so a top that drives
a data pin from a ``BUFx2`` has about 5 fF of wire within the budget, not the 7 fF of the model. A clock
pin's own wire to its tree's root inside the block (about 42 um on ``clk``) is most of its load, so its
budget is larger than a data pin's. Up to release 1.2.1 the driver stood at the
pin with no wire, which gave the data inputs of release 1.1 only 11.3 to 22.9 ps at SS (run 019) and left
a top no room for its own wire.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis is given all three Vt libraries in the order LVT, RVT, SLVT (``ASAP7_USE_VT`` in the synthesis
settings) and maps the logic to the 941 ps target at SS. LVT comes first, so it is the platform's primary
Vt, and the flop mapping takes LVT flops, which the scan stage replaces with LVT scan flops of the same
drive. The clock tree buffers are LVT, and so are most buffers that repair inserts. LVT is kept for the
flops and the clock tree because their clock to output, setup and insertion delay enter every path.

The mapper chooses the Vt of each logic cell. It maps most of the logic to RVT, which leaks less than LVT
in the same footprint, and gives SLVT, which leaks most, to cells on the paths that its own timing shows
short of the target. Repair after placement adds few SLVT cells, and the dummy loads of the clock tree
take all three Vt. Hold buffers, the clock gates (``ICGx1``), the lockup latch and the scan port buffers
are RVT. SLVT must stay at most 32% of the standard cells, without fill and taps.

The final database of run 011 holds 66,901 standard cells:

=========================================== ====== ====== ======
Cells                                       LVT    RVT    SLVT
=========================================== ====== ====== ======
Flops, latches and clock gates              12,830 43     1
Clock tree buffers                          1,722  0      0
Clock tree dummy loads                      227    197    455
Hold buffers                                0      8,003  0
Other buffers and inverters                 2,777  81     210
Logic                                       613    34,177 5,565
All, share of cells                         27.2%  63.5%  9.3%
=========================================== ====== ====== ======

The SLVT flop is the output flop of the ``clk`` reset synchronizer, which timing repair moved to SLVT.
Traced forward to the first registers they reach, about 3,200 of the 5,775 SLVT logic cells and buffers
of run 011 feed lane registers, 940 the search control, 730 the pyramid builder, 310 the sub-pixel fit,
240 the column rotator and 230 the pyramid store. The synthesized netlist used in run 011 (56,877
standard cells) is 61.3% RVT, 25.0% LVT and 13.7% SLVT. Its SLVT share falls after placement, which
takes out the synthesis buffers, most of them SLVT.

Floorplan
---------

The core is 1.6 times as wide as it is high, at 56% starting utilization of the synthesized cells with scan
flops and the eight macros. The SRAM band along the south edge holds eight fakeram_256x64 macros (16.72 by
42.0 um) as four pairs, each one MY and one R0 macro with their pin edges facing a shared channel, the pairs
abutting, banks 0 to 7 west to east. A channel is (core width - 133.76 um) / 4 wide, at least 8 um, and holds
no rows. The column rotator, window file, tile file and lanes sit above the band in that order, the builder
and the pixel port registers to the west, the search control, fit and vector port to the east, and the
register port and crossing along the north edge, the register port beside its pins east of the centre.
Macros have a 2 um halo to rows.

========= ===============================
Edge      Pins
========= ===============================
West      pixel stream
East      vector stream
North     register port, clocks, resets, scan
South     none
========= ===============================

Pins
~~~~

Every pin but the two clocks stays where release 1.0.1's abstract put it, and the Dargaville-ME
integration notes list them (Pins). The pin table that the global placement stage reads
(``flow/pins.tsv``) is generated by ``scripts/pin_table.py`` from release 1.0.1's abstract with
``--move clk=105.804 --move cfg_clk=187.98``.

Each clock enters on M5 at the north edge, above the root of its tree. The tree builder places the
``clk`` root near the centre of the sinks, at about x 104 um and y 91 um in release 1.1, so ``clk`` is at
x = 105.804 um. The root of the ``cfg_clk`` tree stands beside the register port at about x 188 um, so
``cfg_clk`` is at x = 187.98 um. Up to release 1.3 the ``clk`` pin's net ran 11.1 um to a delay buffer of
the register tree and 45.6 um in all to the root buffer of the other tree, and the clock reached those
inputs with a rising transition of 92 to 104 ps at SS, the ``BUFx2`` of the constraints included. From
release 1.3.1 a ``BUFx24`` (``clock_entry_buffer``) stands in the top row under the pin and is the net's
only load, so that the outside driver sees a few microns of wire and the pin's transition is set by that
driver and the buffer's input.

The two clocks are asynchronous, so their pins must be at least 10 um apart, and no other pin may lie
within 2 um of a clock pin on M4, M5 or M6. The clock pins are 82.2 um apart. The nearest other pin is
``cfg_wdata[15]`` at x = 195.744 um, 7.8 um from ``cfg_clk``. ``make trial-top`` holds the abstract to
this rule. Up to release 1.2.1 both clocks entered on neighbouring M5 tracks, at x 140.94 and 141.04 um
(0.096 um apart), with no shield between them.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was first frozen at commit 510d27b. Release 1.1 changed the clocking after that freeze, for the
power report's reason (clock gating of held registers, below), and froze it again at commit 03ec936.
Release 1.3 brings the tie rule that releases 1.2 and 1.2.1 carried as an ECO into the RTL (Minimum
tracking), and its RTL is frozen at commit
07138cf. The outline that 56%
starting utilization gave for release 1.1's RTL stays fixed:

============ ==================== ===========
Box          Width x height (um)  Area (um2)
============ ==================== ===========
Die          211.68 x 133.65      28,291.0
Core         207.36 x 129.33      26,817.9
============ ==================== ===========

The core margin is 2.16 um on each side. The floorplan stage takes these figures as settings, so later
changes to synthesis do not move the outline. After the freeze, an RTL change needs a reason from a
report, a review finding or a failing test, and the outline stays as it is.

Power and clock
---------------

The rails are on M1 and M2, with straps on M5 and M6 and a mesh on M8 and M9 that forms the block's supply
pins. Signals route on M1 to M7. A macro grid of M5 straps reaches each SRAM's M4 supply pins. Static IR
drop is at most 2% per rail with 3 mW per SRAM. The core's M5 straps over the SRAMs come down to the
first row above the band, because the SRAM grid's halo is 1.9 um on its top side. With the 2 um halo of
the rows they stopped just above that row's ``VDD`` rail, which was then fed only from the four channels,
43.2 um apart, and release 1.3's worst drop (1.68%) stood on it under a clock buffer. The ``clk`` tree
enters at the north centre through a ``BUFx24`` under the pin (Pins), is estimated with the wire
resistance of the layers that the router gives it, and takes the SRAM clock pins on the register tree.

The registers behind one clock gate are not placed together. Those of a window-file or tile-file row lie
across the core width, bit by bit, and those of a lane over about 150 um. A single gate per row or lane
therefore drove a tree that spanned the core, and one of these leaves broke the clock slew limit after
routing. Before the tree is built, each gate is cloned once for every group of about 40 of its registers,
and each copy is placed at the centre of its group. The groups come from a k-means split of the register
locations. A window-file row gets four copies, a tile-file row three and a lane twelve, so the 20 window-file
rows, 16 tile-file rows and 6 lanes have 80, 48 and 72 gates, 200 in all (counted in release 1.1's final
netlist),
so that every gated tree is local. Enable and test enable are shared by all copies of a gate, and
equivalence proves the copies as enables.

The buffers are chosen by level: a ``BUFx24`` under the ``clk`` pin, ``BUFx24`` roots, ``BUFx16f`` on the
upper levels and ``BUFx8`` at the leaves. A ``BUFx8`` makes about 45 ps of slew at the typical corner
into 30 fF, which leaves room for wire resistance under the 60 ps clock slew limit. A leaf cluster 20 um
across takes about 85 um of wire, or 15 fF at 0.17 fF/um, so the register clock pins (0.46 fF each) share
the other 15 fF, and the clusters hold up to 32 registers. The builder's double-spacing rule is not used,
because the row trees share one shape and their upper levels stack up at a few points, where the wider
nets stalled detailed routing.

The SRAM clock pins are taken off the clock net before the tree is built, because the tree builder would
otherwise give them a macro tree of their own, clocked apart from the bank registers. Each SRAM then gets
a ``BUFx8`` leaf of its own, driven from the same net as the leaf buffer of the nearest register that is
clocked through buffers alone, never through a clock gate. An SRAM clock pin takes 25 fF, and two of them
on one shared leaf net made 95 ps of slew. The constraints are read again
once the tree is built, so that the port budgets count from the mean clock arrival at the registers, and
timing is then repaired at the slow and the fast corner.

Clock tree
~~~~~~~~~~

Below the ``BUFx24`` under the pin, the builder makes two trees. The sinks of one are the 277 clock gate
copies, grouped by the builder's own rule, and the sinks of the other are the ungated registers in leaf
clusters. The register tree starts behind a chain of ``BUFx24`` delay buffers, which balance it against
the gates and the gated trees below them. Both are H-trees of three levels. The builder leaves each branch
buffer above the leaves on its H-tree point and shares the leaf clusters out between the branches by
count, so a branch net could span half the core. In release 1.3 one ``BUFx16f`` drove leaves 87 um apart
through 230 um of wire, and its far leaves saw 184 ps of transition at SS and clocked the window file's
select registers and the rotator's staging registers 112 to 130 ps after the registers that they feed.
Once the tree is built, each buffer of the register tree above the leaves is moved to the centre of its
loads and legalized, the lowest level first so that each level follows the moves below it, which halves
the longest leg. With only the buffers that drive leaves moved, a level-1 buffer of release 1.3.1's first
build stood at the edge of its loads, and its far input saw 60.7 ps at SS. The gate tree's branches stay
on their points, because moved they unbalanced the gated trees. The builder sizes and balances the tree on a clock wire estimate
of 25.7 ohm and 0.185 fF a micron, the mix of M3 and M4 on which the router laid 80% of release 1.3's
clock wire. It used M5's 19 ohm a micron before. From the end of the clock tree stage the clock gates and
the tree's cells keep their places, so that the legalization after each repair moves other cells. In the
first build of the speed grade it had moved 60 clock gates up to 20 um from the roots of their gated
trees.

The builder balances the arrival at the clock gates, not at the registers below them, and each gate then
moves beside its tree's root, so the gated trees come apart by tens of picoseconds both ways. The clock
tree stage therefore times the tree at SS on the placement, with the clock wire estimate above, and takes
the mean arrival at each gate's registers against the mean over all registers, in up to four passes. A
``BUFx2`` goes in front of each clock gate, and of each SRAM's clock buffer, whose registers come more than
15 ps early. Where every clock gate below one of the builder's delay buffers comes more than 12 ps late,
that delay buffer is taken out, the highest such buffer first, and its loads join its input net. The last
pass only adds ``BUFx2``. In release 1.3.1's first build, which had the first rule alone, the gates below
four delay buffers of the pyramid builder and one of lanes 4 and 5 came 25.4 to 27.4 ps late on the final
database, and this estimate had put every gate within 9 ps of its routed mean (run 031). The margin of
12 ps leaves room for that error under the 25 ps limit below.

Clock slew at SS
~~~~~~~~~~~~~~~~

The clock slew limit of 60 ps holds at SS as well as at TT from release 1.3 on. Where ungated registers
are sparse, their leaf clusters are wide: in release 1.1 a cluster of 32 registers over 37 um reached
67.7 ps at SS once routed, against 58.7 ps estimated in the clock tree stage, about 15% more. Once the
tree is built, the clock tree stage therefore estimates the slew at SS at the clock pins of every leaf
net and at the inputs of every tree buffer, and each buffer whose loads' estimate exceeds 48 ps is
upsized one step (``BUFx8``, ``BUFx12f``, ``BUFx16f``, ``BUFx24``), in up to three passes. A centred branch
buffer lengthens the net of the buffer above it, whose far input reached 69.4 ps at SS in the third
build of the speed grade. The 48 ps leave room for that 15% under the limit.
``make clock-report`` fails if any pin of the ``clk`` tree exceeds 60 ps at SS or at TT, buffer and clock
gate inputs included, if the first buffer stands more than 10 um from the pin, if a launch clock on one of
the 1,000 worst setup paths at SS arrives more than 50 ps after its capture clock (a clock gate's capture
taken as the mean arrival at its registers), or if the registers of a clock gate, an SRAM or the ungated
registers lie more than 25 ps from the mean arrival at all registers. The 25 ps are the flow's own balance
limit.

Clock gating of held registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 gates only the window-file and tile-file rows and the lanes. Its sign-off power at the workload
(one job of 48 tiles, 15,682 ``clk`` cycles, run 015) is 29.0 mW outside the SRAMs, of which 12.20 mW is in
registers and 8.15 mW in the clock tree. The other units' 4,181 registers run on the free clock and draw
about 1.4 uW each whether their value changes or not, against about 0.2 uW behind a row gate. From 1.1 on,
the groups below are gated as well. Their activity was measured on run 015's netlist and workload activity:
the load fraction is the share of ``clk`` cycles in which the group's enable is 1 (the static probability
of the enable net, or of the register that drives it). The saving is estimated two ways: on the register
figures above (1.2 uW a register times the share of cycles it is held, less the gate), and on measured costs
(each register's clock pin and its share of the tree it leaves, less the place of a new gate in the tree and
the tree below it at its duty). Both are estimates; the release run's power report gives the result.

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 7 33 9 11

   * - Gate
     - Unit
     - Registers
     - Flops
     - Enable
     - Load fraction
     - Saving uW, register figures / measured costs
   * - SC1
     - search control
     - ``cost_store``, one gate a pass p = 0 to 4
     - 480
     - ``capture_tag_q.valid``, level 0, pass p
     - 0.0055
     - 568 / 852
   * - SC2
     - search control
     - ``fit_a_q``; ``fit_b_q``
     - 188
     - ``extract_active``, step 3, ``!extract_b``; and ``extract_b``
     - 0.0028
     - 223 / 322
   * - SC3
     - search control
     - ``extract_cost``
     - 48
     - ``extract_active``, step not 3
     - 0.0222
     - 56 / 78
   * - SC4
     - search control
     - ``capture_q``
     - 125
     - ``tag_q[6].valid``
     - 0.0730
     - 137 / 199
   * - SC5
     - search control
     - ``tree_q``
     - 46
     - ``capture_tag_q.valid``
     - 0.0730
     - 50 / 67
   * - SC6
     - search control
     - ``best_cost_q``, ``best_row_q``, ``best_column_q``, ``done_search_q``, ``done_cost_q``,
       ``done_row_q``, ``done_column_q``
     - 47
     - ``tree_tag_q.valid``
     - 0.0730
     - 51 / 69
   * - PS1
     - pyramid store
     - ``read_data_q[b]``, one gate a bank
     - 512
     - ``read_issued_q[b]``, a new register: the bank's chip enable without its write enable,
       one cycle after the SRAM sampled them
     - 0.1287
     - 514 / 709
   * - PB1
     - pyramid builder
     - queue entry e (``queue_data_q``, ``queue_first_q``, ``queue_restart_q``, ``queue_close_q``,
       ``queue_pad_only_q``), one gate an entry
     - 204
     - ``queue_push``, ``queue_write_q`` is e
     - 0.0653
     - 226 / 310
   * - PB2
     - pyramid builder
     - level-0 entry e (``level0_pixels_q``, ``level0_column_q``, ``level0_context_q``), one gate
       an entry
     - 152
     - ``item_valid & odd_row``, ``level0_write_q`` is e
     - 0.1660
     - 149 / 178
   * - PB3
     - pyramid builder
     - level-1 entry e (``level1_word_q``, ``level1_column_q``, ``level1_context_q``), one gate
       an entry
     - 150
     - ``level1_push``, ``level1_write_q`` is e
     - 0.0245
     - 174 / 251
   * - PB4
     - pyramid builder
     - filter entry e (``filter_word_q``, ``filter_column_q``, ``filter_context_q``), one gate an
       entry
     - 150
     - ``level1_valid & level1_odd_row``, ``filter_write_q`` is e
     - 0.0663
     - 166 / 229
   * - PB5
     - pyramid builder
     - ``level2_word_q``, ``level2_column_q``, ``level2_context_q``
     - 72
     - ``level2_push``
     - 0.0122
     - 85 / 121
   * - PB6
     - pyramid builder
     - ``sum_q``, ``sum_level_q``, ``sum_column_q``, ``sum_first_q``, ``sum_context_q``,
       ``previous_left_q``
     - 104
     - ``middle_return``
     - 0.1224
     - 108 / 143
   * - PB7
     - pyramid builder
     - ``top_q``
     - 64
     - ``readback_valid & ~phase_q``
     - 0.1224
     - 66 / 87
   * - PB8
     - pyramid builder
     - ``previous_q``, ``low_half_q``, one gate a level l
     - 84
     - ``sum_valid_q``, ``sum_level_q`` is l
     - 0.0379
     - 95 / 132
   * - SF1
     - sub-pixel fit
     - ``input_info_q``, ``neighbour_cost_q``, ``neighbour_valid_q``
     - 106
     - ``accept``
     - 0.0031
     - 126 / 186
   * - SF2
     - sub-pixel fit
     - ``curve_info_q``, ``curvature_x_q``, ``curvature_y_q``, ``slope_x_q``, ``slope_y_q``,
       ``negative_x_q``, ``negative_y_q``
     - 106
     - ``input_valid_q``
     - 0.0031
     - 126 / 184
   * - SF3
     - sub-pixel fit
     - ``fraction_info_q``, ``fraction_x_q``, ``fraction_y_q``, ``confidence_q``
     - 52
     - ``curve_valid_q``
     - 0.0031
     - 61 / 88
   * - SF4
     - sub-pixel fit
     - ``result_word_q``, ``result_last_q``
     - 52
     - ``fraction_valid_q``
     - 0.0031
     - 61 / 88
   * - CR1
     - column rotator
     - write staging (``pixels_q``, ``row_q``)
     - 165
     - ``select_valid_q``
     - 0.2931
     - 135 / 166
   * - VO1
     - vector output
     - ``skid_word_q``, ``skid_last_q``
     - 52
     - ``accept``
     - 0.0000
     - 62 / 92

The 21 groups hold 2,959 registers behind 39 gates in the RTL and save an estimated 3.2 mW on the register
figures and 4.6 mW on the measured costs, against the 3.5 mW that brings the block from 29.0 to 25.5 mW.
The scan chain order below saves hold buffers on top. Release 1.1's sign-off power (run 020) is 22.20 mW
outside the SRAMs, and every unit that received gates draws less than in release 1.0
(``runs/020-power.rst``); no gate was measured on its own.

Rules for every gate:

- The gate is the ``clock_gate`` wrapper, a latch open while ``clk`` is low and an AND, with its test
  enable on ``scan_en`` like every other gate, so every gated register shifts.
- Wherever the register already loads under a condition, the ``if`` stays inside the gated process and
  the condition implies the gate's enable. The register then takes the same value in every cycle as
  before, and the gate only stops the clock in cycles where the register would hold. SC1 to SC3, SC6, PB1
  to PB8, SF1 to SF4 and VO1 are of this kind. The enable is the condition itself, except where the
  condition holds a term of this cycle's bank grant or a port: PB2 and PB4 leave out their room term and
  VO1 leaves out ``output_free``, which follows ``m_axis_vec_tready``, so those gates also open in stall
  cycles.
- An enable is a valid flag ANDed with its decode, so it is 0, never unknown, after reset.
- SC4, SC5, PS1 and CR1 load every cycle today. Gated, they keep an old value in cycles where nothing reads
  them: ``capture_q`` is read by the tree stage, whose result counts only under ``capture_tag_q.valid``,
  which follows ``tag_q[6].valid``, and by the cost store, which loads only under the same flag; ``tree_q`` counts only under ``tree_tag_q.valid``, which follows
  ``capture_tag_q.valid``; a bank's read register is selected by the rotator and by the builder's readback only in
  the cycle after that bank was read, and where the rotator takes bytes of an unread bank at a clamped
  edge, those bytes are replaced by edge pixels, which always come from a bank that was read; the rotator's write staging register is written to a file only under ``window_valid_q`` or
  ``tile_valid_q``, which follow ``select_valid_q``.
- No gated register has a reset, and no register that must change during reset is gated. Valid and
  handshake flags, counters and state stay on the free clock, ``extract_valid`` and ``done_valid_q``
  among them.
- The port registers (pixel input, vector output and its last flag) are not gated, so their clock arrival
  and the port budgets stay as they are. The ``cfg_clk`` side has no new gate: its 67 registers at 100 MHz
  draw about 23 uW in all. The ``clk`` side of the configuration capture is not gated either. It stays a
  plain enabled register, the qualified load of the start crossing, and would save under 60 uW.
- An enable is timed to the gate's clock pin, which the tree reaches about 100 ps before the registers.
  The enables of SC4 to SC6, PS1, SF2 to SF4 and CR1 are register outputs; the others are a few gates
  from registers.
- Each gate is cloned for every group of about 40 of its registers before the tree is built, like the
  existing gates.

Scan chain order
~~~~~~~~~~~~~~~~

In release 1.0 the chains follow placement only, so neighbours on a chain often hang on different clock
leaves, and their skew exceeds the short shift path: 7,471 of the 8,350 hold buffers sit on scan inputs.
From 1.1 on, each chain is ordered again once the tree is built. The ``clk`` flops of all chains are grouped by the
leaf net that clocks them (a leaf buffer's net or a gate clone's net), the groups are taken along a
serpentine of 16 horizontal bands at their mean position, and each group is walked from the flop nearest
the one before. The order is then cut again into the stitched lengths, so the 16 chains, the ports and
their lengths stay as stitched. Chain 15 is ordered in two parts, its ``cfg_clk`` flops among themselves
ahead of the lockup latch and its ``clk`` flops after it, so it changes clock only at the latch. A synchronizer's first stage stays directly ahead of its second stage, so no chain ends on
it. The order is written with the chain table, and ``scan-shift`` shifts every chain of the final netlist
in that order. The target is at most 1,500 hold buffers on scan inputs and hold buffers at most 2.5% of the
cell area.

The first and the last flop of each ``clk`` run are port registers: ``scan_in`` feeds the first and the
last feeds ``scan_out`` through its buffer, and the specification holds every register on a port path
within 5% of the period (47.05 ps) of the mean ``clk`` arrival at every corner. From 1.3 on, the order
therefore estimates each ``clk`` register's clock arrival on the built tree from placement parasitics,
late at SS and early at FF, and a run whose first or last flop lies more than 10 ps from the mean at
either corner takes, from its first (last) 64 units, the nearest one within 10 ps and moves it to that
end. The chain keeps its flops and length and gains one or two leaf changes. In release 1.3's first
release run (run 027) chain 10 began on a pyramid store read-data register on a late leaf, 47.2 ps from
the mean at FF.

SRAM check margin
~~~~~~~~~~~~~~~~~

The SRAM model has a typical view only. The constraints derate its delays by 10% (early 0.90, late 1.10),
and from 1.1 on its setup and hold check times as well, in both modes: a setup or hold time of the SRAM is
taken 10% larger at every corner.

Spare cells
-----------

The block carries spare cells, so that a later functional fix can be made on the final database with
cells that are already placed, by changing wires and not the placement of the logic. They stand in
islands over the standard-cell rows, and every point of the rows must lie within 20 um (Manhattan) of an
island.

Islands
~~~~~~~

The 39 islands stand on a diamond lattice. Its rows are 18 um apart, the islands of a row 36 um apart,
and alternate rows shifted by 18 um, and a point that falls outside the rows is moved onto their edge.
Every point of the rows is then within 18 um of a lattice point, and the other 2 um of the limit allow
for the snap of an island to the rows, the sites and the tap cells. An island fills two rows over about
4.9 um and holds 21 cells, all LVT. Distance is measured to the nearest edge of an island's bounding box.
An island on the row edge has its centre half an island inside it, so at the west end of the odd lattice
rows a point can lie just over 20 um from the nearest island centre, while the island's edge is within
18 um.

The islands are created in the placement stage, after electrical repair and before legalization, with
fixed placement, so that the logic is legalized around them. The Dargaville-ME integration notes give
their names and locations (Spare cells).

Contents
~~~~~~~~

The contents follow the cells by function of release 1.2.1's patch, 1,252 cells. The kit (ASAP7 7.5-track)
has no multiplexer cell, and an ``AO22`` with an inverter makes a 2:1 multiplexer.

========================= ================================== ============ ========================
Function                  Cells of an island                 Count        Cells of release 1.2.1's
                                                                          patch
========================= ================================== ============ ========================
AND-OR and OR-AND         ``AO21x1``, ``OA21x2``, ``AO22x1`` 3            410
NAND and AND              ``NAND2x1``, ``NAND3x1``,          3            220
                          ``AND2x2``
Buffers and inverters     ``BUFx2``, two ``INVx1``           3            208
NOR and OR                ``NOR2x1``, ``OR2x2``              2            115
AOI and OAI               ``AOI21x1``, ``OAI21x1``,          3            112
                          ``AOI22x1``
XOR and XNOR              ``XOR2x1``, ``XNOR2x1``            2            89
Majority                  ``MAJx2``                          1            74
Registers                 two ``DFFHQNx1``                   2            24
Ties                      ``TIELOx1``, ``TIEHIx1``           2
All                                                          21           1,252
========================= ================================== ============ ========================

Each island has a low and a high tie net, driven by its own tie cells. The inputs of the inverters and
the buffer are on the high tie net, and every other input, the registers' D and CLK included, is on the
low tie net, so that each tie cell has loads that a fix can take over. The outputs are left open. Every
spare but the registers, and both tie nets, are marked dont_touch, so no repair changes them. A register
marked so would stop the clock tree builder, and the spare registers are no sinks of the tree, because
their clock is tied. They are plain ``DFFHQNx1`` flops with no scan twin and stay outside the scan chains.

A fix that uses a spare register takes its CLK pin off the low tie net and joins it to the leaf clock net
of the nearest register in the same clock domain and under the same clock gate, as release 1.2.1 clocked
its 24 new registers, and drives its D from the fix's logic. The tree is not rebuilt, so the fix times the
register at that leaf's arrival. The register stays outside the scan chains, and the fix must state so.

Area and cell count
~~~~~~~~~~~~~~~~~~~

The 819 spare cells take 98.37 um2, 0.94% of the 10,415.0 um2 of standard cells without them, on the
final database of development run 026. The spares are left out of the cell count that the size estimate
of 52,000 placed cells is judged against. That database has 60,842 standard cells without them and
61,661 with them, fill, decap, tap and endcap cells left out of both. On release 1.3's database (runs 028 and 029) the spares
are 0.94% of 10,416.1 um2, with 60,861 standard cells without them and 61,680 with them, and on release
1.3.2's (run 032) 0.95% of 10,396.2 um2, with 60,437 and 61,256.

``make spare-report`` lists the islands, the largest distance from any point of the logic to its nearest
island and the spare cells by function, checks the ties, the open outputs and the dont_touch marks, and
fails on a database without spares.

Implementation flow
-------------------

Synthesis runs in OpenROAD-flow-scripts. Every later stage is a Tcl script of the project for OpenROAD
that reads the database of the stage before it and writes its own: floorplan, power grid, scan swap,
global placement, placement, scan stitching, clock tree, shift, global route, detailed route, ECO and
final. Timing is repaired at the slow and the fast corner together in every stage from the clock tree on.

The global placement stage places the pins from the pin table (Pins) and inserts the ``scan_en`` port
buffer before global placement (Scan enable port buffer). The placement stage repairs tie fanout and
electrical rules, creates the spare islands with fixed placement (Spare cells), and then legalizes the
logic around them. The clock tree stage clones the clock gates, builds the tree, gives each SRAM its own
leaf, upsizes the leaf buffers against the slew at SS (Clock slew at SS), orders the chains by clock leaf,
marks the synchronizers' first-stage nets dont_touch (Synchronizer first stages) and balances the gated
trees (Clock tree). It then reads the constraints again and repairs timing.

The functional constraints hold ``scan_en`` at 0, so the shift stage reads the shift constraints, splits
the ``scan_en`` port buffer's loads in four (Scan enable port buffer), buffers the tree against its budget
and mends hold between ``clk`` and ``cfg_clk``, which one tester clock drives in that mode. Its slew margin of 30% covers the amount by which the routed slew
exceeds repair's own estimate.

Global routing estimates the wires with resistance and capacitance per um of each layer fitted to an
extraction of an earlier routed database of this design. The platform's values put the worst endpoint
about 30 ps early, mostly on nets of 50 to 200 um whose coupling the estimate lacks. Repair there keeps
20 ps of setup margin and 10 ps of hold margin, and aims 30% under the slew limit.

Detailed routing ends with a check pass that judges every wire as it stands, because the router does not
check the patches of its own last pass again. Violations found there are routed again, and the stage
fails if any remain after three checks. A check or a repair that stops on a pin without access point
(DRT-1231) judged or routed nothing, so the repair runs again with that pin's net taken up too, up to
three times for each check.

The ECO stage is one round on the routed database and its extracted parasitics: functional repair, then
the ``scan_en`` tree and hold in the shift mode, then a detailed route of the nets of every new or
changed cell and of the signal nets within 0.3 um of them. The shift session finds the ``scan_en`` port
buffer by its connection and adds none. The final stage fills the rows, and the GDS is streamed from its
DEF.

Release 1.2 ECO
---------------

Releases 1.2 and 1.2.1 delivered the tie rule of Costs as an ECO on release 1.1's final database. The
rule was a patch to a copy of the RTL, the model and the bench, a script applied the changed logic to
that database, and the ECO had a sign-off configuration of its own. Their records are the Dargaville-ME
release notes and runs 021 to 024, and the specification at tag ``v1.2.1``, where the ECO still builds,
derives its estimate and goals. Release 1.3 builds the rule from its RTL and applies no patch. The
scripts of that ECO are kept for a later functional ECO but are not run on release 1.3:
``flow/eco_cones.py`` finds the patch from two synthesized netlists endpoint by endpoint,
``flow/centre_ties.tcl`` applies such a patch to a final database, places it and clocks and chains its
new registers, ``flow/centre_ties_repair.tcl`` finishes the repair on the routed extraction, and
``scripts/frozen_except.py`` lists the cells that an ECO removed or moved. The ECO stage of the normal
flow (Implementation flow) is a different round and runs in every build.
