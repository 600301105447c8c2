Run 023: the centre tie ECO restructured for timing, development
=================================================================

Run 023 developed release 1.2.1's ECO on a copy of run 021's build folder (release 1.1's final database,
byte for byte the release's) from 21:25 on 25 December to 02:00 UTC on 26 December 2026, stage by stage as
the scripts were written, with a second build folder for the third attempt from 00:40. It decided the
patch's structure, the ECO's repair and its estimate. No release run followed in this session (see the
end).

Structure of the patch
----------------------

Release 1.2 computed each tree node's distance from the row and column that the node before had chosen,
and the capture compare's from the pass setup's slot arithmetic. Release 1.2.1 compares the key {cost,
distance} and takes every distance from registers: a table over pass and range for the lanes, registered
beside each lane's candidate (18 registers), the tree registers' own distance fields (6), and the best row
and column for the best so far. ``scripts/synth_paths.tcl`` times the synthesized netlists at SS without
wires, from the lane capture registers to the tree registers and from every register to the lane capture
registers:

=============================== ===================== ===================== =====================
Path (synthesized, SS, no wire) Release 1.1           Release 1.2           Release 1.2.1
=============================== ===================== ===================== =====================
Lane capture to tree registers  18 cells, +294.6 ps   18 cells, +256.5 ps   19 cells, +296.3 ps
Into the lane capture registers 16 cells, +324.9 ps   17 cells, +291.5 ps   16 cells, +313.7 ps
Tree registers to the best      15 cells, +404.1 ps   16 cells, +347.9 ps   15 cells, +371.1 ps
=============================== ===================== ===================== =====================

The patch session reports the same groups with placement estimates on every net. Release 1.2's patch,
applied by the same session, and release 1.2.1's, before their repairs:

=============================== ===================== =====================
Path (patch session, SS)        Release 1.2's patch   Release 1.2.1
=============================== ===================== =====================
Lane capture to tree registers  18 cells, -20.6 ps    19 cells, -32.1 ps
Into the lane capture registers 17 cells, -206.3 ps   18 cells, -124.2 ps
Tree registers to the best      13 cells, +157.0 ps   15 cells, +190.8 ps
=============================== ===================== =====================

The registered distances took the slot arithmetic out of the capture compare (82 ps), but left the tree
path as deep as release 1.2's: its worst path runs through the first node's cost compare, not the
distance.

The new registers
-----------------

``flow/eco_cones.py`` creates the registers that only the patched netlist has (``eco/centre_ties.registers``)
and matched the level-1 vector, which synthesis keeps as ``left_l1`` in the patched netlist and as
``level1_vector`` in release 1.1's, as a vector (it holds its value, so its next state reads its own
output). ``flow/centre_ties.tcl`` clocked each new register from the leaf of the nearest register under the
same gate and put it behind that register in its chain: the 18 lane distance registers in chains 12 (12)
and 13 (6) beside the capture registers, the six tree distance registers in chain 4, 0.38 to 32.8 um from
the register before them. The chains hold 802 to 814 flops.

Attempts
--------

Each pass below ran the patch session, the ECO route, and (from the second) the finishing repair and its
route, on the same patched netlist and the same release 1.1 database, at eight and twelve threads. The
slack is the worst setup at SS in the functional mode from the stage's own report on its extraction.

============================================================ ================= ================= ================
Pass                                                         Patch session     Routed            After finishing
                                                             after repair                        repair, routed
============================================================ ================= ================= ================
A: release extraction read over placement estimates          +26.3 ps          -196.9 ps         not run
B: placement estimates on every net                          +17.0 ps          -199.7 ps         -24.4 ps
C: B with the wire capacitance raised 1.53 times             -95.7 ps          -91.5 ps          +21.3 ps
============================================================ ================= ================= ================

- A: the release's extraction, read over the estimates, describes a kept net that gains loads without
  them. The tree path showed +166.9 ps before repair and came out at -196.9 ps once routed, through a kept
  inverter (``_64482_``, INVx1) whose net reaches 30 um to six loads with 151 ps of slew.
- B: with placement estimates alone the patch session still read the tree path about 200 ps early. The
  routed database timed with placement estimates and with its extraction (same cells, same path) gave 8.0
  against 16.3 fF on the launching register's output and 1,186 against 1,404 ps of arrival. The finishing
  repair on the extraction stopped twice: with rebuffering inside an incremental global route on RSZ-0074
  (``centre_ties_net_334``, its global route reaching 1 of its 10 pins), also after a fresh global route
  of the whole design and with ``-skip_buffering``, and without the incremental route on signal 11 in
  ``makeBufferedNetGroute``. Sizing and threshold swaps alone (176 cells) took -199.7 ps to -3.5 ps on the
  extraction, and -24.4 ps once routed.
- C: on the 1,228 nets that the new cells drive, B's routed extraction held 1.53 times the wire capacitance
  of their placement estimates (2,738.7 against 1,789.4 fF, ``report_net`` summed over both). With the
  estimates' wire capacitance raised by that factor the patch session read the tree path at -164.6 ps
  before repair, close to the route, and its repair (89 buffers, 261 cells resized, 2 clones, 4 hold
  buffers) took it to +15.4 ps. The whole design reads pessimistic in that view (-95.7 ps at its worst,
  on the lane capture path through release 1.1 cells that the session may not touch). Routed, the worst
  path was -91.5 ps; the finishing repair resized 78 cells (29 up, 49 to a faster threshold voltage) and
  read +29.1 ps; routed again, +21.3 ps at SS. The worst path is then the tree path from
  ``capture_q[0][7]`` to ``tree_q[5]``. C is the committed flow.

A fourth structure was tried in a second build folder beside C: the compare of the two lanes of each read
port moved into the capture cycle (three more registers, ``pair_order_q``, with the distance part a table
like the lane distances), and the key compare written as a cost compare with the distance compare joined at
its end. In the patch session, before repair, its tree path had 14 cells and +50.7 ps against C's 19 cells
and -164.6 ps; its lane capture path stayed at -329.9 ps before and -42.4 ps after repair, and its first
route gave -32.0 ps against C's -91.5 ps. It was stopped there when C met the target, and is not in the
patch.

Checks of the patch
-------------------

On the patched RTL (``signoff run signoff/dargaville_me_eco.toml`` on the development database, beside
``make eco-checks``):

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (98.8% lines, 95.9% branches)
   PASS  mutants      2 of 2 items passed      (29 of 30, 17 of 20; release 1.1's survivors)
   PASS  gatesim      24 of 24 items passed    (patched synthesized and ECO final netlists)
   PASS  equiv        6 of 6 items passed      (12,863 registers)
   PASS  rtl          7 of 7 items passed
   PASS  frozen       6 of 6 items passed      (761 removed, 6 resized and moved, 24 added registers listed)
   PASS  goals        10 of 10 items passed    (1,354 added, 761 removed, 23 resized and not moved, 4,019 nets)
   FAIL  slack        36 of 37 items passed    fail pending/setup/func/SS: nothing fails under the pending
                                               row dargaville_me_eco:slack:setup/func/SS: remove the row
   FAIL  record       17 of 19 items passed    setup_slack_ns 0.021333, recorded as -0.003299
   SIGNOFF FAIL dargaville_me_eco (not signed off): 29 passed; failed: slack, record

The pending row was removed, and ``signoff run signoff/dargaville_me_eco.toml --only slack`` then passed 36
of 36 items. ``record`` compares with release 1.2's rows of ``runs/signoff.csv``; no ``--record`` run was
made on this database. Timing at sign-off, in both modes:

============ ============== ============== ============== ==============
Corner       Setup, func    Hold, func     Setup, shift   Hold, shift
============ ============== ============== ============== ==============
SS           +21.3 ps       +19.8 ps       +532.4 ps      +19.8 ps
TT           +192.8 ps      +12.8 ps       +645.1 ps      +12.8 ps
FF           +269.5 ps      +5.0 ps        +706.6 ps      +5.0 ps
============ ============== ============== ============== ==============

The worst setup path at SS, from the finishing repair stage's report on its route (from
``u_search_control.capture_q[0][7]`` to ``u_search_control.tree_q[5]``, data arrival 1,185.4 ps, required
1,206.7 ps), is in ``runs/023-paths.txt``.

Against the estimate (specification, Release 1.2 ECO): 1,354 cells added (1,252 estimated, goal at most
1,377), 761 removed (752, 677 to 827), 4,019 nets rerouted (1,778 plus the routes' neighbours, at most
5,716). The new cells sit a median 5.2 um from their farthest load, 95% within 22.0 um, at most 64.6 um.

Own checks (``make eco-checks`` on the development database):

- ``scan-shift``: 16 chains, 802 to 814 flops, 12,859 scan flops in netlist and chain table, no errors.
- ``reset-xcheck``: the RTL part failed to run (Icarus: search_control.sv line 209, a part-select with a
  function argument "not allowed in a constant expression"); the netlist part, run by hand, passed (276
  clock gates, no unknown enable).
- ``gate-scramble``: 12 of 12 runs of the patched bench passed with held registers scrambled.
- ``eco-cases-on-release``: 4 of 4 new jobs fail on release 1.1 (flat frames at range 1 gives (-28, -28)
  quarter pels there).
- ``eco-line-mutants``: 5 of 5 caught. With three jobs, the two stuck distance bits survived; the fourth
  tie job (flat frames at range 1, where the first pass's tree alone decides the vector) catches both.
  With ``FAULT=none`` (one line left unchanged) the check failed: 1 of 5 mutants survive.
- ``scan-en-buffer-test``: by name, a second buffer (``scan_en_port_buffer10498`` ahead of
  ``scan_en_port_buffer10497``); by connection, none. With ``FAULT=by_name`` the check fails.
- ``report-targets``: utilization 49.9% of the core less macros, 9.3% SLVT, 1,999 hold buffers (1.38%),
  ``window_read`` +148.0 ps.
- ``trial-top`` on the committed views: 248 of 250 nets routed with no violation, 346 figures a corner
  within bounds at SS and FF, routed top +53.58 / +38.31 ps (setup / hold) at SS and +276.64 / +7.59 ps at
  FF. ``eco-trial-faults``: with ``min_as_max`` planted the trial top failed its timing at SS
  and FF (``cfg_ack`` hold, top 138.71 against block 104.11 ps at SS), and with ``hidden_pin`` its route
  stopped (DRT-0073), so both planted faults fail the check as they must.
- ``clock-report``: at SS the register and SRAM clock pins' late arrival with 5% derate spans 349.4 to
  399.6 ps (50.2 ps); 35 pins of the ungated tree exceed 60 ps of slew at SS (up to 67.4 ps, the
  configuration crossing's registers), none at TT (at most 56.4 ps).

``make eco-checks`` ended with status 1, from the ``reset-xcheck`` RTL part alone; every other check in it
passed.

The make fix
------------

Each stamp is now written to a temporary file of its own make (``mktemp``) and renamed into place only when
its content changed. On this run's build folder, with release 1.1's stages up to date,
``scripts/two_makes.sh gds`` ran two makes of ``gds`` at once and both found everything up to date and ran
nothing (PASS). The same script on a target that always runs a recipe (``eco-cases-on-release``) failed and
printed the recipe's lines, as it must. While the ECO's sign-off ran, ``make eco-checks`` ran beside it on
the same folder, with its recursive makes (run 022's race); both finished without a stage run again. The full ``make signoff`` of a clean
clone, which runs the ECO's sign-off and the own checks one after the other, was not run in this session.

CI
--

``.ci/run`` on a fresh clone of commit 7682f2a, with an empty HOME and four threads, beside run 023's last
checks: passed in 41 min 32 s (sign-off of both configurations' sources, the flow through global
placement and its checks, ``gate-scramble`` on both benches, ``eco-cases-on-release`` 4 of 4,
``eco-line-mutants`` 5 of 5). The commits after it change records and documents only.

What did not run
----------------

- Release 1.1's own ECO round (the ``eco`` stage, whose shift session this release changed) was run again
  from release 1.1's routed database with this commit's scripts in a second build folder: its database
  was byte for byte the release's, and its extraction differed only in its date line. The stages after it
  and a full clean build were not run.
- The release run: a ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout, ``signoff run
  signoff/dargaville_me_eco.toml --release`` and the tag ``v1.2.1``. It takes about two and a half hours and
  would have ended past this session's limit for landing, so release 1.2.1 is not signed off.
- The shift session of the repair stage made no change in pass C (its hold repair found nothing).
- ``reset-xcheck`` on the patched RTL (above).
- Pass D (the fourth structure) was not taken past its first route.
- The placement estimate's factor of 1.53 comes from pass B's route and was used for pass C; it was not
  measured again on pass C's route.
