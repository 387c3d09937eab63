# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite. The SoC's 265-bit feature bus passes through the block
in exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros.

![routed layout of run r06](runs/r06_routed.png)

The picture is the routed GDS of run r06 (`scripts/gds_picture.py`, signal
metals M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan, the M8
and M9 straps grey, the ten SRAM outlines dark): window banks in the west
and east columns, the sweep-state macros along the south edge with their
pins turned toward the sweep logic between the pairs, and the reference
buffer and difference rows at the north edge. M7 is used mostly between
the inner state macros, the busiest part of the level.
`runs/r05_routed.png` is r05's GDS and `runs/layout.png` r05's placed
design, cells coloured by unit.

## Status

Not signed off. The last whole `signoff run` (run r05, verdict SIGNOFF FAIL)
failed 8 of its 28 applicable checks, and every failing item is listed in
`signoff/pending` with its figure. Run r07 is the first closure run from an
empty build folder; it is globally routed and its detailed routing has not
finished (below).

Closed: the RTL at full size (LANES = 8) passes its eleven-run bench, the
mutant draw and coverage under `signoff`, and the bench also passes on the
synthesized and on the final netlist of r05 from three random starts and
from all ones (`signoff` gatesim, 22 of 22 items). Run r05 took the level
at 1.0 GHz through clock trees, global routing without overflow, two
detailed-routing passes, fill and a GDS, and its whole sign-off run passed
lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
placement, grid, macros, power (146 mW), crossings, parasitics, corners,
sdc, constrained, exceptions and goals. The 16 scan chains shift a pattern
through on the final netlist.

Run r06 (`runs/r06_eco.rst`) ran the ECO stage on r05's routed database,
and `signoff run --only timing` on its GDS gives setup +20.6 ps in both
modes at every corner, hold -5.7 ps at one scan input at FF (SS and TT
pass), 90.5 ps of clock slew at TT on the two feature-pipe valid flops
against 60 ps, and 33 slew pins (worst 333.7 ps against 320) and one
capacitance pin in the fetch network.

Run r07 (`runs/r07_closure.rst`, RTL and flow of commit 9db45ce and later)
takes every class of r05's failures at its cause:

- setup: the output FIFO's slot clock gates no longer see
  `m_axis_depth_tready` (RTL change, with r05's sign-off report as its
  reason); the ready input reaches the slot registers' D pins with 342 ps
  to spare at placement.
- IR drop: a power grid derived in the specification and reviewed (design
  review R19 to R25). The r05 grid's M6 straps blocked most stacks from M5
  to M8. OpenROAD's solver on the same currents gives 2.00% (VDD) and
  2.78% (VSS) for the new grid against 18.2% and 11.6% for r05's.
- routing: the clock trunk rule keeps the default width, because the kit's
  width tables allow no double-width wire on M4 to M7; pin-access padding
  for many-input cells in the densest modules; the router runs to its own
  end.
- hold: repaired at SS, TT and FF, with margins of 5, 8 and 10 ps at the
  tree, the global routes and the ECO.
- electrical: repair to 80% of the slew and capacitance limits.
- clock slew: leaf buffers for clock pins far from their drivers.
- ECO: extraction runs in a session of its own, because it drops the
  router's patches, which broke connectivity in the ECO's incremental form;
  only nets on changed cells are rerouted.

Run r07 reached global routing from an empty build folder with no overflow
(four extra iterations) and with timing met on the routes' estimate at all
three corners (setup +1.7 ps, hold +7.4 ps). Its detailed routing left
33,641 violations after pass 0 and 4,863 after pass 1 (r05: 38,813 and
7,042) and was stopped early in pass 2, so r07 has no routed database, GDS
or sign-off figures yet. The router runs again from the saved global-route
database. Hold buffers rose to 10,345 at global routing (8,070 in r05), the
cost of repairing TT and of the larger margins.

Known weaknesses: the mutant draw of the current RTL leaves one survivor in
the control logic, the lost reset of `u_cost.sad_valid`. That register is a
one-cycle pulse whose inputs are themselves reset, so within the four cycles
that a reset must last it clears by itself, and no bench run can see it; the
draw still passes (at least 14 of 20 are needed). The level is about 2.8
times the plan's cell count. CI takes about 21 minutes on 15 cores against
its aim of 20. The function group runs beside the flow, so the time is set
by synthesis, power grid and placement of 136,000 cells (18 minutes on eight
threads) and by the early run on the placed database (3.5 minutes). This
figure is summed from the parts. A whole CI run on eight threads in all
(`CORES=4 SIGNOFF_JOBS=4`) took 27 minutes, and the former order, one check
after another at `CORES=8`, took 29.5. The scan shift check simulates
without delays and with two-state values, so it proves the chain order and
polarity, not shift timing, which is left to the shift mode's timing.

RTL freeze: the RTL is frozen at the sources of commit a58516c, which
synthesize to 131,831 cells and 16,560 um2 of cell area. With 18,380 um2 of
macros, 47% utilization of cells and macros at 1.3:1 gives a core of
312.12 x 239.76 um and a die of 314.28 x 241.92 um, which `frozen_die` in
`flow/settings.tcl` now holds. The floorplan stage with it writes the same
database as run r05's. Later RTL changes need a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from run r05 (flow of commit 3cec109, RTL of a58516c) and run
r06 (flow of commit 2ede08d, same RTL) as each row says; `runs/` has the records. The whole sign-off run of r05
was made on the tree of commit cec73c2, with the configuration's `flow`
variable already added and the `[[allow]]` entry for the response bits not
yet; `runs/signoff.csv` holds its figures. Run r07 (stages through global routing
on the sources of commit 9db45ce) has only global-route figures so far,
given in Status and in `runs/r07_closure.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30/10 ps uncertainty | 1.0 GHz | r06 flow, extracted: setup +28.6 ps. r05 `signoff` slack: setup -24.6 ps at SS, 2 of 41,642 ends (func) | r06 `finish.tcl`; r05 whole sign-off run |
| hold, every corner, 10 ps uncertainty | no violation | r06 flow, extracted (SS and FF): -7.5 ps, one scan input. r05 `signoff` slack: -22.7 ps at SS, -17.6 ps at TT, -15.3 ps at FF (27 ends), both modes | r06 `finish.tcl`; r05 whole sign-off run, open |
| AXI4-Lite clock, synchronous, 900 ps in and out | 500 MHz | met on the global routes; both trees at a mean of 477 and 480 ps at SS | r05, `reports/clock_tree.txt` |
| pixel stream 450 ps, depth stream 400 ps, feature bus 550 ps | port budgets | met on the global routes | r05 |
| throughput, one plane of four views | 522.2 cycles at 8 lanes | 514.5 (tile_cycles 32,928 at 64 planes) | bench `workload` |
| feature bus latency | exactly 2 | 2, every word | bench `feature` |
| scan shift at 100 MHz, 16 chains | 16 | 12 chains of 1,423-1,424 on clk, 4 of 603-604 on axil_clk; each shifts a pattern through on the final netlist | r05, `scripts/scan_shift_check.sh` |
| starting utilization | 47% | 46.93%; 51.99% in the final database with the tree, repairs and ECO buffers | r06 final, `scripts/utilization.tcl` |
| outline | 1.3:1 | 314.28 x 241.92 um, frozen | r05 |
| signal layers M1-M7, M8 and M9 power | | held by the flow settings and the floorplan check; global route uses M2-M7 | r05 |
| global route overflow | none | 0 after 7 extra iterations (13,221 in r04) | r05 |
| detailed route | no violation | r06 router: 1,378 after four passes. r05 router: 7,042 after two; its `signoff` routing: 443 shorts, 38 rule items; lvs: 318 shorts; drc: 19 rules on 160 of 800 windows | r06, r05, open |
| SLVT share | at most 32% | 20.54% of 149,578 cells (r05: 20.59%) | r06 final, `scripts/slvt_share.tcl` |
| static IR drop per rail | 3% | VDD 9.08%, VSS 9.83% at 146 mW | r05, whole sign-off run, open |
| power on the bench workload at 1.0 GHz | report | 145.7 mW | r05, whole sign-off run |
| cache-to-lane slack by bank and lane, SS | report | worst 357.8 ps placed, `runs/r05_cache_lane_slack.txt` | r05 |
| size | about 50,000 placed cells | 149,214 cells after global routing, 131,831 synthesized; `signoff` size passes (124,090 of 150,000 without buffers) | r05 |

The size is about 2.8 times the plan's. The plane stepper (40,000 cells)
carries two 2,304-bit parameter sets, three row sets and an exact 38-bit
divider; the fetch network (39,000 with its lanes) selects nine bytes of two
lines for each of eight lanes from 1,024 read bits. Delay-oriented mapping
added about 28% of cells between runs r01 and r02, and the tree and its
repairs another 17,400 (8,070 hold buffers, 5,270 tree cells, 4,003 repair
buffers). Four lanes would save roughly 15,000 cells at half the throughput,
so LANES stays at 8, where the difference rows take one 64-bit word a slot
(run record r01).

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
| `doc/` | specification, interface, integration notes, design review |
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
| `make cts`, `make route`, `make eco`, `make final` | clock trees and their repair, global and detailed routing, the ECO round on the extracted routes, fill with the final views and the GDS |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run`, the own checks on the final database and the hand-off views (outside CI, about eight hours: three to the routed database, two for the ECO round, three and a half for the whole run at 6 cores) |
| `make views` | hand-off views for the SoC from the final database: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, a flat SDC for each mode and a manifest |
| `make slvt-share utilization cache-lane-slack cell-classes` | own checks on the placed database, or on another with `CHECKED_DB=` |
| `make scan-shift-check` | shift through every chain of the final netlist |
| `make clock-report` | clock slew, insertion delay and skew of both trees at SS, TT and FF on the final database, in `build/flow/reports/clock_report.txt` |
| `make check-cases` | each own check on its bad input (after `make final`) |
| `make cases` | regenerates the bench cases from the reference model |

The build folder is `build/`. A stage is redone only when the content of its
inputs changes. `CORES` sets the thread count of the flow (default 4) and
`SIGNOFF_JOBS` that of `signoff` (default `CORES`). `make test` runs the
function group beside the flow, so the two counts together should fit the
machine. CI runs `make test CORES=8 SIGNOFF_JOBS=6` on 15 cores, where six
jobs let the early run time its two modes at three corners at once.
