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

## Release 1.4 in development

Release 1.4 is the 1.1875 GHz speed grade: the same RTL, outline, pins and function closed at 842 ps and
signed off at both clocks, by `signoff/dargaville_me.toml` (941 ps) and `signoff/dargaville_me_1188.toml`
(842 ps). The flow at this commit builds that layout: the constraints take the `clk` period from
`CLK_PERIOD_PS` (842 in the flow, set by each configuration's modes at sign-off), the clock tree has a
`BUFx24` under the `clk` pin, moves each branch buffer above the leaves to the centre of its loads and
each clock gate onto its tree's root, and holds the clock cells in place after the tree stage, the SRAM
grid's straps reach the first row's `VDD` rail, and synthesis keeps one flip-flop per bit of the vector
word. Run 030 (`runs/030-clock-tree.rst`) holds the diagnosis of release 1.3's tree and three builds of
the grade. On the third build (commit 44c4436), one `make signoff` gave these figures:

| Figure | 941 ps | 842 ps |
|---|---|---|
| Verdict | SIGNOFF FAIL: `record` only (the recorded setup slack moved) | SIGNOFF FAIL: `record` only (no recorded row yet) |
| Setup at SS / TT / FF, at least +10 ps at SS | +124.6 / +244.3 / +301.6 ps | +25.6 / +145.3 / +202.6 ps |
| Hold at SS / TT / FF, both modes | +23.5 / +13.7 / +5.1 ps | +23.5 / +13.7 / +5.1 ps |
| Power outside the SRAMs, goal 25.5 and 28.5 mW | 22.43 mW | 25.00 mW |
| Static drop `VDD` / `VSS`, at most 2% | 0.98% / 0.94% | 1.04% / 0.99% |
| Throughput | 0.99 Gpx/s | 1.11 Gpx/s |

Every other check of the command passed in both configurations, and every own check passed except
`clock-report`, which fails on three of the tree's limits at SS: 3 tree pins over 60 ps (worst 69.4 ps,
branch buffer inputs), 38 register pairs among the 1,000 worst setup paths whose launch clock arrives
more than 50 ps after the capture clock (worst 62.6 ps, window reads), and 68 of 286 clock gates, SRAMs
and the ungated registers more than 25 ps from the register mean (-51.4 to +43.1 ps). The first buffer
stands 2.8 um from the pin. A further tree, with only the register tree's branch buffers centred and
the tree builder's own grouping of the clock gates, routed in a scratch folder, met the launch limit (worst
49.5 ps) and left 3 pins over 60 ps (66.3 ps) and 20 of 286 sinks over 25 ps (run 030); it is not yet in
the flow. Release 1.4 is therefore not released. The committed views, the integration
notes' view figures and `runs/signoff.csv` are still release 1.3's, so `make signoff` at this commit also
fails `rebuilt` until the release's views are committed.

## Open items

- `clock-report` takes both arrivals late for the launch against capture figure, so it measures the tree's
  skew; taken as the setup check takes them (capture early, at the capture pin), the third build's worst is
  199.3 ps, most of it the lead of a clock gate over its registers and the 5% derate on about 380 ps of
  latency. A clock gate's enable is judged against the mean arrival at its registers. The 25 ps balance limit is the flow's own
  choice; the specification asks for balance without a figure.
- The trial top has no floorplan, cells or clock tree of its own, its grid was checked for connection only,
  and no DRC or LVS ran on it. The top's drop and its tree's balance against the block are the integration's.
- The input budgets are the transitions that a `BUFx2` makes through 7 fF (3 fF at the clocks) in the
  constraints, and the views' pin capacitance includes that load (7.96 fF at a `cfg_addr` pin), so a top
  that adds its own wire to the model's pin counts the 7 fF twice. The views' `max_transition` is the
  smaller edge, so a top that drives a data pin from a `BUFx2` has about 5 fF of wire within the budget,
  not 7. In release 1.3 the `clk` pin's net runs 45.6 um to the root of one tree, whose input sees 92 to
  101 ps of rising transition at SS; from the third build of release 1.4 a `BUFx24` stands 2.8 um from
  the pin and is its only load.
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
  The router's own checker (`make route-markers`) reported 278 markers on release 1.3's final route and
  346 on run 025's pass B route, both of which the router had ended at 0. Every marker on the final route
  lies within 60 nm of the edge of the margin that the checker loads around its tile and moves when the
  tiles move, none stays when they move by half a tile, and the kit's deck finds no rule broken there; the
  two that stayed on pass B's route were the pair that the route check found and repaired in run 026
  (`runs/030-clock-tree.rst`).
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
  outputs to `scan-shift`. Release 1.3 (run 029) rested on 20,000 random cycles for 6 of 39,531 compare
  points, among them the outputs `m_axis_vec_tdata[17]` and `[18]`, whose registers synthesis had merged
  into bit 19's. Synthesis now keeps one flip-flop per bit of the fit's result word, the skid word and the
  vector data (`flow/synth_names.tcl`), and on the third speed-grade build (run 030) the command proves
  all 100 outputs and 13,094 of 13,098 registers. The four left to the random cycles are bit 0 of each
  component of `predictor_l0a` and `predictor_l1a`. The search loads them from `twice()`, whose bit 0 is
  always 0, so synthesis drops their data input, and each becomes a register that can be cleared but not
  set where the RTL's loads a constant 0. The two next-state functions are equal in every state, and a SAT
  comparison of the two cones proved them in 0.23 s outside the command, but the command leaves them
  undecided on every netlist, and its logs do not say which step gave up. They have no reset, so they hold
  their power-up value until the first load.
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
| `make signoff` | the GDS and the views, then the full `signoff run` of both configurations (`signoff/dargaville_me.toml` at 941 ps into `build/signoff/full`, then `signoff/dargaville_me_1188.toml` at 842 ps into `build/signoff/full_1188`) beside `make checks`, every part running even when an earlier one fails |
| `make checks` | the own checks on the final database, the RTL and the bench, the simulations (`scan-shift`, `reset-xcheck`, `gate-scramble`, `line-mutants`) beside the OpenROAD checks (`report-targets`, `clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults`, `trial-top` and `trial-faults`) |
| `make spare-report` | the spare cell islands of a database (`SPARE_DB`, the final one unless told): each island, the largest distance from any point of the logic to its nearest island, the cells by function and area, the ties, and both cell counts |
| `make sync-check` | no cell but synthesis's inverter and flops on a synchronizer's first-stage output |
| `make scan-en-check` | one buffer behind the `scan_en` port, and no second in series |
| `make check-faults` | the planted faults of the three checks above and of `clock-report`, each of which must make its check fail on its own rule |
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
| `make clock-report` | the `clk` tree's limits at SS, TT and FF: at most 60 ps of transition on every tree pin at SS and TT, the first buffer within 10 um of the pin, no launch clock more than 50 ps after its capture clock on the 1,000 worst setup paths at SS (a clock gate's capture taken at its registers; cases set on purpose listed in `flow/clock_skew_intended.tsv`), and every clock gate's registers, each SRAM and the ungated registers within 25 ps of the register mean (the flow's own balance limit); also its levels, cells, latency and skew, arrival and slew by sink class, SRAM clocks against their bank registers and hold buffers by endpoint class; reports in `CLOCK_REPORTS`; `FAULT=far_root` and `FAULT=weak_leaf` plant a fault |
| `scripts/power_split.py` | the command's power report by class, by unit and hold buffers by endpoint class (`--instances`, `--netlist`, `--out`) |
| `make route-markers` | the router's own checker on a routed database (`ROUTE_DB`, the final one unless told), run twice with its tiles moved by half a tile, its markers by rule and layer; fails on a marker that stays with the tiles moved or on one it cannot read (`FAULT=unparsed`) |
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
| `signoff/` | the sign-off configurations of the two speed grades, `dargaville_me.toml` (941 ps) and `dargaville_me_1188.toml` (842 ps), which share `dargaville_me.common.toml`; both limits files are locked |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |
| `doc/` | the specification (`plan.rst`), the interface specification, the integration notes, the design review and the release notes |
| `runs/` | the run table (`runs.rst`), a record of each run that decided something, `signoff.csv`, power splits and worst-path excerpts |
