# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference and
an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in eight 256x64
SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one motion vector per tile
in quarter pels with its minimum SAD and a confidence. It is one flat block on ASAP7 at 1.0625 GHz (941 ps),
with a register port on its own 100 MHz clock.

![Routed and filled design: SRAM band in the south, cells coloured by unit](runs/final.png)

The picture is release 1.3's final database from run 029, drawn by the commands of `make picture`
(`scripts/layout_dump.tcl`, `scripts/layout_picture.py`). Cells that carry a unit's name are coloured by
unit, and logic that synthesis flattened, the buffers and the spare cells are light grey, as its legend
shows.

## Targets

Release 1.3 (tag `v1.3`, commit 4a2e8aa) is signed off. Its release run, run 029
(`runs/029-release.rst`), built commit 4a2e8aa from a clean clone with one `make signoff`: SIGNOFF PASS
with 29 checks passed, every own check passed, make status 0; `signoff run --release` then gave SIGNOFF
PASS (30 passed). The figures below are run 029's; its databases and views equal run 028's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass, 16 of 16 items | `signoff run`, run 029 |
| Coverage of lines and branches | 90% | 98.8% lines, 95.9% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% (29 of 30, 17 of 20) (survivors below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile, 0.5 Gpx/s | 274 (0.99 Gpx/s) | same run |
| Bench on the synthesized and final netlists | all pass | all pass, 24 of 24 | same run |
| Final netlist equal to the synthesized one and to the RTL | proved | proved (equiv: 12,863 registers); rtl with 6 of 39,531 compare points on random cycles (below) | same run |
| Crossings and structure | listed schemes | pass | same run |
| `clk` setup, extracted, SS / TT / FF | 941 ps, at least +10 ps at SS | +29.4 ps / +221.3 ps / +295.5 ps | same run |
| Hold, func and shift, SS / TT / FF | met | +14.1 ps / +5.1 ps / +1.4 ps | same run |
| Shift setup, `scan_en` timed at 30% of 10 ns | met | +517.0 ps at SS | same run |
| Slew, capacitance, fanout; a buffer at each port | Liberty and SDC limits | met | same run |
| Clock latency, skew and slew at TT | limits of the specification | met: `clk` port registers within 27.2 ps of the mean arrival at FF (limit 47.05 ps, 5% of the period), 25.9 and 26.6 ps at SS and TT; slew 42.7 ps, latency 313.4 ps | same run |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | same run |
| Static IR drop | 2% per rail | 1.68% on `VDD` (11.7 mV), 0.94% on `VSS` (6.6 mV) | same run |
| Power outside the SRAMs on the workload | at most 25.5 mW (goal) | 22.38 mW (70.43 mW in all, 48.05 mW in the SRAMs) | same run |
| Committed views against the rebuilt ones | equal | equal, 5 of 5 (the views of run 028) | same run |
| Clock slew at every clock pin, SS and TT | 60 ps | 0 pins over 60 ps at SS, FF and TT | `clock-report`, run 029 |
| Input transition budgets | at least 40 ps at SS at every data pin | 47.0 to 59.6 ps at SS (23.1 to 29.4 ps at FF) | views of run 028, equal in run 029 |
| Clock pins | `clk` and `cfg_clk` at least 10 um apart, no other pin within 2 um on M4 to M6 | 82.2 um apart; no other pin within 2 um; the nearest is 7.8 um from `cfg_clk` | `trial-top`, run 029 |
| Trial top on the views | its own timing equal to the block's, grid and route clean, three planted faults fail | pass: grid reaches all 20 M9 pins, 248 of 250 nets routed with 0 violations, 346 figures a corner within their tolerances of the block's own timing at SS and FF (inputs within 0.01 ps, outputs within 1.7 ps); each planted fault fails its item | `trial-top`, `trial-faults`, run 029 |
| Spare cell islands | an island within 20 um of any point of the logic; a register and each gate function in every island; about 1% of the cell area | 39 islands of 21 cells; worst distance 17.68 um; 98.37 um2, 0.94% | `spare-report`, run 029 |
| `scan_en` port buffer | one, from the placement stage | one, `scan_en_port_buffer176`, 2.7 um from the pin | `scan-en-check`, run 029 |
| Synchronizer first stages | no buffer on their output | pass, ten synchronizers, both stages on one clock net | `sync-check`, run 029 |
| Scan chains | 16 within 2% | 16 chains of 803 and 804 flops, shifted through with 0 errors | `scan-shift`, run 029 |
| Hold buffers, SLVT | at most 2.5% of cell area, at most 32% of cells | hold buffers 1.57% of the cell area (2,260); SLVT 8.8% of cells | `report-targets`, run 029 |
| Cells | the size estimate | 60,861 standard cells without the spares, 61,680 with them; 56,777 synthesized | `spare-report`, `signoff run` (size), run 029 |
| Outline | 1.6:1 at 56%, frozen die | die 211.68 x 133.65 um, core 207.36 x 129.33 um; 55.95% at the floorplan, 60.4% at the end | same run |

The own checks ran inside the same `make signoff` on run 029's database and passed: `scan-shift`,
`reset-xcheck`, `gate-scramble` (12 of 12 runs), `line-mutants` (6 of 6 caught), `report-targets`,
`clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults` (eight planted faults),
`trial-top` and `trial-faults` (three planted faults).

## Status

Release 1.3 is a new base for the same outline, clock and function as release 1.2.1: the centre tie rule
of release 1.2.1, and revision 1 in bits 31:24 of `ID`, are in `rtl/`, `tb/` and `model/` (equal to the
locked bench and model), and the block is built in full from synthesis. It adds 39 islands of spare cells
for later fixes in metal, moves `clk` and `cfg_clk` 82 um apart above their trees' roots, closes every
input at a transition budget that a top can meet, inserts the `scan_en` port buffer in the placement stage
and keeps its net, keeps every buffer off the synchronizers' first-stage nets and puts both stages on one
clock leaf, and moves registers off upper-level clock nets and upsizes leaf buffers to hold clock slew at
SS.

Release 1.3 is signed off and tagged `v1.3`, and supersedes release 1.2.1. Its first release run (run
027, commit 46b3a9f) missed the `clk` port skew at FF by 0.18 ps on the first flop of scan chain 10, a
pyramid store read-data register on a late clock leaf, which `scan_in[10]` puts on a port path. The
clock tree stage now starts and ends each chain on a register within 10 ps of the mean `clk` arrival in
its estimate, and the `clk` port registers now lie within 27.2 ps of the mean at every corner (run 028,
`runs/028-chain-ends.rst`). On that database the command's RTL comparison found no partner for bits 17
and 18 of the vector data, which synthesis keeps in bit 19's register (below), and the configuration
lists them under `[[retimed]]`. Run 029 (`runs/029-release.rst`) is the release run of that commit.
Runs 025 and 026 (`runs/025-release-1.3.rst`, `runs/026-release-1.3-flow.rst`) record the release's
development.

Release 1.2.1 (tag `v1.2.1`), release 1.1 (tag `v1.1`), release 1.0.1 (tag `v1.0.1`) and release 1.0 (tag
`v1.0`) stay buildable at their tags; at `v1.2.1` the Makefile still carries release 1.2.1's ECO. Of that
ECO's scripts, those that a later functional fix can reuse are kept: `flow/eco_cones.py` (the patch from
two synthesized netlists, endpoint by endpoint), `flow/centre_ties.tcl` (applies such a patch to a final
database, and places, clocks and chains new registers), `flow/centre_ties_repair.tcl` (a finishing repair
on the routed extraction) and `scripts/frozen_except.py` (the `[frozen]` exceptions from two DEFs). They
did not run on release 1.3's database. The ECO round of every build (`flow/eco.tcl`, `eco_shift.tcl`,
`eco_reroute.tcl`, `eco_report.tcl`, `eco_common.tcl`) serves a timing fix on the routed database. The
history is in [doc/release_notes.rst](doc/release_notes.rst).

## Open items

- The worst setup paths at SS are the column rotator's staging paths, whose launch clock arrives 112 to
  129 ps after the capture clock (`runs/029-paths.txt`). The capture registers are clocked through the
  rotator's staging clock gate from the other tree, and the launch registers hang from
  `clkbuf_leaf_52_clk_regs`, whose input sits at the far end of a level-3 net of 54.2 fF (in run 027, 77
  um from its `BUFx16f` driver, with 166 ps of transition at SS). The tree does not balance these paths;
  in release 1.1 the same paths launched 83 ps late. They meet setup with the ECO round's sizing.
- The trial top has no floorplan, cells or clock tree of its own, its grid was checked for connection only,
  and no DRC or LVS ran on it. The top's drop and its tree's balance against the block are the integration's.
- The input budgets are the transitions that a `BUFx2` makes through 7 fF (3 fF at the clocks) in the
  constraints, and the views' pin capacitance includes that load (7.96 fF at a `cfg_addr` pin), so a top
  that adds its own wire to the model's pin counts the 7 fF twice. The views' `max_transition` is the
  smaller edge, so a top that drives a data pin from a `BUFx2` has about 5 fF of wire within the budget,
  not 7. The `clk` pin's net runs 45.6 um to the root of one tree, whose input sees 92 to 101 ps of rising
  transition at SS; no clock buffer stands at the pin.
- No fix has been made with the spare cells. A spare register is a plain flip-flop outside the scan chains
  with its clock tied low; a fix that uses one adds a register that scan does not reach, which the fix must
  list. The kit has no multiplexer cell; AO22 with an inverter stands in for one. The spare report measures
  the distance to an island's bounding box; at the west end of the odd lattice rows an island centre lies
  just over 20 um from the row edge.
- The route check that ends detailed routing and each ECO round runs in an OpenROAD session of its own,
  and so does each of its at most three repairs, which block each marker's spot 0.2 um around on its layer
  and route the named nets again (`flow/route_check.sh`). A check that stops on a pin without access point
  (DRT-1231) has judged nothing; its repair takes up that pin's net and routes it again. In run 026 one
  repair cleared the two markers of `net4491`; in run 028 the first check after detailed routing stopped
  on a scan enable pin, and the check after one repair of its net (`net7436`) was clean, as in run 029.
  The router's own checker, tried in place of the check pass in run 025, reported 346
  markers on a route that had ended clean, so it was not kept.
- The ECO round's incremental route stops on an untouched scan input without access point (DRT-1231) in
  every build of release 1.3. The round then routes again with that pin's net taken up, which routed
  clean in runs 026, 028 and 029; a full reroute follows only if that stops too.
- Each gated register's load condition implies its gate's enable by construction (the same expression, or the
  same less one term). This was read in the RTL, not proved, and `gate-scramble` shows it on the twelve bench
  runs only.
- The power figures are the command's estimate at the typical corner on the bench's workload.
- The sign-off DRC ran on 62 of 308 of the die's windows, and ASAP7 has no LVS deck, so LVS traced metal
  and vias to the cell pins without extracting devices (notes of the command).
- The command's proof that the final netlist equals the RTL holds with `scan_en` at 0 and leaves the scan
  outputs to `scan-shift`. In run 029 it rests on 20,000 random cycles, not a proof, for 6 of its 39,531
  compare points: four registers of the search control's predictor, as in every release, and the
  outputs `m_axis_vec_tdata[17]` and `[18]`. Synthesis keeps one register for bits 17 to 19 of the fit's
  result word, of the skid word and of the vector data (the sign bits of the quarter-pel y component,
  which it found equal), named after bit 19. The command matched those registers itself in run 027, but
  found no partner for bits 17 and 18 on run 028's netlist, which it proves equal to the same synthesized
  netlist, and failed the two outputs; the configuration lists the six RTL registers under `[[retimed]]`
  since run 029.
- A mutant that leaves a gate open (a bank's read gate with its test enable inverted) survives the locked
  bench, because an open gate behaves as release 1.0 at the ports. `gate-scramble` fails on such a gate
  (`FAULT=open_gate`), and the command's mutant bars hold with it.
- Three mutants survive the bench and are equivalent: the resets of `column_rotator.valid_q` and a lane's
  `valid_q` (their inputs clear them within the minimum reset length, and they are unread until the next job
  rewrites what they enable), and the load enable of `search_control.predictor_l1b` (its source is constant
  past its only read).
- The reset synchronizers assert synchronously, two or three clock edges after the pin falls, as the
  specification states (Resets). A first review fix had asked for asynchronous assertion.
- The SRAM model has only a typical view and no layout, so every figure with an SRAM path is an estimate, and
  the SRAM cells of the GDS are empty.
- Static drop on `VDD` is 1.68% in run 029 (1.20% in release 1.2.1) under the same grid. Its worst point
  lies on the first row above the SRAM band (y 46.17 um) in both releases; why it rose was not looked into.
- The repository tool lists 64 pairs of places with six or more lines of the same shape over the whole tree,
  most of them in the RTL's generate blocks, the locked bench and the own checks' testbenches, among them the
  input-load procedure that `scripts/scan_en_port_check.tcl` and `scripts/sync_first_stage_check.tcl` each
  define. One was added by the route check's pin-access repair: `flow/route_repair.tcl` reads the pins
  without access point from a log as `flow/eco_reroute.tcl` does. It was left as it is, because the
  release was built with both scripts and a shared procedure would change every routed stage's inputs.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off command), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout, and the ASAP7 platform.
Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its constraint and floorplan checks, `signoff run --early`, `gate-scramble` and `line-mutants` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make gds` | every stage to the routed, filled database and its GDS (`FINAL_FROM=droute` takes the final stage straight from detailed routing) |
| `make views` | hand-off views: abstract LEF, a maximum and a minimum Liberty model at SS and at FF, netlist, SPEF, SDC |
| `make signoff` | the GDS and the views, then the full `signoff run` beside `make checks`, every part running even when an earlier one fails |
| `make checks` | the own checks on the final database, the RTL and the bench, the simulations (`scan-shift`, `reset-xcheck`, `gate-scramble`, `line-mutants`) beside the OpenROAD checks (`report-targets`, `clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults`, `trial-top` and `trial-faults`) |
| `make spare-report` | the spare cell islands of a database (`SPARE_DB`, the final one unless told): each island, the largest distance from any point of the logic to its nearest island, the cells by function and area, the ties, and both cell counts |
| `make sync-check` | no cell but synthesis's inverter and flops on a synchronizer's first-stage output |
| `make scan-en-check` | one buffer behind the `scan_en` port, and no second in series |
| `make check-faults` | the planted faults of the three checks above, each of which must make its check fail on its own rule |
| `make line-mutants` | six mutants of the merged lines (centre tie distance compares reversed, distance bits stuck, best distance zero; the `ID` revision at 0), each of which the bench must catch once it has passed on the unchanged RTL (`FAULT=none` leaves one line unchanged and shows the check failing) |
| `make trial-faults` | the trial top's planted faults (`min_as_max`, `hidden_pin`, `clock_neighbours`), each of which must fail its own item |
| `scripts/two_makes.sh TARGET...` | two makes of the same targets at once on one build folder; fails if either runs a recipe or rewrites a stamp |
| `scripts/synth_paths.tcl` | worst paths at SS into the search control's register groups of a synthesized netlist, without wires (OpenSTA, `NETLIST=...`) |
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus |
| `make reset-xcheck` | four-state simulation: no control output and no clock gate enable unknown after reset (RTL and final netlist) |
| `make gate-scramble` | the twelve bench runs with the registers that used to load every cycle scrambled while their gate holds, and every new gate seen to hold |
| `make report-targets` | utilization, SLVT share, hold-buffer area, clock latency and skew, `window_read` |
| `make ir` | early static drop estimate on the placed design |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, final by default) |
| `make views-commit` | copies the rebuilt LEF and Liberty views into `views/`, where the command compares them with every rebuild |
| `make trial-top` | places the committed views in a small top, joins its M8/M9 grid to the block's M9 pins, routes the signal pins and times the top at SS and FF against the block's own timing; also holds the abstract's size, pins and supply layers to the floorplan |
| `make clock-report` | the `clk` tree's limits (transition on every tree pin, the first buffers' distance from the pin, launch against capture clock on the 1,000 worst setup paths at SS, balance of the sink classes), its levels, cells, latency and skew, clock arrival and slew by sink class, SRAM clocks against their bank registers and hold buffers by endpoint class, at SS, FF and TT; reports in `CLOCK_REPORTS` |
| `scripts/power_split.py` | the command's power report by class, by unit and hold buffers by endpoint class (`--instances`, `--netlist`, `--out`) |
| `make path-excerpts RUN=N` | the worst setup, hold and `window_read` paths of `build/signoff/full` into `runs/N-paths.txt`, with the clock skew of every listed setup path at SS |

The stages are synth, floorplan, pdn, scan, global_place, place, stitch, cts, shift_hold, groute, droute, eco
and final, each with its database under `build/STAGE/`, redone when the content of its inputs changes. Every
stage runs at eight threads, and detailed routing and the ECO routes at twelve (`ROUTE_CORES`). Results repeat
only at the same thread counts. The own checks take `FAULT=NAME` to plant a fault in their own copy and show
that they fail. The block is one flat level, so its flat timing is the command's own timing check.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dargaville_me` |
| `model/` | untimed reference model, the bench's scoreboard |
| `tb/` | self-checking testbench `dargaville_me_tb` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the project's own OpenROAD stages, the pin table, and the functional ECO scripts kept for reuse |
| `scripts/` | own checks (constraints, floorplan, targets, scan shift, reset, gate scramble, line mutants, spares, synchronizers, `scan_en`, clocks, trial top), the power split, the pin table, the layout picture and the worst-path excerpts |
| `tests/cases/` | testbenches of the own simulation checks and the trial top's constraints |
| `signoff/` | the sign-off configuration; `dargaville_me.limits.toml` is locked |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |
| `doc/` | the specification (`plan.rst`), the interface specification, the integration notes, the design review and the release notes |
| `runs/` | the run table (`runs.rst`), a record of each run that decided something, `signoff.csv`, power splits and worst-path excerpts |
