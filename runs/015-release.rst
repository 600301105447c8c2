Run 015: release 1.0, make signoff and signoff run --release on commit 82cb2fd
==============================================================================

Run 015 is the release run. A fresh clone of commit 82cb2fd with an empty build folder ran one
``make signoff SIGNOFF_ARGS="-j 14 --record"`` from 21:29:03 to 23:22:56 UTC on 24 December 2026
(1 h 53 min 53 s, peak memory 15.1 GB), and nothing in the clone was changed while it ran. Then
``signoff run signoff/dargaville_me.toml --release -j 14 --out build/signoff/release`` ran on the same
clone and its results from 23:23:23 to 23:38:35 UTC (15 min 12 s). The clone sat beside the locked limits,
so the command's lock check compared them in both runs (it reads N/A in a clone without them, as in CI).
The machine ran nothing else from 22:08 onwards. Before that, two runs of six threads each stood beside
the flow's eight: ``.ci/run`` on a clean clone of 82cb2fd (passed in 12 min 18 s), and a probe of the
release bars on run 014's database (``signoff run --release``, SIGNOFF PASS with 29 passed and lock N/A,
ended 21:55), made to find a release bar that run 014 would miss before the release run reached it.

Timeline
--------

The times are those of each stage's last output in the build folder.

===================================================== ========= ========
Stages                                                Ended     Minutes
===================================================== ========= ========
synthesis, floorplan, power grid, scan swap           21:31:50  3
global and detailed placement, stitch                 21:35:02  3
clock tree, shift-mode hold                           21:43:17  8
global route with repair                              22:05:45  22
detailed route with its route check                   22:33:01  27
ECO round (functional and shift sessions, reroute)    22:54:35  22
final database, GDS, views                            22:58:28  4
``signoff run`` with ``--record``                     23:12:05  14
scan-shift, reset-xcheck, report-targets, check-views 23:20:01  8
clock-report                                          23:22:56  3
===================================================== ========= ========

Verdicts
--------

``make signoff`` (``build/signoff/full``) ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 772 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  routing      6 of 6 items passed, 815 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its own checks passed: ``scan-shift`` (16 chains), ``reset-xcheck`` (RTL and final netlist),
``report-targets`` (0 failed), ``check-views`` (the committed LEF and Liberty views read back at SS and
FF, 344 figures each within tolerance; size, pins and supply layers as the floorplan) and
``clock-report``. The record step wrote ``runs/signoff.csv`` with the same values as run 014, so the
committed file did not change.

``signoff run --release`` (``build/signoff/release``, report with ``release: true`` and nothing left
unrun)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 279 s
    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  slack        36 of 36 items passed, 390 s
    PASS  ir           2 of 2 items passed, 903 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are excerpts; both runs passed every other check too (size, structure, equiv, placement,
grid, crossings, lvs, macros, parasitics, electrical, corners, coverage, drc, routing, power, rtl,
exceptions, constrained, clocks, sdc, design). Not applicable: nothing is frozen, ASAP7 has no antenna
rules, the block is one level, and no fault is listed.

Figures
-------

Every figure of the command's report equals run 014's; only the RTL simulation time (5.2 s against 5.1 s)
and the report's folder names differ. The route guide, the detailed route's reports and extraction (past
its date line), the ECO's reports, the LEF, both Liberty views, the netlist, both mode SDCs, the clock
reports, the target report and the view read-back reports are byte for byte those of run 014. The GDS
differs only in its date stamp. The layout picture drawn from run 015's final database is the same file
as run 014's.

================================== ===========================================
Figure                             Run 015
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

The worst setup, hold and ``window_read`` paths are in ``runs/015-paths.txt``
(``make path-excerpts RUN=015``); they equal run 014's.

What the command's notes leave out
----------------------------------

- DRC ran the deck on 62 of the die's 308 windows; 45,241 markers in 19 rules that stock blocks break too
  were not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cell pins, no device was extracted.
- The equivalence of the final netlist with the RTL holds with ``scan_en`` at 0, leaves the scan outputs
  out, and rests on 20,000 random cycles for 4 of 39,438 compare points (predictor registers of the
  search control); the chains are shifted by ``scan-shift`` instead.
- Power takes its activity from a run without cell delays (no glitch power), and the SRAM's power and
  every path through it come from a typical-only model.
- Three control mutants survive (``column_rotator.valid_q`` and a lane's ``valid_q`` reset,
  ``search_control.predictor_l1b`` load enable); they are equivalent, as the README explains.
