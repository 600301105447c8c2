Run 007: placement at 60% density, second routing run
=====================================================

RTL of commit 510d27b, flow of commit 899d8ee (placement density 60%), eight threads.

Placement and tree
------------------

At a target density of 60% no 5 um bin of the stitched placement holds more than 70% cell area (run 005
had 226 such bins). After the tree and hold repair, 12 bins are above 80% and the densest holds 87%,
against 94% in run 005.

===================================== ============ ============
Figure                                Run 005      Run 007
===================================== ============ ============
Placed setup slack, ideal clocks      +88.4 ps     +55.0 ps
Bins above 70% after hold repair      226          56
Bins above 80% after hold repair      61           12
Setup slack at global route, before   -154.3 ps    -63.3 ps
repair
Hold slack at global route, after     -4.1 ps      -13.6 ps
repair
Global-route usage, M3                52.4%        56.6%
Routing overflow                      0            0
Detailed routing, after iteration 0   57,460       47,690
===================================== ============ ============

The target report on the globally routed database (placement parasitics)::

    PASS utilization   49.2% of the core less macros (59.8% of the core with macros, 56% at the floorplan), placement legal
    PASS slvt          9.6% of standard cells are SLVT (6339 of 66072), at most 32%
    PASS hold_buffers  5.41% of standard-cell area in 7740 hold buffers (564.2 um2), under 8%
    PASS clock_slow    clk insertion delay 285.2 to 403.7 ps, skew 118.5 ps
    PASS clock_fast    clk insertion delay 163.2 to 253.6 ps, skew 90.4 ps
    PASS window_read   worst setup slack 138.6 ps at the slow corner, 768 endpoints, 0 not single-cycle

The hold-repair logs count fewer buffers (5,324) than the database holds (7,740 cells named ``hold``):
the global-route repair reports 2 inserted buffers but grew the area by 1.1%. The report counts the
database.

Detailed routing
----------------

The violations after iteration 0 are spread over M2 to M4 and are mostly end-of-line keep-out, shorts
and spacing, which later iterations clear::

    [INFO DRT-0199]   Number of violations = 47690.
    Viol/Layer          M1     M2     V2     M3     V3     M4
    Short                0   4650    313   2554     74    964
    eolKeepOut           0  10125      0   3147      0   2306
    [INFO DRT-0267] cpu time = 03:48:47, elapsed time = 00:29:17, memory = 22682.84 (MB), peak = 25536.76 (MB)

The router converged slowly. Each iteration took half an hour to forty minutes at eight threads and
26 GB, and the run had not finished when the session's work was landed. Iteration 4 ended after the
landing, and its figures below were read from the router's log before the session stopped:

========= ========== ===========
Iteration Violations Elapsed
========= ========== ===========
0         47,690     29 min
1         13,343     about 35 min
2         12,041     40 min
3         3,989      37 min
4         2,594      29 min
5         not ended  stopped with the session
========= ========== ===========

After iteration 3, 126 M1 spacing violations remained, and 56 after iteration 4. No signal is routed on
M1, so these involve the cells' own first-metal pins and the router's via landings on them. They fell
from 625 as neighbouring wires moved, so the router can clear them; the earlier reading that they were
fixed by cell abutment alone was not confirmed. No route
was written, so the ECO, fill, GDS, the hand-off views and the full ``signoff run`` did not run on this
design, and neither did ``scan-shift`` or ``reset-xcheck`` on a final netlist (both passed on the
stitched netlist).
