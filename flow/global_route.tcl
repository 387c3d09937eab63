# Global routing, with timing repair on its parasitics

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/4_2_cts.odb
set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the power
# mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity
# The overflow is horizontal, in the south band beside the sweep state
# macros, while M5 and M7 stay below 30% used. The horizontal layers keep
# less in reserve than the vertical ones, and M2 the most, for pin access.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Congestion by region
# Routing demand against capacity in each gcell, summed over the gcells of
# a region and layer, the fullest gcell of each and the count over 90%.
proc box_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set regions [list "south feature band" [list 0.0 0.0 $die_width $feature_band]]
foreach bank {0 1 2 3} {
    lassign [box_of [find_macro fakeram7_256x256 u_cache/u_bank$bank/u_macro]] left bottom right top
    if {$bank < 2} {
        lappend regions "bank $bank pin channel" [list $right $bottom [expr {$right + $pin_channel}] $top]
    } else {
        lappend regions "bank $bank pin channel" [list [expr {$left - $pin_channel}] $bottom $left $top]
    }
}

lassign [box_of [find_macro fakeram7_64x256 u_sweep/u_state1/u_macro]] - - state1_right state_top
lassign [box_of [find_macro fakeram7_64x256 u_sweep/u_state2/u_macro]] state2_left
lappend regions "sweep channel" [list $state1_right 0.0 $state2_left [expr {$state_top + $macro_halo}]]
lassign [box_of [find_macro fakeram7_256x256 u_cache/u_bank0/u_macro]] - bank0_bottom bank0_right
lassign [box_of [find_macro fakeram7_256x256 u_cache/u_bank2/u_macro]] bank2_left
lappend regions "north centre" [list [expr {$bank0_right + $pin_channel}] $bank0_bottom [expr {$bank2_left - $pin_channel}] \
    [expr {double([$die yMax]) / $dbu}]]

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set report [open $build_dir/reports/congestion_regions.txt w]
puts $report [format "%-22s %-5s %10s %10s %8s %8s %8s" region layer demand capacity usage fullest "over 90%"]
foreach {name box} $regions {
    lassign $box left bottom right top
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        set demand 0
        set capacity 0
        set fullest 0.0
        set hot 0
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            set x [expr {double([lindex $grid_x $i]) / $dbu}]
            if {$x < $left - 0.01 || $x >= $right} continue
            for {set j 0} {$j < [llength $grid_y]} {incr j} {
                set y [expr {double([lindex $grid_y $j]) / $dbu}]
                if {$y < $bottom - 0.01 || $y >= $top} continue
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set demand [expr {$demand + $cell_usage}]
                set capacity [expr {$capacity + $cell_capacity}]
                if {$cell_capacity > 0} {
                    set fullest [expr {max($fullest, double($cell_usage) / $cell_capacity)}]
                    if {$cell_usage > 0.9 * $cell_capacity} {
                        incr hot
                    }
                }
            }
        }
        set usage [expr {$capacity ? 100.0 * $demand / $capacity : 0.0}]
        puts $report [format "%-22s %-5s %10.0f %10.0f %7.1f%% %7.1f%% %8d" $name $layer_name $demand $capacity $usage [expr {100.0 * $fullest}] $hot]
    }
}
close $report
puts [exec cat $build_dir/reports/congestion_regions.txt]

# Timing on global routes
estimate_parasitics -global_routing
puts [timing_summary "global route, before repair"]

# Repair on the routed parasitics, rerouting only the nets it touches
global_route -start_incremental
repair_design {*}$electrical_margins
repair_timing -setup -skip_last_gasp -max_passes 5
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

global_connect
check_placement -verbose
check_supplies
check_constraints
estimate_parasitics -global_routing
puts [timing_summary "global route, after repair"]

write_db $build_dir/5_1_global_route.odb
