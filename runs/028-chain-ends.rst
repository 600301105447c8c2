Run 028: release 1.3, scan chain ends at the mean clock arrival
===============================================================

Run 028 is the development build that followed run 027's failed sign-off. It rebuilt the stages from
the clock tree on, in the checkout's own build folder, with commits 9eb4d41 (scan order), c30757a (route
check) and 5525ee0 (views), from 20:19 to 22:05 UTC on 26 December 2026, at the Makefile's thread
counts. ``signoff run`` (``make signoff-run SIGNOFF_JOBS=6``) and ``make checks NUM_CORES=4`` then ran on
its final database; the checks ran beside the release run's start.

The cause
---------

Run 027 failed one item: the ``clk`` port skew at FF, 47.2 ps against 47.05 ps (5% of the period), at
``u_pyramid_store.readback_data[59]``. That register is not a functional port register. It was the
first flop of chain 10, so ``scan_in[10]`` reaches it, and the command counts every register on a path
from or to a port, in the functional mode too. Of the 208 such registers in run 027, the two above 32
ps from the mean were both chain ends on the pyramid store's late read-data leaves (47.2 and 46.6 ps);
every functional port register lay within 32.1 ps. The chain order of release 1.1 cuts the leaf-ordered
flops into runs of the stitched lengths wherever the counts fall, so a chain end could land on any leaf.

An estimate on run 026's clock tree database (``estimate_parasitics -placement``, both corners loaded,
``arrival_max_rise`` and ``arrival_min_rise`` at each register clock pin) ranked the registers as the
routed sign-off did: correlation 0.93 at FF and 0.88 at SS against run 027's arrivals, with a median
difference of 3 to 4 ps and at most 27 ps at FF (34 ps at SS).

The fix
-------

The clock tree stage now estimates each ``clk`` register's arrival once the tree is built and the leaf
buffers are sized, late at SS and early at FF, and each run whose first or last flop lies more than 10
ps from the mean at either corner takes the nearest unit within 10 ps from its first or last 64 units
and moves it to that end (``flow/scan_order.tcl``; the specification's Scan chain order section). Nine
ends moved, up to 44 units; the worst estimate among the ends fell from 32.8 ps to 10 ps, and the leaf
changes along the chains rose from 1,177 to 1,186. The chains keep their flops and lengths (803 and 804).

With the new order, the route check after detailed routing stopped on DRT-1231, a pin without access
point (the scan enable pin of ``u_window_file.g_row[6].pixels_q[128]``), and judged nothing. The route
check now follows such a stop with a repair that takes up the named pin's net (``net7436``) and routes
again, as the ECO round's retry does; the second check found 0 violations. The ECO round changed 20
instances (17 hold buffers, two slew buffers, one threshold swap) and hit DRT-1231 on
``u_tile_file.g_column[12].select[12]``'s scan input as in every release 1.3 build; its retry routed
clean.

Sign-off
--------

::

   PASS  clocks       16 of 16 items passed, 1392 s
   FAIL  rtl          4 of 6 items passed, 1640 s
           fail outputs: 2 of 100 outputs differ from the RTL: m_axis_vec_tdata[17], m_axis_vec_tdata[18]
           note: 6 registers of the RTL have no partner: result_word[18], result_word[17], m_axis_vec_tdata[18], m_axis_vec_tdata[17], u_vector_output.skid_word_q[18] and 1 more
   SIGNOFF FAIL dargaville_me (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

The ``clk`` port skew is 27.2 ps at FF, 25.9 ps at SS and 26.6 ps at TT (``beat_data_q[40]`` of the
pyramid builder, a functional port register), and the 32 chain ends lie 12.9 ps before to 7.4 ps after the
mean at every corner.

The RTL comparison failed on bits 17 and 18 of the vector data. Synthesis keeps one register for bits 17
to 19 of the fit's result word, of the skid word and of the vector data, named after bit 19, and the
synthesized netlist, which this run shares with run 027, drives the three output bits from it. In run
027 the command matched those registers on its own; here it found no partner for them, and outputs 17
and 18, behind registers taken as free, differed. ``signoff run --only rtl`` again on the same database
failed the same way. The final netlist is proved equal to the synthesized one (``equiv``, 6 of 6), as in
run 027, whose final netlist the command proved equal to the RTL. With the six RTL registers listed
under ``[[retimed]]`` (commit 4a2e8aa), ``signoff run --only rtl`` passed on this database, with 6 of
39,531 compare points on its random runs: the two output bits and the four predictor registers of
earlier runs.

========= ============== ============== ==============
Mode      SS             TT             FF
========= ============== ============== ==============
func      +29.4 / +16.8  +221.3 / +12.6 +295.5 / +5.2
shift     +517.0 / +14.1 +636.0 / +5.1  +703.2 / +1.4
========= ============== ============== ==============

Setup and hold slack in ps. Static drop 1.68% on ``VDD`` (11.7 mV); 70.43 mW on the workload, 22.38 mW
outside the SRAMs; 61,680 placed cells, 10,514.5 um2; 547,626 um of wire; 0 router and 0 DRC
violations; LVS passes.

Own checks
----------

``make checks`` on this database: ``scan-shift``, ``reset-xcheck``, ``gate-scramble`` (12 of 12 runs),
``report-targets`` (hold buffers 1.57% of the cell area, 2,260; SLVT 8.8%), ``clock-report`` (0 clock
pins over 60 ps at SS, FF and TT), ``spare-report`` (39 islands, worst distance 17.68 um),
``sync-check``, ``scan-en-check``, ``check-faults``, ``trial-top`` on the new views and
``trial-faults`` (each of the three planted faults failing its item) and ``line-mutants`` (6 of 6 caught
after the bench passed on the unchanged RTL) passed; make ended with status 0.

Release start
-------------

A release run on a fresh clone of 5525ee0 started at 22:05 UTC beside this run's sign-off and was
stopped in its first route repair at 22:47, once the RTL comparison had failed twice on this database:
it had reached the same route check stop and repair, and its sign-off configuration was the one that
failed. Its build folder was removed without being compared. The release run on commit 4a2e8aa is run 029.
