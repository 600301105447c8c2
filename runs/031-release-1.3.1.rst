Run 031: release 1.3.1, the start at the edge of cfg_rst_n
===========================================================

Release 1.3.1 mends a fault of the register port that the locked bench's ``config_reset`` run found, and
is laid out once from synthesis at 941 ps. This record holds the fault, the mend, the layout's clock tree
and the sign-off.

The fault
---------

The ``config_reset`` run of the bench now begins with ``start_at_config_reset_edge``. The hub raises
``cfg_req`` with a start at the falling edge after the first ``cfg_clk`` edge that follows the
``cfg_rst_n`` pin's fall, so that the port first samples it at the edge at which the reset synchronizer's
output rises. On release 1.3's RTL the run failed at every ``cfg_clk`` phase tried (the default and
1.0, 2.5, 5.0, 7.541, 9.0 and 9.9 ns)::

    BENCH FAIL config_reset: a start first seen at the edge where cfg_rst_n took effect started a job
    that cfg_ack never acknowledged at 346.859 ns (clk cycle 369)

The register port performs an access at the edge at which it samples ``cfg_req``, and its flops take the
reset only at the next edge, while ``cfg_ack`` is masked by the synchronizer's output from the same edge.
At that one edge the start was performed and never acknowledged. The crossing's ``request_q`` was set at
it and cleared 10 ns later, ample time for the ``clk`` side to take it, so the job ran on the
configuration of before the reset, and the held ``cfg_req`` was then performed again after the reset and
refused. Every other access is undone by the reset that follows it, or has no effect, because a read
clears nothing, so only the start leaves the port.

The mend
--------

``config_crossing`` sends a start one edge after its access, from a new flop ``start_pending_q`` that the
same synchronous reset clears. A start performed at the edge at which the reset takes effect is then
cleared with its masked acknowledge before it reaches ``request_q``, and the held ``cfg_req`` is the first
access after the reset, which starts one job on the register defaults. A start performed one edge earlier
is acknowledged for a full ``cfg_clk`` period and its request reaches ``clk`` as before. ``busy`` does not
take the new flop: the four-phase handshake leaves no access in the cycle between the start and its
request. The reset's edges and minimum length are unchanged, because the new flop is cleared at the same
edge as the port's other flops. The mend adds one scan flop on ``cfg_clk``, and the start reaches ``clk``
10 ns later than before.

=========================================== ====================== ======================
Bench, Verilator, outside the command       Release 1.3 RTL        Release 1.3.1 RTL
=========================================== ====================== ======================
``config_reset``, 7 ``cfg_clk`` phases      7 fail                 7 pass
Outcome of the start at the reset's edge    job never acknowledged left to after the reset
The other 11 runs                           pass                   pass
``FIGURE tile_cycles``                      274                    274
=========================================== ====================== ======================

``make line-mutants`` has two more mutants, on the new lines: the request raised from the access again
(``start_sent_at_access``) and a start that never leaves (``start_never_sent``). The ``config_reset`` run
catches both.

Throughput under full search
----------------------------

A scratch job outside the bench (``FRAME_ROWS`` 12, ``SEARCH_RANGE`` 0x222, ``THRESHOLD`` 0, the input
always valid and the output always ready) measured the cycles between successive vectors on the release
1.3.1 RTL. Its frames were unrelated noise, in which every tile has its own motion, and a texture with 40
moving patches. The job is not committed.

========================= ============= ====================
Frames, seed              Most cycles   Mean over the job
========================= ============= ====================
Unrelated noise, 1        291           289
Unrelated noise, 2        291           291
Textured patches, 1       291           285
Textured patches, 2       291           282
========================= ============= ====================

The specification's Schedule and throughput section now gives 291 cycles as the most a tile takes at 6
lanes, and keeps 275 as the figure of the bench's workload.

The layout at 941 ps
--------------------

The speed grade is deferred, so the flow closes the base clock again (``CLK_PERIOD_PS`` 941), with the
clock tree that run 030 built for the grade and three changes to it, each judged first in a scratch
folder on this release's RTL before the mend's last form (the busy term that it first also added was
taken out, which changed the netlist): the builder's own grouping of the clock gates and branch centring
on the register tree alone, as in run 030's fourth tree (variant D); the slew upsizing at SS over every
tree net (D too); and a ``BUFx2`` in front of each early clock gate and SRAM clock buffer (variant E).
``make clock-report`` read the global route stage's estimate:

=========================================== ====================== ======================
Global route at SS, estimate                Variant D              Variant E
=========================================== ====================== ======================
Tree pins over 60 ps                        42, worst 114.7 ps     42, worst 114.7 ps
Launch more than 50 ps after capture        18, worst 51.0 ps      1, worst 50.4 ps
Sink means more than 25 ps off              25, worst -49.7 ps     6, worst +34.1 ps
=========================================== ====================== ======================

The global route estimate overstates the clock slew, as run 030 found: on detailed route's extraction
the same kind of tree has one pin over 60 ps. Variant E went into the flow (commit de95bfc) and was built
from synthesis of the final RTL in the development build folder at 8 threads (12 for detailed routing).

=============================== ======== ======== ======== ==========================================
Stage of the development build  WNS      TNS      Hold     Other
=============================== ======== ======== ======== ==========================================
Global route, after repair      0.0 ps   0 ps     +10.0 ps 0 overflow
Detailed route, extracted       +12.5 ps 0 ps     -0.2 ps  first route check clean
ECO round                       +18.5 ps 0 ps     +5.2 ps  16 cells changed, route check clean
=============================== ======== ======== ======== ==========================================

The clock tree stage put 100 ``BUFx2`` in front of gates in three passes (52, 39 and 9 sinks more than
15 ps early) and upsized 16 tree buffers. ``make clock-report`` on the final database and its extraction:

========================================== ================= ============= =============
Figure                                     SS                TT            FF
========================================== ================= ============= =============
Worst tree pin                             60.7 ps, 1 over   56.9 ps       56.5 ps
Launch more than 50 ps after capture       0, worst 30.5 ps  not judged    not judged
Worst sink mean against the register mean  +27.4 ps, 9 over  +19.2 ps      +18.6 ps
Verdict                                    FAIL              PASS          PASS
========================================== ================= ============= =============

The pin is ``clkbuf_3_2_0_clk_trunk_regs/A``, at the far end of the level-1 net of the register tree's
west half: its driver, already a ``BUFx24``, stands at the east edge of its loads once the level-3
buffers below it have moved to their centres. The nine late sinks are clock gates of the pyramid builder
and of lanes 4 and 5. They are late at the gates' own inputs, whose arrival spreads 62 ps (235.7 to
297.9 ps at SS), and the stage only delays early gates. The first tree of release 1.3 had 52 tree pins
over 60 ps (run 030), and the balance limit is the flow's own.

A further variant G moved every register tree buffer above the leaves to the centre of its loads, the
lowest level first, and upsized the driver of each gate more than 15 ps late. On its detailed route,
extracted outside the flow, the tree pins and the launch limit passed and 3 sinks stayed over 25 ps
(worst +26.3 ps, the pyramid builder's level-2 gate, whose driver was already a ``BUFx24``). Its route
check then stopped: the repair after a check that stopped on a pin without access point stopped itself on
another such pin (DRT-1231, ``u_window_file.g_row[7].pixels_q[87]``), and ``flow/route_check.sh`` ends the
stage there. Variant G is not in the flow, and neither is a retry of a repair that stops that way.

The scan enable port buffer
---------------------------

``make scan-en-check`` failed on the development build::

    port buffer scan_en_port_buffer176 (BUFx24_ASAP7_75t_R) at 208.60, 131.09 um (centre), 2.73 um from the port pin at 208.81, 133.61 um
    scan_en_port_buffer176 drives scan_en_buffered174, 1 load (1 buffer): hold8196 (BUFx2_ASAP7_75t_R)
    Error: scan_en_port_check.tcl, 92 scan_en port check FAIL: scan_en_buffered174 drives only hold8196 (BUFx2_ASAP7_75t_R), a second port buffer in series

``hold8196`` is not in the clock tree stage's database and is in the shift stage's, so the shift stage's
hold repair (``repair_timing -hold -hold_margin 0`` on the shift constraints) put it on the port buffer's
output net, in front of the whole ``scan_en`` tree. The port's own net is dont_touch from the placement
stage, as the check requires, but the net behind the port buffer is not. Release 1.3's tree needed no such
buffer. The check stays as it is and the miss stands in ``signoff/pending``.

Release build
-------------

The views of the development build were committed (d2d0863), and one ``make signoff SIGNOFF_ARGS=--record``
ran on a fresh clone of d2d0863 with an empty ``build/``, 19:55:29 to 21:18:53 UTC (5,004 s), at the
Makefile's thread counts::

    SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: clock-report FAILED
    checks: scan-en-check FAILED
    make status 2

Its detailed route extraction, final DEF, netlist and the five views are byte for byte the development
build's (the SPEF date line aside), and ``rebuilt`` passed 5 of 5. The other own checks passed:
``scan-shift`` (16 chains of 804 and 805 flops, 0 errors), ``reset-xcheck`` (RTL and final netlist, no
unknown sample, 81 and 277 gate enables), ``gate-scramble`` (12 of 12), ``line-mutants`` (8 of 8),
``report-targets``, ``spare-report``, ``sync-check``, ``check-faults``, ``trial-top`` and ``trial-faults``.
``signoff run signoff/dargaville_me.toml --release -j 14`` on the same results, 21:19 to 21:31 UTC, gave
``SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels, faults``.

================================== ==========================================================
Figure                             Run 031, release build
================================== ==========================================================
Setup, func SS / TT / FF           +18.5 / +185.3 / +255.5 ps
Hold, func and shift, SS / TT / FF +15.5 / +10.8 / +5.2 ps
Setup, shift SS                    +500.1 ps
``clk`` port skew SS / TT / FF     16.2 / 18.4 / 19.6 ps (limit 47.05 ps)
Clock slew at TT                   41.0 ps
Power outside the SRAMs            22.94 mW (70.99 mW in all)
Static drop VDD / VSS              0.98% / 0.94%
Cells                              61,354 with spares, 60,535 without, 10,508.6 um2
Wire length                        560,457 um
Hold buffers, SLVT                 1.26% of cell area (1,814), 8.2% of cells
Mutants                            29 of 30, 17 of 20 (the survivors of release 1.3)
================================== ==========================================================

``runs/signoff.csv`` is the clone's, renewed by ``--record``: cell area, hold and setup slack, power,
synthesized cells, timed endpoints and wire length moved from release 1.3's figures as the table above
gives. ``runs/031-paths.txt`` holds the worst paths and ``runs/031-power-split.txt`` the power split of
this build. Not run: the router's own checker (``make route-markers``) and a DRC of the windows that the
command's deck left out.

A last scratch variant H, run beside the release build at low priority and not in the flow, took variant
G's tree, held the net behind the ``scan_en`` port buffer from the shift stage's hold repair on, and let
``flow/route_check.sh`` run a repair again when the repair itself stops on a pin without access point,
with that pin's net taken up too. The retry was needed once and the second route check was clean. On its
final database ``clock-report`` at SS passed the tree pins (worst 57.7 ps) and the launch limit (worst
32.6 ps) and left 6 gate means over 25 ps (worst +28.7 ps, the pyramid builder's level-2 gate), and
``scan-en-check`` failed again: the shift stage's ``repair_design`` had put a wire buffer (``wire7994``, a
``BUFx24``) behind the port buffer as its only load, which in the development build stood behind
``hold8196``. None of variant H is committed.

``.ci/run`` on a fresh clone of 59b0b47 with an empty HOME and the Makefile's thread counts passed in
40 min 52 s: the source sign-off (bench 16 of 16, coverage, mutants), the flow through global placement
with its floorplan and constraint checks, ``signoff run --early``, ``gate-scramble`` (12 of 12) and
``line-mutants`` (8 of 8). The commits after 59b0b47 change only the README and this record.
