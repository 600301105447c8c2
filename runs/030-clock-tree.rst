Run 030: the clock tree of the speed grade
==========================================

Release 1.3 met 941 ps with +29.4 ps at SS, but its worst setup paths launched 112 to 130 ps after their
capture clocks. At 842 ps that margin is gone, so the tree was taken apart first. This record holds the
diagnosis, read on release 1.3's final database and extraction (run 029) with ``make clock-report`` and
OpenSTA at SS, and the tree that replaced it, judged at the clock tree stage and at global route before
detailed routing.

Diagnosis of release 1.3's tree
-------------------------------

The builder makes two trees from the ``clk`` pin's net. The 277 clock gate copies are the sinks of one
(``clkbuf_0_clk`` and below), and the 1,643 ungated registers, in 64 leaf clusters, the sinks of the other
(``clkbuf_0_clk_regs`` and below). Both are H-trees of three levels. The register tree starts behind three
``BUFx24`` delay buffers (``delaybuf_17_clk`` to ``delaybuf_19_clk``), which balance it against the gates and
the gated trees under them. The SRAM clock buffers are added after the tree, each on the input net of the
leaf buffer nearest its bank.

The late launches come from the register tree's third level. The builder leaves each branch buffer on its
H-tree point and shares the leaf clusters out between the branches by count, not by distance. Their nets
span 50 to 135 um. The worst, ``clkbuf_3_4_0_clk_regs`` (a ``BUFx16f`` at x = 129 um), drives nine leaf
buffers from x = 54 to 141 um and three SRAM clock buffers through 230 um of wire (31 um on M3, 86 on M4,
60 on M5 and 52 on M6)::

    clkbuf_leaf_9_clk_regs/A   arrival 337.1 ps   slew 184.1 ps
    clkbuf_leaf_9_clk_regs/Y   arrival 408.4 ps   slew  52.6 ps
    clkbuf_3_4_0_clk_regs/A    arrival 243.9 ps   slew  27.5 ps
    clkbuf_leaf_52_clk_regs/A  arrival 327.9 ps   slew 160.1 ps

The far leaves (``clkbuf_leaf_9``, ``10``, ``11``, ``50`` to ``52``) clock the window file's select registers
of read port 1, the column rotator's select and edge registers and the pyramid store's readback registers.
Those are the launch registers of the worst paths. Their capture registers are the lane operand registers,
behind the lane clock gates, and the rotator's write registers on nearer leaves, which the clock reaches
near the mean of 340 ps. The same nets are the level-3 net of 166 ps that run 027 recorded, and the cause
of bank 3's SRAM clock 55 ps after the register mean.

The builder did not see this, because it sized and balanced the tree on M5's resistance with placement
estimates. The router laid 80% of the tree's 47.6 mm of wire on M3 and M4, whose mix is 40% more
resistive, and the long branch nets took the difference. At global route the estimate already shows it:
the worst path of release 1.3's global route stage launched from ``clkbuf_leaf_9_clk_regs`` 136 ps after
its branch buffer.

The ``clk`` pin's net ran 45.5 um on M5 from the pin to ``clkbuf_0_clk`` and 11.0 um to the first delay
buffer, with the outside ``BUFx2`` as its only driver, so both roots saw 103 ps of transition at SS.

Release 1.3's tree as ``make clock-report`` measures it on run 029's database and extraction (launch
against capture taken late against early, as that report first did):

========================================== =============== =============== ===============
Figure                                     SS              TT              FF
========================================== =============== =============== ===============
Tree pins over 60 ps of transition         52 of 17,301    44              40
Worst tree pin                             184.0 ps        181.0 ps        183.6 ps
Registers' clock latency, mean             339.7 ps        248.7 ps        198.3 ps
Registers' clock latency, range            311.6 to 414.5  226.9 to 320.0  180.2 to 267.4
Register skew                              102.9 ps        93.1 ps         87.1 ps
Worst offset from the register mean        +55.3 ps        +51.7 ps        +49.3 ps
========================================== =============== =============== ===============

The worst offset is bank 3's SRAM clock, whose buffer hangs on the long branch net. The pin's net reached
the gate tree's root 45.5 um away. At SS, 700 of the 871 register pairs among the 1,000 worst setup paths
launched more than 50 ps after their capture clock, the worst by 136.0 ps (a select register of read port
1 into a lane operand register of lane 2), and the rotator's by 131.9 ps.

The tree of release 1.4
-----------------------

The clock tree stage (``flow/cts.tcl``) changes in five places, each aimed at one of the causes above.

- A ``BUFx24`` (``clock_entry_buffer``) stands in the top row under the ``clk`` pin and drives the whole
  tree, so the pin's net is a few microns long and the roots see the buffer's edge.
- The builder estimates clock wire at 25.7 ohm and 0.185 fF a micron, the mix of M3 and M4 that the
  router used, and groups the clock gates four at a time within 20 um (within 84 um by default).
- Each buffer that drives leaf buffers or SRAM clock buffers moves to the centre of its loads' bounding
  box once the tree is built (16 of them, by 14 to 35 um), which halves the longest branch leg.
- Each clock gate moves onto the place of its gated tree's root buffer. The builder puts that root at the
  centre of the sinks' region, and in the first build of the speed grade 60 gates stood up to 20 um from
  their roots, whose inputs then saw 104 ps of transition at SS behind the ``ICGx1``.
- From the end of the stage the clock gates and the tree's cells are held in place (``FIRM``), so that
  the legalization after each repair moves other cells.

The first three were tried on release 1.3's own placed database at 842 ps, through global route, against
the same database with release 1.3's tree. The worst setup slack is the global route stage's estimate after
its repair, and the launch figure counts register pairs among the 1,000 worst setup paths, both arrivals
late.

=============================================== ================= ================= =================
Global route of release 1.3's placement, 842 ps Release 1.3 tree  Entry buffer, RC  And branch centring
=============================================== ================= ================= =================
Worst setup, ``clk`` group                      +1.3 ps           +6.5 ps           +18.4 ps
Worst setup, ``window_read``                    +22.1 ps          +26.4 ps          +35.6 ps
Register arrival at SS, latest                  442.0 ps          446.7 ps          406.2 ps
Launch over 50 ps after capture                 not counted       not counted       31, worst 64.2 ps
Register clock pins over 60 ps                  16                16                0
=============================================== ================= ================= =================

Static drop of release 1.3
--------------------------

Release 1.3's static drop on ``VDD`` rose from 1.20% (release 1.2.1) to 1.68% under a grid that both
final databases hold shape for shape. In both the worst point lies on the ``VDD`` rail of the first row
above the SRAM band (y 46.17 um). The core's M5 straps over the SRAMs stopped at the SRAM grid's 2 um halo,
just above that rail, so the rail had via stacks only in the four channels and ran 43.2 um without one over
each SRAM pair. Release 1.3 placed bank 2's SRAM clock buffer (a ``BUFx8`` drawing 18.2 uW) on that rail,
13.3 um from the nearest stack, beside bank 2's address registers. Release 1.2.1's clock buffers on that
row stood within 3 um of a stack.

The SRAM grid's top halo is now 1.9 um, so that the 29 straps over the SRAM pairs reach the rail with a
stack each; nothing else in the grid changes. The sign-off's drop analysis, rerun by hand on release
1.3's database with those stacks added, gave 0.98% (6.87 mV, at bank 7's SRAM supply pins), and 0.98%
again with 28.5 mW outside the SRAMs, where the unmended grid gave 2.08%. DRC and routing of the new
stacks were not checked in that analysis; the builds below carry them.

Builds of the speed grade
-------------------------

Each build ran the whole flow at 842 ps in the development build folder, from synthesis with the kept
vector registers and the mended grid. The first build (commit 4fcf571) had the entry buffer, the clock
wire estimate, the gate clustering and the branch centring. Its final database met the grade's timing in
``signoff run signoff/dargaville_me_1188.toml --only timing``, but ``make clock-report`` found 60 clock
gates up to 20 um from their roots. The second (commit 60bf893) held the clock cells in place and stopped
in the clock tree stage, because a leaf buffer upsized after the last legalization overlapped a tap cell
once it was held (DPL-0033); the stage now legalizes before it holds them. The third (commit 44c4436)
also moves every gate beside its root.

=========================================== ===================== =====================
Figure, SS unless named                     First build, 4fcf571  Third build, 44c4436
=========================================== ===================== =====================
Clock tree stage, setup and hold (estimate) 0.0 ps, +4.2 ps       0.0 ps, +4.2 ps
Global route, setup and hold (estimate)     0.0 ps, +9.9 ps       0.0 ps, +10.0 ps
Global route, ``clk`` and ``window_read``   +20.1 ps, +50.7 ps    +18.9 ps, +47.4 ps
Detailed route, setup and hold (extracted)  +15.0 ps, -2.3 ps     +9.6 ps, +0.0 ps
ECO round, setup and hold (extracted)       +25.1 ps, +5.0 ps     +25.6 ps, +5.1 ps
Tree pins over 60 ps                        61, worst 104.5 ps    3, worst 69.4 ps
Register pairs launching over 50 ps late    23, worst 66.6 ps     38, worst 62.6 ps
Sinks over 25 ps from the register mean     55 of 286             68 of 286
Gated registers, earliest to latest         341.5 to 431.7 ps     324.5 to 424.9 ps
Ungated registers, earliest to latest       374.4 to 415.7 ps     372.7 to 415.7 ps
=========================================== ===================== =====================

The first build's grade sign-off timing, on its own extraction: setup +25.1 ps at SS, +140.8 ps at TT and
+205.3 ps at FF; hold +18.6, +12.2 and +5.0 ps; shift setup +385.2 ps; clock latency 358.2 ps and skew
84.3 ps at TT, ``clk`` port registers within 42.7 ps of the mean, clock slew 44.5 ps.

Router checker markers
----------------------

``make route-markers`` (``scripts/route_markers.tcl``) runs the router's own checker (``drt::check_drc``)
on a routed database with the flow's routing layers, twice in one session: on the database's gcell grid,
and again with the grid moved by half of the checker's tile, in the session only. A marker that both
passes report stays, and the check fails on a marker that stays or on one that it cannot read
(``FAULT=unparsed`` cuts one marker's box line short, and the check then failed with ``marker 279 not
read`` and a count that no longer matched the database's).

=========================== ====================== ====================== ======================
Rule (checker's name)       Run 025, pass B route  Run 029, final route   Third build, final
=========================== ====================== ====================== ======================
Corner Spacing              45                     38                     40
Lef58EolKeepOut             218                    169                    184
Lef58SpacingEndOfLine       30                     23                     20
Metal Spacing               47                     39                     43
Min Width                   6                      9                      8
All, and those that stay    346, 2 stay            278, 0 stay            295, 0 stay
=========================== ====================== ====================== ======================

The checker works in tiles of 7 by 7 gcells (3.99 um) and loads the design up to 2.0 um beyond each
tile. A via whose enclosure reaches into that margin is loaded, but the wire that joins it to the next via
is not, and the tile then sees gaps, line ends, short pieces and corners that the layout does not have.
Every marker of run 029's final route lies within 60 nm of such a margin edge. With the gcell grid set to
0.60 um and to 0.51 um the checker reported 265 and 449 markers on that route, each set on its own margin
edges, and none of the 278 under all three grids. ``net4120`` is a typical case: its M3 runs unbroken
from y 73.089 to 74.601 um, and the checker reports five markers in the 14 nm between two of its own via
enclosures.

Read against run 029's GDS around each marker, no two shapes are closer than the layer's spacing and no
metal is narrower than its width, every Metal Spacing and end-of-line box lies inside its one net's metal,
and at every Corner Spacing marker the two nets run side by side at the minimum spacing. No marker names a
supply net, a cell pin or an obstruction. The kit's KLayout deck, run on a 4 by 4 um window around each
marker, flagged no M2 or M3 rule within 50 nm of one, and near 20 of the M4 and M5 markers only M4.S.5 and
V5.M6.AUX.2, which sign-off counts among the stock classes. Each class is therefore not a real violation,
by the technology LEF's rules: Metal Spacing (``SPACING 0.018`` on M2 and M3, ``0.024`` on M4; deck M2.S.1
to M4.S.1), Lef58SpacingEndOfLine (M2 ``SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031``, M4 and
M5 ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04``), Lef58EolKeepOut (M2 and M3 ``EOLKEEPOUT
0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``), Corner Spacing (``CORNERSPACING CONVEXCORNER WIDTH 0.0
SPACING 0.02`` on M2 and M3; the facing shapes run in parallel, so no corner is involved) and Min Width
(``WIDTH 0.018`` on M3, ``0.024`` on M4). The two markers that stayed on run 025's pass B route were
``net4491``'s M4 line end inside the keep-out of a ``VSS`` via landing, the pair that that run's route check
found and that its repair cleared in run 026; that class is real and the route check already catches it.
The third build's two M1 Metal Spacing markers move with the tiles like the rest; they were not read
against the GDS.

Sign-off of the third build
---------------------------

``make views-commit`` and one ``make signoff SIGNOFF_JOBS=7`` ran on the third build's databases, with
the views of that build copied into ``views/`` for the run only (they are not committed, because the tree
will change again). Both configurations failed only ``record``: ``runs/signoff.csv`` still holds release
1.3's figures, whose setup slack moved from +29.4 ps to +124.6 ps at 941 ps, and has no row of the grade
yet. Every other check passed in both, and every own check but ``clock-report`` passed.
======================================== =========================== ==========================
Figure                                   ``dargaville_me``           ``dargaville_me_1188``
======================================== =========================== ==========================
``clk`` period                           941 ps                      842 ps
Setup, func, SS / TT / FF                +124.6 / +244.3 / +301.6 ps +25.6 / +145.3 / +202.6 ps
Hold, func and shift, SS / TT / FF       +23.5 / +13.7 / +5.1 ps     +23.5 / +13.7 / +5.1 ps
Shift setup at SS                        +491.1 ps                   +392.1 ps
``clk`` port registers from the mean, SS 33.6 ps (at most 47.05)     33.6 ps (at most 42.1)
Power outside the SRAMs, workload        22.43 mW (goal 25.5)        25.00 mW (goal 28.5)
Clock tree power (the command's figure)  8.07 mW                     9.01 mW
Static drop, ``VDD`` / ``VSS``           0.98% / 0.94%               1.04% / 0.99%
======================================== =========================== ==========================

Both runs: 0 router violations, 0 DRC markers, LVS passed, 62,143 placed cells (61,324 without the
spares), 10,598.3 um2, SLVT 9.4% of cells, hold buffers 1.39% of the cell area (2,021), bench, gate-level
runs, coverage and mutants as in release 1.3, and the RTL comparison with 100 of 100 outputs and 13,094 of
13,098 registers proved (the four predictor registers below). The grade's workload ran at 842 ps (``[power]
workload``) and gave 274 cycles a tile, 1.11 Gpx/s. Release 1.3's clock power was 8.01 mW at 941 ps.

The tree before and after, from ``make clock-report`` on run 029's and the third build's final databases:

=============================================== ======================= =======================
Figure                                          Release 1.3 (run 029)   Third build
=============================================== ======================= =======================
Buffers from the pin, ungated / gated / gates   8 / 6 to 7 / 4 to 5     11 / 7 to 10 / 5 to 8
Clock buffers (BUFx24, BUFx16f, BUFx12f, BUFx8) 1,410, 20, 8, 132       1,427, 20, 5, 141
Dummy loads                                     802                     814
Register latency, SS: mean, range               339.7, 311.6 to 414.5   379.2, 324.5 to 424.9
Register latency, TT: mean, range               248.7, 226.9 to 320.0   282.7, 242.1 to 318.1
Register latency, FF: mean, range               198.3, 180.2 to 267.4   228.8, 195.7 to 260.8
Register skew, SS / TT / FF                     102.9 / 93.1 / 87.1     100.4 / 76.0 / 65.1
Ungated registers, SS                           311.6 to 414.5          372.7 to 415.7
Gated registers, SS                             318.9 to 364.2          324.5 to 424.9
First buffer from the ``clk`` pin               11.0 um, root 45.5 um   2.8 um
Tree pins over 60 ps, SS / TT                   52 / 44                 3 / 1 (worst 69.4 ps)
Register pairs launching over 50 ps late, SS    700, late vs early      38, worst 62.6 ps
Sinks over 25 ps from the register mean, SS     8 SRAMs' worst +55.3    68 of 286, -51.4 to +43.1
Hold buffers: SRAM inputs, registers, scan      457, 1,180, 623         320, 1,008, 693
=============================================== ======================= =======================

What is left
------------

``make clock-report`` fails on three of its four limits at the third build, and the release waits for a
tree that meets them.

- Three pins exceed 60 ps at SS (one at TT), all inputs of branch buffers of the register tree. Moving a
  branch buffer to its loads lengthens the net that feeds it, and ``clkbuf_3_0_0_clk_trunk_regs`` now sits
  at the far end of its level-2 net (69.4 ps).
- The ungated registers now arrive within 43 ps of each other, but 22 ps later than the mean of the gated
  ones, and the gated trees spread over 100 ps at SS where release 1.3's spread over 45 ps. The latest
  launch pairs are the window file's select registers into lane operand registers (62.6 ps), and the
  worst offsets are the tile file's third gate copies (-51.4 ps, early) and the window file's second
  copies (+30 to +40 ps, late). The gated trees were wider from the first build on, which also moved the
  gate tree's branch buffers and grouped the gates within 20 um; which of the two widened them was not
  separated. The move of each gate onto its root then sped up the tile file's third copies, whose roots
  had stood up to 20 um away.
- A fourth tree, built on the third build's placement with branch centring on the register tree only and
  the builder's own grouping of the gates, gave at global route (the stage's estimate) +19.7 ps on the
  ``clk`` group and +56.2 ps on ``window_read``, 8 register pairs launching over 50 ps late (worst 55.4),
  no register clock pin over 60 ps, and clock gate offsets from the register mean of -55.8 to +26.2 ps
  (21 of 277 over 25). Routed and checked (detailed route and route check, no ECO round) and read by
  ``make clock-report``'s script on that extraction, it met the launch limit at SS (0 of 888 pairs over
  50 ps, worst 49.5 ps) and the pin's distance, but still had 3 tree pins over 60 ps at SS (66.3 ps, the
  same branch buffer input) and 1 at TT (60.6 ps), and 20 of 286 sinks more than 25 ps from the register
  mean at SS (worst -53.7 ps, bank 0's read gate; 8 at TT, 5 at FF). Its register skew was 86.5, 66.2 and
  57.8 ps at SS, TT and FF. This tree is the next step; it ran in a scratch folder from copies of the
  stage scripts and is not in the flow.

The grade itself closed on the third build: every check of both configurations but ``record`` passed at
842 ps and at 941 ps. The record of the clean release run, ``--record`` and ``--release`` in both
configurations and the views of the release are still to come.

Not checked here: the third build's two M1 markers of the router's checker against the GDS, and the
integration notes' view figures, which are release 1.3's until the release's views are committed.

``.ci/run`` on a fresh clone of commit 29349be with an empty HOME and four threads passed in 48 min 40 s,
beside the third build's sign-off on the same machine: the source sign-off, the flow through global
placement with its floorplan and constraint checks, ``signoff run --early`` in both configurations,
``gate-scramble`` and ``line-mutants``.
