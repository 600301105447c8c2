Run 024: release 1.2.1, one make signoff from a clean clone
=============================================================

Run 024 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 5403ee7 with an empty
``build/`` and the locked limits, bench and model beside it, from 03:19:02 to 05:53:28 UTC on 26 December
2026 (2 h 34 min 26 s, make status 0), followed by ``signoff run signoff/dargaville_me_eco.toml --release
-j 14`` on the same results (from 05:55:50 to 06:09:28 (status 0)). Every stage ran at the thread counts of the Makefile (eight,
twelve for detailed routing and the ECO's routes). Nothing in the build folder was touched by hand.

Commit 5403ee7 is run 023's flow (4fde94b) with the records and documents that followed it and one change
to the patch: ``lane_distance`` copies the pass setup's row and column fields into plain vectors before its
indexed part-select, because Icarus, which runs the RTL part of ``reset-xcheck``, does not elaborate an
indexed part-select of a packed-struct member whose base is a function argument. The patched RTL's
synthesized netlist is the same as before the change except for its source attributes (file paths and line
numbers); this was compared with the attributes stripped, in a separate build folder, before the run.

Release 1.1
-----------

The build of release 1.1 repeated runs 020 and 022 byte for byte: the final DEF and netlist, the ECO round's
database, the abstract LEF and the four Liberty models equal run 023's copy of the release (``cmp``). Its
sign-off (``signoff/dargaville_me.toml``, three jobs beside the ECO's build) gave:

::

   SIGNOFF PASS dargaville_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO
-------

The ECO built the patched copy, synthesized it, wrote the same patch as run 023 (1,252 cells added, 97 nets
that lost their load, 761 cells removed), clocked and chained the 24 new registers (chains 4, 12 and 13;
802 to 814 flops a chain), and repaired the new cells on the calibrated placement estimates. Its report of
the changed groups before and after that repair is run 023's (pass C):

====================== =============================== ===============================
Group (patch session)  Before repair                   After repair
====================== =============================== ===============================
tree                   19 cells, -164.6 ps             19 cells, +15.4 ps
tree_distance          19 cells, -129.9 ps             17 cells, +40.2 ps
capture                18 cells, -281.5 ps             22 cells, -79.5 ps
capture_distance       11 cells, -0.8 ps               15 cells, +164.0 ps
best                   13 cells, +117.7 ps             13 cells, +117.7 ps
done                   14 cells, +35.6 ps              14 cells, +36.8 ps
====================== =============================== ===============================

The first route took 1,374 changed cells (1,628 nets' wires taken up) in one attempt; the finishing repair on
the routed extraction, the shift session (no change; it found the ``scan_en`` port buffer by its
connection) and their route (61 cells, 974 nets) followed. The ECO's final DEF and netlist, and its four
Liberty models and abstract LEF, equal run 023's and the committed ``views/`` (``cmp``), so every figure of
run 023's record stands for release 1.2.1.

Sign-off of the ECO
-------------------

Inside ``make signoff``, after release 1.1's sign-off and the ECO's views (``signoff/dargaville_me_eco.toml``,
14 jobs, with ``--record``):

::

   SIGNOFF PASS dargaville_me_eco: 30 passed; not applicable: antenna, levels, faults, record

``--record`` rewrote the ECO configuration's rows of ``runs/signoff.csv`` (release 1.2's rows had setup
-3.3 ps; the new ones +21.3 ps) and left release 1.1's rows as they were. ``signoff run
signoff/dargaville_me_eco.toml --release`` then ran on the same results:

::

   PASS  slack        36 of 36 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dargaville_me_eco: 31 passed; not applicable: antenna, levels, faults

Figures of the command on the ECO database:

====================================== ================================================
Figure                                 Run 024
====================================== ================================================
Setup SS / TT / FF, func               +21.3 / +192.8 / +269.5 ps
Hold SS / TT / FF, func and shift      +19.8 / +12.8 / +5.0 ps
Setup SS / TT / FF, shift              +532.4 / +645.1 / +706.6 ps
Clock latency (SS)                     344.0 ps
Standard cells, cell area              62,268, 10,580.2 um2
Wire length, vias                      563,795 um, 764,824
Power, of it in the SRAMs              70.32 mW, 48.06 mW (22.26 mW outside them)
Static IR drop                         1.20% VDD (8.4 mV)
Router violations, DRC markers         0, 0
ECO: added, removed, resized, moved    1,354, 761, 29, 6; 4,019 nets rerouted
Coverage, lines and branches           98.8%, 95.9%
Mutants, all and control               29 of 30, 17 of 20
``bench_tile_cycles``                  274
====================================== ================================================

Own checks
----------

``make eco-checks`` inside ``make signoff`` passed, every part of it:

- ``scan-shift``: 16 chains of 802 to 814 flops with the ECO's chain table, 12,859 scan flops in netlist and
  table, 0 output and 0 state errors on each chain.
- ``reset-xcheck``: the patched RTL (81 clock gate enables) and the ECO's final netlist (276), no unknown
  control output or enable in 256 cycles after the resets and after a ``STATUS`` read. The RTL part ran for
  the first time on the ECO (run 023 could not elaborate it).
- ``gate-scramble``: 12 of 12 runs of the patched bench passed with held registers scrambled.
- ``eco-cases-on-release``: 4 of 4 new jobs fail on release 1.1.
- ``eco-line-mutants``: 5 of 5 mutants of the changed lines caught.
- ``scan-en-buffer-test``: on release 1.1's database the test by name leaves two buffers in series behind
  the port, the test by connection one.
- ``report-targets``: utilization 49.9% of the core less macros (60.4% with them, 55.78% at the
  floorplan), SLVT 9.3% of 62,268 cells, 1,999 hold buffers (1.38% of cell area), ``window_read`` +148.0 ps
  with 768 single-cycle endpoints.
- ``trial-top`` on the ECO's views: routed top +53.58 / +38.31 ps (setup / hold) at SS and +276.64 / +7.59
  ps at FF, 346 figures a corner within bounds. ``eco-trial-faults``: ``min_as_max`` fails the top's timing
  at SS and FF (``cfg_ack`` hold), ``hidden_pin`` stops its route (DRT-0073).
- ``clock-report``: late arrival with 5% derate at the register and SRAM clock pins 349.4 to 399.6 ps at SS
  (50.2 ps apart); 35 pins over 60 ps of slew at SS, none at TT.

The make fix
------------

``make signoff`` ran the release's stages, its sign-off beside the ECO's build (``make -k -j 2``), the
ECO's sign-off and the own checks with their recursive makes on one build folder, and no stage ran twice:
each of the 23 content stamps printed "inputs changed" once in the make log, when its stage was first
built, and never again.

What did not run
----------------

- No full-size flow was run in CI; CI runs the flow through global placement (below).
- The committed layout picture is run 023's drawing of the same final database; it was not drawn again.

CI
--

``.ci/run`` on a fresh clone of commit 5403ee7, with an empty HOME and four threads, beside this run's first
stages: passed in 40 min 51 s (sign-off of both configurations' sources, the flow through global placement
and its checks, ``gate-scramble`` on both benches, ``eco-cases-on-release`` 4 of 4, ``eco-line-mutants`` 5
of 5). The clone had no locked limits beside it, so ``lock`` read N/A there.

``.ci/run`` on a fresh clone of commit 5378f09 (this run's records), with an empty HOME and the Makefile's
thread counts, after the release run: passed in 40 min 5 s. The commits after it change records only.
