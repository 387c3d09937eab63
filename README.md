# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite, and the SoC's 265-bit feature bus passes through in
exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros (`doc/specification.rst`, `doc/integration.rst`).

![routed layout of run r09](runs/r09_routed.png)

Routed GDS of run r09 before its ECO (`scripts/gds_picture.py`; M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 cyan, M8 and M9 grey, SRAM outlines
dark). The window banks stand in the west and east columns, the sweep-state
macros on the south edge and the reference buffer and difference rows on
the north edge.

## Targets and results

The whole sign-off run of record is still r05's (SIGNOFF FAIL, tree of
commit cec73c2, `runs/signoff.csv`). Run r09 is a clean build from an empty
folder on commit e108a61 that repeats r08 at every stage up to the ECO
(`runs/r09_clean_build.rst`). Its ECO router stopped, and a whole sign-off
run (not recorded) judged its routed database through the finish stage
without the ECO's changes; the r09 figures below come from that run.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, no violation | r05 sign-off -24.6 ps; r09 sign-off +61.0 ps | r05, r09 |
| hold at SS, TT and FF, both modes | no violation | r05 sign-off -22.7 ps; r09 sign-off before the ECO -30.6 ps SS, -18.7 ps TT, -13.6 ps FF (5, 18 and 83 ends) | r05, r09 |
| clock slew at TT | 60 ps | r05 92.2 ps; r09 sign-off passes | r05, r09 |
| port registers from the mean arrival | 50 ps (clk) | r09 sign-off 52.5 ps at 8 output-slot flags, which the ECO moves | r09 |
| slew, capacitance | 320 ps, 23.04 fF | r05 299 and 37 pins; r09 sign-off before the ECO 1 pin (326.3 ps) and 7 pins (25.1 fF) | r05, r09 |
| detailed routing | no violation | r05 7,042 after two passes; r08 and r09 0 after 8 passes; r09 sign-off routing passes | r05, r08, r09 |
| DRC (160 of 800 windows) | no violation | r05 19 rules; r09 sign-off passes | r05, r09 |
| LVS (traced, no device deck) | no short or open | r05 318 shorts; r09 sign-off passes | r05, r09 |
| static IR drop per rail | 3% | r05 9.08% VDD, 9.83% VSS; r09 sign-off passes | r05, r09 |
| throughput, one plane of four views | 522.2 cycles | 514.5 on the RTL; the final netlist's bench passes in r09 sign-off gatesim | bench `workload`, r09 |
| feature bus latency | exactly 2 | 2 | bench `feature` |
| scan, 16 chains at 100 MHz | 16 | 12 on clk, 4 on axil_clk; shift through on the r09 netlist | `scripts/scan_shift_check.sh` |
| starting utilization | 47% | 46.94% (r08, r09) | `scripts/utilization.tcl` |
| outline | 1.3:1 | 314.28 x 241.92 um, frozen | `flow/settings.tcl` |
| SLVT share | at most 32% | 19.66% (r09 routed) | `scripts/slvt_share.tcl` |
| cache-to-lane slack at SS | report | +305.1 ps worst of 32 pairs (r09 routed) | `runs/r09_cache_lane_slack.txt` |
| power on the bench workload | report | 145.7 mW (r05); 146.2 mW (r09 routed), estimates | r05, r09 sign-off |
| size | about 132,000 synthesized, 150,000 placed | 132,294 synthesized, 154,622 at global routing (r09) | r09 |

## Status

Not signed off. `signoff/pending` lists every item that is still open,
with its figure. On r09's routed level a whole sign-off run found routing,
DRC, LVS, static IR drop, structure, clock slew and setup clean, and left only what
the ECO stage is for: hold at the scan and port inputs, the eight
output-slot flags 2.5 ps past the port skew limit, and one slew and seven
capacitance misses. The ECO stage itself has not yet ended on r09. Its
router, with the wires of 124,482 nets kept, stopped with `DRT-1231` in
its third pass where a kept wire ends on 22 nm of a pin across a gcell
edge that the pass uses as a worker edge (r08's first attempt stopped so in
its first pass). The stage now routes the whole level again, as r06's did,
and it now reads the SPEF before the SDC and buffers input-port hold ends
to 15 ps, because sign-off read the worst scan input 11.3 ps worse than the
ECO did. That stage, the finish stage and `make signoff` on them are the
next run.

Known weaknesses: the hold cost was not reduced (12,147 hold cells at
global routing in r08, which r09 repeats, against 10,345 in r07), and the
ECO adds about 200 more. The ECO reroutes the whole level, which costs about as much
as the first routing (1 h 22 min in r09). The mutant draw leaves one
survivor, the lost reset of `u_cost.sad_valid`, a one-cycle pulse that
clears itself within the four-cycle reset; the draw still passes. The scan
shift check simulates with two-state values and no delays, so it proves
order and polarity, not shift timing. The SRAM models have a typical
Liberty view only, so every figure that involves them at SS or FF is an
estimate. `flow/settings.tcl` still sets `eco_reroute_all 0`, which the ECO
stage no longer reads; the line goes at the next change there, since a
change to that file redoes every stage.

## Build and check

The project needs the machine's `signoff` command (sign-off, version 1.6),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.
`.ci/run` installs what the image lacks and fails on a missing tool.

| command | what it does |
|---|---|
| `make test` | what CI runs: lint, model check, four-state reset check, bench, mutants and coverage through `signoff`, flow through placement and stitching, floorplan check, early sign-off |
| `make signoff` | the level from synthesis to GDS, then the whole `signoff run --record` and beside it the own checks on the final database (scan shift, reset on gates, SLVT share, utilization, cell classes, clock report, power sources, cache-to-lane slack), the hand-off views and the port timing report |
| `make views` | hand-off views from the final database into `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, a flat SDC for each mode and a manifest |
| `make port-timing` | one input and one output of each interface: the budget, the views' Liberty arcs and the block's own slack at each corner, in `build/checks/port_timing.txt` |
| `make place`, `cts`, `route`, `eco`, `final` | the flow up to each stage |
| `make bench`, `mutants`, `coverage`, `unit` | the function checks alone |
| `make check-cases` | each own check on its bad input |

The build folder is `build/`, and a stage is redone only when the content
of its inputs changes. `CORES` sets the flow's thread count (default 4, 6
in runs r07 and r08) and `SIGNOFF_JOBS` that of `signoff`; the router
always takes 14. On the machine of run r09, synthesis to the routed
database took 2 h 36 min, the finish stage 8 minutes and a whole sign-off
run on 14 jobs more than an hour and a half; the ECO, which routes the level
again, takes about as long as the first routing (1 h 22 min). `make
signoff` resumes from the saved stages. CI runs `make test CORES=8 SIGNOFF_JOBS=6`
and took 14.8 minutes in a clean clone with an empty HOME on commit
e108a61 (aim 20, limit 25). `make signoff CORES=2 SIGNOFF_JOBS=12` fits
the 15 cores.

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
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures, report excerpts, `signoff.csv` |
