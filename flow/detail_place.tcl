# Detailed placement

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/3_1_global.odb
read_constraints $::env(DPE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The halos and pin channels of facing macros leave holes of up to 70 um
# without rows, where global placement can leave a few cells.
pad_dense_cells
detailed_placement -max_displacement {80 40}

# Setup repair
# The first repair with real loads. Synthesis leaves linear buffer chains on
# wide selects, which repair_timing rebuilds once it sees their wires.
estimate_parasitics -placement
repair_design {*}$electrical_margins
repair_timing -setup -skip_last_gasp -max_passes 8
detailed_placement -max_displacement {80 40}
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constraints

# Reports
set reports $build_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt

# The design's own paths, without port budgets, scan controls and resets
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_register_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build_dir/3_2_detail.odb
