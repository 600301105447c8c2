Run 009: clock gates moved to their registers before the tree
=============================================================

RTL of commit 510d27b and flow of commit c3f1778, rebuilt from placement through global routing at three
threads, once as committed and once with one more placement step. Run 008 ended with its last markers on
the level-0 and level-1 nets of the window-file and tile-file row clock trees. The step moved every clock
gate, after detailed placement, to the centroid of the registers that it drives and legalized again. It
was not kept, because the clock tree stage puts every gate back where it was.

Placement
---------

Global placement leaves each gate beside its enable logic in the north-west of the core, 50 to 100 um from
its registers, because a gate anywhere inside the box of its registers adds no wire length. The step moved
the tile-file gates by 94 to 100 um, the window-file gates by 79 to 91 um and the lane gates by 50 to
71 um. Legalization then moved 63 um of cells in all, at most 2.3 um each::

    place: u_tile_file.g_row\[0\].u_clock_gate.u_icg, 128 registers, from (29.48, 115.56) to (121.45, 75.87), 100.2 um
    place: u_window_file.g_row\[7\].u_clock_gate.u_icg, 160 registers, from (21.28, 117.45) to (104.27, 79.38), 91.3 um

The registers of one file row are not placed as a row. Each row has registers across nearly the whole
core width, half of them between about x 73 and 183 um for a tile-file row and between about 37 and
166 um for a window-file row. It is the registers of one pixel bit that stay together across the rows,
for example bits 124 to 127 of every window-file row within x 32 to 40 um, y 100 to 109 um. All 16
tile-file centroids lie within 1 um of (121, 75) and all 20 window-file centroids within 2 um of
(103, 79), so the step gathered each file's gates into one cluster of 3 by 3 um and 4 by 5 um.

Clock tree
----------

``clock_tree_synthesis`` moves every clock gate to the root of its own tree, near the centre of its
registers, and logs nothing about it. With and without the step, 41 of the 42 gates ended on the same
site and the last 0.4 um from it. The tile-file gates sit at x 120.2 to 123.1 um, y 82.9 to 84.8 um, and
the window-file gates at x 99.4 to 102.5 um, y 81.3 to 89.4 um.

All rows of a file have the same register region, so their trees have the same shape. The level-0
buffers of the 16 tile-file trees lie at x 120 to 125 um, y 80 to 90 um, and their level-1 buffers near
(87, 83) and (150, 75). The window-file trees have theirs at x 95 to 105 um, y 80 to 90 um, and near
(65, 84) and (135, 82). The root, level-0 and level-1 nets of every tree, 166 nets in all, carry the
tree's double-spacing rule. Gate placement before the tree therefore cannot move these spots.
Whether run 008's four marker spots are these points of its own placement was not checked.

Figures
-------

================================== =================== ===================
Figure                             Without the step    With the step
================================== =================== ===================
Tile-file gates after placement    x 28.8 to 35.4,     x 119.7 to 123.0,
                                   y 113.1 to 119.1    y 73.7 to 76.7
Window-file gates after placement  x 21.3 to 32.5,     x 101.4 to 105.2,
                                   y 114.5 to 118.8    y 77.2 to 81.8
Gates after the tree               as listed above     41 of 42 on the same site
Mean sink wire, tile / window tree 94.9 / 95.3 um      94.9 / 95.3 um
clk skew after tree repair         254.0 ps            254.3 ps
clk skew at global route           269.0 ps            266.3 ps
Hold buffers, tree / shift / route 4,122 / 2,258 / 3   4,122 / 2,262 / 418
Hold cells in the database         7,680, 559.9 um2    7,616, 555.2 um2
Setup slack after tree repair      -4.9 ps             -2.3 ps
Setup slack after route repair     +5.0 ps             -1.6 ps
Hold slack after route repair      -0.1 ps             +4.3 ps
Global-route usage, M2 / M3        53.96 / 61.36%      53.83 / 61.55%
Global-route usage, total          43.47%, overflow 0  43.47%, overflow 0
Global-route wire length           980,490 um          980,223 um
================================== =================== ===================

The skew is the setup skew of ``report_clock_skew``, between a register at about 371 ps (387 to 391 ps
at global route) and a clock gate's clock pin at about 145 ps. The slack differences most likely come
from the step's displaced neighbours, which every later stage carries along. With the step, setup misses
by 1.6 ps from ``scan_en`` to the SE pin of ``g_lane[4].u_sad_lane.u_clock_gate.u_icg`` and by 0.9 ps
from ``scan_en`` to ``u_config_crossing.u_sync_start_ack.stage1_q``.

Local demand was counted from the global-route guides as the number of net, layer and 0.57 um routing
cell triples on M2 to M7 in a 10 by 10 um box:

=================================== ============= ============= ============ ============
Box centre (um)                     All nets,     All nets,     Clock nets,  Clock nets,
                                    without       with          without      with
=================================== ============= ============= ============ ============
(67, 82)                            13,738        13,787        1,652        1,686
(94, 80)                            13,262        13,181        1,381        1,354
(116, 74)                           12,453        12,441        1,316        1,326
(142, 72)                           14,021        13,978        1,868        1,896
(29, 117), gates after placement    9,376         9,355         464          464
(122, 84), tile-file gates          13,321        13,258        1,208        1,202
(101, 85), window-file gates        13,104        13,029        1,465        1,493
=================================== ============= ============= ============ ============

Detailed routing was not run on either database, so the step's effect on markers was not measured. With
the gates and trees in the same places none is expected.
