Run 020: release 1.1, make signoff and signoff run --release on commit dce44ff
==============================================================================

Run 020 is the release run of release 1.1: clock gating of held registers, scan chains ordered by clock
leaf, the SRAM's setup and hold times derated 10%, and the power goal, at release 1.0.1's outline, pins
and abstract. A fresh clone of commit dce44ff with an empty build folder ran one
``make signoff SIGNOFF_ARGS="-j 14 --record"`` from 10:30:03 to 12:10:39 UTC on 25 December 2026
(1 h 40 min 36 s, make status 0), and nothing in the clone was changed while it ran. Then
``signoff run signoff/dargaville_me.toml --release -j 14 --out build/signoff/release`` ran on the same
clone and its results from 12:10:39 to 12:25:35 (14 min 56 s) UTC. The clone sat beside the locked limits, testbench
and model, so the command's lock check compared them in both runs. For its first 25 minutes the run
shared the machine with the sign-off and trial top of run 019 at a lower priority.

A first start of the release run on commit cbaa8b2 was stopped after 20 minutes, in global routing,
because ``.ci/run`` on that commit failed the floorplan check's utilization bound (55.78% against
56 +/- 0.2%). Commit dce44ff changes only that check, so the build is the same.

Timeline
--------

The times are those of each stage's last output in the build folder.

===================================================== ========= ========
Stages                                                Ended     Minutes
===================================================== ========= ========
synthesis, floorplan, power grid, scan swap           10:33:01  3
global and detailed placement, stitch                 10:36:29  3
clock tree with the chain order, shift-mode hold      10:42:55  6
global route with repair                              10:50:35  8
detailed route with its route check                   11:12:44  22
ECO round (functional and shift sessions, reroute)    11:32:20  20
final database, GDS, views                            11:42:10  10
``signoff run`` with ``--record``                     11:58:02  16
scan-shift, reset-xcheck, gate-scramble,              12:05:38  8
report-targets
trial-top                                             12:08:16  3
clock-report                                          12:10:39  2
===================================================== ========= ========

Verdicts
--------

``make signoff`` (``build/signoff/full``) ended with status 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run --release`` (``build/signoff/release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  clocks       16 of 16 items passed, 757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the LEF equal to the committed one, which is release 1.0.1's, and 0 entries differing
in each of the four Liberty models, which run 019 had written. The final database, DEF and netlist of
run 020 are byte for byte run 019's. The goals hold 22.20 mW outside the SRAMs against at most 25.5 mW.

The own checks passed:

- ``scan-shift``: 16 chains of 802 and 803 flops in the clock-leaf order of ``build/cts/scan_chains.tsv``,
  12,835 scan flops, 0 output and 0 state errors.
- ``reset-xcheck``: RTL (81 gate enables) and final netlist (276 ICG enables), 0 unknown samples.
- ``gate-scramble``: 12 of 12 bench runs with the held registers scrambled; every new gate held.
- ``report-targets``: 0 failed; hold buffers 1.39% of the standard-cell area (2,000, 145.8 um2), SLVT
  8.8%, ``window_read`` +148.6 ps.
- ``trial-top`` on the committed views of release 1.1: grid 20 of 20, 248 nets routed with 0
  violations, 344 figures a corner within their bounds at SS and FF, routed top +54.90/+38.48 ps at SS
  and +276.96/+7.65 ps at FF.
- ``clock-report``: late arrival with 5% derate 339.4 to 389.7 ps at SS (50.2 ps apart) and 192.1 to
  239.1 ps at FF (47.1 ps apart), largest slew 56.7 ps at TT; 36 pins of the ungated tree over 60 ps at
  SS, up to 67.7 ps.

Record
------

The run wrote ``runs/signoff.csv``. Each figure against release 1.0's record:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Figure
     - Release 1.0
     - Release 1.1
     - Cause
   * - power_mw
     - 77.0256
     - 70.2591
     - the gates and the chain order (``runs/020-power.rst``)
   * - logic_power_mw
     - (new)
     - 22.1995
     - the goal's figure, power outside the SRAMs
   * - cell_area_um2
     - 11,039.9
     - 10,514.5
     - 6,350 fewer hold buffers (-462.9 um2); the rest is synthesis and repair
   * - setup_slack_ns
     - 0.015674
     - 0.029511
     - worst path now ends at the rotator's gated staging register (SS)
   * - hold_slack_ns
     - 0.004273
     - 0.005043
     - worst hold into the rotator's staging register at FF; the worst SRAM input is +5.4 ps with the derated hold time
   * - synth_cells
     - 56,877
     - 56,267
     - the gated RTL; the cause of 610 fewer cells was not traced
   * - timed_endpoints
     - 66,113
     - 66,381
     - the new registers, gate enables and netlist; not traced
   * - wire_length_um
     - 837,877
     - 547,528
     - scan wiring in clock-leaf order
   * - bench_tile_cycles, throughput_gpxs
     - 275, 0.989276
     - 275, 0.989276
     - unchanged
   * - die_area_um2, core_area_um2
     - 28,291, 26,817.9
     - 28,291, 26,817.9
     - unchanged, outline frozen
   * - exceptions, excepted_endpoints
     - 9, 92
     - 9, 92
     - unchanged
   * - max_delays_ns, period_ns
     - 0.941, 0.941
     - 0.941, 0.941
     - unchanged

The worst paths are in ``runs/020-paths.txt``.

Not checked
-----------

The DRC deck ran on 62 of the die's 308 windows and ASAP7 has no LVS deck, as in earlier releases. The
power is the command's typical-corner estimate on the bench's workload. The implication of each load
condition by its gate's enable was read in the RTL, not proved.

CI
--

``.ci/run`` on a fresh clone of commit 4175f1c (the release's records on top of dce44ff) with an empty
HOME and eight threads passed in 14 min 7 s, ``gate-scramble`` included. On commit cbaa8b2 it had failed
the floorplan check's old utilization bound, which dce44ff changed.
