# Global placement and electrical repair

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_5_scan.odb
read_constraints $::env(DPE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
check_constraints

# Every port that switches gets its own buffer at the pin.
buffer_ports

global_placement -density $place_density {*}$place_options

estimate_parasitics -placement
repair_design
global_connect

check_macros
check_supplies
check_constraints
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_1_global.odb
