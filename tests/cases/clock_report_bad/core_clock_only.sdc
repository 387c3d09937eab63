# Core clock alone, so that no clock arrives at the AXI4-Lite registers

create_clock -name clk -period 1000 [get_ports clk]
