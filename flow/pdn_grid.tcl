# Power grid of rhinestone_dpe, shared by the floorplan stage (pdn.tcl) and
# the drop diagnostic (scripts/ir_diagnostic.tcl). The strap settings are in
# settings.tcl; doc/specification.rst derives them.

# Straps of both rails, evenly interleaved
proc straps {grid layer settings} {
    set width [dict get $settings width]
    set pitch [dict get $settings pitch]
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset [dict get $settings offset]
}

proc power_grid {} {
    global rail_width grid_m5 grid_m6 grid_m8 grid_m9 macro_strap_m5 sram_masters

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
    # pitch.
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # SRAM grid
    # The macros carry their supplies as M4 stripes across their whole width.
    # Their own M5 straps take vias down at every stripe and up to M8.
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} -halo {1 1 1 1}
    straps srams M5 $macro_strap_m5
    add_pdn_connect -grid srams -layers {M4 M5}
    if {[llength $grid_m6]} {
        add_pdn_connect -grid srams -layers {M5 M6}
    }
    add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.34 0.08}

    pdngen
}
