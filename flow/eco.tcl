# ECO on the routed level: timing and electrical repair on extracted
# parasitics, then the router again on what changed and on the violations
# that the first routing passes left

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_2_detail_route.odb
if {![grt::have_routes]} {
    error "5_2_detail_route.odb holds no global routes"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed wires, read for each corner as in the
# final report. Nets that the repair changes are estimated from their
# placement: estimates from their new global routes stopped with RSZ-0074
# (a route that reached 3 of a net's 4 pins).
set spef $build_dir/5_2_detail_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach scene {ss ff} {
    read_spef -corner $scene $spef
}
file delete $spef
est::set_parasitics_src placement

proc electrical_summary {stage} {
    # The fanout count is left out: with no fanout limit set, it crashes.
    return [format "%s: %d slew and %d capacitance violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
puts [timing_summary "routed, extracted"]
puts [electrical_summary "routed, extracted"]

# Each placed cell's master, place and connections, to find afterwards the
# cells and nets that the repair changed
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair, with the changed nets routed globally as it goes
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 5
repair_timing -hold -hold_margin 5

# Only new and changed cells are legalized; the rest are held in place.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Cells that the repair added or changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        incr changed
    }
    dict unset before $name
}
puts "eco: $changed cells added or changed, [dict size $before] removed"

# Every signal wire is taken off and the level is routed again from its
# global routes. Routing only the changed nets beside the kept wires ran one
# pass of 1 h 26 min and then stopped on "checkConnectivity break" in
# thousands of nets that the repair had not touched.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: wires of $unwired nets taken off"

global_connect
check_supplies
check_constraints

# Passes count from 0. The first two took 38 and 51 minutes in run r05 and
# left 7,042 violations; two more show whether the count keeps falling.
set passes 3
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -droute_end_iter $passes -verbose 1

set violations 0
if {[file exists $build_dir/reports/eco_route_drc.rpt]} {
    set file [open $build_dir/reports/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco detailed route: $violations violations left"
check_antennas
check_supplies
write_db $build_dir/5_3_eco.odb
