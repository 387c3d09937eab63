# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite, and the SoC's 265-bit feature bus passes through in
exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros, in a 314.28 x 241.92 um outline
(`doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`).

![routed layout of run r17](runs/r17_routed.png)

Final GDS of run r17 (`scripts/gds_picture.py`; M2 blue, M3 red, M4 green,
M5 orange, M6 purple, M7 cyan, M8 and M9 grey, SRAM outlines dark). The
window banks stand in the west and east columns, the sweep-state macros on
the south edge, and the reference buffer and difference rows on the north
edge.

## Targets and results

Release 1.2 of the block is commit 4c32b71. Every figure below comes from run r17
(`runs/r17_fresh_clone.rst`), a single `make signoff CORES=6
SIGNOFF_JOBS=9` from a fresh clone of commit e7b3b1d into an empty build
folder, which ended SIGNOFF PASS (28 checks) with every own check passing
and is recorded in `runs/signoff.csv`. Release 1.2 and this commit differ
from e7b3b1d in documents and run records only. A `signoff run signoff/rhinestone_dpe.toml --release` on r17's folder
ended SIGNOFF PASS as well (29 checks, its record check comparing 20
figures with `runs/signoff.csv`). Release 1.1 was
commit c8975cd (run r14, `runs/r14_fresh_clone.rst`) and release 1.0
commit 3095353 (run r10); release 1.2 differs from 1.1 in the flow's hold
repair, which may use the kit's hold buffers HB1xp67 to HB4xp67 inside the
block and keeps BUFx2 at ends fed from input ports, in an AXI4-Lite clock
tree built 30 ps after `clk` at SS, and in the ECO's capacitance margin of
15%. The hold cells fell from 12,876 to 7,951.

| target | limit | measured (r17) | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz, no violation | +68.8 ps (func, SS); shift mode +6.48 ns | sign-off `slack` |
| hold at SS, TT and FF, both modes | no violation | +16.8 ps SS, +13.3 ps TT, +6.9 ps FF | sign-off `slack` |
| clock slew at TT | 60 ps | 44.8 ps | sign-off `clocks` |
| port registers from the mean arrival | 50 ps (`clk`), 100 ps (`s_axil_aclk`) | 16.7 ps (`clk`), 10.0 ps (`s_axil_aclk`) at SS | sign-off `clocks` |
| slew, capacitance | 320 ps, 23.04 fF | no violation (worst 315.1 ps, 21.79 fF) | sign-off `electrical` |
| routing, DRC, LVS (traced; the kit has no device deck) | no violation | none | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail, from the bump points | 3% | VDD 1.94%, VSS 2.18% (estimate) | sign-off `ir` |
| throughput, one plane of four views | 522.2 cycles | 514.5 on the RTL and on the final netlist | bench `workload`, sign-off `bench`, `gatesim` |
| feature bus latency | exactly 2 | 2 on the RTL and on the final netlist | bench `feature`, sign-off `bench`, `gatesim` |
| scan | 16 chains, shift at 100 MHz | 16 (12 on `clk`, 4 on `s_axil_aclk`), shift through every chain of the final netlist | `scripts/scan_shift_check.sh` |
| starting utilization | 47% | 46.94% | `scripts/utilization.tcl` |
| SLVT share | at most 32% | 20.16% | `scripts/slvt_share.tcl` |
| cache-to-lane setup slack at SS | report | +314.9 ps worst of 32 bank and lane pairs | `runs/r17_cache_lane_slack.txt` |
| power at TT | report | 146.1 mW on the bench workload, 87.3 mW of it in the SRAMs (estimate); shift mode 24.0 mW (vectorless estimate) | sign-off `power`; `make shift-power` |
| size | about 132,000 synthesized, 150,000 placed | 132,284 synthesized, 150,817 placed (taps and fill left out) | sign-off `size`, `placement` |

Figures that involve the SRAMs (power, IR drop, and slack on paths to and
from them) rest on their typical-only models and are estimates.

## Status

Release 1.2 is signed off. Every check of the sign-off command passes on
r17's final database, with none pending (`signoff/pending` is empty), and
so do the own checks: scan shift through all 16 chains of the final
netlist, the four-state reset check on the RTL and the synthesized
netlist, SLVT share, starting utilization, the power sources against the
grid, and the cache-to-lane slack on the final SPEF. The hand-off views,
with their manifest, were written from the same database
(`doc/integration.rst`). Hold at FF keeps +6.9 ps inside the block and
+28.9 ps at the ends fed from input ports, with no functional end below 5
ps (`runs/r17_hold_margin.txt`), so that the block leaves the few
picoseconds that flat SoC timing takes from it.

What sign-off does not cover: the DRC deck ran on 160 of the die's 800
windows, the sign-off tool's sample. LVS is traced only, because the kit has
no device deck. The SRAMs have no layout and typical-only models, so
power, IR drop and slack at their pins are estimates. The comparison of
the RTL with the final netlist rests on 20,000 random cycles for 36 of its
61,261 compare points (bits of `u_cost.sad`), so it is not a full proof
there. The shift-mode power is a vectorless estimate of the project's own
script, not a sign-off figure.

Known weaknesses: hold repair still adds 7,951 cells (5% of the placed
cells), and 3,426 of them are BUFx2 on the chains of 589 ends fed from
input ports, about six an end: the port budgets count from a reference
register's early arrival, with no reconvergence credit against the
capture register's late one, so the 5% derate on both insertion delays
asks for some 70 ps of added delay at SS (`runs/r17_fresh_clone.rst`). The ECO stage routes the whole level
again (61 min in r17), because the incremental form stopped on a pin
that a later pass's worker edge split (`runs/r09_clean_build.rst`).
The mutant draw leaves one survivor, the lost reset of `u_cost.sad_valid`,
a one-cycle pulse that clears itself within the four-cycle reset. The scan
shift check simulates with two-state values and no delays, so it proves
order and polarity, and shift timing rests on the shift mode's static
timing.

## Build and check

The project needs the machine's `signoff` command (sign-off, version 1.6),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.
`.ci/run` installs what the image lacks and fails on a missing tool.

| command | what it does |
|---|---|
| `make test` | what CI runs: lint, model check, four-state reset check, bench, mutants and coverage through `signoff`, flow through placement and stitching, floorplan check, early sign-off |
| `make signoff` | the level from synthesis to GDS, then the whole `signoff run --record` and beside it the own checks on the final database (scan shift, reset on gates, SLVT share, utilization, cell classes, clock report, shift power, power sources, cache-to-lane slack), the hand-off views and the port timing report |
| `make views` | the flow to the final database where needed, then the hand-off views into `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, a flat SDC for each mode and a manifest |
| `make port-timing` | one input and one output of each interface against its budget, from the views' Liberty and from the block's own timing, in `build/checks/port_timing.txt` |
| `make place`, `cts`, `route`, `eco`, `final` | the flow up to each stage |
| `make bench`, `mutants`, `coverage`, `unit` | the function checks alone |
| `make shift-power` | a vectorless power estimate in scan shift at TT on the final database, in `build/checks/shift_power.txt` |
| `make check-cases` | each own check on its bad input |

Release 1.1 builds from a checkout of c8975cd.

The build folder is `build/`, and a stage is redone only when the content
of its inputs changes. `CORES` sets the flow's thread count and
`SIGNOFF_JOBS` that of `signoff`; the router always takes 14 threads and
needs about 47 GiB resident, so a machine with 48 GB needs swap space
beside it: r13 was killed without, and r17 used up to 12.9 GiB of a 24 GiB
swap file. Runs r08 to r17 used `CORES=6` for the flow, and the flow
repeats its figures only at the same count. In r17, with nothing beside
it, `make signoff CORES=6 SIGNOFF_JOBS=9` took 4 h 11 min from an empty
folder: synthesis to global routing 42 minutes, the router 62, the ECO
stage with its second routing 74, finish and GDS 5, and the sign-off part
67. CI runs `make test CORES=8 SIGNOFF_JOBS=6` and took 12.8 minutes alone
in a clean clone with an empty HOME on commit 2b3d515, 21.9 minutes on
b8b6251 beside a flow run's synthesis and placement, and 24.6 minutes
(1,475 s) on 9518d72; the project's CI passed in 637 s on 87ad28a, and
`.ci/run` in a clean clone of 4c32b71 with an empty HOME took 11.4
minutes (aim 20 minutes, limit 25).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rhinestone_dpe.v` is the top |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/` | the top-level bench (eleven runs) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | bench cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC: `func.sdc` and `shift.sdc` for the modes, `flow.sdc` for the flow |
| `flow/` | synthesis settings, the OpenROAD stages and the views |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures, report excerpts, `signoff.csv` |
