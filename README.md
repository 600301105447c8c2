# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference and
an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in eight 256x64
SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one motion vector per tile
in quarter pels with its minimum SAD and a confidence. It is one flat block on ASAP7 at 1.0625 GHz (941 ps),
with a register port on its own 100 MHz clock.

![Routed and filled design: SRAM band in the south, cells coloured by unit](runs/final.png)

The picture is release 1.3.2's final database from run 032, drawn by the commands of `make picture`
(`scripts/layout_dump.tcl`, `scripts/layout_picture.py`). Cells that carry a unit's name are coloured by
unit, and logic that synthesis flattened, the buffers and the spare cells are light grey, as its legend
shows.

## Targets

Release 1.3.2 is commit 533aee1 (tag `v1.3.2`), and it is signed off. Its release run, run 032
(`runs/032-release-1.3.2.rst`), built that commit from a clean clone with one `make signoff`: SIGNOFF PASS
with 29 checks passed, and every own check passed (make status 0). `signoff run --release` on the same
results then gave SIGNOFF PASS (30 passed). The figures below are run 032's. The commits after 533aee1
add records, documents and the status-order test (its bench, scripts and Makefile targets), and change no
RTL, constraint or layout stage.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass, 16 of 16 items | `signoff run`, run 032 |
| Coverage of lines and branches | 90% | 98.8% lines, 95.9% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% (29 of 30, 17 of 20) (survivors below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile, 0.5 Gpx/s | 274 (0.99 Gpx/s); at most 291 cycles a tile under full search (0.94 Gpx/s) | same run; the specification, Schedule and throughput |
| Bench on the synthesized and final netlists | all pass | all pass, 24 of 24 | same run |
| Final netlist equal to the synthesized one and to the RTL | proved | proved (equiv: 12,876 registers, 100 outputs); rtl with 4 of 39,543 compare points on random cycles (below) | same run |
| Crossings and structure | listed schemes | pass | same run |
| `clk` setup, extracted, SS / TT / FF | 941 ps, at least +10 ps at SS | +12.6 ps / +159.0 ps / +234.8 ps | same run |
| Hold, func and shift, SS / TT / FF | met | +21.4 ps / +13.5 ps / +4.8 ps | same run |
| Shift setup, `scan_en` timed at 30% of 10 ns | met | +495.1 ps at SS | same run |
| Slew, capacitance, fanout; a buffer at each port | Liberty and SDC limits | met | same run |
| Clock latency, skew and slew at TT | limits of the specification | met: `clk` port registers within 18.9 ps of the mean arrival at FF (limit 47.05 ps, 5% of the period), 17.0 and 18.2 ps at SS and TT; slew 41.0 ps, latency 348.9 ps at SS | same run |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | same run |
| Static IR drop | 2% per rail | 0.98% on `VDD` (6.9 mV), 0.94% on `VSS` (6.5 mV) | same run |
| Power outside the SRAMs on the workload | at most 25.5 mW (goal) | 22.77 mW (70.81 mW in all, 48.05 mW in the SRAMs) | same run |
| Committed views against the rebuilt ones | equal | equal, 5 of 5 (the views of the development build) | same run |
| `clk` tree limits (`clock-report`) | 60 ps of transition at every tree pin at SS and TT; launch at most 50 ps after capture; sink means within 25 ps of the register mean | met: worst tree pin 58.4 ps at SS (53.4 ps at TT); launch at most 27.5 ps after capture; every clock gate, SRAM and the ungated registers within +17.2 ps of the register mean at SS (+14.1 ps at TT, -12.3 ps at FF) | `clock-report`, run 032 |
| Input transition budgets | at least 40 ps at SS at every data pin | 47.0 to 59.2 ps at SS (23.1 to 29.2 ps at FF); `clk` 45.8 ps | views of run 032 |
| Clock pins | `clk` and `cfg_clk` at least 10 um apart, no other pin within 2 um on M4 to M6 | 82.2 um apart; no other pin within 2 um; the nearest is 7.8 um from `cfg_clk` | `trial-top`, run 032 |
| Trial top on the views | its own timing equal to the block's, grid and route clean, three planted faults fail | pass: grid reaches all 20 M9 pins, 248 of 250 nets routed with 0 violations, 346 figures a corner within their tolerances of the block's own timing at SS and FF (inputs within 0.01 ps, outputs within 3.07 ps, tolerance 18.16 ps); each planted fault fails its item | `trial-top`, `trial-faults`, run 032 |
| Spare cell islands | an island within 20 um of any point of the logic; a register and each gate function in every island; about 1% of the cell area | 39 islands of 21 cells; worst distance 17.66 um; 98.37 um2, 0.95% | `spare-report`, run 032 |
| `scan_en` port buffer | one, from the placement stage, and no second in series | met: `scan_en_port_buffer176` stands 3.5 um from the pin and is the port's only load, and drives the four quarter buffers of the `scan_en` tree | `scan-en-check`, run 032 |
| Synchronizer first stages | no buffer on their output | pass, ten synchronizers, both stages on one clock net | `sync-check`, run 032 |
| Scan chains | 16 within 2% | 16 chains of 804 and 805 flops, shifted through with 0 errors | `scan-shift`, run 032 |
| Hold buffers, SLVT | at most 2.5% of cell area, at most 32% of cells | hold buffers 1.21% of the cell area (1,735); SLVT 8.2% of cells | `report-targets`, run 032 |
| Cells | the size estimate | 60,437 standard cells without the spares, 61,256 with them; 56,621 synthesized | `spare-report`, `signoff run` (size), run 032 |
| Outline | 1.6:1 at 56%, frozen die | die 211.68 x 133.65 um, core 207.36 x 129.33 um; 60.1% at the end | same run |

The own checks ran inside the same `make signoff` on run 032's database and all passed: `scan-shift`,
`reset-xcheck`, `gate-scramble` (12 of 12 runs), `line-mutants` (8 of 8 caught), `report-targets`,
`clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults` (ten planted faults),
`trial-top` and `trial-faults` (three planted faults).

The `status-order` bench (`tests/cases/status_order_tb.sv`) came after run 032. It reads `STATUS` back
to back while ten jobs end, each with its last vector held at the port and released at one of five
phases of the `cfg_clk` cycle, at both parities of the reads, and fails on any read after a start that
shows neither busy nor done (the Dargaville-ME interface specification, Status bits). On release 1.3.2's
RTL it passes, and `line-mutants` now holds nine mutants and catches all nine. The ninth returns busy
from the input error event instead of the done event, so busy can fall one `cfg_clk` cycle before done
is set. The
status-order bench catches it in 4 or 5 of its 10 jobs at each of ten `cfg_clk` phases tried, and none
of the twelve runs of the locked bench does. These figures are from commit ad9877b; the release was not
built again, since neither its RTL nor its layout changed.

## Status

Release 1.3.2 is release 1.3.1's RTL, constraints, outline, pins and budgets, laid out again with a
rebalanced clock tree and a split `scan_en` tree, and it is signed off. Release 1.3.1 mended one fault of
the register port. A start that the port first sampled at the edge at which `cfg_rst_n` takes effect was
performed while `cfg_ack` was already masked, so it ran a job that the hub was never told of, and the held
request was then performed again after the reset and refused. The crossing now sends a start one edge
after its access, and the same reset drops it at that edge, so the held request starts one job on the
register defaults after the reset (the Dargaville-ME interface specification, Resets at the ports). The
locked bench's `config_reset` run failed on release 1.3's RTL at every `cfg_clk` phase tried and passes
on release 1.3.1's (run 031).

Release 1.3.1 was not signed off, because two own checks failed on its layout (run 031). `clock-report`
failed at SS on one tree pin at 60.7 ps and on nine clock gates whose registers came up to 27.4 ps after
the register mean, all of them below delay buffers that the tree builder had added for balance.
`scan-en-check` failed on two buffers that the shift stage's repairs put in series behind the `scan_en`
port buffer. Release 1.3.2's clock tree stage centres every register tree level from the lowest up, takes
out each of the builder's delay buffers below which every clock gate comes more than 12 ps late, and puts
a `BUFx2` in front of each gate that comes more than 15 ps early. Its shift stage shares the `scan_en` port
buffer's loads out between four buffers beside it and holds the port buffer's net before any repair (run
032). The layout is closed at 941 ps and meets every target of the command and every own check.

Release 1.3.1 (tag `v1.3.1`), release 1.3 (tag `v1.3`), release 1.2.1 (tag `v1.2.1`), release 1.1 (tag
`v1.1`), release 1.0.1 (tag `v1.0.1`) and release 1.0 (tag `v1.0`) stay buildable at their tags; at
`v1.2.1` the Makefile still carries release 1.2.1's ECO. Of that ECO's scripts, those that a later
functional fix can reuse are kept: `flow/eco_cones.py` (the patch from two synthesized netlists, endpoint
by endpoint), `flow/centre_ties.tcl` (applies such a patch to a final database, and places, clocks and
chains new registers), `flow/centre_ties_repair.tcl` (a finishing repair on the routed extraction) and
`scripts/frozen_except.py` (the `[frozen]` exceptions from two DEFs). They run at commit 5403ee7 (tag
`v1.2.1`), not in the build or CI, and did not run on the databases of releases 1.3, 1.3.1 or 1.3.2. The
ECO round of every build (`flow/eco.tcl`, `eco_shift.tcl`, `eco_reroute.tcl`, `eco_report.tcl`,
`eco_common.tcl`) serves a timing fix on the routed database. The history is in
[doc/release_notes.rst](doc/release_notes.rst).

## Speed grade

The 1.1875 GHz (842 ps) speed grade is deferred. Its sign-off configuration,
`signoff/dargaville_me_1188.toml`, and its locked limits stay in the tree, and the constraints still take
the `clk` period from `CLK_PERIOD_PS`, but `make early` and `make signoff` run the base configuration
alone (`CONFIGS` names others for `make signoff`). The grade's last layout, the third build of run 030 (commit 44c4436),
closed setup at 842 ps with +25.6 ps at SS and gave SIGNOFF FAIL on `record` alone at both clocks, and
`clock-report` failed there on its tree (`runs/030-clock-tree.rst`). No layout of release 1.3.1 or 1.3.2
was built at 842 ps, and the clock tree stage's balance rules were judged at 941 ps only.

## Open items

- `clock-report` takes both arrivals late for the launch against capture figure, so it measures the tree's
  skew; taken as the setup check takes them (capture early, at the capture pin), release 1.3.2's worst is
  151.5 ps, most of it the lead of a clock gate over its registers and the 5% derate on about 375 ps of
  latency. A clock gate's enable is judged against the mean arrival at its registers. The 25 ps balance limit is the flow's own
  choice; the specification asks for balance without a figure.
- The trial top has no floorplan, cells or clock tree of its own, its grid was checked for connection only,
  and no DRC or LVS ran on it. The top's drop and its tree's balance against the block are the integration's.
- The input budgets are the transitions that a `BUFx2` makes through 7 fF (3 fF at the clocks) in the
  constraints, and the views' pin capacitance includes that load (7.99 fF at a `cfg_addr` pin), so a top
  that adds its own wire to the model's pin counts the 7 fF twice. The views' `max_transition` is the
  smaller edge, so a top that drives a data pin from a `BUFx2` has about 5 fF of wire within the budget,
  not 7. In release 1.3 the `clk` pin's net ran 45.6 um to the root of one tree, whose input saw 92 to
  101 ps of rising transition at SS; from release 1.3.1 a `BUFx24` stands 2.8 um from the pin and is its
  only load.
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
  (`runs/030-clock-tree.rst`). A repair that itself stops on a pin without access point runs again with
  that pin's net taken up too, up to three times; a scratch build of run 031 had stopped there. Release
  1.3.2's route checks needed no repair, so the retry has not run in the flow.
- The ECO round's incremental route stopped on an untouched scan input without access point (DRT-1231) in
  every build of release 1.3. The round then routes again with that pin's net taken up, which routed
  clean in runs 026, 028 and 029; a full reroute follows only if that stops too. The rounds of releases
  1.3.1 and 1.3.2 routed without it.
- Each gated register's load condition implies its gate's enable by construction (the same expression, or the
  same less one term). This was read in the RTL, not proved, and `gate-scramble` shows it on the twelve bench
  runs only.
- The power figures are the command's estimate at the typical corner on the bench's workload.
- `status-order` checks that busy falls after done is set, at the granularity of a read every two
  `cfg_clk` edges, which the four-phase handshake allows. No test checks the interface specification's
  bound that busy falls at most four `cfg_clk` periods after done is set; in the status-order bench's ten
  jobs the first read with busy low came two edges after the first read with done set. The bench runs on
  the RTL only, at `cfg_clk` 10 ns, and is not one of the command's benches, so the command's coverage
  and mutant figures do not include it.
- The sign-off DRC ran on 62 of 308 of the die's windows, and ASAP7 has no LVS deck, so LVS traced metal
  and vias to the cell pins without extracting devices (notes of the command).
- The command's proof that the final netlist equals the RTL holds with `scan_en` at 0 and leaves the scan
  outputs to `scan-shift`. Release 1.3 (run 029) rested on 20,000 random cycles for 6 of 39,531 compare
  points, among them the outputs `m_axis_vec_tdata[17]` and `[18]`, whose registers synthesis had merged
  into bit 19's. Synthesis now keeps one flip-flop per bit of the fit's result word, the skid word and the
  vector data (`flow/synth_names.tcl`), and on releases 1.3.1 and 1.3.2 (runs 031 and 032) the command
  proves all 100 outputs and 13,095 of 13,099 registers. The four left to the random cycles are bit 0 of
  each component of `predictor_l0a` and `predictor_l1a`. The search loads them from `twice()`, whose bit 0 is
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
| `make ci` | the test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its constraint and floorplan checks, `signoff run --early`, `gate-scramble`, `line-mutants` and `status-order` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make gds` | every stage to the routed, filled database and its GDS (`FINAL_FROM=droute` takes the final stage straight from detailed routing) |
| `make views` | hand-off views: abstract LEF, a maximum and a minimum Liberty model at SS and at FF, netlist, SPEF, SDC |
| `make signoff` | the GDS and the views, then the full `signoff run` of `signoff/dargaville_me.toml` at 941 ps into `build/signoff/full` beside `make checks`, every part running even when an earlier one fails; `CONFIGS="dargaville_me dargaville_me_1188"` adds the deferred speed grade's configuration, into `build/signoff/full_1188` |
| `make checks` | the own checks on the final database, the RTL and the bench, the simulations (`scan-shift`, `reset-xcheck`, `gate-scramble`, `line-mutants`, `status-order`) beside the OpenROAD checks (`report-targets`, `clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults`, `trial-top` and `trial-faults`) |
| `make spare-report` | the spare cell islands of a database (`SPARE_DB`, the final one unless told): each island, the largest distance from any point of the logic to its nearest island, the cells by function and area, the ties, and both cell counts |
| `make sync-check` | no cell but synthesis's inverter and flops on a synchronizer's first-stage output |
| `make scan-en-check` | one buffer behind the `scan_en` port, and no second in series |
| `make check-faults` | the planted faults of the three checks above and of `clock-report`, each of which must make its check fail on its own rule |
| `make line-mutants` | nine mutants of listed lines (centre tie distance compares reversed, distance bits stuck, best distance zero; the `ID` revision at 0; the start sent from its access again, or never; busy returned from the input error event), each of which the locked bench or the status-order bench must catch once both have passed on the unchanged RTL (`FAULT=none` leaves one line unchanged and shows the check failing) |
| `make status-order` | the status-order bench on the RTL: `STATUS` read back to back while ten jobs end at five phases of `cfg_clk` and both parities of the reads; fails on a read after a start with neither busy nor done |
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
| `tests/cases/` | testbenches of the own simulation checks (among them the status-order bench) and the trial top's constraints |
| `signoff/` | the sign-off configuration `dargaville_me.toml` (941 ps) and the deferred speed grade's `dargaville_me_1188.toml` (842 ps), which share `dargaville_me.common.toml`; both limits files are locked; `pending` would list a miss, and release 1.3.2 has none |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |
| `doc/` | the specification (`plan.rst`), the interface specification, the integration notes, the design review and the release notes |
| `runs/` | the run table (`runs.rst`), a record of each run that decided something, `signoff.csv`, power splits and worst-path excerpts |
