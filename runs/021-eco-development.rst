Run 021: the centre tie ECO on release 1.1's database, development
====================================================================

Run 021 developed the release 1.2 ECO on a copy of run 020's build folder (release 1.1's final database,
byte for byte the release's) from 14:47 to 18:10 UTC on 25 December 2026, stage by stage as the
scripts were written. Its results decided the ECO's flow, its estimate and the committed views; the
release run is run 022.

Release 1.1 and the new bench jobs
----------------------------------

The patched bench adds three jobs to its ``edges`` run with typed expectations. Built with release 1.1's
RTL and model, each fails (``make eco-cases-on-release``, and with release 1.1's RTL and the new model
the model compare fails first):

::

   cases: flat frames fails on release 1.1: BENCH FAIL edges: flat frames tile 0: expected vx 0 vy 0 sad 0
     confidence 0 by the tie rule, received index 0 vx -56 vy -56 sad 0 confidence 0 (00000000000f23c8)
   cases: moving edge fails on release 1.1: BENCH FAIL edges: moving edge tile 0: expected vx 0 vy 0 sad 0
     confidence 0 by the tie rule, received index 0 vx -56 vy -56 sad 0 confidence 0 (00000000000f23c8)
   cases: stripes fails on release 1.1: BENCH FAIL edges: stripes tile 0: expected vx 12 vy 0 sad 0
     confidence 0 by the tie rule, received index 0 vx 4 vy -56 sad 0 confidence 0 (00000000000f2004)

The flat frame gives (-56, -56) quarter pels on every tile, as the specification's account of release
1.1 says. The step's and the stripes' first tiles are flat or stripe-edge tiles and fail first; the step's
own tile row gives vx -56 there, and the interior stripe tiles vx -52. With ``FAULT=same_rules`` the check
builds the jobs on the patched RTL and model, where they pass, and fails. On the patched RTL the bench
passes 16 of 16 items, coverage is 98.8% of lines and 95.9% of branches, and 29 of 30 and 17 of 20
mutants are caught, with the survivors of release 1.1 (``signoff run --only lock,design,bench,coverage,
mutants`` on the ECO configuration). No drawn mutant fell in the changed lines. ``gate-scramble`` with
the patched bench passed 12 of 12 runs.

The patch
---------

The patched RTL synthesizes to 56,633 cells against release 1.1's 56,275. ABC restructures logic far
from the change, so a comparison of the two netlists by structure found 4,532 of 13,704 endpoints
different. The comparison is therefore by function: the endpoints of the rewritten always blocks
(``eco/centre_ties.touched``) are changed by definition, and random simulation with patterns that also
make buses equal adds none beyond them. Plain random patterns had missed the tree and best-so-far
registers, whose change shows only when two costs are equal. Five registers of merged groups carry
other names in the patched netlist and were matched by their next state. The result (``make
eco-patch``):

::

   endpoints compared: 13704
   endpoints changed: 97
   cells to add: 1323
   connections to nets the database keeps: 477
   cells of the frozen netlist that only the changed endpoints read: 745
   nets to route again: 1854 (1323 new, 205 kept nets that gain a load, 326 more that lose one)

The patch session removed 751 cells from the database: 710 of synthesis, 24 placement buffers, 6 hold
buffers, 6 rebuffers, 2 wire buffers, 2 slew buffers and the tie cell of ``cfg_rdata[24]``. The new cells
moved 5.8 um at most in legalization.

Routing
-------

The first route stopped with DRT-1231 after nine minutes on a cell that the ECO did not touch::

   [ERROR DRT-1231] Pin u_search_control.g_cost_pass\[1\].g_entry\[1\].cost_q\[1\]$_DFFE_PP_/SE does not
   have access point

The release's ECO recipe then routes the whole design again (60,142 nets), which would have made every
net a rerouted one, so that fallback was stopped. The route now takes the stopped cell's nets up as well
and starts again, up to four times, and ``eco/centre_ties.access`` names this cell so that the release
run takes it up from the start. The second attempt routed with 0 violations, and so did the first with
the cell listed.

Timing
------

The patch session repaired the new logic on release 1.1's extraction, where the new nets have no
parasitics, and showed +27.1 ps. Routed, the lane capture's valid path from ``job_range_l2`` through the
slot arithmetic and the distance compare missed by 187.6 ps (TNS -4,035 ps). Repair rounds on the routed
extraction followed:

======================================================= ============ ============== =================
Round                                                   Aim          Estimate after Routed
======================================================= ============ ============== =================
Patch session, no parasitics on new nets                +15 ps       +27.1 ps       -187.6 ps
Release's functional ECO session (eco.tcl)              +10 ps       +10.2 ps       -20.0 ps
Own repair session on the patch's route                 +40 ps       +40.1 ps       -3.3 ps
Own repair session on the patch's route                 +80 ps       +69.0 ps       -8.4 ps
Second own round on the +40 ps route                    +40 ps       stopped        n/a
======================================================= ============ ============== =================

The remaining worst paths run from the lane capture registers through two levels of the new compare
(cost, then distance) to the tree registers, 17 cells deep, most of them SLVT at the smallest drive,
for example::

   u_search_control.capture_q[0][7]$_DFF_P_/QN    491.5 (launch at 368.8)
   centre_ties_790 ... centre_ties_1149 (17 cells)
   u_search_control.tree_q[10]$_DFF_P_/D         1224.0   required 1220.7 with the tree gate's clock

The repair's estimate is optimistic because the buffers and clones it adds have no parasitics until they
are routed, and a larger aim only adds more of them. A second round on the routed +40 ps database stopped
in ``repair_timing`` with RSZ-0074 (the global route of ``centre_ties_net_1148``, split in the first round,
reaches one of its six pins), also after a fresh global route, and crashed (signal 11) without the
incremental global route. The flow keeps the one round aiming +40 ps, the best of the three.

The release's shift session was left out of the repair: it looks for the ``scan_en`` port buffer by the
name ``scan_en_port_buffer``, which ``insert_buffer`` numbers (``scan_en_port_buffer10497`` in release
1.1), so a further round adds another buffer behind it.

Sign-off of the development database
------------------------------------

``signoff run signoff/dargaville_me_eco.toml`` on run 021's final database (``-j 4``, beside the release
run) passed 29 checks: lock, design, bench, coverage, mutants, gatesim (24 of 24 on the patched
synthesized and final netlists), size, equiv (12,839 of 12,839 registers' next states and 100 outputs
proved equal to the patched synthesized netlist), rtl, structure, crossings, frozen (751 removed and 6
resized and moved cells listed, nothing else changed), placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt (the LEF and the four
Liberty models that are now committed) and goals. ``slack`` was open on its pending row::

   fail setup/func/SS: -0.003299 ns (at least 0), u_search_control.capture_q[0][7]$_DFF_P_/QN to
   u_search_control.tree_q[10]$_DFF_P_/D; 3 of 26542 endpoints miss, by 0.00631 ns in all

and ``record`` failed, since the record had no rows of the ECO's configuration yet. The ECO's figures:

===================================== ================================ ==============================
Figure                                Run 021                          Goal
===================================== ================================ ==============================
Cells added                           1,359                            1,323 to 1,455
Cells removed                         751                              670 to 820
Cells resized, moved                  30, 6                            moves at most the resized
Nets rerouted                         4,166                            at most 5,800
Setup SS / TT / FF                    -3.3 / +194.8 / +269.6 ps        at least +10 ps at SS
Hold SS / TT / FF (both modes)        +20.5 / +12.8 / +5.0 ps          met
Power outside the SRAMs               22.27 mW                         at most 25.5 mW
===================================== ================================ ==============================

The own checks on the database (``make eco-checks``) passed: ``scan-shift``, ``reset-xcheck``,
``gate-scramble`` with the patched bench, ``eco-cases-on-release``, ``report-targets``, ``trial-top`` on
the new views and ``clock-report``. ``report-targets`` prints a worst skew of a timed register pair of
202.2 ps for setup at SS (201.0 ps in release 1.1). It is a clock gating check, not a register pair of data:
``report_clock_skew -setup`` gives the source at ``u_reset_sync_clk.sync_out`` (390.3 ps, a leaf of the
register tree) and the target at the clock pin of the lane gate ``g_lane[1].u_sad_lane.u_clock_gate.u_icg_7``
(216.1 ps, 379.9 and 206.9 ps in release 1.1), which sits ahead of its own branch.
