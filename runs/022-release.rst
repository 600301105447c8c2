Run 022: release 1.2, one make signoff from a clean clone
===========================================================

Run 022 is one ``make signoff SIGNOFF_ARGS="--record"`` on a fresh clone of commit 6073c5f with an empty
``build/`` and the locked limits, bench and model beside it, from 18:16:31 UTC on 25
December 2026 (make status 2, at 20:09:18), followed by ``signoff run signoff/dargaville_me_eco.toml
--release`` on the same results until 20:21:51 (status 1). Every stage ran at the
thread counts of the Makefile (eight, twelve for detailed routing and the ECO's routes). Nothing in the
build folder was touched by hand.

Release 1.1
-----------

The build of release 1.1 repeated run 020 byte for byte: the final DEF, the netlist, the abstract LEF and
the four Liberty models equal run 020's (``cmp``). Its sign-off (``signoff/dargaville_me.toml``, three
jobs beside the ECO's build) gave:

::

   SIGNOFF PASS dargaville_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its configuration no longer compares committed views, since ``views/`` now holds release 1.2's, so
``rebuilt`` had nothing to judge.

The ECO
-------

The ECO stage built the patched copy, synthesized it, wrote the same patch as run 021 (97 endpoints,
1,323 cells, 477 connections to kept nets), removed 751 cells and routed in one attempt with the cell of
``eco/centre_ties.access`` taken up. The repair on the routed extraction ended at +40.1 ps in its own
estimate with 153 cells new or changed, and its route at -3.3 ps. The ECO's final DEF equals run 021's
(``cmp``), so every figure of run 021's record stands.

Timing of the ECO's routed database in the flow's own report, before and after:

====================== ======================== ========================
Corner, mode           Release 1.1 (run 020)    Release 1.2 (run 022)
====================== ======================== ========================
Setup, func SS         +29.5 ps                 -3.3 ps (3 endpoints)
Setup, func TT         +193.3 ps                +194.8 ps
Setup, func FF         +269.7 ps                +269.6 ps
Hold, func SS/TT/FF    +19.9 / +12.8 / +5.0 ps  +20.5 / +12.8 / +5.0 ps
Setup, shift SS        +541.7 ps                +535.0 ps
====================== ======================== ========================


Sign-off of the ECO
-------------------

The ECO's sign-off did not start inside ``make signoff``. It ran beside the own checks (``make -j 2
signoff-eco eco-checks``), and the own checks call make again for each check. Both makes checked the
content stamps of the release's stages at once, one found the floorplan stamp half written, and the
floorplan stage ran again and failed on a mended Liberty file that the other session was writing::

   floorplan: inputs changed
   mv: cannot stat 'build/stamps/floorplan.sha.new': No such file or directory
   [ERROR STA-0164] build/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib line 1, syntax error
   make[1]: Target 'signoff-eco' not remade because of errors.

The own checks, which did not need that stage again, ran and passed. The Makefile now runs the ECO's
sign-off and then the own checks, one after the other; that was committed after the release commit and
not run again in full.

``signoff run signoff/dargaville_me_eco.toml --release`` then ran on the same results (12 min 33 s)::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003299 ns (at least 0), u_search_control.capture_q[0][7]$_DFF_P_/QN to
         u_search_control.tree_q[10]$_DFF_P_/D; 3 of 26542 endpoints miss, by 0.00631 ns in all
         error run: runs/signoff.csv has no row for dargaville_me_eco: run once with --record, and commit it
   SIGNOFF FAIL dargaville_me_eco (not signed off): 29 passed; failed: slack, record; not applicable:
   antenna, levels, faults

Every other check passed: lock, rebuilt (the committed LEF, release 1.0.1's, and the four Liberty
models equal the rebuilt ones), design, size, structure, grid, placement, frozen (ports, pins, outline,
clock tree, and placement with the 751 removed and 6 resized and moved cells listed), lvs, macros, bench
(16 of 16 on the patched bench), equiv (12,839 registers and 100 outputs proved equal to the patched
synthesized netlist), parasitics, electrical, crossings, corners, coverage, exceptions, constrained,
clocks, sdc, drc, gatesim (24 of 24), power, mutants, routing, rtl, ir and goals (10 of 10: cells added
1,359, removed 751, unresized moves none, nets rerouted 4,166, power outside the SRAMs 22.27 mW).
The record of the ECO's configuration was written afterwards by ``signoff run
signoff/dargaville_me_eco.toml --record`` on the same results (20:23 to 20:36)::

   SIGNOFF OPEN dargaville_me_eco (not signed off): 29 passed; open: slack; not applicable: antenna,
   levels, faults, record

and ``--release`` was run again after it::

   SIGNOFF FAIL dargaville_me_eco (not signed off): 30 passed; failed: slack; not applicable: antenna,
   levels, faults

(20:36:32 to 20:50:28).

Figures of the command on the ECO database:

====================================== ================================================
Figure                                 Run 022
====================================== ================================================
Setup SS / TT / FF, func               -3.3 / +194.8 / +269.6 ps
Hold SS / TT / FF, func and shift      +20.5 / +12.8 / +5.0 ps
Setup SS, shift                        +535.0 ps
Clock latency, skew, slew (TT)         344.3, 48.2, 56.5 ps; port skew 28.5 ps
Standard cells, cell area              62,283, 10,582.6 um2
Wire length                            563,665 um
Power, of it outside the SRAMs         70.33 mW, 22.27 mW
Static IR drop                         1.20% VDD (8.4 mV), 0.94% VSS (6.6 mV)
``bench_tile_cycles``                  274
====================================== ================================================

Own checks
----------

``make eco-checks`` inside ``make signoff`` passed: ``scan-shift`` through the 16 chains of the ECO's
netlist with release 1.1's chain table (0 output and 0 state errors on each), ``reset-xcheck`` on the
patched RTL (81 gates) and the ECO netlist (276 gates) with no unknown sample, ``gate-scramble`` with the
patched bench (12 of 12), ``eco-cases-on-release`` (3 of 3 new jobs fail on release 1.1), ``report-targets``
(utilization 49.9% without and 60.4% with macros, 55.78% at the floorplan; SLVT 9.2%; hold buffers 1.39% in
2,013; ``window_read`` +148.2 ps with 768 single-cycle endpoints), ``trial-top`` on the ECO's views (248 of
250 nets routed with no violation, 346 figures a corner within bounds, top slack +53.52 / +38.51 ps at SS
and +276.62 / +7.69 ps at FF) and ``clock-report``. The worst skew of a timed register pair that
``report-targets`` prints, 202.2 ps for setup at SS (201.0 ps in release 1.1), is the clock gating check
from ``u_reset_sync_clk.sync_out`` (late arrival 390.3 ps) to the lane gate
``g_lane[1].u_sad_lane.u_clock_gate.u_icg_7`` (216.1 ps), ``runs/021-eco-development.rst``.

What failed or went unchecked
-----------------------------

- Setup at SS misses by 3.3 ps on three endpoints, the open row of ``signoff/pending``; release 1.2 is
  therefore not signed off, and ``--release``, which allows nothing open, fails.
- The own checks ran on the ECO's database only; release 1.1's database had its own checks in run 020,
  and the database is the same byte for byte.
- The trial top's planted faults were not run again on release 1.2's views.
