Run 011: two ECO rounds on run 010's routed design
==================================================

RTL of commit 510d27b; floorplan to detailed routing are run 010's databases (flow of commit 3b1df91,
same stamps); ECO stages of commit fff84eb, GDS stamp fix of the commit after it. Eight threads for
every stage, twelve for the ECO routing sessions.

First round (``eco``)
---------------------

On run 010's routed database with its extracted parasitics read at both corners, the first session
repaired the functional mode: 108 buffers in 71 nets for slew, 17 resized and 8 cloned cells for
setup, 178 hold buffers. The second session, with the shift constraints, found 10 hold endpoints
(worst -14.8 ps, register port to configuration crossing) and added 12 hold buffers. It then took up
the wires of all 65,952 nets and routed the design again, globally (no overflow, 979,733 um) and in
detail (25,417, 3,883, 2,951, 41, 8, 8, 0 violations; 20 minutes at twelve threads, 16.3 GB).

On its own extraction the result missed again: setup -13.0 ps at SS (reset synchronizer to lane 4's
clock gate), hold -12.6 ps at FF (a scan path into the tile file, in both modes), and about 210 pins
over the slew limit. The full reroute had moved every wire, so the repair's picture no longer held.

Second round (``eco2``)
-----------------------

The second round repaired on the first round's extraction and routed only what changed. Its session
showed that repair_design cannot see a routed net's slew with SPEF read (EST-0027: it sizes on its own
estimates): a 36-load select net of the window file kept ten pins at up to 344 ps after it. The stage
therefore gives every net that still has input pins over the limit a buffer at the centre of those pins
(six nets, 27 pins). Repair added 157 buffers for slew, resized 11 cells and added 229 hold buffers;
401 cells were new or changed. The wires of every net on them and of the signal nets of every cell
within 0.3 um (6,465 nets) were taken up, and detailed routing went 27,777, 2,293, 1,066, 33, 1, 1, 0
in 11 minutes at twelve threads without DRT-1231. A first try with a 5 um radius took up 55,044 nets,
a reroute in all but name, and was stopped.

The stage's own timing of the routed result on its extraction::

    func   setup +8.16 ps, hold +4.09 ps, no slew or capacitance violation
    shift  hold +2.69 ps

Final stage and sign-off
------------------------

The final stage placed 256,942 fillers (60% of the core with macros in cells). A first ``make signoff``
streamed the previous GDS, because make took the GDS stamp before the final stage had rewritten the
DEF; sign-off's LVS found 7,364 cells out of place. The DEF now depends on the final database, and the
second ``make signoff SIGNOFF_ARGS="-j 14 --record"`` streamed the new layout and ran the command in
full and the own checks.
The command's summary (``build/signoff/full``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dargaville_me:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dargaville_me:slack: remove the row
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 65.798 ps (at most 60), u_window_file.g_row[17].pixels_q[132]$_DFF_P_/CLK; 6 of 12832 pins over
            fail slew/shift/TT: 65.798 ps (at most 60), u_window_file.g_row[17].pixels_q[132]$_DFF_P_/CLK; 6 of 12832 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (143.10, 67.25) in dargaville_me, (143.10, 67.24) in dargaville_me; stock blocks have none
    FAIL  routing      5 of 7 items passed
            fail rules/Lef58EolKeepOut/M4: 1 ...: VDD and net5857 at 143.103 67.245 um
            fail rules/Metal_Spacing/M4: 1 ...: VDD and net5857 at 143.103 67.245 um
    SIGNOFF FAIL dargaville_me (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical

Every other check passed, LVS included. ``slack`` and ``electrical`` now meet every figure, and failed
only on their stale pending rows, which are removed; ``clocks``, ``drc`` and ``routing`` are listed in
``signoff/pending``. The sign-off timing equals the ECO stage's own to the picosecond.

============================ ============================== ==============================
Figure                       Run 010                        Run 011
============================ ============================== ==============================
Setup, func, SS / TT / FF    -27.4 / +213.0 / +279.0 ps     +8.2 / +209.9 / +276.5 ps
Hold, func, SS / TT / FF     +10.6 / +2.7 / -4.7 ps         +6.8 / +5.3 / +4.1 ps
Hold, shift, FF              -14.8 ps                       +2.7 ps
Slew                         442 SE pins over 320 ps        met
Clock latency, skew, slew    331.5, 63.0, 55.3 ps           336.8, 55.3, 65.8 ps
Port skew                    36.7 ps                        27.1 ps
Power (workload)             76.7 mW                        76.7 mW
Static IR drop               1.72%                          1.72%
Wire length                  840,479 um                     838,329 um
Router and DRC violations    0, 0                           1, 2 markers
============================ ============================== ==============================

Both misses are new against run 010, whose tree and wires passed; their causes have not been
examined yet. No ECO round repairs the clock tree, and the M4 marker is a signal wire beside a VDD
strap where the ECO's router counted no violation. Both are for a further, small ECO round that has not
been written. The notes of run 010 on DRC windows, LVS without devices and the typical-only SRAM view
hold here too.

``make signoff`` ran ``make views`` (Liberty at SS and FF, one session a corner), then the own checks
after the command: ``scan-shift`` passed (16 chains of 801 to 802 flops, no output or state error on
the final netlist) and ``reset-xcheck`` passed (no unknown control output after reset, RTL and final
netlist). ``report-targets`` passed on the final database with its extracted parasitics::

    PASS utilization   49.5% of the core less macros (60.1% of the core with macros, 56% at the floorplan), placement legal
    PASS slvt          9.3% of standard cells are SLVT (6231 of 66901), at most 32%
    PASS hold_buffers  5.56% of standard-cell area in 8003 hold buffers (583.4 um2), under 8%
    PASS clock_slow    clk insertion delay 291.7 to 399.1 ps, skew 107.4 ps; with uncertainty 267.8 ps for setup, 159.0 ps for hold
    PASS clock_fast    clk insertion delay 162.4 to 235.5 ps, skew 73.1 ps; with uncertainty 178.4 ps for setup, 101.3 ps for hold
    PASS window_read   worst setup slack 103.6 ps at the slow corner, 768 endpoints, 0 not single-cycle

The ``make signoff`` target therefore exited with a failure, from the command alone.

The detailed-routing and antenna block of the ECO routing sessions repeats that of the detailed-routing
stage (three copies); it is left so, since moving it into a shared procedure would change the stamps of
every stage from detailed routing on.
