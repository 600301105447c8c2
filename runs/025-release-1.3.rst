Run 025: release 1.3 development, from synthesis of the merged RTL
===================================================================

Run 025 built release 1.3 from synthesis of the merged RTL in two passes on 26 December 2026, every
stage at the Makefile's thread counts. Pass A ran commit 07138cf's flow from synthesis to sign-off in a
build folder of its own. Its sign-off and own checks found three faults. Pass B took their fixes from the
global placement stage on, in a second build folder that started from pass A's synthesis to scan stage
databases (their inputs had not changed), and stopped in detailed routing. Release 1.3 is not signed
off.

Placement
---------

The placement stage gave, on placement parasitics with ideal clocks at SS:

::

   spares: 39 islands of 21 cells, 98.4 um2
   Design area 15084 um^2 56% utilization.
   wns max -26.32
   tns max -288.40

That is 56,132 standard cells with the spares and 55,313 without (``make spare-report`` on the placed
database: worst distance 17.66 um, every check passed). Release 1.1 placed at -41.2 ps and -153 ps, and
its clock tree stage repaired setup to 0 ps and its routed database came out at +15 to +33 ps, with about
11% more cells from the tree, hold buffers and repair. The expectation for release 1.3 before the route
was the same: about 62,000 cells, 60% utilization of the core with the macros, setup met after the clock
tree's repair and about +20 ps after the route. The clock tree stage met setup (0 ps WNS on placement
estimates, 60% utilization) and global routing had no overflow:

::

   Total          3359041        937981           27.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 677274 um
   wns max 0.00
   tns max 0.00
   worst slack min 10.02

Detailed routing converged from 21,796 violations to 0 in eight passes, as in release 1.1 (20,323). The
ECO round on the routed extraction found setup at +32.4 ps and hold at +0.27 ps, changed 11 cells and
routed 209 nets again, and ended at +32.8 ps setup and +5.06 ps hold in both modes.

Faults found and fixed
----------------------

**Shift-mode hold between synchronizer stages.** The first clock tree of pass A, built before the second
stages were moved, clocked ``u_sync_start_request``'s first stage from ``clkbuf_leaf_33`` (58.0 ps at FF)
and its second stage from ``clkbuf_leaf_35`` (80.9 ps), and the scan path between them, which may take
no hold buffer now, missed hold by 6.13 ps at FF in the shift stage. The clock tree stage now moves every
second stage onto its first stage's leaf net before the chains are ordered (four moved), and
``sync-check`` requires it.

**A register on an upper-level clock net.** Pass A's sign-off failed ``clocks`` on one pin:

::

   fail slew/func/TT: 77.425 ps (at most 60), u_search_control.tag_q[48]$_SDFF_PN0_/CLK; 1 of 12864 pins over

The tree builder had left that register on ``clknet_3_4_0_clk_regs``, the net of a ``BUFx16f`` at
(129.3, 80.7) um that drives eleven leaf buffers and three SRAM leaves across 80 um. The clock tree stage
now moves any register on such a net onto the net of the nearest leaf buffer that hangs from it (pass B:
``tag_q[48]`` to ``clkbuf_leaf_11_clk_regs``, 14.2 um away), one buffer later, as its neighbours are.

**A hold buffer between the ``scan_en`` port and its buffer.** ``scan-en-check`` failed on pass A's final
database:

::

   port buffer hold8010 (BUFx2_ASAP7_75t_R) at 208.20, 130.54 um (centre), 3.68 um from the port pin
   hold8010 drives net8004, 1 load (1 buffer): scan_en_port_buffer176 (BUFx24_ASAP7_75t_R)
   scan_en port check FAIL: net8004 drives only scan_en_port_buffer176 (BUFx24_ASAP7_75t_R), a second port buffer in series

Shift-mode hold repair had put its delay for every scan enable pin at the root, between the port and the
port buffer. The global placement stage now marks the port's net dont_touch once the buffer is in, so the
delay goes behind the buffer.

Pass A's sign-off gave, apart from those: SIGNOFF FAIL with 28 passed and ``clocks`` and ``rebuilt``
failed (the committed views were release 1.2.1's); setup at SS +32.8 ps, hold +3.8 ps at FF, shift setup
+515.6 ps, static drop 1.74% (12.2 mV), 22.38 mW outside the SRAMs, 61,600 placed cells, and the tied
spare registers passed ``constrained``, ``equiv``, ``structure`` and ``lvs``. ``spare-report`` (worst
distance 17.68 um) and ``sync-check`` passed on its final database.

Pass B
------

Pass B's clock tree stage moved ``tag_q[48]`` onto ``clkbuf_leaf_11_clk_regs``, joined four second
stages to their first stage's leaf, upsized 8 leaf buffers and marked the 20 synchronizer nets. Its global
route had no overflow and met setup and hold after repair:

::

   cts: u_search_control.tag_q\[48\]$_SDFF_PN0_ moved from clknet_3_4_0_clk_regs to clkbuf_leaf_11_clk_regs, 14.236 um away
   cts: 4 synchronizer second stages moved onto their first stage's leaf
   groute: wns max 0.00, tns max 0.00, worst slack min 10.01

Detailed routing converged from 22,181 violations to 0 as pass A's did, but the check pass that ends the
stage found two markers on one spot:

::

   droute: route check 1, 2 violations
   violation type: Metal Spacing
           srcs: net:net4491 net:VSS
           bbox = (169.9110, 129.5760) - (169.9120, 129.5880) on Layer M4
   violation type: Lef58EolKeepOut
           srcs: net:net4491 net:VSS
           bbox = (169.9110, 129.5760) - (169.9120, 129.5880) on Layer M4

``net4491`` is a net of 26 loads in the register port's area. The spot is where the M4 track at y
129.58 um passes the M4 landing of the via stack that joins the M2 rail at y 129.6 um to the ``VSS`` M5
strap at x 169.80 to 169.92 um. Four second passes were tried on the same global route, each with the
droute stage run again from the global route's database:

============================================================= ===============================
Second pass after the check                                   Result
============================================================= ===============================
a full pass from the wires as they stood (the stage's own)    the same two markers through its iterations
``net4491`` taken up, routed with seed 2                      the same two markers
138 nets of the cells within 2 um taken up, seed 2            the same two markers
the same, with the spot blocked on M4 50 nm around            the same two markers
============================================================= ===============================

Two first routes with seeds 2 and 3 gave the same violation counts as seed 1 at every pass that was
read, and both were stopped. With the router's own checker (``drt::check_drc``) in place of the check
pass, 346 markers stood on the route that the router had ended at 0 (218 line-end keep-outs, 47
spacings, 45 corner spacings, 30 end-of-line spacings and 6 minimum widths). Whether those are real was
not checked; pass A's sign-off passed its routing and DRC checks on a route that the check pass had found
clean. That checker was not kept. The committed flow keeps the stage's check pass unchanged, so ``make gds`` stops in detailed
routing on this commit. The stage now writes its database when its first check fails (``build/droute/route_check.odb``), and
one more run of the stage from pass B's global route wrote it. Its DEF shows what puts the line end there:

::

   - net4491 ...
     NEW M4 ( 166905 129516 ) ( 168669 * )
     NEW M4 ( 168669 129516 ) ( 169929 * )
     NEW M3 ( 169929 129516 ) ( * 129519 )
     NEW M2 ( 169929 129519 ) ( 170001 * )
     NEW M3 ( 170001 129519 ) ( * 129564 )
     NEW M4 ( 170001 129564 ) ( 172485 * )

``net4491`` runs along M4 at y 129.516 um and steps past the ``VSS`` strap through M3 and M2, where the
strap's via stack lands on M4 above the rail at y 129.6 um (x 169.80 to 169.92 um). The step leaves the
M4 line end at x 169.929 um inside the end-of-line keep-out of that landing. The router's own passes did
not count it, and each second pass that was tried left the same marker. Keeping signal M4 clear beside the strap's via landings, or a placement that does not send this net
along that track, are the fixes left to try.

Not run
-------

Pass B has no final database, so neither the sign-off nor any own check ran on release 1.3's fixed flow.
On pass A's final database ``scan-shift``, ``reset-xcheck``, ``gate-scramble``, ``report-targets``,
``clock-report``, ``check-faults``, ``trial-top`` and ``trial-faults`` were stopped or not started when
its two faults were found; ``spare-report``, ``sync-check`` and ``scan-en-check`` ran.

``.ci/run`` on a fresh clone of commit ed4bc20 with an empty HOME and four threads passed in 33 min: the
source sign-off (bench 16 of 16 items, coverage, mutants), the flow through global placement with its
floorplan and constraint checks, ``signoff run --early`` (sdc 23 of 23 items with the new driver and
loads), ``gate-scramble`` (12 of 12 runs) and ``line-mutants`` (5 of 5 caught).

