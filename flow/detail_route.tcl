# Detailed routing

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/5_1_global_route.odb
if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global routes"
}

# The router reads the guides of global routing, keeps to its layers and
# runs its passes to its own end. A report after every pass shows where
# each one leaves its violations.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Violations left by the router
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set file [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "detailed route: $violations violations left"

check_supplies
write_db $build_dir/5_2_detail_route.odb
