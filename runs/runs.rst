Runs
====

Every figure is at SS, 0.63 V, 100 C with 5% derates and 28 ps of setup uncertainty, ideal clocks and
placement parasitics unless a record says otherwise. Run 030 closed the 842 ps clock, and its rows are at
842 ps; from run 031 the flow closes 941 ps again. Areas are standard cells without taps and macros.
The SRAM has a typical-only view, so every figure that includes an SRAM path is an estimate.

=== ===================== =============== ====== ======== ======= ======== ====== ====== ==========
Run Design                Stage           WNS    TNS      Hold    Overflow DRC    Cells  Area (um2)
=== ===================== =============== ====== ======== ======= ======== ====== ====== ==========
001 8 lanes, f261625      synthesis       n/a    n/a      n/a     n/a      n/a    65,279 9,502.8
001 6 lanes, f261625      synthesis       n/a    n/a      n/a     n/a      n/a    56,129 8,249.5
002 8 lanes, f261625      placement       met    0 ps     not run n/a      n/a    63,496 n/a
003 6 lanes, b2750f3      placement       +103.5 0 ps     not run 0.03%    n/a    54,923 9,280.3
005 510d27b, flow 42ddabe droute, stopped +5.2   0 ps     -4.1    0        57,460 67,621 10,487
006 510d27b, flow 899d8ee logic checks    n/a    n/a      n/a     n/a      n/a    n/a    n/a
007 510d27b, flow 899d8ee droute          +5.4   0 ps     -13.6   0        47,690 66,072 10,424.4
008 510d27b, flow f33b033 droute, stopped +5.4   0 ps     -4.7    0        34,704 65,199 10,365.5
009 510d27b, flow c3f1778 global route    +5.0   0 ps     -0.1    0        n/a    66,298 10,439.3
009 same, gates moved     global route    -1.6   -3.2     +4.3    0        n/a    66,251 10,436.9
010 510d27b, flow 3b1df91 global route    -7.5   -12      +4.5    0        n/a    66,203 10,431.0
010 same                  sign-off        -27.4  -315     -14.8   n/a      0      66,203 10,431.0
011 010, ECO fff84eb      first ECO round -13.0  -21      -12.6   0        25,417 n/a    n/a
011 same                  sign-off        +8.2   0 ps     +2.7    n/a      1      n/a    10,487.2
012 010, flow 3771e32     global route    +16.0  0 ps     +8.7    0        n/a    n/a    n/a
012 011 stitch, bbcf951   clock tree      0.0    0 ps     +1.6    n/a      n/a    n/a    n/a
013 510d27b, flow 66dae2d global route    +22.1  0 ps     +7.5    0        n/a    n/a    n/a
013 same                  detailed route  +15.6  0 ps     -0.4    n/a      26,610 n/a    n/a
013 same                  ECO round       +15.7  0 ps     +4.7    0        0      n/a    n/a
013 same                  sign-off        +15.7  0 ps     +4.7    n/a      0      69,687 11,039.8
014 d86e5db, clean clone  sign-off        +15.7  0 ps     +4.3    n/a      0      69,688 11,039.9
015 82cb2fd, release 1.0  sign-off        +15.7  0 ps     +4.3    n/a      0      69,688 11,039.9
016 015's final database  trial top       n/a    n/a      n/a     0        0      n/a    n/a
017 5f17328, v1.0.1       sign-off        +15.7  0 ps     +4.3    n/a      0      69,688 11,039.9
018 2e51a70, gating       sign-off        +27.2  0 ps     +5.3    n/a      0      62,274 10,578.1
019 257a2e2, pins fixed   ECO round       +30.5  0 ps     +5.0    0        0      n/a    n/a
019 same                  sign-off        +29.5  0 ps     +5.0    n/a      0      61,675 10,514.5
020 dce44ff, v1.1         sign-off        +29.5  0 ps     +5.0    n/a      0      61,675 10,514.5
021 020's final, ECO      ECO route       -187.6 -4035 ps +5.0    n/a      0      n/a    n/a
021 same, aim +10 ps      ECO repair      -20.0  -133 ps  +5.0    n/a      0      n/a    n/a
021 same, aim +40 ps      ECO repair      -3.3   -6.3 ps  +5.0    n/a      0      n/a    n/a
021 same, aim +80 ps      ECO repair      -8.4   -28.8 ps +5.0    n/a      0      n/a    n/a
021 aim +40 ps            sign-off        -3.3   -6.3 ps  +5.0    n/a      0      62,283 10,582.6
022 6073c5f, v1.2         sign-off        -3.3   -6.3 ps  +5.0    n/a      0      62,283 10,582.6
023 020's final, pass A   ECO route       -196.9 -5230 ps +4.4    n/a      0      n/a    n/a
023 pass B, sizing only   ECO repair      -24.4  -56 ps   +5.0    n/a      0      n/a    n/a
023 pass C, 4fde94b       ECO route       -91.5  -1411 ps +4.8    n/a      0      n/a    n/a
023 pass C, 4fde94b       ECO repair      +21.3  0 ps     +5.0    n/a      0      n/a    n/a
023 pass C, 4fde94b       sign-off        +21.3  0 ps     +5.0    n/a      0      62,268 10,580.2
024 5403ee7, v1.2.1       sign-off        +21.3  0 ps     +5.0    n/a      0      62,268 10,580.2
025 A, 07138cf            placement       -26.3  -288 ps  n/a     n/a      n/a    56,132 n/a
025 A, 07138cf            global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
025 A, 07138cf            ECO round       +32.8  0 ps     +5.1    0        0      n/a    n/a
025 A, 07138cf            sign-off        +32.8  0 ps     +3.8    n/a      0      61,600 10,509.0
025 B, fixes of A         global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
025 B, fixes of A         droute, stopped n/a    n/a      n/a     n/a      2      n/a    n/a
026 B's route, 0798b20    droute, checked n/a    n/a      n/a     n/a      0      n/a    n/a
026 margin 10, full route ECO round       +3.9   0 ps     +4.4    0        0      n/a    n/a
026 margin 25, buffering  ECO round       -0.02  -0.02 ps +4.5    0        0      n/a    n/a
026 sizing alone, ce09227 ECO round       +24.5  0 ps     +4.5    0        0      n/a    n/a
027 46b3a9f, clean clone  sign-off        +24.5  0 ps     +2.1    n/a      0      61,661 10,513.4
028 chain ends, 9eb4d41   global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
028 c30757a               droute, checked n/a    n/a      n/a     n/a      0      n/a    n/a
028 5525ee0               ECO round       +29.4  0 ps     +5.2    0        0      n/a    n/a
028 5525ee0               sign-off        +29.4  0 ps     +1.4    n/a      0      61,680 10,514.5
029 4a2e8aa, clean clone  sign-off        +29.4  0 ps     +1.4    n/a      0      61,680 10,514.5
030 1.3 placement, tree   global route    +18.4  0 ps     +10.0   0        n/a    n/a    n/a
030 first build, 4fcf571  global route    0.0    0 ps     +9.9    0        n/a    n/a    n/a
030 first build, 4fcf571  ECO round       +25.1  0 ps     +5.0    0        0      n/a    n/a
030 first build, 4fcf571  timing sign-off +25.1  0 ps     +5.0    n/a      n/a    n/a    n/a
030 third build, 44c4436  global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
030 third build, 44c4436  detailed route  +9.6   0 ps     +0.0    n/a      0      n/a    n/a
030 third build, 44c4436  ECO round       +25.6  0 ps     +5.1    0        0      n/a    n/a
031 variant D, scratch    global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
031 variant E, scratch    global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
031 de95bfc, development  global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
031 de95bfc, development  detailed route  +12.5  0 ps     -0.2    n/a      0      n/a    n/a
031 de95bfc, development  ECO round       +18.5  0 ps     +5.2    0        0      n/a    n/a
031 de95bfc, development  sign-off        +18.5  0 ps     +5.2    n/a      0      61,354 10,508.6
031 variant G, scratch    global route    0.0    0 ps     +9.5    0        n/a    n/a    n/a
031 variant G, scratch    droute, stopped n/a    n/a      n/a     n/a      n/a    n/a    n/a
032 gates one up, scratch clock tree      n/a    n/a      n/a     n/a      n/a    n/a    n/a
032 gates one up, scratch droute, stopped n/a    n/a      n/a     n/a      n/a    n/a    n/a
032 7904b97, development  global route    0.0    0 ps     +10.0   0        n/a    n/a    n/a
032 7904b97, development  detailed route  +5.8   0 ps     -0.7    n/a      0      n/a    n/a
032 7904b97, development  ECO round       +12.7  0 ps     +4.8    0        0      n/a    n/a
032 7a4df91, clean clone  sign-off        failed n/a      n/a     n/a      0      n/a    n/a
032 6731509, development  ECO round       +12.6  0 ps     +4.8    0        0      n/a    n/a
032 6731509, development  sign-off        +12.6  0 ps     +4.8    n/a      0      61,256 10,494.5
032 533aee1, clean clone  sign-off        +12.6  0 ps     +4.8    n/a      0      61,256 10,494.5
=== ===================== =============== ====== ======== ======= ======== ====== ====== ==========

Up to run 003, overflow is the global placer's share of overflowed tiles; from run 005 on it is the global
router's, and WNS and hold are on global-route parasitics after repair at both corners. The DRC count of a
detailed route is the router's violation count after its first iteration; run 007 was at 2,594 after its
fifth, and run 008 at 98 after its eighth. Run 010's sign-off row gives the command's own figures on the
final database (extracted parasitics, TNS in ps over the failing endpoints) and its router and DRC
violations; run 011's first-ECO row is the ECO stage's own timing on its extraction, and its DRC the
router's first pass. Run 012's global-route row is on the fitted layer values of its record, not the platform's, and its
clock-tree row is run 011's stitch database through the new tree stage. Run 013's detailed-route row is
the ECO stage's first timing on the routed extraction. Hold is not judged before the
clock tree. Run 015 is the release run of one commit (``runs/015-release.rst``): ``make signoff`` and
``signoff run --release`` on a clean clone of 82cb2fd, both SIGNOFF PASS, with every figure equal to
run 014's. Run 016 made the views of release 1.0.1 on run 015's final database and placed them in the
trial top (``runs/016-views-trial-top.rst``); its overflow and DRC are the trial top's global and
detailed routing. Run 017 is the release run of release 1.0.1 (``runs/017-release.rst``), whose final
database is byte for byte run 015's. Run 018 built release 1.1's clock gating, chain order and SRAM check derate
(``runs/018-gating-scan-order.rst``) and failed only ``rebuilt``, because its pins had moved. Run 019
built the same with the pins of release 1.0.1 and wrote release 1.1's views (``runs/019-views.rst``);
its ``signoff run``, made afterwards beside the release run, failed only ``rebuilt`` and ``record``,
because its clone held release 1.0.1's Liberty views and the old record. Run 020 is the release run of
release 1.1 (``runs/020-release.rst``). Run 021 developed the ECO of release 1.2 on run 020's database
(``runs/021-eco-development.rst``); its rows give the flow's own timing of the ECO's routed database
after each repair, and its sign-off row the command's figures. Run 022 is the release run of release 1.2
(``runs/022-release.rst``), whose ECO database is byte for byte run 021's. TNS is now given in ps. Run 023 developed
release 1.2.1's restructured ECO (``runs/023-eco-restructure.rst``); its ECO rows are the stage's own
timing on its extraction. Run 024 is the release run of release 1.2.1 (``runs/024-release.rst``), whose ECO
database is byte for byte run 023's. Run 025 developed release 1.3 from synthesis of the merged RTL in two
passes (``runs/025-release-1.3.rst``); its placement row has the spares in its cell count, and its
sign-off row gives the command's figures; pass B stopped at the route check of detailed routing, whose
two markers are its DRC figure. Run 026 took pass B's global route through the route check in sessions
of its own and three versions of the ECO round (``runs/026-release-1.3-flow.rst``); its ECO rows are the
stage's own timing on the routed extraction. Run 027 is the release run of release 1.3
(``runs/027-release.rst``); its sign-off failed the ``clk`` port skew at FF by 0.18 ps. Run 028 moved
the scan chain ends to registers near the mean clock arrival and rebuilt from the clock tree stage
(``runs/028-chain-ends.rst``); its route check row follows one repair of a pin without access point,
and its sign-off failed only the RTL comparison, on two output bits that synthesis merges. Run 029 is
the release run of release 1.3 (``runs/029-release.rst``), whose databases are byte for byte run 028's;
``make signoff`` and ``signoff run --release`` gave SIGNOFF PASS.

Source sign-off
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit 510d27b passed every item: twelve
bench runs, coverage of lines and branches, 30 mutants over all modules and 20 in control logic, with
seven survivors at the time. ``bench_tile_cycles`` is 275. The same run on commit b2750f3 had
passed too, with the fault that 510d27b fixes unseen, because the bench then ran ``ranges`` and
``back_to_back`` with seed 1 only.

``signoff run --only lock,design,bench,coverage,mutants`` on the bench of commit ecda4d9 passed every item:
lines 98.79%, branches 98.67%, 30 of 30 mutants over all modules and 17 of 20 in control logic, with three
equivalent survivors that the README explains. The workload run now fails above 275 cycles a tile at six
lanes, which catches three mutants that only slow the schedule.

CI
--

``.ci/run`` on a fresh clone of commit 30824dc with an empty HOME and six threads passed in 9 min 14 s:
the source sign-off (bench 16 of 16 items, coverage, mutants), the flow through global placement, the
floorplan check with the frozen die, the constraint checks and ``signoff run --early``. The clone had no
locked limits beside it, so ``lock`` read N/A there.

``.ci/run`` on a fresh clone of commit 82cb2fd (release 1.0) with an empty HOME and six threads passed in
12 min 18 s, beside run 015's flow.
