# Clock gate cell for synthesis

# The RTL's dpe_clock_gate is a latch and an AND, which the mapper would
# build from separate cells. We replace the module with the one that holds
# ICGx1_ASAP7_75t_L, so every gate is a single integrated cell.
read_verilog -overwrite $::env(DPE_CLOCK_GATE_CELL)
hierarchy -check -top $::env(DESIGN_NAME)
