# Drivers of the last slew misses on the routed level, for the finish stage

source [file join [file dirname [info script]] timing.tcl]

# The ECO repairs slew on the first routing's extraction, and its second
# routing of the whole level can lengthen a net past the limit: in r18 the
# net from u_out/_5868_ (BUFx2, LVT) to the output buffer of
# m_axis_depth_tdata[24] read 326.4 ps at SS against 320 ps, here and in
# sign-off. A load pin over its limit gets its net's driver swapped for the
# SLVT cell of the same function and size, whose footprint and pins are
# those of the LVT cell, so that the routes stand. Extraction reorders the
# wires of the database in memory (a database written after it lost 23
# wires and vias in r19's GDS), so this session only lists the swaps, and
# the finish stage makes them on the database read afresh.
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach scene {ss tt ff} {
    read_spef -corner $scene $build_dir/5_3_eco.spef
}
set reports $build_dir/reports
report_check_types -max_slew -violators > $reports/eco_slew.txt

set pins {}
set channel [open $reports/eco_slew.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
        error "slew_check: unparsed line '$line' in $reports/eco_slew.txt"
    }
}
close $channel

set swaps [dict create]
foreach name $pins {
    set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "slew_check: $name has [llength $drivers] cell drivers, left to sign-off"
        continue
    }
    set cell [get_full_name [get_cells -of_objects $drivers]]
    set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] || [[ord::get_db] findMaster $faster] eq "NULL"} {
        puts "slew_check: $name over its slew limit, driver $cell ($master) has no SLVT twin, left to sign-off"
        continue
    }
    dict set swaps $cell $faster
    puts "slew_check: $name over its slew limit, driver $cell $master -> $faster"
}
set channel [open $build_dir/5_4_slew_swaps.txt w]
dict for {cell master} $swaps {
    puts $channel "$cell $master"
}
close $channel
puts "slew_check: [llength $pins] load pins over their slew limit, [dict size $swaps] drivers to swap"
