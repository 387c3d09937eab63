# Rhinestone-DPE

Rhinestone-DPE is the plane-sweep multi-view depth engine of a drone and robot
perception SoC. For each tile it takes a 32x32 reference tile and a 64x64
window from each of four source views over a 128-bit AXI4-Stream, sweeps up to
256 fronto-parallel planes, and returns an inverse-depth index and a matching
cost for each of the 28x28 output pixels on a 64-bit AXI4-Stream. Parameters
arrive over AXI4-Lite. The SoC's 265-bit feature bus passes through the block
in exactly two cycles. The level `rhinestone_dpe` is hardened flat on ASAP7 at
1.0 GHz with ten SRAM macros.

![placed layout](runs/layout.png)

STATUS

## Targets and results

RESULTS

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rhinestone_dpe.v` is the top |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/` | the top-level bench (eleven runs) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | bench cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC: `rhinestone_dpe.sdc` for the flow, `func.sdc` and `shift.sdc` for the modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures, report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off, version 1.6),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.
`.ci/run` installs what the image lacks and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: lint, model check, reset check, bench through `signoff`, flow through placement, floorplan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make unit` | unit benches of each unit |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap, placement |
| `make cases` | regenerates the bench cases from the reference model |

The build folder is `build/`. A stage is redone only when the content of its
inputs changes.
