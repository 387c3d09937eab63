# Sign-off of rhinestone_dpe, flat on ASAP7
include = "signoff/rhinestone_dpe.limits.toml"
design = "design.json"

# A flat level of about 140,000 cells runs the tools well past their usual
# times, above all the gate-level workload and the DRC deck.
patience = 4

# s_axil_aclk is clk divided by two outside the block, rising edges aligned,
# so paths between the two clocks are synchronous.
related_clocks = [["clk", "axil_clk"]]

# The flow's build folder; -D flow=FOLDER judges a copy of a run kept elsewhere.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY: an unmapped or misaligned access is answered with OKAY, reads as zero and writes nothing"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own dpe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester drives both resets directly"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Bump feed points
# Written by flow/pdn.tcl into build/flow/reports/power_sources.toml and
# copied here. Each rail's bumps sit on a 50 um pitch, 16 um pads centred on
# every other M9 strap of the rail, with three points along the strap under
# each pad. make signoff compares the two.
[power]
sources.VDD = [["M9", 19.830, 19.000], ["M9", 19.830, 25.000], ["M9", 19.830, 31.000], ["M9", 19.830, 69.000], ["M9", 19.830, 75.000], ["M9", 19.830, 81.000], ["M9", 19.830, 119.000], ["M9", 19.830, 125.000], ["M9", 19.830, 131.000], ["M9", 19.830, 169.000], ["M9", 19.830, 175.000], ["M9", 19.830, 181.000], ["M9", 19.830, 219.000], ["M9", 19.830, 225.000], ["M9", 19.830, 231.000], ["M9", 69.830, 19.000], ["M9", 69.830, 25.000], ["M9", 69.830, 31.000], ["M9", 69.830, 69.000], ["M9", 69.830, 75.000], ["M9", 69.830, 81.000], ["M9", 69.830, 119.000], ["M9", 69.830, 125.000], ["M9", 69.830, 131.000], ["M9", 69.830, 169.000], ["M9", 69.830, 175.000], ["M9", 69.830, 181.000], ["M9", 69.830, 219.000], ["M9", 69.830, 225.000], ["M9", 69.830, 231.000], ["M9", 119.830, 19.000], ["M9", 119.830, 25.000], ["M9", 119.830, 31.000], ["M9", 119.830, 69.000], ["M9", 119.830, 75.000], ["M9", 119.830, 81.000], ["M9", 119.830, 119.000], ["M9", 119.830, 125.000], ["M9", 119.830, 131.000], ["M9", 119.830, 169.000], ["M9", 119.830, 175.000], ["M9", 119.830, 181.000], ["M9", 119.830, 219.000], ["M9", 119.830, 225.000], ["M9", 119.830, 231.000], ["M9", 169.830, 19.000], ["M9", 169.830, 25.000], ["M9", 169.830, 31.000], ["M9", 169.830, 69.000], ["M9", 169.830, 75.000], ["M9", 169.830, 81.000], ["M9", 169.830, 119.000], ["M9", 169.830, 125.000], ["M9", 169.830, 131.000], ["M9", 169.830, 169.000], ["M9", 169.830, 175.000], ["M9", 169.830, 181.000], ["M9", 169.830, 219.000], ["M9", 169.830, 225.000], ["M9", 169.830, 231.000], ["M9", 219.830, 19.000], ["M9", 219.830, 25.000], ["M9", 219.830, 31.000], ["M9", 219.830, 69.000], ["M9", 219.830, 75.000], ["M9", 219.830, 81.000], ["M9", 219.830, 119.000], ["M9", 219.830, 125.000], ["M9", 219.830, 131.000], ["M9", 219.830, 169.000], ["M9", 219.830, 175.000], ["M9", 219.830, 181.000], ["M9", 219.830, 219.000], ["M9", 219.830, 225.000], ["M9", 219.830, 231.000], ["M9", 269.830, 19.000], ["M9", 269.830, 25.000], ["M9", 269.830, 31.000], ["M9", 269.830, 69.000], ["M9", 269.830, 75.000], ["M9", 269.830, 81.000], ["M9", 269.830, 119.000], ["M9", 269.830, 125.000], ["M9", 269.830, 131.000], ["M9", 269.830, 169.000], ["M9", 269.830, 175.000], ["M9", 269.830, 181.000], ["M9", 269.830, 219.000], ["M9", 269.830, 225.000], ["M9", 269.830, 231.000]]
sources.VSS = [["M9", 7.330, 44.000], ["M9", 7.330, 50.000], ["M9", 7.330, 56.000], ["M9", 7.330, 94.000], ["M9", 7.330, 100.000], ["M9", 7.330, 106.000], ["M9", 7.330, 144.000], ["M9", 7.330, 150.000], ["M9", 7.330, 156.000], ["M9", 7.330, 194.000], ["M9", 7.330, 200.000], ["M9", 7.330, 206.000], ["M9", 57.330, 44.000], ["M9", 57.330, 50.000], ["M9", 57.330, 56.000], ["M9", 57.330, 94.000], ["M9", 57.330, 100.000], ["M9", 57.330, 106.000], ["M9", 57.330, 144.000], ["M9", 57.330, 150.000], ["M9", 57.330, 156.000], ["M9", 57.330, 194.000], ["M9", 57.330, 200.000], ["M9", 57.330, 206.000], ["M9", 107.330, 44.000], ["M9", 107.330, 50.000], ["M9", 107.330, 56.000], ["M9", 107.330, 94.000], ["M9", 107.330, 100.000], ["M9", 107.330, 106.000], ["M9", 107.330, 144.000], ["M9", 107.330, 150.000], ["M9", 107.330, 156.000], ["M9", 107.330, 194.000], ["M9", 107.330, 200.000], ["M9", 107.330, 206.000], ["M9", 157.330, 44.000], ["M9", 157.330, 50.000], ["M9", 157.330, 56.000], ["M9", 157.330, 94.000], ["M9", 157.330, 100.000], ["M9", 157.330, 106.000], ["M9", 157.330, 144.000], ["M9", 157.330, 150.000], ["M9", 157.330, 156.000], ["M9", 157.330, 194.000], ["M9", 157.330, 200.000], ["M9", 157.330, 206.000], ["M9", 207.330, 44.000], ["M9", 207.330, 50.000], ["M9", 207.330, 56.000], ["M9", 207.330, 94.000], ["M9", 207.330, 100.000], ["M9", 207.330, 106.000], ["M9", 207.330, 144.000], ["M9", 207.330, 150.000], ["M9", 207.330, 156.000], ["M9", 207.330, 194.000], ["M9", 207.330, 200.000], ["M9", 207.330, 206.000], ["M9", 257.330, 44.000], ["M9", 257.330, 50.000], ["M9", 257.330, 56.000], ["M9", 257.330, 94.000], ["M9", 257.330, 100.000], ["M9", 257.330, 106.000], ["M9", 257.330, 144.000], ["M9", 257.330, 150.000], ["M9", 257.330, 156.000], ["M9", 257.330, 194.000], ["M9", 257.330, 200.000], ["M9", 257.330, 206.000], ["M9", 307.330, 44.000], ["M9", 307.330, 50.000], ["M9", 307.330, 56.000], ["M9", 307.330, 94.000], ["M9", 307.330, 100.000], ["M9", 307.330, 106.000], ["M9", 307.330, 144.000], ["M9", 307.330, 150.000], ["M9", 307.330, 156.000], ["M9", 307.330, 194.000], ["M9", 307.330, 200.000], ["M9", 307.330, 206.000]]
