# Dargaville-ME

Dargaville-ME is the hierarchical block-matching motion estimator of the camera ISP. It takes a reference
and an alternate frame as 128-pixel stripes over AXI4-Stream, builds a three-level pyramid of both in
eight 256x64 SRAM banks, searches each 16x16 tile coarse to fine with six SAD lanes, and returns one
motion vector per tile in quarter pels with its minimum SAD and a confidence. It is one flat block on
ASAP7 at 1.0625 GHz (941 ps), with a register port on its own 100 MHz clock.

![Globally routed design: SRAM band in the south, cells coloured by unit](runs/groute.png)

The picture is the globally routed design of run 007 (cells coloured by unit, buffers and other logic
grey, SRAMs dark grey).

## Status

The block is **not signed off**. The RTL is frozen at commit 510d27b with its outline (below). The flow
runs from synthesis through scan stitching, the clock tree, hold repair in both modes, global routing,
detailed routing, an ECO stage, fill and GDS, and `make signoff` runs the command and the own checks on
the result. Detailed routing of the full design has not yet finished a run, so no GDS has been signed off
and the layout, timing and deck checks of the command have not run. The figures come from the flow of
commit 899d8ee on the RTL of commit 510d27b, in the runs that the last column names; the documents
were last brought up to date in the commit that carries this README.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on the RTL, 12 runs | all pass | all pass | `signoff run --only lock,design,bench,coverage,mutants` on ecda4d9 |
| Coverage of lines and branches | 90% | 98.8% lines, 98.7% branches | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 (3 equivalent, below) | same run |
| Throughput (`bench_tile_cycles`) | 384 cycles a tile | 275 (0.99 Gpx/s) | bench workload run |
| Bench on the synthesized and routed netlists | all pass | all pass, 24 of 24 | run 006, globally routed netlist |
| Netlist equal to the synthesized one | proved | proved | run 006 |
| Netlist equal to the RTL | proved | fails on register names, see open items | run 006 |
| Crossings and structure | listed schemes | pass | runs 005 and 006 |
| `clk` setup at SS, global-route parasitics | 941 ps | met after repair (+5 ps margin) | run 007 |
| Hold at SS and FF, global-route parasitics | met | -13.6 ps at one scan input | run 007 |
| Hold buffers | under 8% of cell area | 5.4% (7,740 buffers, 564 um2) | `report-targets` on run 007, global route |
| SLVT share | at most 32% of cells | 9.6% of 66,072 cells | same report |
| `window_read` group | own group, no exception | +138.6 ps at SS, 768 endpoints single-cycle | same report |
| `clk` insertion delay and skew | reported | 285 to 404 ps, skew 119 ps at SS; 163 to 254 ps at FF | same report |
| Outline | 1.6:1 at 56% | core 207.36 x 129.33 um, 56.0% | floorplan stage |
| Scan | 16 chains within 2% | 16 x 802 flops, shift simulated | stitching stage, `scan-shift` |
| Control outputs after reset | never unknown | none unknown (RTL, synthesized and stitched netlists) | `reset-xcheck` |
| Routing, DRC, LVS, antennas, power, sign-off IR, slack | pass | not run | |

## RTL freeze and outline

The RTL is frozen at commit 510d27b, and the outline that 56% starting utilization gives for it is fixed
with it: die 211.68 x 133.65 um (28,291.0 um2), core 207.36 x 129.33 um (26,817.9 um2). The floorplan
check in CI fails on any other die. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.

## Open items

- Detailed routing: the first run stopped at 57,460 violations after its first iteration (run 005),
  because repair and hold buffers had filled some regions to 94%. At a placement density of 60% the
  second run (run 007) went from 47,690 to 3,989 violations in four iterations of 30 to 40 minutes each
  and had not finished when this work was landed. The ECO, fill, GDS, hand-off views and the full
  `signoff run` follow it. About 126 M1 spacing violations between abutting cells outlast the router's
  iterations and call for a placement check and padding before routing.
- `rtl` (the final netlist against the RTL) fails because synthesis flattens unpacked register arrays
  into words of its own naming, so the check pairs their flops with the wrong RTL elements (run 006).
  The fix is to split the arrays and keep each flop's RTL name in synthesis. It is listed in
  `signoff/pending`.
- One hold miss of 13.6 ps at a scan input after global-route repair (RSZ-0064), for the ECO stage.
- Three mutants survive and are equivalent: the reset of `column_rotator.valid_q` and of a lane's
  `valid_q` (both are cleared by their inputs within the minimum reset length, and nothing reads them
  before the next job rewrites what they enable), and the load enable of `search_control.predictor_l1b`
  (it is loaded from a register that stays constant until after its only read).
- The `clk` tree reaches the registers between 285 and 404 ps at SS (placement parasitics), and the
  spread costs most of the hold buffers.
- The synthesized logic is mostly RVT: the flops and clock buffers are LVT, but synthesis mapped most
  logic cells to RVT, not LVT as the specification plans. Timing is met with it.
- The SRAM model has only a typical view and no layout, so every figure with an SRAM path is an estimate,
  and the SRAM cells of the GDS are empty.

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
of its inputs changes. Every stage runs at eight threads, at which its results repeat. The own checks take
`FAULT=NAME` to plant a fault in their own copy and show that they fail. The block is one flat level, so
its flat timing is the command's own timing check. `.ci/run` calls `make ci`.
