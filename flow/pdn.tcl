# Power grid

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] pdn_grid.tcl]

read_db $build_dir/2_3_pins.odb

power_grid
stack_keepouts

check_supplies 1

# Bump sites
# The SoC feeds each rail from bumps on a 50 um pitch, 16 um pads centred on
# the first strap of every other M9 pair of the rail, the two rails staggered
# by half a pitch. Three points along the strap under each pad are written
# out as the IR sources for sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sources [open $build_dir/reports/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} first_row {25.0 50.0} {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    set index 0
    set pair_pitch [dict get $grid_m9 pitch]
    set first_strap [lindex [lsort -real $columns] 0]
    foreach x [lsort -real -unique $columns] {
        set step [expr {($x - $first_strap) / $pair_pitch}]
        if {abs($step - round($step)) > 0.001} continue
        if {$index % 2 == 0} {
            for {set y $first_row} {$y + 8 < $die_height} {set y [expr {$y + 50}]} {
                foreach offset {-6 0 6} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
        incr index
    }
    if {![llength $points]} {
        error "no M9 straps on $net for the bumps"
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $build_dir/2_4_pdn.odb
