Run 008: routing layers kept for pin access, third routing run
===============================================================

RTL of commit 510d27b, placement and clock tree of run 007 (flow of commit 899d8ee), global and
detailed routing of commit f33b033. Global routing at eight threads, detailed routing at twelve.

Global routing
--------------

Run 007 left 47,690 violations after the first detailed pass, four fifths of them on M2 and M3, the
layers on which every cell pin is reached. Global routing now reserves 55% of M2, 40% of M3 and 15% of
M4 to M7 (run 007: 25% on every layer), which moves the long wires up and leaves the lower layers to pin
access. It was rerun on the run 007 database after hold repair in the shift mode.

======================================= ============ ============
Figure                                  Run 007      Run 008
======================================= ============ ============
M2 demand (global-route tracks)         253,836      163,798
M3 demand                               444,696      363,014
M4 to M7 demand                         724,879      910,201
Overflow                                0            0
Wire length                             952,552 um   968,671 um
Setup slack before repair               -63.3 ps     -66.2 ps
Setup slack after repair                +5.4 ps      +5.4 ps
Hold slack after repair                 -13.6 ps     -4.7 ps
======================================= ============ ============

Detailed routing
----------------

The first pass left 27% fewer violations, and every later pass was shorter:

========= ========== =========== ==========
Iteration Run 008    Elapsed     Run 007
========= ========== =========== ==========
0         34,704     22 min      47,690
1         7,772      34 min      13,343
2         7,073      33 min      12,041
3         1,416      23 min      3,989
4         616        16 min      2,594
5         358        13 min      not run
6         147        13 min      not run
7         98         13 min      not run
========= ========== =========== ==========

The M1 spacing markers that run 007 carried came from one cell. Of the 422 M1 markers after iteration
1, 415 lay inside OAI22x1 cells (4,546 in the design), where the router reaches A2 or B2 with a via on
the track between the 52 nm gap of the A1/A2 and B1/B2 stubs. The router moved them to other access
points over the iterations, from 598 after iteration 0 to 64 after iteration 3 and 2 after iteration 7.

All 98 markers after iteration 7 lie in four spots around (67, 82), (94, 80), (116, 74) and (142, 72) um,
and almost all of them involve the gated row clocks of the window and tile files. The 16 tile-file row
clock gates stand together at x 90 to 97 um, y 78 to 80 um, and the 20 window-file row clock gates at
x 103 to 108 um, y 72 to 77 um, where the tree builder put each at the root of its tree. The rows of a
file have the same register region, so their trees share one shape and their upper levels stack up at
a few points, and the tree's double-spacing rule holds on the root and the first two levels of every
tree. Run 009 shows that moving the gates before the tree does not change this. The lane clock gates
are spread and carry no marker::

    Metal Spacing net:clknet_1_0_0_u_window_file.g_row\[6\].row_clock net:clknet_1_0_0_u_window_fi ... M2
    Short net:clknet_1_0_0_u_window_file.g_row\[3\].row_clock net:clknet_1_0_0_u_tile_file ... M2
    Metal Spacing net:clknet_1_1_0_u_window_file.g_row\[10\].row_clock net:net6746 142.0740 73.3390 M3

Iteration 8 then worked on one region with a single thread.
It was stopped after 50 minutes at 20% with 90 markers, because it could not end within the session,
so the run wrote no routed database. The ECO, final, GDS and sign-off stages did not run. The tree is
now built without the double-spacing rule (run 010).
