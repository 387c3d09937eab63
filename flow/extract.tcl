# Parasitics of the routed level, for the ECO

source [file join [file dirname [info script]] checks.tcl]

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads the routed database whole.
# Routing only the changed nets over wires that had lost their patches
# stopped with checkConnectivity breaks in 21,623 untouched nets.
read_db $build_dir/5_2_detail_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_detail_route.spef
