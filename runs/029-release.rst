Run 029: release 1.3, one make signoff from a clean clone and the release bars
==============================================================================

Run 029 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 4a2e8aa with an empty
``build/`` and the locked limits, bench and model beside it, from 22:47:50 on 26 December 2026 to
00:42:56 UTC on 27 December (1 h 55 min 6 s, make status 0), followed by ``signoff run
signoff/dargaville_me.toml --release -j 14`` on the same results from 00:43:43 to 01:03:54 (20 min 11 s). Every
stage ran at the Makefile's thread counts (eight, twelve for detailed routing and the ECO's routes), and
nothing in the build folder was touched by hand. ``.ci/run`` ran beside it on another clone (below).

A first release start on commit 5525ee0 was stopped at 22:47 (``runs/028-chain-ends.rst``); 4a2e8aa is
5525ee0 with the ``[[retimed]]`` entry of the sign-off configuration, the README's account of the route
check and run 028's record, and no stage's input differs between the two.

Reproduction
------------

Every stage database from synthesis to the final one, the final DEF and netlist, the abstract LEF and
the Liberty models equal run 028's byte for byte (``md5sum``); the SPEF files differ only in their date
line. The abstract LEF and the four Liberty models equal the committed ones, and the command's
``rebuilt`` check passed. As in run 028, the route check after detailed routing stopped on the scan
enable pin of ``u_window_file.g_row[6].pixels_q[128]`` without access point, and after one repair of
``net7436`` found 0 violations; the ECO round's route hit DRT-1231 on
``u_tile_file.g_column[12].select[12]``'s scan input, and its retry with ``_12770_`` taken up routed clean
and passed its route check.

Sign-off
--------

::

   PASS  clocks       16 of 16 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1680 s
   SIGNOFF PASS dargaville_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dargaville_me: 30 passed; not applicable: frozen, antenna, levels, faults  (--release)

========= ============== ============== ==============
Mode      SS             TT             FF
========= ============== ============== ==============
func      +29.4 / +16.8  +221.3 / +12.6 +295.5 / +5.2
shift     +517.0 / +14.1 +636.0 / +5.1  +703.2 / +1.4
========= ============== ============== ==============

Setup and hold slack in ps. The ``clk`` port registers (209 of them) lie within 27.2 ps of the mean
arrival at FF, 25.9 ps at SS and 26.6 ps at TT (``u_pyramid_builder.beat_data_q[40]``; limit 47.05 ps),
and the 32 scan chain ends within 12.9 ps. Clock latency 313.4 ps and skew 95.2 ps by the command's
definitions, clock slew 42.7 ps at TT. Static drop 1.68% on ``VDD`` (11.7 mV at ``place5018``, 62.26,
46.17 um) and 0.94% on ``VSS``; 70.43 mW on the workload, 48.05 mW of it in the SRAMs and 22.38 mW
outside them; 61,680 placed cells, 10,514.5 um2, 60.4% of the core; 547,626 um of wire; 0 router and 0
DRC violations (the deck on 62 of 308 windows); LVS passes. The RTL comparison rests on 20,000 random
cycles for 6 of its 39,531 compare points: ``m_axis_vec_tdata[17]`` and ``[18]``, whose RTL registers the
configuration lists under ``[[retimed]]`` (synthesis keeps them in bit 19's register), and the four
predictor registers of every earlier run.

The worst setup paths at SS and their clock skew are in ``runs/029-paths.txt``: the column rotator's
staging paths launch 112 to 129 ps after their capture clock, and the first ``window_read`` paths 125 to
130 ps.

``--record`` wrote the run's figures to ``runs/signoff.csv`` in the clone, which is copied into the
repository with this record, and ``--release`` then passed its ``record`` check (18 of 18) against it.
The rows of ``dargaville_me`` were release 1.1's (run 020); against them release 1.3 has 274 cycles a
tile for 275 (the centre tie rule's bench), 56,777 synthesized cells for 56,267 (the merged RTL),
66,506 timed endpoints for 66,381, setup slack +29.4 ps for +29.5, hold slack +1.4 ps for +5.0 (shift
mode at FF, a scan path), 70.43 mW for 70.26 (22.38 mW outside the SRAMs for 22.20), throughput 0.993
Gpx/s for 0.989, and 547,626 um of wire for 547,528; the cell area is 10,514.5 um2 in both. The rows of
``dargaville_me_eco`` stay release 1.2.1's, whose configuration is at tag ``v1.2.1``.

Own checks
----------

Every own check passed inside the same ``make signoff``: ``scan-shift`` (16 chains of 803 and 804
flops, 0 errors), ``reset-xcheck`` (RTL and final netlist), ``gate-scramble`` (12 of 12 runs),
``line-mutants`` (6 of 6 caught after the bench passed on the unchanged RTL), ``report-targets`` (hold
buffers 1.57% of the cell area, 2,260; SLVT 8.8%; ``window_read`` +104.2 ps), ``clock-report`` (0 clock
pins over 60 ps at SS, FF and TT), ``spare-report`` (39 islands of 819 cells, worst distance 17.68 um),
``sync-check``, ``scan-en-check``, ``check-faults`` (eight planted faults, each failing its rule),
``trial-top`` (346 figures a corner within tolerance of the block's own timing at SS and FF; routed top
+102.47 / +30.76 ps at SS, +292.93 / +8.32 ps at FF) and ``trial-faults`` (each of the three planted
faults failing its item).

CI
--

``.ci/run`` on a fresh clone of commit e836f4d (4a2e8aa and run 028's record) with an empty HOME and four
threads, beside the release run, passed in 39 min 21 s: the source sign-off (lock, design, bench,
coverage, mutants), the flow through global placement with its floorplan and constraint checks,
``signoff run --early``, ``gate-scramble`` (12 of 12 runs) and ``line-mutants`` (6 of 6 caught).

``.ci/run`` on a fresh clone of commit 4bbaa2f (this record's first commit) with an empty HOME and eight
threads passed in 38 min 45 s, with the same parts.
