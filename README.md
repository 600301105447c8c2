# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference
and an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in
eight 256x64 SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one
motion vector per tile in quarter pels with its minimum SAD and a confidence. It is one flat block on
ASAP7 at 1.0625 GHz (941 ps), with a register port on its own 100 MHz clock.

![Routed and filled design: SRAM band in the south, cells coloured by unit](runs/final.png)

The picture is the final database of run 015 (release 1.0), which run 017 (release 1.0.1) rebuilt byte
for byte, drawn by `make picture`. Cells that carry a
unit's name are coloured by unit, and logic that synthesis flattened and the buffers are light grey, as
its legend shows.

## Status

Release 1.0.1 is commit 5f17328, and it is signed off: **SIGNOFF PASS** on `dargaville_me` both from
`make signoff` and from `signoff run --release`. It mends the hand-off views and proves them in a trial
top, and leaves the block's database as release 1.0 built it. Run 017 was one
`make signoff SIGNOFF_ARGS="-j 14 --record"` on a fresh clone of 5f17328 with an empty `build/`, left
untouched from synthesis through the ECO round, the GDS and the views to the full `signoff run` and the
own checks (1 h 58 min, make status 0). The command passed 29 checks, lock and rebuilt views included,
with frozen, antenna, levels, faults and record not applicable (nothing is frozen, ASAP7 has no antenna
rules, there is one level, no fault is listed, and the run wrote the record). The own checks passed:
`scan-shift` (16 chains), `reset-xcheck` (RTL and final netlist), `report-targets`, `trial-top` (the
committed views in a small top at SS and FF) and `clock-report`. `signoff run --release` on the same
results then passed 30 checks, the record among them. `signoff/pending` is empty. The final
database of run 017 is byte for byte that of run 015, the release run of 1.0, and every figure of the
command's report equals run 015's. Run 017's record is `runs/017-release.rst`, the views' and the trial's
is `runs/016-views-trial-top.rst`, the worst paths are in `runs/015-paths.txt`, and every figure below
comes from run 017.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass, 16 of 16 items | `signoff run`, run 017 |
| Coverage of lines and branches | 90% | 98.8% lines, 98.7% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 (3 equivalent, below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile, 0.5 Gpx/s | 275 (0.99 Gpx/s) | same run |
| Bench on the synthesized and final netlists | all pass | all pass, 24 of 24 | same run |
| Final netlist equal to the synthesized one and to the RTL | proved | proved (equiv, rtl) | same run |
| Crossings and structure | listed schemes | pass | same run |
| `clk` setup, extracted, SS / TT / FF | 941 ps | +15.7 ps / +228.9 ps / +282.1 ps | same run |
| Hold, func SS / TT / FF | met | +16.2 ps / +11.4 ps / +4.3 ps | same run |
| Hold, shift SS / TT / FF | met | +16.2 ps / +11.4 ps / +4.3 ps | same run |
| Shift setup, `scan_en` timed at 30% of 10 ns | met | +518.1 ps at SS | same run |
| Slew, capacitance, fanout; a buffer at each port | Liberty and SDC limits | met | same run |
| Clock latency, skew and slew; port registers near the mean | limits of the specification | 346.4 ps, 56.3 ps, 52.0 ps at TT (limit 60 ps); port skew 33.2 ps | same run |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | same run |
| Static IR drop | 2% per rail | 1.63% on VDD (11.4 mV), 0.94% on VSS (6.6 mV) | same run |
| Power on the workload | reported | 77.0 mW, of it 48.1 mW in the SRAMs | same run |
| Committed views against the rebuilt ones | equal | LEF and the four Liberty models equal | same run |
| Hold buffers | under 8% of cell area | 5.51% (8,350 buffers, 608.7 um2) | `report-targets`, run 017 |
| SLVT share | at most 32% of cells | 8.5% of 69,688 cells | same report |
| `window_read` group | own group, no exception | +84.6 ps at SS, 768 endpoints, all single-cycle | same report |
| Utilization | 56% at the floorplan | 62.1% of the core with macros, 52.1% without | same report |
| `clk` late arrival with 5% derate at the register and SRAM clock pins | reported | 348.9 to 407.9 ps, 58.9 ps apart at SS; 196.1 to 249.3 ps, 53.2 ps apart at FF; largest slew 52.0 ps at TT | `clock-report`, run 017 |
| Outline | 1.6:1 at 56%, frozen die | die 211.68 x 133.65 um, core 207.36 x 129.33 um | `signoff run` (size), `check-floorplan` |
| Scan | 16 chains within 2% | 16 chains of 801 to 802 flops, shifted through on the final netlist | `scan-shift`, run 017 |
| Control outputs after reset | never unknown | none unknown (RTL and final netlist) | `reset-xcheck`, run 017 |
| Views in a trial top | connect, route and time as the block | grid reaches all 20 M9 pins; 248 nets routed, 0 violations; 344 figures a corner within their derived bounds at SS and FF (inputs 0.00 ps, outputs within 1.61 ps of the block at the models' edges); fails on a planted bad view | `trial-top`, runs 016 and 017 |

## RTL freeze and outline

The RTL is frozen at commit 510d27b, and the outline that 56% starting utilization gives for it is fixed
with it: die 211.68 x 133.65 um (28,291.0 um2), core 207.36 x 129.33 um (26,817.9 um2). The floorplan
check in CI fails on any other die. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test. The closure runs changed no RTL. The worst path at the tree stage of run 013
ran inside the search control, not from the reset synchronizer, so the reset was not registered per unit.

## Clock structure, scan enable and ECO

Every clock gate of the window file, the tile file and the lanes is cloned once for each group of about
40 of its registers and placed at the group's centre before the tree is built (200 gates from 42). The
tree uses `BUFx24`, `BUFx16f` and `BUFx8` by level, leaf clusters sized from the clock pin load, and a
leaf buffer of its own for each SRAM. The shift mode times `scan_en` as an input with 30% of 10 ns, and
the shift stage buffers its tree. Global routing estimates wires with layer values fitted to an earlier
extraction, and repairs with 20 ps of setup and 10 ps of hold margin. Detailed routing ends with a check
of the wires as written, and one incremental ECO round on the routed extraction closes the design. The
records are `runs/012-clock-structure.rst`, `runs/012-parasitics.rst`, `runs/012-eco-router.rst`,
`runs/013-closure-flow.rst`, `runs/014-signoff.rst`, `runs/015-release.rst` and `runs/017-release.rst`.

## Release 1.0.1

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
- The views hold every input to the transition that the constraints' `BUFx2` gave it (11.3 to 26.8 ps
  on the data inputs at SS, 5.3 to 13.7 ps at FF), because their setup and hold constraints hold only
  up to it. A top that cannot drive the pins that fast needs a transition budget in the block's
  constraints and new views.
- A driver in a top sees a block pin as one lumped capacitance. On `clk`, whose wire runs from the
  north edge to the first buffers inside, that was about 10 ps later at SS than the block's own timing
  in the development of run 016, so the top's clock pins want a buffer next to them.
- The route check that now ends detailed routing has found no violation in runs 013 to 015 and 017. On run
  011's database it found the missed M4 spacing but did not clear it in the same session, so a routed
  design with such a violation would stop the stage (runs/012-eco-router.rst).
- An ECO route from the detailed-routing database stopped with DRT-1231 on run 011's design, where the
  round changed 496 cells. The round of runs 015 and 017 changed 29 and routed without it. The fallback is
  a full reroute.
- The scan_en port buffer is inserted by the ECO's shift session, because the placement stage's
  `buffer_ports` leaves out inputs held by case analysis. The placement stage would be its natural place.
- Nine tenths of the hold buffers sit on scan paths (runs/013-closure-flow.rst). The scan order follows
  placement, not clock leaves.
- The sign-off DRC ran on 62 of the die's 308 windows, and ASAP7 has no LVS deck, so LVS traced metal
  and vias to the cell pins without extracting devices (notes of the command).
- The command's proof that the final netlist equals the RTL holds with `scan_en` at 0, leaves the scan
  outputs out (the chains are shifted by `scan-shift` instead), and rests on 20,000 random cycles, not a
  proof, for 4 of its 39,438 compare points, registers of the search control's predictor.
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
- `doc/design_review.rst`: the findings of the plan reviews, their fixes and the runs that cover them.
- `doc/integration.rst`: how a top reads the views, their conditions and limits, and the trial top.
- `runs/`: the run table, a record of each run that decided something, `signoff.csv`, the main
  figures of the last full `signoff run`, `015-release.rst` and `017-release.rst`, the release runs of
  1.0 and 1.0.1, `016-views-trial-top.rst`, the views and trial top of 1.0.1, and `015-paths.txt`, the
  worst paths of both releases.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dargaville_me` |
| `model/` | untimed reference model, the bench's scoreboard |
| `tb/` | self-checking testbench `dargaville_me_tb` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | own checks (constraints, floorplan, targets, scan shift, reset, trial top), the layout picture and the worst-path excerpts |
| `tests/cases/` | testbenches of the own simulation checks and the trial top's constraints |
| `signoff/` | sign-off configuration; `dargaville_me.limits.toml` is locked |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout, and the ASAP7
platform. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its constraint and floorplan checks, and `signoff run --early` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make gds` | every stage to the routed, filled database and its GDS |
| `make views` | hand-off views: abstract LEF, a maximum and a minimum Liberty model at SS and at FF, netlist, SPEF, SDC |
| `make signoff` | the GDS and views, the full `signoff run`, then `scan-shift`, `reset-xcheck`, `report-targets`, `trial-top` and `clock-report` |
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus |
| `make reset-xcheck` | four-state simulation: no control output unknown after reset (RTL and final netlist) |
| `make report-targets` | utilization, SLVT share, hold-buffer area, clock latency and skew, `window_read` |
| `make ir` | early static drop estimate on the placed design |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, final by default) |
| `make views-commit` | copies the rebuilt LEF and Liberty views into `views/`, where the command compares them with every rebuild |
| `make trial-top` | places the committed views in a small top, joins its M8/M9 grid to the block's M9 pins, routes the signal pins and times the top at SS and FF against the block's own timing; also holds the abstract's size, pins and supply layers to the floorplan |
| `make clock-report` | clock arrival and slew by sink class, SRAM clocks against their bank registers, hold buffers by endpoint class, at SS, FF and TT |
| `make path-excerpts RUN=N` | the worst setup, hold and `window_read` paths of `build/signoff/full` into `runs/N-paths.txt` |

The stages are synth, floorplan, pdn, scan, global_place, place, stitch, cts, shift_hold, groute,
droute, eco and final. Each writes its own database under `build/STAGE/` and is redone when the content
of its inputs changes. Every stage runs at eight threads, and detailed routing and the routing session of
the ECO at twelve (`ROUTE_CORES`); results repeat only at the same thread counts. `FINAL_FROM=droute` takes
the final stage straight from detailed routing. The own checks take `FAULT=NAME` to plant a fault in their
own copy and show that they fail. The block is one flat level, so its flat timing is the command's own
timing check. `.ci/run` calls `make ci`.
