Run 010: the current flow to GDS and sign-off
==============================================

RTL of commit 510d27b, flow of commit 3b1df91 (fill of commit 6e426d4), eight threads to global
routing and twelve for detailed routing. Against run 008, synthesis keeps the elements of register arrays apart, OAI22x1 is
not used, the floorplan takes the frozen outline as a setting, and the clock tree is built without
the double-spacing rule.

Synthesis and names
-------------------

Synthesis gives 56,885 cells and 13,974.4 um2 (run 008: 56,753 and 13,967.8 um2), with no OAI22x1
where run 008 had 4,546, and 8,421 OA22x2 where run 008 had 3,340. The flops of register
arrays carry their RTL element names, and the comparison with the RTL passes on the synthesized
netlist, with the database named in a scratch copy of the configuration::

    PASS  size         2 of 2 items passed, 21 s
    PASS  rtl          7 of 7 items passed, 219 s
            note: not a full proof: 4 of 39438 compare points rest on 20000 random cycles
            (u_search_control.predictor_l0a[0], u_search_control.predictor_l0a[5],
            u_search_control.predictor_l1a[0] and 1 more)

Floorplan to global routing
---------------------------

The floorplan check with the chains required passes on the globally routed database: frozen die
211.68 x 133.65 um, utilization 56.02% at the floorplan, 16 chains of 801 to 802 flops holding all
12,827 scan flops. The target report on the same database (placement parasitics)::

    PASS utilization   49.2% of the core less macros (59.8% of the core with macros, 56% at the floorplan), placement legal
    PASS slvt          9.1% of standard cells are SLVT (6039 of 66203), at most 32%
    PASS hold_buffers  5.30% of standard-cell area in 7584 hold buffers (552.9 um2), under 8%
    PASS clock_slow    clk insertion delay 286.6 to 408.6 ps, skew 122.0 ps
    PASS clock_fast    clk insertion delay 166.2 to 257.5 ps, skew 91.3 ps
    PASS window_read   worst setup slack 179.7 ps at the slow corner, 768 endpoints, 0 not single-cycle

======================================= ============ ============
Figure                                  Run 008      Run 010
======================================= ============ ============
Standard cells (target report)          65,199       66,203
Hold buffers                            6,807        7,584
M2 / M3 usage at global route           52.1 / 60.4% 52.4 / 60.9%
Overflow                                0            0
Wire length                             968,671 um   977,415 um
Setup slack after repair                +5.4 ps      -7.5 ps
Hold slack after repair                 -4.7 ps      +4.5 ps
======================================= ============ ============

The setup miss is the path from ``scan_en`` to the test enable of lane 3's clock gate, through the
port's buffer tree to 12,827 flops and 42 gates. The flow leaves ``scan_en`` free so that repair buffers
that tree, and neither sign-off mode times it, since each holds ``scan_en`` by case analysis.

Detailed routing
----------------

Detailed routing ended with no violation after seven passes in 14 minutes at twelve threads and
12.8 GB, against three hours and 32.8 GB for 98 violations in run 008. The first pass left 25,989
violations (run 008: 34,704) and only 17 of them on M1 (598)::

    [INFO DRT-0199]   Number of violations = 25989.
    [INFO DRT-0267] cpu time = 00:50:56, elapsed time = 00:04:41, memory = 11495.92 (MB), peak = 12763.43 (MB)

========= ========== ========
Iteration Violations Elapsed
========= ========== ========
0         25,989     4.7 min
1         4,022      4.3 min
2         2,996      3.3 min
3         76         1.4 min
4         6          0.1 min
5         6          0.1 min
6         0          0.3 min
========= ========== ========

Total wire length is 840,479 um with 854,216 vias (run 008 after its eighth pass: 833,097 um). The
clock nets' default spacing and the absence of OAI22x1 came in the same run, so their shares of the
gain are not separated; run 008's late passes had stalled on the double-spaced upper levels of the row
trees, and its M1 markers had been in OAI22x1 cells.

Final stage and sign-off
------------------------

The ECO stage was left out (``FINAL_FROM=droute``) to leave time for the sign-off run. The first fill
attempt stopped with DPL-0050, because only RVT fillers were offered; with all three flavours the final
stage placed 258,816 fillers, wrote the database, DEF and netlists and extracted the SPEF, and the GDS
was streamed from the DEF. ``signoff run signoff/dargaville_me.toml -j 12 --out build/signoff/full
--record`` then ran every check on it in 15 minutes::

    PASS  lvs          7 of 7 items passed, 338 s
    FAIL  electrical   7 of 13 items passed, 410 s
            fail slew/func/SS: 442 pins over; worst u_search_control.window_read_row[13]$_SDFFE_PN0P_/SE 0.4716 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 411 s
            fail setup/func/SS: -0.027446 ns (at least 0), u_search_control.capture_q[1][16]$_DFF_P_/QN to u_search_control.tree_q[14]$_DFF_P_/D; 25 of 26292 endpoints miss, by 0.3149 ns in all
            fail hold/func/FF: -0.004659 ns (at least 0), scan_in[5] to u_search_control.cost_store[10][13]$_DFFE_PP_/SI; 3 of 26280 endpoints miss, by 0.007043 ns in all
            fail hold/shift/FF: -0.014776 ns (at least 0), u_register_port.range_l0[1]$_SDFFE_PN1P_/QN to u_config_crossing.job_range_l0[1]$_DFFE_PP_/D; 4 of 26290 endpoints miss, by 0.02182 ns in all
    PASS  gatesim      24 of 24 items passed, 672 s
    PASS  clocks       16 of 16 items passed, 703 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  ir           2 of 2 items passed, 838 s
    FAIL  rtl          7 of 8 items passed, 889 s
            fail pending/*: nothing fails under the pending row dargaville_me:rtl: remove the row
    PASS  routing      6 of 6 items passed, 892 s
    SIGNOFF FAIL dargaville_me (not signed off): 25 passed; failed: rtl, slack, electrical

Every other check passed: lock, design, bench, coverage, mutants, size, equiv, structure, crossings,
placement, macros, grid, parasitics, corners, constrained, exceptions, sdc and goals. Frozen, antenna,
rebuilt, levels, faults and record had nothing to judge, and the run wrote its 15 main figures to
``runs/signoff.csv``. The comparison with the RTL now passes, so its pending row is gone; the slack and
electrical misses stand in ``signoff/pending``. Both are what the ECO stage's repair on routed
parasitics is for, and it has not run on this design.

============================ =====================================
Figure                       Run 010, final database
============================ =====================================
Setup slack, func, SS / TT   -27.4 ps / +213.0 ps
Hold slack, func, SS / FF    +10.6 ps / -4.7 ps
Hold slack, shift, FF        -14.8 ps
Clock latency, skew, slew    331.5 ps, 63.0 ps, 55.3 ps
Port skew                    36.7 ps
Power (workload)             76.7 mW, of it 48.1 mW in the SRAMs
Static IR drop               1.72% (12.1 mV)
Router violations, DRC       0, 0
============================ =====================================

Notes of the run that limit these results: the DRC deck ran on 62 of the die's 308 windows, and 44,119
markers in 19 rules that stock blocks also break were not judged; ASAP7 has no LVS deck, so LVS traced
the GDS's metal and vias to the cells' pins without extracting devices; the SRAMs have no layout and a
typical-only view, so their timing, power and drop are estimates; the IR figure assumes ideal supplies
at the M9 pins.

The own checks on the final netlist and database passed: ``scan-shift`` (16 chains of 801 to 802 flops,
no output or state error), ``reset-xcheck`` (no unknown control output after reset, on the RTL and the
final netlist) and ``report-targets`` (extracted parasitics)::

    PASS utilization   49.2% of the core less macros (59.8% of the core with macros, 56% at the floorplan), placement legal
    PASS slvt          9.1% of standard cells are SLVT (6039 of 66203), at most 32%
    PASS hold_buffers  5.30% of standard-cell area in 7584 hold buffers (552.9 um2), under 8%
    PASS clock_slow    clk insertion delay 283.8 to 398.4 ps, skew 114.6 ps
    PASS clock_fast    clk insertion delay 159.2 to 240.9 ps, skew 81.7 ps
    PASS window_read   worst setup slack 79.3 ps at the slow corner, 768 endpoints, 0 not single-cycle

The hand-off views (``make views``) were not written in this run.

ECO attempt
-----------

After the sign-off run the ECO stage was started on the routed database. Its repair inserted 108
buffers for slew and capacitance, cloned 3 gates, resized 13 and added 23 hold buffers, and 125 nets
lost their wires for rerouting. Its detailed routing then stopped in the first pass::

    [ERROR DRT-1231] Pin g_lane\[2\].u_sad_lane.window_operand_q\[93\]$_DFF_P_/SE does not have access point

The pin's net was not among those taken up. The ECO stage must also take up the wires of such nets
before routing; it wrote no database, and the final database of record is the one without it.
