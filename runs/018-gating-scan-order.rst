Run 018: clock gating of held registers, scan order by clock leaf, SRAM check derate
====================================================================================

Run 018 was the first full build of release 1.1's changes: the 39 new clock gates (commit 03ec936), the
chain order by clock leaf in the clock tree stage, the 10% derate on the SRAM's setup and hold times,
and the power goal. A fresh clone of commit 2e51a70 with an empty build folder ran one
``make signoff SIGNOFF_ARGS="-j 14 --record"`` from 07:58:47 UTC on 25 December 2026. The flow reached
the final database at 08:46:49 (48 min, against 1 h 28 min in run 017) and the views at 08:51:40, and
the command's report was written at 09:07:39.

Verdict
-------

The command passed 28 checks and failed one, ``rebuilt``, as it had to: the committed views were
release 1.0.1's. The Liberty models differ, as expected of a new netlist, but the LEF differed too::

    FAIL  rebuilt      0 of 5 items passed, 0 s
    SIGNOFF FAIL dargaville_me (not signed off): 28 passed; failed: rebuilt; not applicable: frozen,
    antenna, levels, faults, record

The placement stage placed the pins by wire length after a first placement, so the new netlist moved
them: 237 pin rectangles and the obstruction openings around them differed from release 1.0.1's
abstract. The fix (commit 257a2e2) places every signal pin from ``flow/pins.tsv``, the pin table of the
1.0.1 abstract, and the build after it is run 019. The figures below are run 018's and are not a
release's.

Results
-------

================================= ========================== ==========================
Figure                            Run 017 (release 1.0.1)    Run 018
================================= ========================== ==========================
Power outside the SRAMs, workload 28.96 mW                   22.52 mW
``clk`` setup, SS / TT / FF       +15.7 / +228.9 / +282.1 ps +27.2 / +178.8 / +257.0 ps
Hold, func SS / TT / FF           +16.2 / +11.4 / +4.3 ps    +16.7 / +10.8 / +5.3 ps
Shift setup at SS                 +518.1 ps                  +548.6 ps
Standard cells, cell area         69,688, 11,039.9 um2       62,274, 10,578.1 um2
Hold buffers (share of cell area) 8,350 (5.51%)              2,372 (1.63%)
Hold buffers on scan inputs       7,471                      632
Wire length                       837,877 um                 550,667 um
Clock latency, skew, slew at TT   346.4, 56.3, 52.0 ps       332.3, 46.6, 49.1 ps
Port skew                         33.2 ps                    28.2 ps
Static IR drop, VDD               1.63%                      1.16%
Mutants caught, all / control     30 of 30 / 17 of 20        29 of 30 / 17 of 20
Branch coverage                   98.7%                      95.9%
================================= ========================== ==========================

The leaf changes along the chains fell from 12,435 in the stitched order to 1,247. The clock tree stage
inserted 1,129 hold buffers (4,586 in run 017), the shift stage 956 (2,124), global routing 280 and the
ECO 7. The own checks passed: ``scan-shift`` on the reordered chains of the final netlist,
``reset-xcheck`` and ``report-targets`` (hold buffers 1.63% of the standard-cell area). ``trial-top``
read release 1.0.1's committed views against this database and is not a result.

The one surviving mutant of the draw over all modules inverts the test enable in one bank's read gate,
which leaves the gate open, as in release 1.0. No test at the ports can tell, and the command proved
one other mutant equivalent. ``gate-scramble`` now also fails when a new gate never holds, which
catches that mutant's effect (FAULT=open_gate).
