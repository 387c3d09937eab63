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

![routed layout of run r21](runs/r21_routed.png)

Final GDS of run r21 (`scripts/gds_picture.py`; M2 blue, M3 red, M4 green,
M5 orange, M6 purple, M7 cyan, M8 and M9 grey, SRAM outlines dark). The
window banks stand in the west and east columns, the sweep-state macros on
the south edge, and the reference buffer and difference rows on the north
edge.

## Targets and results

Every figure below comes from run r21 (`runs/r21_frame_clear.rst`), a
single `make signoff CORES=6 SIGNOFF_JOBS=9` from a fresh clone of commit
2133b1d into an empty build folder, recorded in `runs/signoff.csv`. Its
sign-off ended SIGNOFF OPEN with 27 checks passed and none failing: size is
open, as listed in `signoff/pending`. This commit differs from 2133b1d only
in documents and run records.

| target | limit | measured (r21) | from |
|---|---|---|---|
| size | about 50,000 placed cells; the size check allows 75,000 synthesized | **missed**: 124,444 synthesized as the size check counts them (buffers and ties aside; 132,270 in all, macros left out), 150,367 placed (taps and fill left out) | sign-off `size`, `placement`; open in `signoff/pending` |
| setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz, no violation | +51.6 ps (func, SS); TT +185.4, FF +241.0; shift mode +6.50 ns | sign-off `slack` |
| hold at SS, TT and FF, both modes | no violation | +11.8 ps SS, +8.9 ps TT, +4.8 ps FF | sign-off `slack` |
| clock slew at TT | 60 ps | 45.7 ps | sign-off `clocks` |
| port registers from the mean arrival | 50 ps (`clk`), 100 ps (`s_axil_aclk`) | 37.0 ps on `clk` at SS (`u_feature/stage2_valid`, the last flop of scan chain 0), 0 of 1,347 registers over; 13.6 ps on `s_axil_aclk` | sign-off `clocks` |
| slew, capacitance | 320 ps, 23.04 fF | met: slew 297.2 ps at SS (`wire3431/A`), capacitance 22.0 fF at FF (`u_fetch/_37302_/Y`) | sign-off `electrical` |
| routing, DRC, LVS (traced; the kit has no device deck) | no violation | none on 151,575 nets | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail, from the bump points | 3% | VDD 1.98%, VSS 1.84% (estimate) | sign-off `ir` |
| throughput, one plane of four views | 522.2 cycles | 514.5 on the RTL and on the final netlist | bench `workload`, sign-off `bench`, `gatesim` |
| feature bus latency | exactly 2 | 2 on the RTL and on the final netlist | bench `feature`, sign-off `bench`, `gatesim` |
| scan | 16 chains, balanced, shift at 100 MHz | 14 of 1,220 or 1,221 flops on `clk` and 2 of 1,207 on `s_axil_aclk`, the split whose longest chain is shortest, each beginning and ending on an ungated flop; shift through every chain of the final netlist | floorplan check, `scripts/scan_shift_check.sh` |
| starting utilization | 47% | 46.95% | `scripts/utilization.tcl` |
| SLVT share | at most 32% | 20.57% | `scripts/slvt_share.tcl` |
| cache-to-lane setup slack at SS | report | +276.0 ps worst of 32 bank and lane pairs | `runs/r21_cache_lane_slack.txt` |
| power at TT | report | 146.3 mW on the bench workload, 87.3 mW of it in the SRAMs (estimate); shift mode 24.1 mW (vectorless estimate) | sign-off `power`; `make shift-power` |

Figures that involve the SRAMs (power, IR drop, and slack on paths to and
from them) rest on their typical-only models and are estimates.

## Status

The block is not signed off, because its size is open. Sign-off of r21
ends SIGNOFF OPEN with 27 checks passed and none failing:

- size (open): the requirements plan about 50,000 placed cells, and the
  level as built with eight lanes synthesizes to 124,444 cells as the size
  check counts them, against its 75,000. The plane stepper and the fetch
  network come to about 40,000 cells each. The miss is listed in
  `signoff/pending`; no RTL change was made to meet it.

Every other check passes, as do the own checks: scan shift through all 16
chains of the final netlist, the four-state reset check on the RTL and
the synthesized netlist, SLVT share, starting utilization, the power
sources against the grid, and the cache-to-lane slack on the final SPEF.
The database handed over is r21's final database, with the views written
from it (`doc/integration.rst`). Releases 1.0 (commit 3095353, run r10),
1.1 (c8975cd, r14) and 1.2 (4c32b71, r17) passed sign-off against limits
that planned 100,000 cells, whose size check allowed 150,000; under the
present limits their size item fails as well. Against release 1.2 the scan
chains are split 14 and 2 in place of 12 and 4, so that each pattern
shifts 1,221 cycles in place of 1,424, and every chain begins and ends on
an ungated flop, which the ECO stage can move nearer its clock's mean.
A write of 1 to `FRAME_ERROR` clears it on one `clk` edge only, so a
framing error handled on the write's own edge or later stays set (bench
run `frame_clear`).

What sign-off does not cover: the DRC deck ran on 160 of the die's 800
windows, the sign-off tool's sample. LVS is traced only, because the kit has
no device deck. The SRAMs have no layout and typical-only models, so
power, IR drop and slack at their pins are estimates. The comparison of
the RTL with the final netlist rests on 20,000 random cycles for 36 of its
61,267 compare points (bits of `u_cost.sad`), so it is not a full proof
there. The shift-mode power is a vectorless estimate of the project's own
script, not a sign-off figure.

Known weaknesses: hold repair adds 6,793 cells. The tree stage of r21
gave the 589 ends fed from input ports 2,226 of them (in r17, 3,426
BUFx2 on such chains were traced on the final database), about four an
end: the port budgets count from a reference register's early arrival,
with no reconvergence credit against the capture register's late one, so
the 5% derate on both insertion delays asks for some 70 ps of added delay
at SS (`runs/r17_fresh_clone.rst`). The ECO stage routes the whole level
again (56 min in r21), because the incremental form stopped on a pin that
a later pass's worker edge split (`runs/r09_clean_build.rst`), and that
second routing can move a net past what the ECO met: in r21 the worst
functional hold at FF ended at +4.8 ps (`u_cache/bank0_word[222]` to
`u_fetch/line_top[222]`, one end below 5 ps, 91 below 8 ps) against
the 8 ps that the ECO repairs to, less than the 4 to 6 ps that an SoC's
flat timing may take from a block's hold, and 259 ends fed from input
ports (on `s_axis_pix_tdata`, `feat_in_data`, `s_axis_pix_tlast`,
`s_axis_pix_tvalid`, `feat_in_sideband` and `scan_in[0]`) read +22.7 to
30 ps at FF against the 30 ps that the ECO repairs such ends to
(`runs/r21_hold_margin.txt`); in r18 the same routing took one net over
its slew limit, which the finish stage now swaps to SLVT. Taking the
chain ends from other chains lengthened the scan wiring (335 repeaters at
stitching in r21 against 206 in r18). The mutant draw leaves one survivor, the lost reset of
`u_cost.sad_valid`, a one-cycle pulse that clears itself within the
four-cycle reset. The scan shift check simulates with two-state values and
no delays, so it proves order and polarity, and shift timing rests on the
shift mode's static timing.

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

Release 1.2 builds from a checkout of 4c32b71.

The build folder is `build/`, and a stage is redone only when the content
of its inputs changes. `CORES` sets the flow's thread count and
`SIGNOFF_JOBS` that of `signoff`; the router always takes 14 threads and
needs about 47 GiB resident, so a machine with 48 GB needs swap space
beside it: r13 was killed without, and r21 used up to 12.5 GiB of a 24 GiB
swap file. Runs r08 to r21 used `CORES=6` for the flow, and the flow
repeats its figures only at the same count. In r21 `make signoff CORES=6
SIGNOFF_JOBS=9` took 4 h 20 min from an empty folder: synthesis to global
routing 46 minutes (CI ran beside it), detailed routing 59, the ECO stage
with its second routing 67, slew check, finish and GDS 9, and the sign-off
part 77 minutes. CI runs `make test CORES=8 SIGNOFF_JOBS=6`;
`.ci/run CORES=6 SIGNOFF_JOBS=3` in a clean clone of 2133b1d with an
empty HOME took 859 s beside r21's first stages (aim 20 minutes, limit
25).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rhinestone_dpe.v` is the top |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/` | the top-level bench (twelve runs) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | bench cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC: `func.sdc` and `shift.sdc` for the modes, `flow.sdc` for the flow |
| `flow/` | synthesis settings, the OpenROAD stages and the views |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures, report excerpts, `signoff.csv` |
