Run 032: release 1.3.2, the gated trees' balance and the scan enable split
===========================================================================

Release 1.3.1 (run 031) gave SIGNOFF PASS and failed two of the project's own checks: ``clock-report`` at
SS, on one tree pin at 60.7 ps and on nine clock gates whose registers came 25.4 to 27.4 ps after the
register mean, and ``scan-en-check``, on two buffers in series behind the ``scan_en`` port buffer.
Release 1.3.2 is the same RTL, constraints and outline, laid out again from the clock tree stage with
three changes to the flow. This record holds the causes, the changes, the attempts that did not go into
the flow and the sign-off.

Late gated trees
----------------

Every late gate of run 031 sat below a delay buffer that the tree builder had put into the gate tree to
balance it, and every gate below that buffer was late. The builder balances the arrival at the gates'
clock pins against its own estimate of each gated tree, and the gates then move beside their trees'
roots, so the balance is lost. Run 031's clock tree stage only delayed early gates. The stage's own
estimate (placement parasitics, 25.7 ohm and 0.185 fF a micron of clock wire) was compared with the
routed means of run 031 by a scratch script that takes both the way the stage does: over 285 gates and
SRAMs the routed mean came 0.4 ps later on average, 3.2 ps rms, from 9.0 ps earlier (bank 0's SRAM) to
6.7 ps later.

The clock tree stage's balance loop therefore also takes out each of the builder's delay buffers below
which every gate comes more than 12 ps late, the highest first, and joins its loads to its input net; a
gate that this makes more than 15 ps early gets the ``BUFx2`` of the early rule in the next pass. Two
earlier forms were built as far as global or detailed routing and stopped, because they failed at the
stage's end:

================================================ ===================================================================
Form, clock tree stage                           Result
================================================ ===================================================================
Each late gate, and each late SRAM's clock       The SRAM clock buffers landed on level-1 nets of the register tree:
buffer, one buffer up (its driver's input net)   165.6 ps at their inputs and 162 paths launching more than 50 ps
                                                 after capture on ``clock-report``'s placement estimate. Stopped in
                                                 global routing.
The same for gates alone                         Gates moved up, then early, then padded: one delay buffer drove 17
                                                 gates 30 um apart, and the stage's own estimate left the pyramid
                                                 builder's gates at +18.3 and +21.8 ps. Stopped in detailed routing.
Delay buffers with only late gates below taken   12 delay buffers out, 90 ``BUFx2``; every gate within -16.2 and
out (the flow)                                   +15.3 ps on the stage's estimate, SRAMs up to +21.2 ps
================================================ ===================================================================

The stage log of the flow's form::

    cts: balance pass 1, register mean 370.0 ps, 50 sinks more than 15 ps early, 14 delay buffers with only late gates below
    cts: delaybuf_51_clk removed, 9 gates below it +26.9 to +33.8 ps
    cts: delaybuf_11_clk removed, 4 gates below it +31.1 to +33.9 ps
    ...
    cts: balance pass 4, register mean 372.6 ps, 8 sinks more than 15 ps early, 0 delay buffers with only late gates below
    cts: 90 balance buffers, 12 delay buffers removed

The tree pin at 60.7 ps was at the far end of a level-1 net of the register tree whose driver stood at
the edge of its loads, because only the buffers that drive leaves were centred. Every register tree buffer
above the leaves is now centred, the lowest level first, as scratch variant G of run 031 did, and the slew
upsizing runs again after the balance.

The scan enable port buffer
---------------------------

The shift stage buffers the ``scan_en`` tree, whose 13,149 pins all hang on the port buffer's output net
until then. In run 031 its ``repair_design`` put a wire buffer at the head of that net and its hold repair
a ``BUFx2`` in front of it; holding the net from the hold repair on (variant H of run 031) left the wire
buffer. The stage now shares the port buffer's loads out in x order between four ``BUFx24`` beside it
and marks the port buffer's output net dont_touch before any repair::

    shift_hold: scan_en_split_0 drives 3288 pins from x 2.268 to 53.028 um
    shift_hold: scan_en_split_1 drives 3288 pins from x 53.028 to 110.16 um
    shift_hold: scan_en_split_2 drives 3288 pins from x 110.16 to 159.678 um
    shift_hold: scan_en_split_3 drives 3285 pins from x 159.678 to 208.062 um

``make scan-en-check`` on the final database::

    scan_en_port_buffer176 drives scan_en_buffered174, 4 loads (4 buffers): scan_en_split_3 (BUFx24_ASAP7_75t_L), scan_en_split_2 (BUFx24_ASAP7_75t_L), scan_en_split_1 (BUFx24_ASAP7_75t_L), scan_en_split_0 (BUFx24_ASAP7_75t_L)
    scan_en port check PASS: one port buffer, scan_en_port_buffer176, and no second in series

The port buffer stays a ``BUFx4f``, 3.5 um from the pin, since no repair may touch its net.

Route repair
------------

``flow/route_check.sh`` now runs a route repair again, with the stopping pin's net taken up too, when
the repair itself stops on a pin without access point (DRT-1231), at most three times a check. Variant G
of run 031 stopped that way. The retry was not needed in this run: the first route check was clean.

Development build
-----------------

The flow change (commit 7904b97) was built in the development build folder from run 031's placed
database, since every stage before the clock tree is unchanged, at 8 threads (12 for detailed routing).
The table is the build of the renamed nets below; the first build gave the same figures within 0.1 ps.

=============================== ======== ======== ======== ==========================================
Stage of the development build  WNS      TNS      Hold     Other
=============================== ======== ======== ======== ==========================================
Clock tree, after repair        0.0 ps   0 ps     +3.9 ps  90 BUFx2 in front of gates, 12 delay buffers out
Shift stage, after repair                         +0.1 ps  scan_en split in four
Global route, after repair      0.0 ps   0 ps     +10.0 ps 0 overflow
Detailed route, extracted       +5.8 ps  0 ps     -0.7 ps  first route check clean
ECO round                       +12.6 ps 0 ps     +4.8 ps  20 cells changed, route check clean
=============================== ======== ======== ======== ==========================================

``make clock-report`` on the final database and its extraction:

========================================== ================= ============= =============
Figure                                     SS                TT            FF
========================================== ================= ============= =============
Worst tree pin                             58.4 ps           53.4 ps       52.2 ps
Launch more than 50 ps after capture       0, worst 27.5 ps  not judged    not judged
Worst sink mean against the register mean  +17.2 ps          +14.1 ps      -12.3 ps
Verdict                                    PASS              PASS          PASS
========================================== ================= ============= =============

Against run 031 at SS, the clock gates' own arrivals spread 39.9 ps (62.2 ps), the registers' 45.5 ps
(64.3 ps), and the worst launch against capture taken as the setup check takes it is 151.5 ps (156.8 ps).
The views of this build were committed (7a4df91); the abstract LEF is unchanged.

First release build
-------------------

The views were committed (7a4df91), and one ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of
7a4df91 with an empty ``build/``, 00:16:51 to 01:35:49 UTC (4,738 s), at the Makefile's thread counts. It
failed::

    SIGNOFF FAIL dargaville_me (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics, goals; not applicable: frozen, antenna, levels, faults, record
    checks: scan-shift FAILED
    checks: reset-xcheck FAILED
    checks: check-faults FAILED

The shift stage had given each split buffer and its output net the same name, ``scan_en_split_0`` to
``scan_en_split_3``. OpenDB keeps instances and nets apart, but the written netlist declared each name as
a wire and as a cell, which Yosys and Icarus refuse::

    ERROR: Cannot add cell `\scan_en_split_0' because a signal with the same name was already created at
    .../layout/final.v:58759.7-58759.22!
    build/final/dargaville_me.v:500933: error: 'scan_en_split_0' has already been declared in this scope.

and the SPEF's nodes of those nets (``scan_en_split_3:182``) read as pins of the cells, so the four nets
had no parasitics (STA-1652). Every item that reads the netlist stopped on it. ``check-faults`` failed
because ``scan-en-check``'s planted second buffer could not go onto the port buffer's net, which the shift
stage now holds::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net scan_en_buffered174

The nets are now ``scan_en_quarter_0`` to ``scan_en_quarter_3``, and the planted fault releases the net in
its own session (commit 6731509). The development build was built again from the clock tree stage: its
clock tree stage gave the same log as before, and the route changed a little with the names (setup
+12.57 ps against +12.66 ps in the ECO round's report). ``make clock-report`` and ``make scan-en-check``
passed again with the same figures, the check failed with the planted fault, and a scratch scan of the
final netlist found no name used for both a wire and a cell (it found the four on the first build's
netlist). Its views were committed (533aee1).

Release build
-------------

One ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 533aee1 with an empty ``build/``,
02:19:50 to 03:42:11 UTC (4,941 s), at the Makefile's thread counts, while the development build ran
``signoff run`` beside it at five jobs::

    SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make status 0

Its detailed route extraction, final DEF, netlist and the five views are byte for byte the development
build's (the SPEF date line aside), and ``rebuilt`` passed 5 of 5. Every own check passed: ``scan-shift``
(16 chains of 804 and 805 flops, 0 errors), ``reset-xcheck`` (RTL and final netlist), ``gate-scramble``
(12 of 12), ``line-mutants`` (8 of 8), ``report-targets``, ``clock-report`` (SS, TT and FF),
``spare-report``, ``sync-check``, ``scan-en-check``, ``check-faults`` (ten planted faults, each failing its
check), ``trial-top`` and ``trial-faults`` (three planted faults). ``signoff run signoff/dargaville_me.toml
--release -j 10`` on the same results gave ``SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels,
faults`` (03:38:26 to 03:54:32 UTC).

================================== ==========================================================
Figure                             Run 032, release build
================================== ==========================================================
Setup, func SS / TT / FF           +12.6 / +159.0 / +234.8 ps
Hold, func and shift, SS / TT / FF +21.4 / +13.5 / +4.8 ps
Setup, shift SS                    +495.1 ps
``clk`` port skew SS / TT / FF     17.0 / 18.2 / 18.9 ps (limit 47.05 ps)
Clock slew at TT                   41.0 ps
``clk`` latency at SS, skew        348.9 ps, 38.7 ps (56.5 ps in run 031)
Power outside the SRAMs            22.77 mW (70.81 mW in all)
Static drop VDD / VSS              0.98% / 0.94%
Cells                              61,256 with spares, 60,437 without, 10,494.5 um2
Wire length                        560,172 um
Hold buffers, SLVT                 1.21% of cell area (1,735), 8.2% of cells
Mutants                            29 of 30, 17 of 20 (the survivors of release 1.3)
Trial top, routed slack SS / FF    setup +62.26 / +256.93 ps, hold +37.38 / +12.85 ps
================================== ==========================================================

The setup slack at SS is 5.9 ps below run 031's. Its worst path, from ``u_search_control.pass_search[1]``
to ``pass_setup_q[14]``, lies inside the search control, and the ECO round's repair ended at +12.6 ps on
its own report, above the flow's 10 ps margin. The routed trial top's worst setup slack at SS fell from
+95.27 to +62.26 ps, and the maximum model's latest clock-to-output at SS rose on ``s_axis_pix_tready``
from 615.6 to 650.2 ps; the trial's worst path was not read, so the two are not known to be linked.

``runs/signoff.csv`` is the clone's, renewed by ``--record``. ``runs/032-paths.txt`` holds the worst paths
and ``runs/032-power-split.txt`` the power split of this build, and ``runs/final.png`` is this database.
Not run: the router's own checker (``make route-markers``) and a DRC of the windows that the command's
deck left out.

CI
--

``.ci/run`` on a fresh clone of 7a4df91 with an empty HOME, at six threads and low priority beside the first
release build, passed in 37 min 26 s: the source sign-off (bench 16 of 16, coverage, mutants), the flow
through global placement with its floorplan and constraint checks, ``signoff run --early``,
``gate-scramble`` (12 of 12) and ``line-mutants`` (8 of 8). ``.ci/run`` on a fresh clone of 056afe9 (the
records of this run) with an empty HOME and the Makefile's thread counts passed in 39 min 7 s; the last
commit adds only this line.
