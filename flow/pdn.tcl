# Power grid

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_3_pins.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps of both rails, evenly interleaved
proc straps {grid layer settings} {
    set width [dict get $settings width]
    set pitch [dict get $settings pitch]
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset [dict get $settings offset]
}

# Core grid
# The rails on M1 and M2 reach the M8 and M9 mesh through sparse M5 straps,
# tied across by M6. M7 has no straps, so it stays free for signals; only
# the via stacks from M5 to M8 pass through it. M9 is the block's pin layer,
# where the SoC's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M5 $grid_m5
straps core M6 $grid_m6
straps core M8 $grid_m8
straps core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, under the 45 nm that the DRC deck wants,
# and the default V8 arrays fail the GDS wire check, so both get a pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The macros carry their supplies as M4 stripes across their whole width.
# Their own M5 straps, denser than the core's so that the 8.4 um difference
# rows get both rails, take vias down at every stripe and up to M6 and M8.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} -halo {1 1 1 1}
straps srams M5 $macro_strap_m5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

check_supplies 1

# Bump sites
# The SoC feeds each rail from bumps on a 50 um pitch, 16 um pads centred on
# every other M9 strap of the rail, the two rails staggered by half a pitch.
# Three points along the strap under each pad are written out as the IR
# sources for sign-off.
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
    foreach x [lsort -real -unique $columns] {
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
