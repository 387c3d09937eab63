# Flow constraints of rhinestone_dpe: both modes' paths in one file

source [file join [file dirname [info script]] rhinestone_dpe.sdc]

# Scan controls
# scan_en and scan_mode switch only in test, where both clocks run at
# 100 MHz. The flow leaves them free so that shift paths get hold repair,
# and gives their setup the ten core cycles of a shift period. Without this
# the 19,000-load scan enable tree is timed at 1 ns and buries the
# functional paths. The sign-off modes hold both ports by case analysis
# and never read this file. The ports carry input delays on both clocks,
# so the hold multipliers count capture periods (-end), like the setup ones.
# Counted in launch periods, a clk input into an AXI4-Lite register would
# be held to 4 ns.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk]
set_multicycle_path -setup 5 -from [get_ports {scan_en scan_mode}] -to [get_clocks axil_clk]
set_multicycle_path -hold -end 4 -from [get_ports {scan_en scan_mode}] -to [get_clocks axil_clk]

# Reset bypass
# In scan mode the reset pins reach the AXI4-Lite and stream handshakes
# through the synchronizers' bypass and the port gating. That path exists
# only with scan_mode high, where shift.sdc times it at the shift period.
# The flow, which leaves scan_mode free, would otherwise hold it to the
# functional budget of those ports.
set_false_path -from [get_ports {rst_n s_axil_aresetn}] -to [all_outputs]
