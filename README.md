# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference
and an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in
eight 256x64 SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one
motion vector per tile in quarter pels with its minimum SAD and a confidence. It is one flat block on
ASAP7 at 1.0625 GHz (941 ps), with a register port on its own 100 MHz clock.

![Routed and filled design: SRAM band in the south, cells coloured by unit](runs/final.png)

The picture is the final database of release 1.1, drawn by `make picture` from run 019's database,
which run 020, the release run, rebuilt byte for byte. Cells that carry a
unit's name are coloured by unit, and logic that synthesis flattened and the buffers are light grey, as
its legend shows.

## Status

Release 1.1 is commit dce44ff, and it is signed off: **SIGNOFF PASS** on `dargaville_me` both from
`make signoff` and from `signoff run --release`. It cuts the power outside the SRAMs from 28.96 to
22.20 mW at the workload with 39 clock gates for registers that hold their value, orders the scan chains by
clock leaf, which takes the hold buffers from 8,350 to 2,000, and derates the SRAM's setup and hold times
by 10%, at the outline, pins, clock and function of release 1.0. Run 020 was one
`make signoff SIGNOFF_ARGS="-j 14 --record"` on a fresh clone of dce44ff with an empty `build/`, left
untouched from synthesis through the ECO round, the GDS and the views to the full `signoff run` and the
own checks (1 h 40 min 36 s, make status 0). The command passed 29 checks, lock and rebuilt views included,
with frozen, antenna, levels, faults and record not applicable (nothing is frozen, ASAP7 has no antenna
rules, there is one level, no fault is listed, and the run wrote the record). The own checks passed:
`scan-shift` (16 chains in clock-leaf order), `reset-xcheck` (RTL and final netlist, clock gate enables
included), `gate-scramble`, `report-targets`, `trial-top` (the committed views in a small top at SS and
FF) and `clock-report`. `signoff run --release` on the same results then passed 30 checks, the record
among them. `signoff/pending` is empty. Run 020's record is `runs/020-release.rst`, the power split
before and after is `runs/020-power.rst`, the worst paths are in `runs/020-paths.txt`, and every figure
below comes from run 020 unless it names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass, 16 of 16 items | `signoff run`, run 020 |
| Coverage of lines and branches | 90% | 98.8% lines, 95.9% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 (survivors below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile, 0.5 Gpx/s | 275 (0.99 Gpx/s) | same run |
| Bench on the synthesized and final netlists | all pass | all pass, 24 of 24 | same run |
| Final netlist equal to the synthesized one and to the RTL | proved | proved (equiv, rtl) | same run |
| Crossings and structure | listed schemes | pass | same run |
| `clk` setup, extracted, SS / TT / FF | 941 ps, at least +10 ps at SS | +29.5 ps / +193.3 ps / +269.7 ps | same run |
| Hold, func SS / TT / FF | met | +19.9 ps / +12.8 ps / +5.0 ps | same run |
| Hold, shift SS / TT / FF | met | +19.9 ps / +12.8 ps / +5.0 ps | same run |
| SRAM setup and hold times | derated 10%, closed | hold time 55.0 ps (50 ps x 1.10) in both modes; worst SRAM input hold +5.4 ps at FF (bank 1 `wd_in[6]`; release 1.0 had +4.3 ps without the check derate); no SRAM input among the 20 worst setup paths at SS | same run |
| Shift setup, `scan_en` timed at 30% of 10 ns | met | +541.7 ps at SS | same run |
| Slew, capacitance, fanout; a buffer at each port | Liberty and SDC limits | met | same run |
| Clock latency, skew and slew; port registers near the mean | limits of the specification | 334.4 ps, 48.3 ps, 56.7 ps at TT (limit 60 ps); port skew 28.4 ps | same run |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | same run |
| Static IR drop | 2% per rail | 1.20% on VDD (8.4 mV), 0.94% on VSS (6.5 mV) | same run |
| Power outside the SRAMs on the workload | at most 25.5 mW (goal) | 22.20 mW (70.3 mW in all, 48.1 mW in the SRAMs) | same run |
| Committed views against the rebuilt ones | equal | LEF (release 1.0.1's) and the four Liberty models equal | same run |
| Hold buffers | at most 2.5% of cell area, at most 1,500 on scan inputs | 1.39% (2,000 buffers, 145.8 um2); 555 on scan inputs | `report-targets`, `scripts/power_split.py`, run 020 |
| SLVT share | at most 32% of cells | 8.8% of 61,675 cells | `report-targets`, run 020 |
| `window_read` group | own group, no exception | +148.6 ps at SS, 768 endpoints, all single-cycle | same report |
| Utilization | 56% at the floorplan, outline frozen | 55.8% at the floorplan; 60.2% of the core with macros, 49.6% without | `check-floorplan`, `report-targets` |
| `clk` late arrival with 5% derate at the register and SRAM clock pins | reported | 339.4 to 389.7 ps, 50.2 ps apart at SS; 192.1 to 239.1 ps, 47.1 ps apart at FF; largest slew 56.7 ps at TT | `clock-report`, run 020 |
| Outline and pins | 1.6:1 at 56%, frozen die, release 1.0.1's abstract | die 211.68 x 133.65 um, core 207.36 x 129.33 um; LEF equal to release 1.0.1's | `signoff run` (size, rebuilt), `check-floorplan` |
| Scan | 16 chains within 2% | 16 chains of 802 to 803 flops in clock-leaf order, shifted through on the final netlist | `scan-shift`, run 020 |
| Control outputs and clock gate enables after reset | never unknown | none unknown (RTL, 81 gates; final netlist, 276 gates) | `reset-xcheck`, run 020 |
| Held registers read only after a load | bench passes with them scrambled | 12 of 12 runs pass; every new gate holds | `gate-scramble`, run 020 |
| Views in a trial top | connect, route and time as the block | grid reaches all 20 M9 pins; 248 nets routed, 0 violations; 344 figures a corner within their derived bounds at SS and FF (inputs within 0.01 ps, outputs within 2.41 ps of the block at the models' edges); fails on a planted bad view (run 016) | `trial-top`, runs 019 and 020 |

## RTL freeze and outline

The RTL was first frozen at commit 510d27b, and the outline that 56% starting utilization gave for it is
fixed with it: die 211.68 x 133.65 um (28,291.0 um2), core 207.36 x 129.33 um (26,817.9 um2). The
floorplan check in CI fails on any other die. After the freeze an RTL change needs a reason from a report,
a review finding or a failing test. Release 1.1 changed the clocking for the power report's reason: 39
clock gates for registers that hold their value, reviewed before the RTL (`doc/design_review.rst`,
G1 to G18). The RTL is frozen again at commit 03ec936, the last commit that changed `rtl/`. The pins
stand where release 1.0.1 put them (`flow/pins.tsv`, from its abstract), so the outline, the pins and
the abstract are release 1.0.1's.

## Clock structure, scan enable and ECO

Every clock gate is cloned once for each group of about 40 of its registers and placed at the group's
centre before the tree is built. Release 1.1 has 81 gates in the RTL, the 42 of the window file, the tile
file and the lanes and 39 for held registers in six other units, and 276 after cloning. The
tree uses `BUFx24`, `BUFx16f` and `BUFx8` by level, leaf clusters sized from the clock pin load, and a
leaf buffer of its own for each SRAM. Once the tree is built, the scan chains are ordered by the leaf
that clocks each flop, so that neighbours on a chain share a clock edge. The shift mode times `scan_en` as an input with 30% of 10 ns, and
the shift stage buffers its tree. Global routing estimates wires with layer values fitted to an earlier
extraction, and repairs with 20 ps of setup and 10 ps of hold margin. Detailed routing ends with a check
of the wires as written, and one incremental ECO round on the routed extraction closes the design. The
records are `runs/012-clock-structure.rst`, `runs/012-parasitics.rst`, `runs/012-eco-router.rst`,
`runs/013-closure-flow.rst`, `runs/014-signoff.rst`, `runs/015-release.rst`, `runs/017-release.rst`,
`runs/018-gating-scan-order.rst` and `runs/020-release.rst`.

## Release 1.1 against release 1.0

Release 1.0's column is run 017, the release run of 1.0.1 on commit 5f17328, whose database is release
1.0's byte for byte (run 015, commit 82cb2fd). Release 1.1's column is run 020 on commit dce44ff. The
power classes come from `scripts/power_split.py` on the command's per-instance power report (typical
corner, the workload); the clock tree is traced from the clock ports. Hold buffers and their area share
are `report-targets`' figures, the scan-input count is the split's endpoint class. Timing is the
command's, on the extracted parasitics.

| Figure | Release 1.0 (run 017, 5f17328) | Release 1.1 (run 020, dce44ff) |
|---|---|---|
| Power outside the SRAMs (workload, TT) | 28.96 mW | 22.20 mW |
| of it, registers | 12,832 cells, 12.20 mW | 12,840 cells, 7.75 mW |
| of it, clock tree | 1,855 cells, 8.41 mW | 2,391 cells, 7.71 mW |
| of it, logic | 46,451 cells, 7.40 mW | 44,168 cells, 6.37 mW |
| of it, hold buffers | 8,350 cells, 0.77 mW | 2,000 cells, 0.15 mW |
| of it, clock gates | 200 cells, 0.18 mW | 276 cells, 0.23 mW |
| Power in all, of it in the SRAMs | 77.0 mW, 48.1 mW | 70.3 mW, 48.1 mW |
| Hold buffers, share of cell area | 8,350, 5.51% (608.7 um2) | 2,000, 1.39% (145.8 um2) |
| Hold buffers on scan inputs | 7,471 | 555 |
| Standard cells, cell area | 69,688, 11,039.9 um2 | 61,675, 10,514.5 um2 |
| Setup / hold, func SS | +15.7 / +16.2 ps | +29.5 / +19.9 ps |
| Setup / hold, func TT | +228.9 / +11.4 ps | +193.3 / +12.8 ps |
| Setup / hold, func FF | +282.1 / +4.3 ps | +269.7 / +5.0 ps |
| Setup, shift SS | +518.1 ps | +541.7 ps |
| Clock latency, skew, slew (TT) | 346.4, 56.3, 52.0 ps | 334.4, 48.3, 56.7 ps |
| Port skew | 33.2 ps | 28.4 ps |
| Wire length | 837,877 um | 547,528 um |
| Static IR drop, VDD | 1.63% | 1.20% |

The gates took the registers' power from 12.20 to 7.75 mW. The clock tree holds more buffers
(2,391 from 1,855), because every new gate clone gets a small tree of its own, but draws less, since its
branches run only while their gate is open. The chain order cut the scan wiring (wire length from
837,877 to 547,528 um) and the hold buffers on scan inputs from 7,471 to 555. The SRAM check derate added hold
buffers at the SRAM inputs (121 to 397). `runs/020-power.rst` gives the split by unit and what each
change saved.

## Release 1.1

| | |
|---|---|
| Commit | dce44ff, tagged `v1.1` |
| Verdict | SIGNOFF PASS from `make signoff` (29 passed) and from `signoff run --release` (30 passed), run 020 |
| Hand-off views | `views/dargaville_me.lef` (release 1.0.1's, unchanged), `views/dargaville_me_SS.lib` and `_SS_min.lib`, `views/dargaville_me_FF.lib` and `_FF_min.lib`, equal to the ones run 020 rebuilt |
| Trial top | `make trial-top` on the views of release 1.1, passed in run 020 |
| Integration notes | `doc/integration.rst`, updated for release 1.1 |
| Record | `runs/020-release.rst`, `runs/020-power.rst`, `runs/019-views.rst`, `runs/018-gating-scan-order.rst` |

Release 1.1 changes the RTL (39 clock gates, frozen again at 03ec936), the constraints (the SRAM's check
times derated 10% in both modes), the clock tree stage (chain order by clock leaf), the placement stage
(pins from the table of release 1.0.1's abstract), the own checks (`gate-scramble`, clock gate enables in
`reset-xcheck`, the floorplan's utilization bound) and the sign-off goal of at most 25.5 mW outside the
SRAMs. The plan of the gating was reviewed before its RTL (`doc/design_review.rst`, G1 to G18). Releases
1.0 and 1.0.1 stay at their tags, `v1.0` and `v1.0.1`, and were not rebuilt for this release. The commits
after dce44ff add only the release's records and the documents' account of them.

## Release 1.0.1

Release 1.0.1 is kept as history; release 1.1 replaced its Liberty views and kept its LEF.

| | |
|---|---|
| Commit | 5f17328, tagged `v1.0.1` |
| Verdict | SIGNOFF PASS from `make signoff` (29 passed) and from `signoff run --release` (30 passed), run 017 |
| Hand-off views | `views/dargaville_me.lef`, `views/dargaville_me_SS.lib` and `_SS_min.lib`, `views/dargaville_me_FF.lib` and `_FF_min.lib`, equal to the ones run 017 rebuilt; GDS, netlist, SPEF and the mode SDCs from `make views` |
| Trial top | `make trial-top`, passed in runs 016 and 017 |
| Integration notes | `doc/integration.rst`, the block's figures from run 015, the views' and the trial's from run 016 |
| Record | `runs/017-release.rst`, `runs/016-views-trial-top.rst` |

Release 1.0.1 changes the views, their generation and checks, and the documents, and nothing up to the
final database: the RTL, the constraints and every flow stage are release 1.0's. The commits after
5f17328 add only the release's records and corrections to the documents (the integration notes' clock
table now gives only the models' own figures). The release carries the open items below; none of them
is a failed check.

## Release 1.0

Release 1.0 is kept as history; release 1.0.1 replaced its views.

| | |
|---|---|
| Commit | 82cb2fd, tagged `v1.0` |
| Verdict | SIGNOFF PASS from `make signoff` (29 passed) and from `signoff run --release` (30 passed), run 015 |
| Hand-off views | `views/dargaville_me.lef`, `views/dargaville_me_SS.lib`, `views/dargaville_me_FF.lib`, equal to the ones run 015 rebuilt; GDS, netlist, SPEF and the mode SDCs from `make views` |
| Integration notes | `doc/integration.rst`, figures from run 015 |
| Record | `runs/015-release.rst` |

The commits between 82cb2fd and release 1.0.1's work added only the release's records, the run names in
the integration notes and this README's account of them.

## Open items

- The trial top (`make trial-top`) connects, routes and times the views, but it has no floorplan, cells
  or clock tree of its own, its grid was checked for connection only, and no DRC or LVS ran on it. The
  top's own drop and its tree's balance against the block are still the integration's.
- The views hold every input to the transition that the constraints' `BUFx2` gave it (11.3 to 22.9 ps
  on the data inputs at SS, 5.3 to 11.4 ps at FF in release 1.1), because their setup and hold constraints hold only
  up to it. A top that cannot drive the pins that fast needs a transition budget in the block's
  constraints and new views.
- A driver in a top sees a block pin as one lumped capacitance. On `clk`, whose wire runs from the
  north edge to the first buffers inside, that was about 10 ps later at SS than the block's own timing
  in the development of run 016, so the top's clock pins want a buffer next to them.
- The route check that now ends detailed routing has found no violation in runs 013 to 015 and 017 to 020. On run
  011's database it found the missed M4 spacing but did not clear it in the same session, so a routed
  design with such a violation would stop the stage (runs/012-eco-router.rst).
- An ECO route from the detailed-routing database stopped with DRT-1231 on run 011's design, where the
  round changed 496 cells. The rounds of runs 015 to 020 changed 9 to 29 and routed without it. The fallback is
  a full reroute.
- The scan_en port buffer is inserted by the ECO's shift session, because the placement stage's
  `buffer_ports` leaves out inputs held by case analysis. The placement stage would be its natural place.
- Shift-mode hold repair may put a buffer on the scan input of a synchronizer's second stage, which adds
  a load on the first stage's output (review finding G13). The first stage stays directly ahead of its
  second, so no chain ends on it, but no flow stage keeps buffers off that net.
- The implication of each gated register's load condition by its gate's enable holds by construction
  (the same expression, or the same less one term) and was read in the RTL, not proved. `gate-scramble`
  shows that the registers that used to load every cycle are read only after a load, on the twelve bench
  runs, not on every input.
- At SS, 36 clock pins of the ungated register tree exceed 60 ps of slew, up to 67.7 ps (the configuration
  crossing's `clk` registers), against 43 up to 64.9 ps in release 1.0. The specification limits clock
  slew to 60 ps at TT, where the largest is 56.7 ps.
- `report-targets` still prints "56% at the floorplan" beside the final utilization; release 1.1's
  netlist fills 55.8% of the frozen core at the floorplan (`check-floorplan`).
- The power figures are the command's estimate at the typical corner on the bench's workload. The
  split of the 1.23 mW that the units without new gates lost, between the chain order and the placement
  of the new netlist, was not measured (`runs/020-power.rst`).
- The sign-off DRC ran on 62 of the die's 308 windows, and ASAP7 has no LVS deck, so LVS traced metal
  and vias to the cell pins without extracting devices (notes of the command).
- The command's proof that the final netlist equals the RTL holds with `scan_en` at 0, leaves the scan
  outputs out (the chains are shifted by `scan-shift` instead), and rests on 20,000 random cycles, not a
  proof, for 4 of its 39,462 compare points, registers of the search control's predictor.
- A mutant that leaves a new gate open (the test enable of a bank's read gate inverted) survives the
  locked bench, because an open gate behaves as release 1.0 at the ports. `gate-scramble` fails on such
  a gate (FAULT=open_gate). The command's mutant bars hold with it.
- Three mutants survive and are equivalent: the reset of `column_rotator.valid_q` and of a lane's
  `valid_q` (both are cleared by their inputs within the minimum reset length, and nothing reads them
  before the next job rewrites what they enable), and the load enable of `search_control.predictor_l1b`
  (it is loaded from a register that stays constant until after its only read).
- The reset synchronizers assert synchronously, two or three clock edges after the pin falls, as the
  specification states (Resets). The plan's first review fix asked for asynchronous assertion, and a
  later review case moved it onto the clock.
- The SRAM model has only a typical view and no layout, so every figure with an SRAM path is an estimate,
  and the SRAM cells of the GDS are empty.

## Documents

- `doc/plan.rst`: the specification, with the algorithm, store map, schedule, clocking, resets and the
  floorplan.
- `doc/interface.rst`: ports, registers, refusals, and the outcome wherever requests meet.
- `doc/design_review.rst`: the findings of the plan reviews and of the clock gating review, their fixes
  and the runs that cover them.
- `doc/integration.rst`: how a top reads the views, their conditions and limits, and the trial top.
- `runs/`: the run table, a record of each run that decided something, `signoff.csv`, the main
  figures of the last full `signoff run`, `015-release.rst`, `017-release.rst` and `020-release.rst`, the
  release runs of 1.0, 1.0.1 and 1.1, `016-views-trial-top.rst`, the views and trial top of 1.0.1,
  `018-gating-scan-order.rst` and `019-views.rst`, the first builds of 1.1, `020-power.rst` with
  `017-power-split.txt` and `020-power-split.txt`, the power of 1.0 and 1.1 by class and unit, and
  `015-paths.txt` and `020-paths.txt`, the worst paths of the releases.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dargaville_me` |
| `model/` | untimed reference model, the bench's scoreboard |
| `tb/` | self-checking testbench `dargaville_me_tb` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | own checks (constraints, floorplan, targets, scan shift, reset, gate scramble, trial top), the power split, the pin table, the layout picture and the worst-path excerpts |
| `tests/cases/` | testbenches of the own simulation checks and the trial top's constraints |
| `signoff/` | sign-off configuration; `dargaville_me.limits.toml` is locked |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout, and the ASAP7
platform. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its constraint and floorplan checks, `signoff run --early` and `gate-scramble` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make gds` | every stage to the routed, filled database and its GDS |
| `make views` | hand-off views: abstract LEF, a maximum and a minimum Liberty model at SS and at FF, netlist, SPEF, SDC |
| `make signoff` | the GDS and views, the full `signoff run`, then `scan-shift`, `reset-xcheck`, `gate-scramble`, `report-targets`, `trial-top` and `clock-report` |
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus |
| `make reset-xcheck` | four-state simulation: no control output and no clock gate enable unknown after reset (RTL and final netlist) |
| `make gate-scramble` | the twelve bench runs with the registers that used to load every cycle scrambled while their gate holds, and every new gate seen to hold |
| `make report-targets` | utilization, SLVT share, hold-buffer area, clock latency and skew, `window_read` |
| `make ir` | early static drop estimate on the placed design |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, final by default) |
| `make views-commit` | copies the rebuilt LEF and Liberty views into `views/`, where the command compares them with every rebuild |
| `make trial-top` | places the committed views in a small top, joins its M8/M9 grid to the block's M9 pins, routes the signal pins and times the top at SS and FF against the block's own timing; also holds the abstract's size, pins and supply layers to the floorplan |
| `make clock-report` | clock arrival and slew by sink class, SRAM clocks against their bank registers, hold buffers by endpoint class, at SS, FF and TT |
| `scripts/power_split.py` | the command's power report by class, by unit and hold buffers by endpoint class (`--instances`, `--netlist`, `--out`) |
| `make path-excerpts RUN=N` | the worst setup, hold and `window_read` paths of `build/signoff/full` into `runs/N-paths.txt` |

The stages are synth, floorplan, pdn, scan, global_place, place, stitch, cts, shift_hold, groute,
droute, eco and final. Each writes its own database under `build/STAGE/` and is redone when the content
of its inputs changes. Every stage runs at eight threads, and detailed routing and the routing session of
the ECO at twelve (`ROUTE_CORES`); results repeat only at the same thread counts. `FINAL_FROM=droute` takes
the final stage straight from detailed routing. The own checks take `FAULT=NAME` to plant a fault in their
own copy and show that they fail. The block is one flat level, so its flat timing is the command's own
timing check. `.ci/run` calls `make ci`.
