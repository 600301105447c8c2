# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference and
an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in eight 256x64
SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one motion vector per tile
in quarter pels with its minimum SAD and a confidence. It is one flat block on ASAP7 at 1.0625 GHz (941 ps),
with a register port on its own 100 MHz clock.

![Routed and filled design: SRAM band in the south, cells coloured by unit](runs/final.png)

The picture is release 1.2.1's ECO database, drawn by `make picture PICTURE_STAGE=centre_ties/final`
from run 023's final database, which the release run (run 024) rebuilt byte for byte. Cells that carry a
unit's name are coloured by unit, and logic that synthesis flattened and the buffers are light grey, as its
legend shows.

## Targets

The figures are release 1.2.1's, from its release run, run 024 (`runs/024-release.rst`): one `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 5403ee7, judged by `signoff run
signoff/dargaville_me_eco.toml`, unless a row names another run. Its ECO database is byte for byte the one
that development run 023 built (`runs/023-eco-restructure.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass, 16 of 16 items | `signoff run`, run 024 |
| Coverage of lines and branches | 90% | 98.8% lines, 95.9% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% (29 of 30, 17 of 20; survivors below) | same run |
| Mutants of the changed lines | every one caught | 5 of 5 | `eco-line-mutants`, run 024 |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile, 0.5 Gpx/s | 274 (0.99 Gpx/s) | `signoff run`, run 024 |
| Bench on the synthesized and final netlists | all pass | all pass, 24 of 24 | same run |
| Final netlist equal to the synthesized one and to the RTL | proved | proved (equiv: 12,863 registers; rtl) | same run |
| Crossings and structure | listed schemes | pass | same run |
| `clk` setup, extracted, SS / TT / FF | 941 ps, at least +10 ps at SS | +21.3 ps / +192.8 ps / +269.5 ps | same run |
| Hold, func and shift, SS / TT / FF | met | +19.8 ps / +12.8 ps / +5.0 ps | same run |
| Shift setup, `scan_en` timed at 30% of 10 ns | met | +532.4 ps at SS | same run |
| SRAM setup and hold times | derated 10%, closed | release 1.1's constraints, met at SS and FF in both modes | same run |
| Slew, capacitance, fanout; a buffer at each port | Liberty and SDC limits | met | same run |
| Clock latency, skew and slew; port registers near the mean | limits of the specification | 344.0 ps, 48.3 ps, 56.4 ps at TT (limit 60 ps); port skew 28.5 ps | same run |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | same run |
| Static IR drop | 2% per rail | 1.20% on VDD (8.4 mV) | same run |
| Power outside the SRAMs on the workload | at most 25.5 mW (goal) | 22.26 mW (70.32 mW in all, 48.06 mW in the SRAMs) | same run |
| Committed views against the rebuilt ones | equal | LEF (release 1.0.1's) and the four Liberty models equal | same run |
| ECO size: cells added, removed and moved, nets rerouted | within the estimate (goals of the ECO configuration) | 1,354 added (1,252 estimated, at most 1,377), 761 removed (752, 677 to 827), 6 moved of 29 resized, 4,019 nets rerouted (at most 5,716) | same run |
| Hold buffers | at most 2.5% of cell area, at most 1,500 on scan inputs | 1.38% (1,999 buffers, 145.7 um2); 556 on scan inputs | `report-targets`, `clock-report`, run 024 |
| SLVT share | at most 32% of cells | 9.3% of 62,268 cells | `report-targets`, run 024 |
| `window_read` group | own group, no exception | +148.0 ps at SS, 768 endpoints, all single-cycle | same report |
| Utilization | 56% at the floorplan, outline frozen | 55.78% at the floorplan; 60.4% of the core with macros, 49.9% without | `report-targets`, run 024 |
| `clk` late arrival with 5% derate at the register and SRAM clock pins | reported | 349.4 to 399.6 ps, 50.2 ps apart at SS; 35 pins over 60 ps at SS (up to 67.4 ps), none at TT | `clock-report`, run 024 |
| Scan | 16 chains within 2% | 16 chains of 802 to 814 flops with the 24 new registers, shifted through on the ECO netlist with the ECO's chain table | `scan-shift`, run 024 |
| Control outputs and clock gate enables after reset | never unknown | none unknown: patched RTL with 81 clock gates, ECO netlist with 276 | `reset-xcheck`, run 024 |
| Held registers read only after a load | bench passes with them scrambled | 12 of 12 runs of the patched bench pass | `gate-scramble`, run 024 |
| New bench jobs of the ECO | fail on release 1.1 | 4 of 4 fail | `eco-cases-on-release`, run 024 |
| `scan_en` port buffer test | one buffer behind the port | the test by name adds a second, the test by connection none | `scan-en-buffer-test`, run 024 |
| Views in a trial top, and its planted faults | connect, route and time as the block; each fault fails | grid reaches all 20 M9 pins; 248 of 250 nets routed, 0 violations; 346 figures a corner within bounds at SS and FF; both planted faults fail it | `trial-top`, `eco-trial-faults`, run 024 |
| Outline and pins | 1.6:1 at 56%, frozen die, release 1.0.1's abstract | die 211.68 x 133.65 um, core 207.36 x 129.33 um; LEF equal to release 1.0.1's | `signoff run` (size, rebuilt), run 024 |

## Status

The main line now holds release 1.3 in development: release 1.2.1's centre tie rule merged into `rtl/`,
`tb/` and `model/`, spare cell islands, the clock pins apart and input transition budgets, built in full
from synthesis. It is not signed off yet, and the figures above and the text below are release 1.2.1's, whose
ECO configuration, patch and Makefile recipes are at its tag `v1.2.1`.

Release 1.2.1 has release 1.2's function, a tie between equal search costs given to the candidate nearest
the search's predictor and revision 1 in bits 31:24 of `ID`, with the ECO's logic restructured for timing:
one compare of the key {cost, distance}, every distance from registers (24 new registers). It is an ECO on
release 1.1's final database, whose RTL, bench, model and constraints are unchanged; the one change to
its flow, the shift session's test for the `scan_en` port buffer, rebuilt its ECO round byte for byte.

**Release 1.2.1 is signed off** at commit 5403ee7, tagged `v1.2.1`: run 024, one `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit (2 h 34 min, status 0), gave SIGNOFF PASS for
release 1.1's configuration (28 passed) and for the ECO's (30 passed), and every own check of `make
eco-checks` passed; `signoff run signoff/dargaville_me_eco.toml --release` on the same results gave
SIGNOFF PASS (31 passed, the record among them). Its ECO closes setup at SS at +21.3 ps in the functional mode (+532.4 ps in the shift mode). The ECO database, its
netlist and its views are byte for byte the ones of development run 023, whose record gives the
restructure's paths before and after. The commits after 5403ee7 add only the release's records and the
documents' account of them. Release 1.2 (commit 6073c5f, tag `v1.2`) is superseded and was not signed off
(setup at SS -3.3 ps). Release 1.1 (tag `v1.1`) is the release whose database the ECO starts from. The
history is in [doc/release_notes.rst](doc/release_notes.rst).

## Open items

- The trial top has no floorplan, cells or clock tree of its own, its grid was checked for connection only,
  and no DRC or LVS ran on it. The top's drop and its tree's balance against the block are the integration's.
- The views hold every input to the transition that the constraints' `BUFx2` gave it (in release 1.1, 11.3 to
  22.9 ps at SS and 5.3 to 11.4 ps at FF on the data inputs), because their setup and hold constraints hold
  only up to it. A slower top needs a transition budget in the constraints and new views.
- A driver in a top sees a block pin as one lumped capacitance. On `clk`, wired from the north edge to the
  first buffers inside, that was about 10 ps later at SS than the block's own timing in the development of
  run 016, so the top's clock pins want a buffer next to them.
- `clk` and `cfg_clk` enter on M5 0.10 um apart (x 140.94 and 141.04 um), two asynchronous clocks on
  neighbouring tracks with no shield between them.
- Run 020's worst setup path at SS launches at 383.4 ps from `u_column_rotator.rotate_select_q[7]` and
  captures at 300.2 ps on the gated staging register `write_pixels[149]`, so 83 ps of skew work against it.
- The route check that ends detailed routing found no violation in runs 013 to 015 and 017 to 020. On
  run 011's database it found the missed M4 spacing without clearing it, so such a violation would stop the
  stage (`runs/012-eco-router.rst`).
- An ECO route stopped with DRT-1231 on run 011's design, where the round changed 496 cells. The rounds of
  runs 015 to 020 changed 9 to 29 and routed without it. The fallback, also for release 1.2's ECO, is a full
  reroute.
- The `scan_en` port buffer is inserted by the ECO round's shift step, because the placement stage's
  `buffer_ports` leaves out inputs held by case analysis. The placement stage would be its natural place.
- Shift-mode hold repair may buffer a synchronizer's second-stage scan input, which loads the first stage's
  output (review finding G13). No chain ends on a first stage, but no stage keeps buffers off that net.
- Each gated register's load condition implies its gate's enable by construction (the same expression, or the
  same less one term). This was read in the RTL, not proved, and `gate-scramble` shows it on the twelve bench
  runs only.
- In release 1.1, 36 clock pins of the ungated register tree exceed 60 ps of slew at SS, up to 67.7 ps (the
  configuration crossing's `clk` registers), against 43 up to 64.9 ps in release 1.0. The specification limits
  clock slew to 60 ps at TT, where the largest is 56.7 ps.
- The power figures are the command's estimate at the typical corner on the bench's workload. Release 1.1's
  loss of 1.23 mW in the units without new gates was not split between the chain order and the new placement
  (`runs/020-power.rst`).
- The sign-off DRC ran on 62 of the die's 308 windows, and ASAP7 has no LVS deck, so LVS traced metal and vias
  to the cell pins without extracting devices (notes of the command).
- The command's proof that the final netlist equals the RTL holds with `scan_en` at 0 and leaves the scan
  outputs to `scan-shift`. In release 1.1 it rested on 20,000 random cycles, not a proof, for 4 of its 39,462
  compare points, registers of the search control's predictor.
- A mutant that leaves a new gate open (a bank's read gate with its test enable inverted) survives the locked
  bench, because an open gate behaves as release 1.0 at the ports. `gate-scramble` fails on such a gate
  (`FAULT=open_gate`), and the command's mutant bars hold with it.
- Three mutants survived release 1.1's bench and are equivalent: the resets of `column_rotator.valid_q` and a
  lane's `valid_q` (their inputs clear them within the minimum reset length, and they are unread until the
  next job rewrites what they enable), and the load enable of `search_control.predictor_l1b` (its source
  is constant past its only read).
- The reset synchronizers assert synchronously, two or three clock edges after the pin falls, as the
  specification states (Resets). A first review fix had asked for asynchronous assertion.
- The SRAM model has only a typical view and no layout, so every figure with an SRAM path is an estimate, and
  the SRAM cells of the GDS are empty.
- The ECO adds 24 registers, which synthesis of the patched RTL names and the equivalence check matches by
  name. They are clocked from the leaf of the nearest register under the same gate, which the clock tree
  check of `[frozen]` sees as new sinks (listed under its exceptions), and were not balanced by a tree
  builder.
- The patch session's placement estimates use a wire capacitance 1.53 times the platform's, measured on
  run 023's own route. Another patch or placement may need another factor; the session's report of the
  worst paths before and after repair, against the route's, shows it.
- The finishing repair on the routed extraction only sizes and swaps threshold voltages: OpenROAD's
  rebuffering there builds trees from the global routes and stopped on RSZ-0074 (a net of the patch whose
  global route reached 1 of its 10 pins, also after a fresh global route) or crashed (signal 11), and with
  `-skip_buffering` a clone or load split stopped the same way (run 023).
- The lane capture path starts at the job's range in the configuration crossing, whose clock arrives about
  80 ps after the capture registers', and runs through release 1.1 cells that now also drive the distance
  table; the finishing repair closes it by sizing. A structure that also moves the first tree node's
  compare into the capture cycle (three more registers) was tried in run 023 and stopped when the committed
  one met the target; it is not in the patch.
- The ECO's patch is found by function: the rewritten always blocks' endpoints are listed
  (`eco/centre_ties.touched`), and random simulation adds any other endpoint that differs. A change that
  random patterns miss outside those blocks would be left out of the patch; the command's equivalence
  check of the final netlist against the patched synthesized netlist, which passed, covers it.
- `eco/centre_ties.access` names the one cell whose pin had no access point in the first ECO route of run
  021; a different placement may stop on other cells, which the route then adds and retries, up to four
  times.
- Duplicated lines that the repository tool lists: the ECO repair session repeats the repair commands of
  the release's ECO session with other margins (the release's script stays as it is), the patch script's
  two net evaluators share their traversal, and the ECO's GDS recipe repeats the release's.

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
| `make signoff` | the GDS, the views and the full `signoff run`, then `make checks`, every part running even when an earlier one fails |
| `make checks` | the own checks on the final database, the RTL and the bench: `scan-shift`, `reset-xcheck`, `gate-scramble`, `line-mutants`, `report-targets`, `clock-report`, `spare-report`, `sync-check`, `scan-en-check`, `check-faults`, `trial-top` and `trial-faults` |
| `make spare-report` | the spare cell islands of a database (`SPARE_DB`, the final one unless told): each island, the largest distance from any point of the logic to its nearest island, the cells by function and area, the ties, and both cell counts |
| `make sync-check` | no cell but synthesis's inverter and flops on a synchronizer's first-stage output |
| `make scan-en-check` | one buffer behind the `scan_en` port, and no second in series |
| `make check-faults` | the planted faults of the three checks above, each of which must make its check fail on its own rule |
| `make line-mutants` | five mutants of the centre tie lines (distance compares reversed, distance bits stuck, best distance zero), each of which the bench must catch (`FAULT=none` leaves one line unchanged and shows the check failing) |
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
| `make clock-report` | clock arrival and slew by sink class, SRAM clocks against their bank registers, hold buffers by endpoint class, at SS, FF and TT |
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
| `rtl/` | SystemVerilog, one module per file, top `dargaville_me` (release 1.1) |
| `model/` | untimed reference model, the bench's scoreboard |
| `tb/` | self-checking testbench `dargaville_me_tb` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the project's own OpenROAD stages and the ECO's scripts |
| `scripts/` | own checks (constraints, floorplan, targets, scan shift, reset, gate scramble, trial top), the power split, the pin table, the layout picture and the worst-path excerpts |
| `tests/cases/` | testbenches of the own simulation checks and the trial top's constraints |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO; `dargaville_me.limits.toml` is locked |
| `views/` | committed hand-off views: abstract LEF and the Liberty models |
| `doc/` | the specification (`plan.rst`), the interface specification, the integration notes, the design review and the release notes |
| `runs/` | the run table (`runs.rst`), a record of each run that decided something, `signoff.csv`, power splits and worst-path excerpts |
