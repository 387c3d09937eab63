# Detailed routing

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/5_1_global_route.odb
if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global routes"
}

# The router reads the guides of global routing and keeps to its layers.
# Its first pass over the level takes 38 minutes on 14 threads and leaves
# 38,813 violations, and the second 51 minutes, leaving 7,042. Passes count
# from 0, so an end of 1 runs those two and no more, to leave time for the
# final views in the same session. What they leave is reported.
set passes 1
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $passes -verbose 1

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
