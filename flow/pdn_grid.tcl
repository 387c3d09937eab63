# Power grid of rhinestone_dpe, shared by the floorplan stage (pdn.tcl) and
# the drop diagnostic (scripts/ir_diagnostic.tcl). The strap settings are in
# settings.tcl; doc/specification.rst derives them.

# Straps of both rails, evenly interleaved. A bundle adds more straps of
# the same rail at the given distances from the first. pdngen drops a strap
# that comes within about 5 um of one of its own rail on M9, so the M9
# bundle is a pair 6 um apart rather than a tight group of three.
proc straps {grid layer settings} {
    set width [dict get $settings width]
    set pitch [dict get $settings pitch]
    set bundle [expr {[dict exists $settings bundle] ? [dict get $settings bundle] : {0}}]
    foreach distance $bundle {
        add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
            -spacing [expr {$pitch / 2 - $width}] -offset [expr {[dict get $settings offset] + $distance}]
    }
}

proc power_grid {} {
    global rail_width grid_m5 grid_m6 grid_m8 grid_m9 macro_strap_m5 south_srams north_srams

    # Supply nets
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Core grid
    # The rails on M1 and M2 reach the M8 and M9 mesh through M5 straps. M6
    # straps would sit under the M8 straps and block the M5 to M8 stacks of
    # the other rail, so M6 and M7 carry only those stacks and stay free for
    # signals. M9 is the block's pin layer, where the SoC's bumps land.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    straps core M5 $grid_m5
    if {[llength $grid_m6]} {
        straps core M6 $grid_m6
    }
    straps core M8 $grid_m8
    straps core M9 $grid_m9
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    if {[llength $grid_m6]} {
        add_pdn_connect -grid core -layers {M5 M6}
    }

    # pdngen puts V6 cuts 34 nm apart, under the 45 nm that the DRC deck
    # wants, and the default V8 arrays fail the GDS wire check, so both get a
    # pitch. Four rows of cuts keep the stacks' M6 pads short: the deck allows
    # a vertical M6 shape 0.64 um at most, and every pad closes about six M6
    # tracks, which the outer state macros' signals need over the inner ones.
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # SRAM grids
    # The macros carry their supplies as M4 stripes across their whole width.
    # Their own M5 straps take vias down at every stripe and up to M8. Over
    # the window banks and the state macros the stacks stay four cuts high,
    # because the outer state macros' signals cross the inner ones on M6.
    # The north macros take eight, since the difference rows draw 12 mA
    # from a macro 8.4 um wide in the band with no VSS bump.
    foreach {name cells rows} [list south $south_srams 4 north $north_srams 8] {
        define_pdn_grid -name srams_$name -voltage_domains CORE -macro -cells $cells -orient {R0 MY} -halo {1 1 1 1}
        straps srams_$name M5 $macro_strap_m5
        add_pdn_connect -grid srams_$name -layers {M4 M5}
        if {[llength $grid_m6]} {
            add_pdn_connect -grid srams_$name -layers {M5 M6}
        }
        add_pdn_connect -grid srams_$name -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $rows
    }

    pdngen
}

# V6 keep-outs
# The router keeps signal V6 cuts 34 nm from other cuts, as the LEF says,
# but the DRC deck wants 45 nm. Each stack's V6 cuts get an obstruction
# 20 nm larger than their outline, so no signal cut lands closer.
proc stack_keepouts {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set cut_layer [$tech findLayer V6]
    set margin [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                lassign [$box getViaXY] x y
                set cuts {}
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $cut_layer} {
                        lappend cuts [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                }
                if {![llength $cuts]} continue
                set left [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set a}]]
                set bottom [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set b}]]
                set right [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set c}]]
                set top [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set d}]]
                odb::dbObstruction_create $block $cut_layer [expr {$x + $left - $margin}] [expr {$y + $bottom - $margin}] \
                    [expr {$x + $right + $margin}] [expr {$y + $top + $margin}]
                incr count
            }
        }
    }
    puts "$count V6 keep-outs around the stacks"
}
