# Rhinestone-DPE plane-sweep depth engine, hardened flat on ASAP7.
# Limits taken from the block specification. Implementation paths live in
# signoff/rhinestone_dpe.toml, which includes this file.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells. The size check allows 1.5 times
# this in synthesized cells.
cells = 50000

[limits]
ir_drop_pct = 3.0

# Core clock: 1.0 GHz at SS 0.63 V 100 C. AXI4-Lite clock: core divided by two,
# synchronous. Scan shift: 100 MHz on both clock ports. Shift entries come
# first because the first matching entry binds.
[[timing.clock]]
name = ["clk", "axil_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Functional port budgets, counted from the mean clock arrival at the
# registers (the SoC balances its tree to the block's insertion delay).
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_depth_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = ["feat_in_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["feat_out_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Every other port and mode (scan ports, shift mode): 30% of the clock's
# period on each side. Drivers and loads for every port and clock.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"

# Macro power for the static IR-drop analysis, per instance.
[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram7_64x256 = 4.0
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

# Throughput: one plane of a tile, all four views, in 512 cycles with eight
# lanes, plus under 2% for window fills, scaled to the lane count built.
# The workload run prints FIGURE tile_cycles, FIGURE lanes and FIGURE planes.
[[goal]]
figure = "plane_cycles_at_8_lanes"
value = "bench_tile_cycles * bench_lanes / (8 * bench_planes)"
max = 522.2

# Feature-bus pass-through latency is exactly two core cycles
# (FIGURE feature_latency from the bench).
[[goal]]
figure = "bench_feature_latency"
min = 2
max = 2

# Outline frozen with the RTL: 47% utilization of the synthesized cells plus
# 18,380 um2 of macros at 1.3:1 gives a 312.12 x 239.76 um core inside a
# 314.28 x 241.92 um die.
[[goal]]
figure = "die_area_um2"
min = 76000
max = 76060
