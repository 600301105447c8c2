Run 017: release 1.0.1, make signoff and signoff run --release on commit 5f17328
================================================================================

Run 017 is the release run of release 1.0.1, the hand-off views with early arcs, pin limits, footprint
area and leakage, the abstract with open pins, and the trial top. A fresh clone of commit 5f17328 with an
empty build folder ran one ``make signoff SIGNOFF_ARGS="-j 14 --record"`` from 04:40:44 to 06:38:15 UTC
on 25 December 2026 (1 h 57 min 31 s, peak memory 15.2 GB, make status 0), and nothing in the clone was
changed while it ran. Then ``signoff run signoff/dargaville_me.toml --release -j 14 --out
build/signoff/release`` ran on the same clone and its results from 06:40:57 to 06:53:35 UTC
(12 min 38 s). The clone sat beside the locked limits, testbench and model, so the command's lock
check compared them in both runs. Beside the flow's eight and twelve threads, ``.ci/run`` of the same
commit ran on a clean clone at six threads from 04:37 to 04:48 and passed.

Timeline
--------

The times are those of each stage's last output in the build folder.

===================================================== ========= ========
Stages                                                Ended     Minutes
===================================================== ========= ========
synthesis, floorplan, power grid, scan swap           04:43:12  2
global and detailed placement, stitch                 04:46:27  3
clock tree, shift-mode hold                           04:55:18  9
global route with repair                              05:16:24  21
detailed route with its route check                   05:44:57  29
ECO round (functional and shift sessions, reroute)    06:08:30  24
final database, GDS, views                            06:14:44  6
``signoff run`` with ``--record``                     06:28:49  14
scan-shift, reset-xcheck, report-targets              06:33:38  5
trial-top                                             06:36:01  2
clock-report                                          06:38:15  2
===================================================== ========= ========

Verdicts
--------

``make signoff`` (``build/signoff/full``) ended with status 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 560 s
    PASS  clocks       16 of 16 items passed, 844 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  routing      6 of 6 items passed, 685 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check now compares four locked files (the limits, the testbench, its stimulus and the model)
where release 1.0 had one, and ``rebuilt`` compares the LEF and the four Liberty models. The own checks
passed: ``scan-shift`` (16 chains of 801 and 802 flops, 0 output and 0 state errors), ``reset-xcheck``
(RTL and final netlist, 0 unknown samples), ``report-targets`` (0 failed), ``trial-top`` and
``clock-report``. The record step wrote ``runs/signoff.csv`` with the same values as run 015, so the
committed file did not change.

``trial-top`` gave the lines of run 016 to the digit::

    PASS grid             20 block M9 pins under a top strap of their net, 0 not
    PASS route            250 nets, 248 routed, 0 violations
    PASS timing           344 figures at SS against the block's own timing
    PASS budgets          routed top at SS: worst setup slack 120.62 ps, worst hold slack 43.15 ps
    PASS pin_limits       0 transition and 0 capacitance violations against the models' limits
    PASS timing           344 figures at FF against the block's own timing
    PASS budgets          routed top at FF: worst setup slack 290.89 ps, worst hold slack 10.94 ps
    PASS pin_limits       0 transition and 0 capacitance violations against the models' limits

``signoff run --release`` (``build/signoff/release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        16 of 16 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  ir           2 of 2 items passed, 679 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels, faults

The report has ``release: true`` and nothing left unrun. The lines above are excerpts; both runs passed
every other check too (design, size, structure, equiv, placement, grid, crossings, lvs, macros,
parasitics, electrical, corners, coverage, drc, routing, power, rtl, exceptions, constrained, clocks,
sdc). Not applicable: nothing is frozen, ASAP7 has no antenna rules, the block is one level, and no
fault is listed.

Figures
-------

The block's database did not change. The final database of run 017 is byte for byte that of run 015,
the final SPEF past its date line and the final DEF and netlist too, and the GDS differs only in its date
stamp. Every figure of the command's report equals run 015's; only the RTL simulation time differs
(4.4 s against 5.2 s). ``report-targets`` and ``clock-report`` give the same numbers as in run 015, on
lines that now say what they measure. The rebuilt views equal the committed ones, and so equal run 016's.

================================== ===========================================
Figure                             Run 017, equal to run 015
================================== ===========================================
Setup, func SS / TT / FF           +15.7 / +228.9 / +282.1 ps
Hold, func and shift SS / TT / FF  +16.2 / +11.4 / +4.3 ps
Setup, shift SS                    +518.1 ps (``scan_en`` at 3 ns of 10 ns)
Clock latency, skew, slew at TT    346.4 ps, 56.3 ps, 52.0 ps
Port skew                          33.2 ps
Static IR drop                     1.63% VDD (11.4 mV), 0.94% VSS (6.6 mV)
Power                              77.0 mW, 48.1 mW of it in the SRAMs
Cells, area                        69,688, 11,039.9 um2
Router violations, DRC markers     0, 0
Hold buffers, SLVT share           5.51% of cell area (8,350), 8.5% of cells
``window_read``                    +84.6 ps at SS, 768 endpoints
================================== ===========================================

The worst paths equal run 015's (``runs/015-paths.txt``), since the database and the constraints did
not change.

What was not checked
--------------------

The notes of the command are those of run 015 (DRC on 62 of 308 windows, no LVS deck, the equivalence
resting on random cycles for 4 compare points, power without glitches, the SRAM's typical-only model).
The trial top's limits are those of its record (``runs/016-views-trial-top.rst``).
