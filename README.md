# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite, and the SoC's 265-bit feature bus passes through in
exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros (`doc/specification.rst`, `doc/integration.rst`).

![routed layout of run r06](runs/r06_routed.png)

Routed GDS of run r06 (`scripts/gds_picture.py`; M2 blue, M3 red, M4 green,
M5 orange, M6 purple, M7 cyan, M8 and M9 grey, SRAM outlines dark). The
window banks stand in the west and east columns, the sweep-state macros on
the south edge and the reference buffer and difference rows on the north
edge.

## Targets and results

The whole sign-off run of record is still r05's (SIGNOFF FAIL, tree of
commit cec73c2, `runs/signoff.csv`). Later runs have the flow's own figures
and a `signoff run --only timing` on r06. Run r07's figures come from the
sources of commit 9525dda (its stages to global routing from 9db45ce, which
differs only in the router's reports), and r08's from commit 2fb7f60 (its
routing and ECO on 519304b, whose stage inputs up to routing are the same).
The records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, no violation | r05 sign-off -24.6 ps; r06 sign-off timing +20.6 ps; r07 routed and extracted +31.2 ps; r08 +51.7 ps | r05, r06, r07, r08 |
| hold at SS, TT and FF, both modes | no violation | r05 sign-off -22.7 ps; r06 sign-off timing -5.7 ps at one FF end; routed before the ECO, r07 -39.1 ps and r08 -19.2 ps | r05, r06, r07, r08 |
| clock slew at TT | 60 ps | r05 92.2 ps, r06 90.5 ps at two feature-pipe pins; routed with leaf buffers for far pins, r07 61.1 ps and r08 59.6 ps | r05, r06, r07, r08 |
| slew, capacitance | 320 ps, 23.04 fF | r05 299 and 37 pins; r06 33 and 1; routed, r07 2 and 4, r08 1 and 7 | r05, r06, r07, r08 |
| detailed routing | no violation | r05 7,042 after two passes; r07 2 after 64 passes, at the abutted banks; r08 0 after 8 passes | r05, r07, r08 |
| static IR drop per rail | 3% | r05 9.08% VDD, 9.83% VSS; r07 grid 2.00% and 2.78% by OpenROAD's solver | r05, r07 diagnostic |
| throughput, one plane of four views | 522.2 cycles | 514.5 | bench `workload` |
| feature bus latency | exactly 2 | 2 | bench `feature` |
| scan, 16 chains at 100 MHz | 16 | 12 on clk, 4 on axil_clk; shift through on the final netlist of r05 | `scripts/scan_shift_check.sh` |
| starting utilization | 47% | 46.99% (r07) | `scripts/utilization.tcl` |
| outline | 1.3:1 | 314.28 x 241.92 um, frozen | `flow/settings.tcl` |
| SLVT share | at most 32% | 20.54% (r06) | `scripts/slvt_share.tcl` |
| power on the bench workload | report | 145.7 mW | r05 sign-off |
| size | about 132,000 synthesized, 150,000 placed | 132,294 synthesized, 152,319 at global routing (r07) | r07 |

## Status

Not signed off. `signoff/pending` lists every item that r05's whole run
failed, with its figure. Run r07 (`runs/r07_closure.rst`) took each class
at its cause: an RTL change for the setup miss at the output FIFO's slot
clock gates, a power grid derived in the specification and reviewed, the
clock trunk rule at default width, pin-access padding, hold repair at all
three corners, repair inside the electrical limits and leaf buffers for far
clock pins. Its router ran to its end and left 2 violations, at the two
banks of each column, which abutted so that a read pin stood 48 nm from the
lower bank's obstruction against the 72 nm of the spacing table. The ECO
stage was stopped after its first routing pass, so r07 has no GDS.

Run r08 starts from an empty build on commit 2fb7f60 with the banks 0.48 um
apart (design review R26 to R29). Its router ran to its own end in 2 h 31
min and left no violation, and on the extracted routes setup is +51.7 ps
and hold -19.2 ps before the ECO. It has 154,622 cells, 12,147 of them
hold buffers (r07: 10,345), so the hold cost is still open. The ECO stage
moved the eight output-slot flags that hung 52.5 ps after the mean clock
arrival (sign-off allows 50), sized two clock drivers (worst clock pin
59.6 to 55.2 ps at TT), and added 56 repair and 135 hold buffers (hold
+3.1 ps on its estimate). Its router then stopped in the first pass with
`DRT-1231` on a scan-enable pin of a flop that the ECO had not touched:
a kept wire ends on the 5 nm of the pin's M2 shape that lie across a
boundary of the first pass's workers, where the pin has no access point
(`runs/r08_bank_gap.rst`). The ECO stage now also takes off the wires of
the nets on such pins, about 29,000, and its run on r08 is not yet
finished. So r08 has no GDS yet, and the whole sign-off
run and a clean `make signoff` are still to be run.

Known weaknesses: the mutant draw leaves one survivor, the lost reset of
`u_cost.sad_valid`, a one-cycle pulse that clears itself within the
four-cycle reset; the draw still passes. The scan shift check simulates
with two-state values and no delays, so it proves order and polarity, not
shift timing. The SRAM models have a typical Liberty view only, so every
figure that involves them at SS or FF is an estimate.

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
always takes 14. A full build takes about seven hours with the ECO and a
whole sign-off run about three, so `make signoff` is resumed across
sessions from its saved stages. CI runs `make test CORES=8 SIGNOFF_JOBS=6`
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
