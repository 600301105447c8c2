# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference
and an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in
eight 256x64 SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one
motion vector per tile in quarter pels with its minimum SAD and a confidence. It is one flat block on
ASAP7 at 1.0625 GHz (941 ps), with a register port on its own 100 MHz clock.

![Globally routed design: SRAM band in the south, cells coloured by unit](runs/groute.png)

The picture is the globally routed design of run 008 (cells coloured by unit, buffers and other logic
grey, SRAMs dark grey).

## Status

The block is **not signed off**. No detailed route of the full design has finished, so there is no
routed GDS, and the layout, deck and timing checks of the command have not run on this design. The RTL
is frozen at commit 510d27b with its outline (below).

The figures in the table come from run 008, the RTL of commit 510d27b with the flow of commit f33b033,
unless the last column names another run. Run 008 routed globally without overflow and took detailed
routing from 34,704 violations to 98 in eight passes (3 h 40 min at twelve threads). The ninth pass then
worked on one spot with a single thread and was stopped: the 98 markers sit where placement had put
the 16 tile-file and the 20 window-file row clock gates together, so that 36 clock roots with the tree's
double-spacing rule leave two small areas (`runs/008-third-route.rst`).

The flow at the commit that carries this README differs from run 008 in four ways: synthesis keeps the
elements of register arrays apart, so that flops carry their RTL names; OAI22x1 is not used; the
floorplan takes the frozen outline as a setting; and the clock tree is built without the double-spacing
rule. Run 010 takes this flow through global routing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass | `signoff run --only lock,design,bench,coverage,mutants` on ecda4d9 |
| Coverage of lines and branches | 90% | 98.8% lines, 98.7% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 (3 equivalent, below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile | 275 (0.99 Gpx/s) | bench workload run |
| Bench on the synthesized and routed netlists | all pass | all pass, 24 of 24 | run 006, globally routed netlist |
| Netlist equal to the synthesized one | proved | proved | run 006 |
| Netlist equal to the RTL | proved | fails on register names in run 006; passes on the synthesized netlist of the current flow | runs 006 and 009 |
| Crossings and structure | listed schemes | pass | runs 005 and 006 |
| `clk` setup at SS, global-route parasitics | 941 ps | met after repair (+5.4 ps margin) | run 008 |
| Hold at SS and FF, global-route parasitics | met | -4.7 ps at one scan input | run 008 |
| Hold buffers | under 8% of cell area | 4.79% (6,807 buffers, 496 um2) | `report-targets` on run 008, global route |
| SLVT share | at most 32% of cells | 9.7% of 65,199 cells | same report |
| `window_read` group | own group, no exception | +138.6 ps at SS, 768 endpoints single-cycle | same report |
| `clk` insertion delay and skew | reported | 285 to 404 ps, skew 119 ps at SS; 163 to 254 ps at FF | same report |
| Outline | 1.6:1 at 56% | core 207.36 x 129.33 um, 56.0% | floorplan stage |
| Scan | 16 chains within 2% | 16 x 802 flops, shift simulated | stitching stage, `scan-shift`, `check-floorplan` |
| Control outputs after reset | never unknown | none unknown (RTL, synthesized and stitched netlists) | `reset-xcheck` |
| Detailed routing | no violation | 98 after eight passes, stopped | run 008 |
| DRC, LVS, antennas, power, sign-off IR, slack | pass | not run | |

## RTL freeze and outline

The RTL is frozen at commit 510d27b, and the outline that 56% starting utilization gives for it is fixed
with it: die 211.68 x 133.65 um (28,291.0 um2), core 207.36 x 129.33 um (26,817.9 um2). The floorplan
check in CI fails on any other die. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.

## Open items

- Detailed routing has not finished (run 008, above). The clock tree is now built without the
  double-spacing rule that held on the stacked upper levels of the 36 row trees; moving the row clock
  gates before the tree did not spread them (run 009). The ECO, fill, GDS, hand-off views and the full
  `signoff run` follow a finished route. Run 008 needed three hours at twelve threads to reach 98
  violations, so a routing run must start early in a session.
- `rtl` (the final netlist against the RTL) failed in run 006 because synthesis stored register arrays
  as wide words and named their flops after those words' bits. Synthesis now keeps each element apart;
  the check passes on that synthesized netlist, but no final netlist of it exists yet, so the item stays
  in `signoff/pending`.
- Hold missed by 4.7 ps at a scan input after global-route repair in run 008 (RSZ-0064), for the ECO
  stage.
- Three mutants survive and are equivalent: the reset of `column_rotator.valid_q` and of a lane's
  `valid_q` (both are cleared by their inputs within the minimum reset length, and nothing reads them
  before the next job rewrites what they enable), and the load enable of `search_control.predictor_l1b`
  (it is loaded from a register that stays constant until after its only read).
- The `clk` tree reaches the registers between 285 and 404 ps at SS (placement parasitics). The tree
  balances the gated branches of the lanes and rows coarsely against the ungated one, and the spread
  costs most of the hold buffers.
- The plan wants clock gates beside the rows they drive. The registers of a window-file or tile-file row
  lie across the core width, bit by bit, so each file's row gates stand together at the centre of the
  core.
- The synthesized logic is mostly RVT: the flops and clock buffers are LVT, but synthesis mapped most
  logic cells to RVT, not LVT as the specification plans. Timing is met with it.
- The SRAM model has only a typical view and no layout, so every figure with an SRAM path is an estimate,
  and the SRAM cells of the GDS are empty.
- The ECO stage and the final stage's extraction have not yet run on a routed database.

## Documents

- `doc/plan.rst`: the specification, with the algorithm, store map, schedule, clocking, resets and the
  floorplan.
- `doc/interface.rst`: ports, registers, refusals, and the outcome wherever requests meet.
- `doc/design_review.rst`: the findings of the plan reviews, their fixes and the runs that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dargaville_me` |
| `model/` | untimed reference model, the bench's scoreboard |
| `tb/` | self-checking testbench `dargaville_me_tb` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | own checks (constraints, floorplan, targets, scan shift, reset) and the layout picture |
| `tests/cases/` | testbenches of the own simulation checks |
| `signoff/` | sign-off configuration; `dargaville_me.limits.toml` is locked |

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
| `make views` | hand-off views: abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the GDS and views, the full `signoff run`, then `scan-shift`, `reset-xcheck` and `report-targets` |
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus |
| `make reset-xcheck` | four-state simulation: no control output unknown after reset (RTL and final netlist) |
| `make report-targets` | utilization, SLVT share, hold-buffer area, clock insertion and skew, `window_read` |
| `make ir` | early static drop estimate on the placed design |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, final by default) |

The stages are synth, floorplan, pdn, scan, global_place, place, stitch, cts, shift_hold, groute,
droute, eco and final. Each writes its own database under `build/STAGE/` and is redone when the content
of its inputs changes. Every stage runs at eight threads, and detailed routing and the ECO at twelve
(`ROUTE_CORES`); results repeat only at the same thread counts. `FINAL_FROM=droute` takes the final stage
straight from detailed routing. The own checks take
`FAULT=NAME` to plant a fault in their own copy and show that they fail. The block is one flat level, so
its flat timing is the command's own timing check. `.ci/run` calls `make ci`.
