Run 027: release 1.3, one make signoff from a clean clone
==========================================================

Run 027 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 46b3a9f with an empty
``build/`` and the locked limits, bench and model beside it, from 17:52:22 to 19:37:03 UTC on 26 December
2026 (1 h 44 min 41 s). Its sign-off failed on one item, so make ended with status 2, and ``signoff run
signoff/dargaville_me.toml --release`` was not run. Every stage ran at the thread counts of the Makefile
(eight, twelve for detailed routing and the ECO's routes). Nothing in the build folder was touched by
hand.

Two earlier starts, on commits ce09227 and 8543e57, were stopped in global routing when run 026's own
checks found that ``trial-top`` and ``check-faults`` failed on the release's database
(``runs/026-release-1.3-flow.rst``). Commit 46b3a9f is 8543e57 with the fix to ``spare-report``'s
planted faults; no stage's input differs between the three commits.

Reproduction
------------

Every stage database from synthesis to global routing equals run 026's byte for byte (``md5sum``), and
so do detailed routing, the ECO round and the final database, DEF and netlist. The abstract LEF and the
four Liberty models equal the committed ones (``cmp``), and the command's ``rebuilt`` check passed. The
two GDS files have different checksums and were not compared further.

Sign-off
--------

::

   FAIL  clocks       15 of 16 items passed, 1265 s
   fail port_skew/func/FF/clk 0.047226 ns (at most 0.04705), u_pyramid_store.readback_data[59]$_DFF_P_/CLK at 0.229, mean 0.1818; 1 of 208 port registers over
   SIGNOFF FAIL dargaville_me (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed. The one register over the limit hangs from ``clkbuf_leaf_50_clk_regs``. At SS
and TT the same register is the latest of the 208 port registers too, 46.0 and 46.6 ps after their mean,
within the limit. Run 025's pass A, whose clock tree had neither the move of ``tag_q[48]`` nor the
upsized leaves, gave 41.2 ps at FF (``readback_data[56]``).

========= ============== ============== ==============
Mode      SS             TT             FF
========= ============== ============== ==============
func      +24.5 / +15.4  +225.1 / +12.0 +299.9 / +2.4
shift     +518.7 / +14.3 +637.3 / +5.1  +705.7 / +2.1
========= ============== ============== ==============

Setup and hold slack in ps. Static drop 1.67% on ``VDD`` (11.7 mV at ``place5018``, 62.26, 46.17 um)
and 0.94% on ``VSS``; 70.43 mW on the workload, 48.05 mW of it in the SRAMs and 22.38 mW outside them;
61,661 placed cells, 10,513.4 um2, 60.4% of the core; 547,391 um of wire; 0 router and 0 DRC violations
(the deck on 62 of 308 windows); LVS passes. The worst setup paths at SS and their clock skew are in
``runs/027-paths.txt``: the column rotator's staging paths launch 115 to 129 ps after their capture
clock, and the first ``window_read`` path 126 ps.

``--record`` wrote the run's figures to ``runs/signoff.csv`` in the clone. As the run failed, that file
was not copied into the repository, which keeps release 1.2.1's rows.

Own checks
----------

Every own check passed inside the same ``make signoff``: ``scan-shift`` (16 chains, 0 errors),
``reset-xcheck``, ``gate-scramble`` (12 of 12 runs), ``line-mutants`` (6 of 6 caught after the bench
passed on the unchanged RTL), ``report-targets``, ``clock-report`` (0 clock pins over 60 ps at SS, FF and
TT), ``spare-report`` (39 islands, worst distance 17.68 um, 98.37 um2), ``sync-check``,
``scan-en-check``, ``check-faults`` (eight planted faults, each failing its rule), ``trial-top`` (346
figures a corner within 0.01 ps of the block's own timing at SS and FF) and ``trial-faults`` (each of
the three planted faults failing its item).

Next
----

The port skew is 0.18 ps over its limit. The clock tree stage is where the register's leaf can be
balanced against the other port registers, and the release run is then repeated on the new commit.

CI
--

``.ci/run`` on a fresh clone of commit 46b3a9f with an empty HOME and four threads, beside the release
run, passed in 36 min 6 s: the source sign-off (bench 16 of 16 items, coverage, mutants), the flow
through global placement with its floorplan and constraint checks, ``signoff run --early``,
``gate-scramble`` (12 of 12 runs) and ``line-mutants`` (6 of 6 caught).
