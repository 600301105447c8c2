Dargaville-ME release notes
===========================

Dargaville-ME is released as one flat ASAP7 block with its hand-off views: GDS, abstract LEF, a maximum
and a minimum Liberty model at SS and at FF, the final netlist, SPEF and the SDC of both modes. A release
is one commit whose database ``make signoff`` rebuilds from a clean checkout and signs off. The newest
release comes first.

After release 1.3.2
-------------------

The tests gained one bench, and release 1.3.2's RTL, constraints, flow and layout are unchanged, so
release 1.3.2 stands as signed off.

- The status-order bench (``make status-order``, in ``make ci`` and ``make checks``) reads ``STATUS`` back
  to back while ten jobs end. Each job's last vector is held at the port and released at one of five
  phases of the ``cfg_clk`` cycle, at both parities of the reads, and a read after the start that shows
  neither busy nor done fails the run (the Dargaville-ME interface specification, Status bits).
- ``make line-mutants`` has a ninth mutant, which returns busy to ``cfg_clk`` from the input error event in
  place of the done event. Busy can then fall one ``cfg_clk`` cycle before done is set.
  The locked bench passes all twelve runs with it, and the status-order bench fails.

Release 1.3.2
-------------

Release 1.3.2 has release 1.3.1's RTL, constraints, outline, pins and budgets. It is laid out again from
the clock tree stage, whose gated trees now come within the flow's own balance limit, and its shift
stage no longer puts buffers in series behind the ``scan_en`` port buffer. It is signed off and
supersedes release 1.3.1 (tag ``v1.3.1``), which was not.

.. list-table::
   :widths: 25 75

   * - Commit
     - 533aee1, tagged ``v1.3.2``
   * - Verdict
     - SIGNOFF PASS (29 passed) from ``make signoff`` (own checks passed, status 0) and SIGNOFF PASS
       (30 passed) from ``signoff run --release``, run 032
   * - Hand-off views
     - ``views/dargaville_me.lef`` (release 1.3's, byte for byte) and the four Liberty models, from the
       development build of run 032, equal to the ones its release build rebuilt
   * - Trial top
     - ``make trial-top`` on the views, and its three planted faults, run 032
   * - Record
     - ``runs/032-release-1.3.2.rst``

Changes against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree stage centres every register tree buffer above the leaves, the lowest level first, and
  takes out each of the builder's delay buffers below which every clock gate comes more than 12 ps after
  the register mean, before it pads early gates as before. The gate arrivals spread 39.9 ps at SS
  against 62.2 ps, and every gated tree lies within 17.2 ps of the register mean.
- The shift stage shares the ``scan_en`` port buffer's loads out between four ``BUFx24`` beside it and
  holds the port buffer's output net before its repairs.
- The route check runs a repair again when the repair itself stops on a pin without access point.
- ``make scan-en-check``'s planted fault releases the held net in its own session.

Release 1.3.2 against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================================ ================================
Figure                                       Release 1.3.1 (run 031, d2d0863) Release 1.3.2 (run 032, 533aee1)
============================================ ================================ ================================
Standard cells with spares, cell area        61,354, 10,508.6 um2             61,256, 10,494.5 um2
Setup / hold, func SS                        +18.5 / +15.5 ps                 +12.6 / +21.4 ps
Setup / hold, func TT                        +185.3 / +10.8 ps                +159.0 / +13.5 ps
Setup / hold, func FF                        +255.5 / +5.2 ps                 +234.8 / +4.8 ps
Setup, shift SS                              +500.1 ps                        +495.1 ps
``clk`` port skew, worst corner              19.6 ps at FF                    18.9 ps at FF
Worst ``clk`` tree pin at SS                 60.7 ps                          58.4 ps
Worst gated tree against the register mean   +27.4 ps at SS                   +17.2 ps at SS
Power outside the SRAMs (workload, TT)       22.94 mW                         22.77 mW
Wire length                                  560,457 um                       560,172 um
Static IR drop, VDD                          0.98%                            0.98%
Hold buffers, share of cell area             1.26%                            1.21%
============================================ ================================ ================================

Release 1.3.1
-------------

Release 1.3.1 has release 1.3's function, outline, pins and budgets, with one fault of the register port
mended. A start that the port first sampled at the edge at which ``cfg_rst_n`` takes effect ran a job
that ``cfg_ack`` never acknowledged; the crossing now sends a start one edge after its access, so the
reset drops it and the held request starts one job on the defaults after the reset. The block is laid
out anew from synthesis at 941 ps, with the clock tree of the speed grade's development. It supersedes
release 1.3 (tag ``v1.3``).

.. list-table::
   :widths: 25 75

   * - Commit
     - d2d0863, tagged ``v1.3.1``
   * - Verdict
     - SIGNOFF PASS (29 passed) from ``make signoff`` and SIGNOFF PASS (30 passed) from ``signoff run
       --release``, run 031. Not signed off: ``clock-report`` and ``scan-en-check`` fail (make status 2),
       and both stand in ``signoff/pending``
   * - Hand-off views
     - ``views/dargaville_me.lef`` (release 1.3's, byte for byte) and the four Liberty models, from the
       development build of run 031, equal to the ones its release build rebuilt
   * - Trial top
     - ``make trial-top`` on the views, and its three planted faults, run 031
   * - Record
     - ``runs/031-release-1.3.1.rst``, ``runs/030-clock-tree.rst``

Run 031's release build was one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of d2d0863 with
an empty ``build/`` (1 h 23 min 24 s, make status 2), followed by ``signoff run signoff/dargaville_me.toml
--release``. Its databases and views equal the development build's. The commits after d2d0863 add only
the release's records, the documents' account of them and ``signoff/pending``.

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``config_crossing`` holds a start for one ``cfg_clk`` edge in ``start_pending_q`` before it raises the
  request, and the same reset clears it, so a start that the port performs at the edge at which
  ``cfg_rst_n`` takes effect never reaches ``clk``. The locked bench's ``config_reset`` run covers the
  case, and ``line-mutants`` has two mutants of the new lines.
- A ``BUFx24`` under the ``clk`` pin drives the whole tree. The builder sizes the tree on the wire of M3
  and M4, the register tree's branch buffers move to the centre of their loads, every clock gate stands
  beside its tree's root, the tree's cells are held in place after the stage, the slew upsizing at SS
  covers every tree net, and early gated trees get a ``BUFx2`` in front of their gate.
- The SRAM grid's straps reach the first row's ``VDD`` rail (static drop 0.98% against 1.68%).
- Synthesis keeps one flip-flop per bit of the fit's result word, the skid word and the vector data, so
  the RTL comparison needs no ``[[retimed]]`` entry.
- ``make clock-report`` judges every tree pin, the first buffer's distance from the pin, launch against
  capture on the worst setup paths and the balance of the gated trees. Release 1.3.1 misses two of those
  limits at SS, and ``make scan-en-check`` fails on a hold buffer in series behind the ``scan_en`` port
  buffer; both misses stand in ``signoff/pending``, so the release is not signed off.
- The constraints take the ``clk`` period from ``CLK_PERIOD_PS``, 941 in the flow. The 1.1875 GHz
  grade's configuration is kept but deferred, and ``make signoff`` runs the base configuration alone.

Release 1.3.1 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================================ ================================
Figure                                       Release 1.3 (run 029, 4a2e8aa)   Release 1.3.1 (run 031, d2d0863)
============================================ ================================ ================================
Standard cells with spares, cell area        61,680, 10,514.5 um2             61,354, 10,508.6 um2
Setup / hold, func SS                        +29.4 / +16.8 ps                 +18.5 / +15.5 ps
Setup / hold, func TT                        +221.3 / +12.6 ps                +185.3 / +10.8 ps
Setup / hold, func FF                        +295.5 / +5.2 ps                 +255.5 / +5.2 ps
Setup, shift SS                              +517.0 ps                        +500.1 ps
``clk`` port skew, worst corner              27.2 ps at FF                    19.6 ps at FF
``clk`` pin budget at SS                     103.2 ps                         45.7 ps
Power outside the SRAMs (workload, TT)       22.38 mW                         22.94 mW
Wire length                                  547,626 um                       560,457 um
Static IR drop, VDD                          1.68%                            0.98%
Hold buffers, share of cell area             1.57%                            1.26%
============================================ ================================ ================================

Release 1.3
-----------

Release 1.3 is a new base for the same outline, clock and function as release 1.2.1. The centre tie rule
and revision 1 in ``ID`` are in the RTL, the model and the bench, and the block is implemented in full
from synthesis of the merged RTL. It supersedes release 1.2.1 (tag ``v1.2.1``).

.. list-table::
   :widths: 25 75

   * - Commit
     - 4a2e8aa, tagged ``v1.3``
   * - Verdict
     - SIGNOFF PASS (29 passed) from ``make signoff`` (own checks passed, status 0) and SIGNOFF PASS
       (30 passed) from ``signoff run --release``, run 029
   * - Hand-off views
     - ``views/dargaville_me.lef`` and the four Liberty models, from run 028, equal to the ones run 029
       rebuilt
   * - Trial top
     - ``make trial-top`` on the views, and its three planted faults, run 029
   * - Record
     - ``runs/029-release.rst``, ``runs/028-chain-ends.rst``, ``runs/027-release.rst``,
       ``runs/026-release-1.3-flow.rst``, ``runs/025-release-1.3.rst``

Run 029 was one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 4a2e8aa with an empty
``build/`` (1 h 55 min 6 s, make status 0), followed by ``signoff run signoff/dargaville_me.toml --release``.
Its databases and views equal run 028's. An earlier release run, run 027 on commit 46b3a9f, failed the
``clk`` port skew at FF (47.2 ps against 47.05 ps) on the first flop of a scan chain; run 028 moved the
chain ends to registers near the mean clock arrival. The commits after 4a2e8aa add only the release's
records and the documents' account of them.

Changes against release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ``rtl/`` part of release 1.2.1's patch is merged into ``rtl/``, and its ``tb/`` and ``model/``
  parts are applied unchanged. The function and ``ID`` are release 1.2.1's. This is an RTL change after
  the freeze, for the released function; the outline stays frozen.
- 39 islands of 21 spare cells stand on a lattice over the rows, each with two registers, inverters, a
  buffer, NAND, AND, NOR, OR, AOI, OAI, AO, OA, XOR, XNOR and majority gates and its own tie cells, about
  1% of the cell area (``make spare-report``).
- ``clk`` stands at x 105.804 um above its tree's root and ``cfg_clk`` at 187.98 um beside the register
  port, 82 um apart, with no other pin within 2 um. The trial top holds the rule and fails on a view
  with the clocks on neighbouring tracks.
- Every input is closed at a transition budget: a ``BUFx2`` through 7 fF at each data, scan and reset pin
  (at least 40 ps at SS) and through 3 fF at each clock pin. The views are characterised up to the
  budgets.
- The ``scan_en`` port buffer is inserted before global placement and the port's net is kept as it is,
  so no later stage adds a second buffer (``make scan-en-check``).
- The synchronizers' first-stage nets are dont_touch from the clock tree stage on, and each second
  stage shares its first stage's leaf (``make sync-check``).
- The clock tree stage moves registers off upper-level tree nets and upsizes leaf buffers over 48 ps of
  estimated slew at SS; ``make clock-report`` fails over 60 ps at SS or TT.
- The route check that ends detailed routing and each ECO round runs in a session of its own, and so
  do its repairs, which block each marker's spot and route the named nets again.
- The ECO round repairs setup by sizing alone, to a margin of 25 ps, and routes again with the net of a
  pin without access point taken up before it falls back to a full reroute.
- The trial top times the block at closing transitions through the constraints' input loads, as the
  views are characterised, and ``line-mutants`` also mutates the ``ID`` revision, after the bench has
  passed on the unchanged RTL.
- ``make signoff`` builds and signs off release 1.3 alone. Release 1.2.1's ECO, its configuration and its
  checks left the default build and stay at tag ``v1.2.1``.
- Each scan chain begins and ends on a register within 10 ps of the mean ``clk`` arrival in the clock
  tree stage's estimate, since ``scan_in`` and ``scan_out`` put the chain ends on port paths.
- A route check that stops on a pin without access point (DRT-1231) is followed by a repair that takes
  up that pin's net.
- The sign-off configuration lists bits 17 and 18 of the fit's result word, the skid word and the vector
  data, which synthesis keeps in bit 19's register, under ``[[retimed]]``, so the RTL comparison rests
  on the random runs for the two output bits.

Release 1.3 against release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================================ ================================
Figure                                       Release 1.2.1 (run 024, 5403ee7) Release 1.3 (run 029, 4a2e8aa)
============================================ ================================ ================================
Build                                        ECO on release 1.1's database    full, from synthesis
Spare cells                                  none                             39 islands, 98.37 um2 (0.94%)
``clk`` and ``cfg_clk`` pins                 neighbouring M5 tracks           82.2 um apart
Standard cells, cell area                    62,268, 10,580.2 um2             61,680, 10,514.5 um2
Setup / hold, func SS                        +21.3 / +19.8 ps                 +29.4 / +16.8 ps
Setup / hold, func TT                        +192.8 / +12.8 ps                +221.3 / +12.6 ps
Setup / hold, func FF                        +269.5 / +5.0 ps                 +295.5 / +5.2 ps
Setup, shift SS                              +532.4 ps                        +517.0 ps
Power outside the SRAMs (workload, TT)       22.26 mW                         22.38 mW
Wire length                                  563,795 um                       547,626 um
Static IR drop, VDD                          1.20%                            1.68%
Scan chains                                  802 to 814 flops                 803 to 804 flops
``clk`` port skew, worst corner              28.5 ps at FF                    27.2 ps at FF
============================================ ================================ ================================

Release 1.2.1
-------------

Release 1.2.1 has release 1.2's function, the centre tie rule and revision 1 in ``ID``, with the ECO's logic
restructured for timing. It is built from the patch of commit 5403ee7 on release 1.1's final database and
supersedes release 1.2 (tag ``v1.2``), which was not signed off.

.. list-table::
   :widths: 25 75

   * - Commit
     - 5403ee7, tagged ``v1.2.1``
   * - Verdict
     - SIGNOFF PASS from ``make signoff`` (release 1.1's configuration 28 passed, the ECO's 30 passed,
       own checks passed, status 0) and SIGNOFF PASS (31 passed) from ``signoff run --release``, run 024
   * - Hand-off views
     - the ECO database's, ``views/dargaville_me.lef`` (release 1.0.1's) and the four Liberty models,
       equal to the ones run 024 rebuilt
   * - Trial top
     - ``make trial-top`` on the ECO's views, and its two planted faults, run 024
   * - Record
     - ``runs/024-release.rst``, ``runs/023-eco-restructure.rst``

Run 024 was one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 5403ee7 with an empty
``build/``, left untouched from synthesis of release 1.1 through its sign-off, the ECO, the ECO's views
and sign-off to the own checks (2 h 34 min 26 s, make status 0; no stage ran twice). Release 1.1's
database and views were byte for byte runs 020 and 022's, and the ECO's database, netlist and views byte
for byte run 023's, so the figures below are run 023's and run 024's alike. ``signoff run
signoff/dargaville_me_eco.toml --release`` on the same results then gave SIGNOFF PASS (31 passed). The commits
after 5403ee7 add only the release's records and the documents' account of them. At the tag,
``runs/signoff.csv`` still holds release 1.2's rows for the ECO's configuration; ``make signoff
SIGNOFF_ARGS=--record`` rewrites them, as in run 024, and commit dda2469 carries the new ones.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tie compare is one compare of the key {cost, distance}. Every distance comes from registers: the
  lane's from a table over pass and range, registered beside its candidate, the tree node's from the tree
  registers, the best so far's from its row and column. The ECO adds 24 registers, which join scan chains
  4, 12 and 13 (802 to 814 flops a chain).
- ``flow/eco_cones.py`` creates registers that only the patched netlist has, and matches a merged group
  that holds its value as a vector. The patch session clocks and chains the new registers and writes the
  ECO's chain table.
- The patch session times every net with placement estimates whose wire capacitance is raised to what
  the ECO's route gave (1.53 times), and the finishing repair on the routed extraction sizes and swaps
  threshold voltages only. The release's shift session runs in the ECO again: it finds the ``scan_en``
  port buffer by its connection (``make scan-en-buffer-test``).
- Content stamps are written through a temporary file of each make, so two makes on one build folder no
  longer rerun stages (``scripts/two_makes.sh``).
- The patched bench has a fourth tie job (flat frames at range 1); ``make eco-line-mutants`` runs five
  mutants of the changed lines, and ``make eco-trial-faults`` the trial top's planted faults on the ECO's
  views. Both are in ``make eco-checks``.
- The patched RTL's ``lane_distance`` copies the pass setup's fields into plain vectors before its
  indexed select, so that Icarus elaborates it and ``reset-xcheck`` runs on the patched RTL; the
  synthesized netlist is unchanged but for its source attributes.
- The specification corrects the clock gate count (three copies per tile-file row, 200 in all) and says
  where a tile without texture gives a zero vector.

Release 1.2.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================================ ================================
Figure                                       Release 1.2 (run 022, 6073c5f)   Release 1.2.1 (run 024, 5403ee7)
============================================ ================================ ================================
Registers added by the ECO                   0                                24
Cells added, removed and moved by the ECO    1,359, 751, 6 (of 30 resized)    1,354, 761, 6 (of 29 resized)
Nets rerouted by the ECO                     4,166                            4,019
Standard cells, cell area                    62,283, 10,582.6 um2             62,268, 10,580.2 um2
Setup / hold, func SS                        -3.3 / +20.5 ps                  +21.3 / +19.8 ps
Setup / hold, func TT                        +194.8 / +12.8 ps                +192.8 / +12.8 ps
Setup / hold, func FF                        +269.6 / +5.0 ps                 +269.5 / +5.0 ps
Setup, shift SS                              +535.0 ps                        +532.4 ps
Power outside the SRAMs (workload, TT)       22.27 mW                         22.26 mW
Wire length                                  563,665 um                       563,795 um
Static IR drop, VDD                          1.20%                            1.20%
Scan chains                                  802 to 803 flops                 802 to 814 flops
New bench jobs on release 1.1's RTL          3 of 3 fail                      4 of 4 fail
Abstract LEF                                 release 1.0.1's                  release 1.0.1's
============================================ ================================ ================================

Release 1.2
-----------

Release 1.2 is superseded by release 1.2.1 and was not signed off. It changes the rule by which a search breaks a tie between equal costs (the specification,
Costs). The candidate nearest the search's predictor wins, by the distance \|dy\| + \|dx\|, and among
candidates at equal distance the first in raster order. Release 1.1 gave every tie to the first candidate
in raster order, the search's top left corner. Bits 31:24 of ``ID`` carry the revision, which is 1 from
this release on (the interface specification, Registers).

================================================ =============================== =================================
Case                                             Release 1.1                     Release 1.2
================================================ =============================== =================================
Tie between equal costs                          first candidate in raster order nearest the predictor, then first
                                                                                 in raster order
Tile without texture, ``SEARCH_RANGE`` of 0x222  (-56, -56) quarter pels         (0, 0)
``ID`` bits 31:24                                0                               1
================================================ =============================== =================================

.. list-table::
   :widths: 25 75

   * - Commit
     - 6073c5f, tagged ``v1.2``
   * - Verdict
     - not signed off, since setup at SS misses by 3.3 ps. ``signoff run --release`` on
       ``signoff/dargaville_me_eco.toml`` gave SIGNOFF FAIL with 30 passed and ``slack`` failing, and the
       ECO's sign-off gave SIGNOFF OPEN, both on run 022's results; release 1.1's database in the same
       ``make signoff`` gave SIGNOFF PASS
   * - Hand-off views
     - the ECO database's, ``views/dargaville_me.lef`` and the four Liberty models,
       equal to the ones run 022 rebuilt
   * - Record
     - ``runs/022-release.rst``, ``runs/021-eco-development.rst``

Implementation
~~~~~~~~~~~~~~

The change is an ECO on release 1.1's final database. Release 1.1's RTL, testbench, model, constraints
and flow scripts stay as they are, so make still rebuilds that database. The change to the RTL, the model
and the bench is the patch ``eco/centre_ties.patch``, which make applies to a copy in
``build/centre_ties/src``. In the search control, the minimum tracking compare reads the distance of the
best candidate so far from its row and column registers, so no register is added. The revision is driven
from the lane-count field of the register port's read data register, which only ``ID`` fills.

The patched RTL is synthesized with release 1.1's settings, and ``flow/eco_cones.py`` compares its
netlist with release 1.1's synthesized netlist endpoint by endpoint. The endpoints that the patch rewrites
are listed in ``eco/centre_ties.touched`` (the search control's minimum tracking and capture registers
and ``cfg_rdata[24]``), and any other endpoint whose simulated function differs is added. The script
writes the cells in front of each changed endpoint and takes a net from the database by name wherever the
database already has its function. ``flow/centre_ties.tcl`` applies these cells to release 1.1's final
database, removes the logic that is left without a load, places the new cells with every other cell
locked, and repairs only the new cells and their nets. The release's ECO routing script routes them; a
pin without access point (DRT-1231) adds its cell to those whose wires are taken up, and the route starts
again. Because the new logic was repaired without parasitics on its nets, ``flow/centre_ties_repair.tcl``
repairs once more on the routed extraction and the change is routed the same way. The release's final
stage, GDS and view scripts then run in ``build/centre_ties/``. The estimate, the goals and their margins
are derived in the specification (Release 1.2 ECO).

The patched bench adds three jobs to its ``edges`` run, with the expected vectors typed in.

====================================== ====================================================
Job                                    Expected result
====================================== ====================================================
Flat frames                            every vector zero
Horizontal step moved by three rows    vx zero, vy 12 on the step's tile row
Period-two stripes moved by one column dx -1 and +1 tie at distance 1, and -1 wins as the
                                       first in raster order
====================================== ====================================================

The ECO has its own sign-off configuration, ``signoff/dargaville_me_eco.toml``. It includes the same
locked limits and the generated list of removed and moved cells, reads the patched copy, and compares the
committed views with the ECO's. Its ``[frozen]`` table starts from release 1.1's final database and keeps
ports, pins, outline, clock tree and placement. Its goals hold the cells added and removed, the moves and
the rerouted nets to the estimate, beside the power goal of release 1.1. ``make signoff`` builds release
1.1's database and signs it off beside the ECO's build, then signs off the ECO beside its own checks. CI
signs off the sources of both, runs ``gate-scramble`` on both benches and shows that the new bench jobs
fail on release 1.1.

``report-targets`` now measures the starting utilization on the scan stage's database and names that
database in its line. Release 1.1's line printed the 56% target beside the final utilization.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ============================== ==================================
Figure                                       Release 1.1 (run 020, dce44ff) Release 1.2 (run 022,
                                                                            6073c5f, tagged ``v1.2``)
============================================ ============================== ==================================
Cells added, removed and moved by the ECO    n/a                            1,359, 751, 6 (of 30 resized)
Nets rerouted by the ECO                     n/a                            4,166
New bench jobs on release 1.1's RTL          n/a                            3 of 3 fail
Standard cells, cell area                    61,675, 10,514.5 um2           62,283, 10,582.6 um2
Setup / hold, func SS                        +29.5 / +19.9 ps               -3.3 / +20.5 ps
Setup / hold, func TT                        +193.3 / +12.8 ps              +194.8 / +12.8 ps
Setup / hold, func FF                        +269.7 / +5.0 ps               +269.6 / +5.0 ps
Setup, shift SS                              +541.7 ps                      +535.0 ps
Power outside the SRAMs (workload, TT)       22.20 mW                       22.27 mW
Wire length                                  547,528 um                     563,665 um
Static IR drop, VDD                          1.20%                          1.20%
``bench_tile_cycles``                        275                            274
Abstract LEF                                 release 1.0.1's                release 1.0.1's
============================================ ============================== ==================================

Release 1.1
-----------

Release 1.1 cuts the power outside the SRAMs from 28.96 to 22.20 mW at the workload with 39 clock gates
for registers that hold their value. It orders the scan chains by clock leaf, which takes the hold buffers
from 8,350 to 2,000, and derates the SRAM's setup and hold times by 10%, at the outline, pins, clock and
function of release 1.0.

.. list-table::
   :widths: 25 75

   * - Commit
     - dce44ff, tagged ``v1.1``
   * - Verdict
     - SIGNOFF PASS from ``make signoff`` (29 passed) and from ``signoff run --release`` (30 passed),
       run 020
   * - Hand-off views
     - ``views/dargaville_me.lef`` (release 1.0.1's, unchanged), ``views/dargaville_me_SS.lib`` and
       ``_SS_min.lib``, ``views/dargaville_me_FF.lib`` and ``_FF_min.lib``, equal to the ones run 020
       rebuilt
   * - Trial top
     - ``make trial-top`` on the views of release 1.1, passed in run 020
   * - Integration notes
     - updated for release 1.1
   * - Record
     - ``runs/020-release.rst``, ``runs/020-power.rst``, ``runs/019-views.rst``,
       ``runs/018-gating-scan-order.rst``

Run 020 was one ``make signoff SIGNOFF_ARGS="-j 14 --record"`` on a fresh clone of dce44ff with an empty
``build/``, left untouched from synthesis through the ECO round, the GDS and the views to the full
``signoff run`` and the own checks (1 h 40 min 36 s, make status 0). The command passed 29 checks, lock
and rebuilt views included. Frozen, antenna, levels, faults and record were not applicable, because
nothing is frozen, ASAP7 has no antenna rules, there is one level, no fault is listed, and the run wrote
the record. The own checks passed: ``scan-shift`` (16 chains in clock-leaf order), ``reset-xcheck`` (RTL
and final netlist, clock gate enables included), ``gate-scramble``, ``report-targets``, ``trial-top``
(the committed views in a small top at SS and FF) and ``clock-report``. ``signoff run --release`` on the
same results then passed 30 checks, the record among them. ``signoff/pending`` was empty. The worst paths
are in ``runs/020-paths.txt``. Release 1.1's layout picture was drawn by ``make picture`` from run 019's
final database, which run 020 rebuilt byte for byte.

Release 1.1 changes the RTL (39 clock gates, frozen again at 03ec936), the constraints (the SRAM's check
times derated 10% in both modes), the clock tree stage (chain order by clock leaf), the placement stage
(pins from the table of release 1.0.1's abstract), the own checks (``gate-scramble``, clock gate enables
in ``reset-xcheck``, the floorplan's utilization bound) and the sign-off goal of at most 25.5 mW outside
the SRAMs. The plan of the gating was reviewed before its RTL (the design review, Clock gating of held
registers, G1 to G18). Releases 1.0 and 1.0.1 stay at their tags, ``v1.0`` and ``v1.0.1``, and were not
rebuilt for this release. The commits from dce44ff up to 65c3511 add only the release's records and the
documents' account of them.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's column is run 017, the release run of 1.0.1 on commit 5f17328, whose database is release
1.0's byte for byte (run 015, commit 82cb2fd). Release 1.1's column is run 020 on commit dce44ff. The
power classes come from ``scripts/power_split.py`` on the command's per-instance power report at the
typical corner and the workload, and the clock tree is traced from the clock ports. Hold buffers and
their area share are the figures of ``report-targets``, and the scan-input count is the split's endpoint
class. Timing is the command's, on the extracted parasitics.

======================================== ================================= =================================
Figure                                   Release 1.0 (run 017, 5f17328)    Release 1.1 (run 020, dce44ff)
======================================== ================================= =================================
Power outside the SRAMs (workload, TT)   28.96 mW                          22.20 mW
of it, registers                         12,832 cells, 12.20 mW            12,840 cells, 7.75 mW
of it, clock tree                        1,855 cells, 8.41 mW              2,391 cells, 7.71 mW
of it, logic                             46,451 cells, 7.40 mW             44,168 cells, 6.37 mW
of it, hold buffers                      8,350 cells, 0.77 mW              2,000 cells, 0.15 mW
of it, clock gates                       200 cells, 0.18 mW                276 cells, 0.23 mW
Power in all, of it in the SRAMs         77.0 mW, 48.1 mW                  70.3 mW, 48.1 mW
Hold buffers, share of cell area         8,350, 5.51% (608.7 um2)          2,000, 1.39% (145.8 um2)
Hold buffers on scan inputs              7,471                             555
Standard cells, cell area                69,688, 11,039.9 um2              61,675, 10,514.5 um2
Setup / hold, func SS                    +15.7 / +16.2 ps                  +29.5 / +19.9 ps
Setup / hold, func TT                    +228.9 / +11.4 ps                 +193.3 / +12.8 ps
Setup / hold, func FF                    +282.1 / +4.3 ps                  +269.7 / +5.0 ps
Setup, shift SS                          +518.1 ps                         +541.7 ps
Clock latency, skew, slew (TT)           346.4, 56.3, 52.0 ps              334.4, 48.3, 56.7 ps
Port skew                                33.2 ps                           28.4 ps
Wire length                              837,877 um                        547,528 um
Static IR drop, VDD                      1.63%                             1.20%
======================================== ================================= =================================

The gates took the registers' power from 12.20 to 7.75 mW. The clock tree holds more buffers (2,391 from
1,855), because every new gate clone gets a small tree of its own, but it draws less, since its branches
run only while their gate is open. The chain order cut the scan wiring (wire length from 837,877 to
547,528 um) and the hold buffers on scan inputs from 7,471 to 555. The SRAM check derate added hold
buffers at the SRAM inputs (121 to 397). ``runs/020-power.rst`` gives the split by unit and what each
change saved.

Release 1.0.1
-------------

Release 1.0.1 is kept as history. Release 1.1 replaced its Liberty views and kept its LEF.

.. list-table::
   :widths: 25 75

   * - Commit
     - 5f17328, tagged ``v1.0.1``
   * - Verdict
     - SIGNOFF PASS from ``make signoff`` (29 passed) and from ``signoff run --release`` (30 passed),
       run 017
   * - Hand-off views
     - ``views/dargaville_me.lef``, ``views/dargaville_me_SS.lib`` and ``_SS_min.lib``,
       ``views/dargaville_me_FF.lib`` and ``_FF_min.lib``, equal to the ones run 017 rebuilt, with the
       GDS, netlist, SPEF and the mode SDCs from ``make views``
   * - Trial top
     - ``make trial-top``, passed in runs 016 and 017
   * - Integration notes
     - the block's figures from run 015, the views' and the trial's from run 016
   * - Record
     - ``runs/017-release.rst``, ``runs/016-views-trial-top.rst``

Release 1.0.1 changes the views, their generation and checks, and the documents, and nothing up to the
final database. The RTL, the constraints and every flow stage are release 1.0's. The commits between
5f17328 and the work of release 1.1 add only the release's records and corrections to the documents (the
integration notes' clock table now gives only the models' own figures). The release carried the open
items of its time, and none of them was a failed check.

Release 1.0
-----------

Release 1.0 is kept as history. Release 1.0.1 replaced its views.

.. list-table::
   :widths: 25 75

   * - Commit
     - 82cb2fd, tagged ``v1.0``
   * - Verdict
     - SIGNOFF PASS from ``make signoff`` (29 passed) and from ``signoff run --release`` (30 passed),
       run 015
   * - Hand-off views
     - ``views/dargaville_me.lef``, ``views/dargaville_me_SS.lib``, ``views/dargaville_me_FF.lib``, equal
       to the ones run 015 rebuilt, with the GDS, netlist, SPEF and the mode SDCs from ``make views``
   * - Integration notes
     - figures from run 015
   * - Record
     - ``runs/015-release.rst``

The commits between 82cb2fd and release 1.0.1's work added only the release's records, the run names in
the integration notes and the README's account of them.

RTL freeze and outline
----------------------

The RTL was first frozen at commit 510d27b, and the outline that 56% starting utilization gave for it is
fixed with it: die 211.68 x 133.65 um (28,291.0 um2), core 207.36 x 129.33 um (26,817.9 um2). The
floorplan check in CI fails on any other die. After the freeze an RTL change needs a reason from a report,
a review finding or a failing test. Release 1.1 changed the clocking for the power report's reason, with
39 clock gates for registers that hold their value, reviewed before the RTL (the design review, Clock
gating of held registers, G1 to G18). The RTL is frozen again at commit 03ec936, the last commit that
changed ``rtl/``. The pins stand where release 1.0.1 put them (``flow/pins.tsv``, from its abstract), so
the outline, the pins and the abstract are release 1.0.1's. Release 1.2 leaves ``rtl/`` as it is and
carries its RTL change as the ECO's patch.

Clock structure, scan enable and ECO
------------------------------------

Every clock gate is cloned once for each group of about 40 of its registers and placed at the group's
centre before the tree is built. Release 1.1 has 81 gates in the RTL, the 42 of the window file, the tile
file and the lanes and 39 for held registers in six other units, and 276 after cloning. The tree uses
``BUFx24``, ``BUFx16f`` and ``BUFx8`` by level, leaf clusters sized from the clock pin load, and a leaf
buffer of its own for each SRAM. Once the tree is built, the scan chains are ordered by the leaf that
clocks each flop, so that neighbours on a chain share a clock edge. The shift mode times ``scan_en`` as
an input with 30% of 10 ns, and the shift stage buffers its tree. Global routing estimates wires with
layer values fitted to an earlier extraction, and repairs with 20 ps of setup and 10 ps of hold margin.
Detailed routing ends with a check of the wires as written, and one incremental ECO round on the routed
extraction closes the design. The records are ``runs/012-clock-structure.rst``,
``runs/012-parasitics.rst``, ``runs/012-eco-router.rst``, ``runs/013-closure-flow.rst``,
``runs/014-signoff.rst``, ``runs/015-release.rst``, ``runs/017-release.rst``,
``runs/018-gating-scan-order.rst`` and ``runs/020-release.rst``.
