Run 026: release 1.3 development, the route check and the ECO round fixed
=========================================================================

Run 026 built release 1.3's fixed flow from global placement to sign-off on 26 December 2026, in run
025 pass B's build folder, every stage at the Makefile's thread counts. Global placement ran again because
its script's inputs had changed (the shared routing procedures), and wrote the same database, so the
placement, chain, clock tree, hold and global route stages were not run again and are pass B's. Its views
are the ones committed in ce09227, which the release run then took.

Route check
-----------

The route check that ends detailed routing found pass B's two M4 markers again. Read from the database
after the main route, the line end was already there: the router's last pass added the patch of
``net4491`` (two rectangles that extend its upper M4 line end 90 nm west, to x 169.911 um) and did not
check it again. The patch ends 12 nm below the M4 landing of the ``VSS`` via stack at (169.860, 129.600) um.

The repairs tried in run 025 had run in the check's own session. OpenROAD's router keeps its own copy of
the design between commands of one session and updates only part of it, so a wire taken up or a
blockage added after the first command was not seen by the next. A test in a session of its own, with
``net4491`` taken up and M4 blocked from x 169.70 to 170.10 um and y 129.50 to 129.70 um, routed clean,
and a check in a third session found no violation.

The check and its repairs now run in sessions of their own (``flow/route_check.sh``). In run 026:

::

   droute: route check 1, 2 violations
   droute: repair 1: Metal Spacing on M4 at (169.9110, 129.5760), blocked 0.200 um around; nets net:net4491 net:VSS
   droute: repair 1: 2 spots blocked, wires of 1 nets taken up: net4491
   droute: route check 2, 0 violations

Two markers at one spot gave two blockages of the same box. The wires of 10 other nets crossed them, and
the repair's routing pass moved those and ended at 0 violations in its fourth iteration (25, 22, 22, 0).

ECO round
---------

The ECO round found setup at +2.26 ps and hold at -1.50 ps on the routed extraction. Three versions of
the round ran:

============================================ ============== ================ ==============================
Round                                        Cells changed  Setup estimated  Setup and hold, routed, SS
============================================ ============== ================ ==============================
margin 10 ps, full reroute after DRT-1231    12             +12.3 ps         +3.91 ps, +4.42 ps
margin 25 ps, retry with the pin's net       14             +29.8 ps         -0.02 ps, +4.46 ps
sizing alone, margin 25 ps, the same retry   18             +27.1 ps         +24.45 ps, +4.46 ps
============================================ ============== ================ ==============================

In each version the incremental route stopped on one untouched pin:

::

   [ERROR DRT-1231] Pin u_tile_file.g_column\[12\].select\[12\]$_DFF_P_/SI does not have access point

The first version then routed the whole design again, as the stage did since run 011, and setup came out
at +3.9 ps against +12.3 ps estimated. The round now routes again with that pin's net taken up as well (360 nets in all)
and falls back to a full reroute only if that stops too. It routed clean, and the route check found no
violation.

The setup repair of the first two versions put a buffer (``split``) on the fanout of
``u_column_rotator.rotate_select_q[1]``. Its new nets have no parasitics in the repair session, and once
routed the path through it came out 28 ps slower than estimated:

::

   66.69  609.89 ^ split/Y (BUFx2_ASAP7_75t_L)
   84.48  694.37 ^ place6070/Y (BUFx2_ASAP7_75t_L)
   ...
   -0.02   slack (VIOLATED)

Setup is now repaired by sizing and threshold swaps alone, whose nets keep their extracted parasitics, to a
margin of 25 ps. The routed result came within 2.6 ps of the estimate. The worst path is the staging
path of the column rotator, whose launch register hangs from ``clkbuf_leaf_52_clk_regs``: that leaf
buffer's input sits at the far end of a level-3 net 77 um from its driver, and the leaf's delay is
121.6 ps at SS. The launch clock arrives 129 ps after the capture clock, which comes through the
rotator's staging clock gate.

Own checks
----------

The own checks ran on run 026's final database at three threads, beside the release run's first starts:

========================= ===================================================================================
Check                     Result
========================= ===================================================================================
``clock-report``          0 clock pins over 60 ps of slew at SS, FF and TT
``spare-report``          pass: 39 islands of 21 cells, worst distance 17.68 um, 98.37 um2 (0.94%)
``sync-check``            pass: ten first stages, each driving only its second stage and scan successor
``scan-en-check``         pass: one port buffer, ``scan_en_port_buffer176``, 2.73 um from the pin
``report-targets``        pass: 8.8% SLVT, hold buffers 1.55% of the cell area, ``window_read`` +90.9 ps
``trial-top``             **failed** its timing item, then passed after the fix below
``trial-faults``          pass: each of the three planted faults fails its own item
``check-faults``          **failed** on five planted faults, then passed after the fix below
``scan-shift``            pass: 16 chains of 803 and 804 flops, 0 errors
``reset-xcheck``          pass: 0 unknown samples, 277 clock gates
``line-mutants``          pass: 6 of 6 caught, the unchanged RTL passing first; ``FAULT=none`` fails
========================= ===================================================================================

``trial-top`` read the block's own timing at closing transitions from the ``BUFx2`` driving cell alone,
while the constraints and the views take them through 7 fF at each data pin and 3 fF at each clock pin.
The top then read input setup 9 to 16 ps below the block at SS:

::

   input/setup  top minus block at the models' edges -16.45 (s_axis_pix_tuser[0]) to -9.10 (cfg_wdata[0]), tolerance up to 0.10
   FAIL timing           346 figures at SS against the block's own timing

With the constraints' loads in the block's own timing the two agree within 0.01 ps at SS and FF, and
the item passes (commit 8543e57). ``check-faults`` stopped on five of the six planted faults of
``spare-report`` before the report ran, because the placement stage marks the islands' tie nets
dont_touch and the faults change their connections:

::

   [ERROR ODB-0372] Attempt to disconnect iterm spare_9_tie_high/H of dont_touch net spare_9_high

The report now lifts the flag on the tie nets while it plants a fault, and all eight planted faults fail
their own rule (commit 46b3a9f). Neither check had run on a release 1.3 database before.

Sign-off
--------

The command's full run on run 026's database was started at five jobs and ended with the own checks'
first script, which shared its process group and was stopped for the ``trial-top`` fix. Before that it
had passed ``lock``, ``rebuilt``, ``design``, ``size``, ``structure``, ``lvs``, ``placement``,
``equiv``, ``crossings`` and ``grid``. Run 027 took the same database, byte for byte, through the full
sign-off.
