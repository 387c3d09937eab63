# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite. The SoC's 265-bit feature bus passes through the block
in exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros.

![placed layout of run r03](runs/layout.png)

The picture is the placed and stitched design of run r03: window banks in the
west and east columns, the sweep-state macros in facing pairs along the south
edge, the reference buffer and difference rows at the north edge. Colours mark
the fetch network (red), stepper (blue), cost unit (orange), sweep (purple),
register file (cyan), cache read registers (green) and feature pipe (yellow).

## Status

Closed: the RTL at full size (LANES = 8) passes its eleven-run bench, the
mutant draw (30 of 30 and 20 of 20 caught) and coverage under `signoff`, and
the design is placed at 1.0 GHz on the designed floorplan with the scan chains
stitched. The placed functional worst slack at SS is -2.6 ps (run r03), within
0.3% of the period.

Open, and not signed off: the clock trees, hold repair, routing, the GDS and
the whole `signoff run` have not been made yet, so timing after the tree,
congestion, DRC, LVS, IR drop and power are unmeasured. The back-end stages
are written (`flow/backend.mk` with `cts.tcl`, `global_route.tcl`,
`detail_route.tcl`, `finish.tcl`, and `scripts/scan_shift_check.sh`) and the
tree stage has been brought up on a copy of the placed database, but they
are not yet included in `flow/Makefile` or CI, and no run has reached
routing. The shift simulation
through the chains waits for the final netlist. The design is about 136,000
placed cells, well above the plan's 50,000 (see below). The RTL is not frozen.

Known weaknesses: the mutant draw of the current RTL leaves one survivor in
the control logic, the lost reset of `u_cost.sad_valid`. That register is a
one-cycle pulse whose inputs are themselves reset, so within the four cycles
that a reset must last it clears by itself, and no bench run can see it; the
draw still passes (at least 14 of 20 are needed). CI takes about 40 minutes,
twice its aim, because synthesis and placement of 130,000 cells and the
mutant draw dominate.

## Targets and results

Figures come from run r03 (commit a58516c) unless the row says otherwise;
`runs/` has the records.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30/10 ps uncertainty | 1.0 GHz | WNS -2.6 ps, TNS -2.6 ps after placement, ideal clocks | r03, `func.sdc` |
| AXI4-Lite clock, synchronous, 900 ps in and out | 500 MHz | met after placement | r03 |
| pixel stream 450 ps, depth stream 400 ps, feature bus 550 ps | port budgets | met after placement (worst port path +58 ps) | r03 |
| hold at FF, 10 ps uncertainty | no violation | not run (no clock tree yet) | |
| throughput, one plane of four views | 522.2 cycles at 8 lanes | 514.5 (tile_cycles 32,928 at 64 planes) | bench `workload` |
| feature bus latency | exactly 2 | 2, every word | bench `feature` |
| scan shift at 100 MHz, 16 chains | 16 | 12 chains of 1,423-1,424 on clk, 4 of 603-604 on axil_clk, stitched; shift simulation not run | r03 |
| starting utilization | 47% | 46.93% (placed 50.02%) | r03, `scripts/utilization.tcl` |
| outline | 1.3:1 | 314.28 x 241.92 um | r03 |
| signal layers M1-M7, M8 and M9 power | | held by the flow settings and the floorplan check | r03 |
| SLVT share | at most 32% | 21.97% | r03, `scripts/slvt_share.tcl` |
| static IR drop per rail | 3% | not run | |
| cache-to-lane slack by bank and lane, SS | report | worst 422.3 ps, `runs/r03_cache_lane_slack.txt` | r03 |
| size | about 50,000 placed cells | 136,235 placed cells, 131,831 synthesized | r03 |

The size is about 2.7 times the plan's. The plane stepper (39,600 cells)
carries two 2,304-bit parameter sets, three row sets and an exact 38-bit
divider; the fetch network (38,800 with its lanes) selects nine bytes of two
lines for each of eight lanes from 1,024 read bits. Delay-oriented mapping
added about 28% of cells between runs r01 and r02. Four lanes would save
roughly 15,000 cells at half the throughput, so LANES stays at 8, where the
difference rows take one 64-bit word a slot (run record r01).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rhinestone_dpe.v` is the top |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/` | the top-level bench (eleven runs) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | bench cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC: `func.sdc` and `shift.sdc` for the modes, `flow.sdc` for the flow |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off, version 1.6),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.
`.ci/run` installs what the image lacks and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: lint, model check, four-state reset check, bench, mutants and coverage through `signoff`, flow through placement and stitching, floorplan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make unit` | unit benches of each unit (about three minutes) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap, placement, chains |
| `make slvt-share utilization cache-lane-slack cell-classes` | own checks on the placed database |
| `make check-cases` | each own check on its bad input |
| `make cases` | regenerates the bench cases from the reference model |

The build folder is `build/`. A stage is redone only when the content of its
inputs changes. `CORES` sets the thread count (default 4).
