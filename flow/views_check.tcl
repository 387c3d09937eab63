# Hand-off views read back in a fresh session

source [file join [file dirname [info script]] settings.tcl]
source $platform_dir/liberty_suppressions.tcl

set build_dir $::env(DPE_BUILD)
set views_dir $::env(DPE_VIEWS)
set check $::env(DPE_CHECK)

# Abstract against the database
# Every block pin must come back with its name, layer and rectangle, and the
# supply pins as the database's M9 straps. The table counts the pins by edge
# and layer.
proc edge_of {box width height} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMin] == 0} { return south }
    if {[$box yMax] == $height} { return north }
    return area
}

if {$check eq "abstract"} {
    read_db $build_dir/6_final.odb
    read_lef $views_dir/rhinestone_dpe.lef
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster rhinestone_dpe]
    if {$master eq "NULL"} {
        error "rhinestone_dpe.lef holds no macro rhinestone_dpe"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set die [$block getDieArea]
    if {$width != [$die dx] || $height != [$die dy]} {
        error "abstract is [$master getWidth] by [$master getHeight], die is [$die dx] by [$die dy]"
    }

    set faults 0
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            puts "missing pin $name"
            incr faults
            continue
        }
        set expected {}
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach swire [[$bterm getNet] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq [lindex $power_only_layers end]} {
                        lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        } else {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set found {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr counts [list [edge_of $box $width $height] [[$box getTechLayer] getName] [$bterm getSigType]]
            }
        }
        if {[lsort $found] ne [lsort $expected] || ![llength $found]} {
            puts "pin $name differs: abstract {$found}, database {$expected}"
            incr faults
        }
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        puts "abstract has [llength [$master getMTerms]] pins, database [llength [$block getBTerms]]"
        incr faults
    }

    puts [format "%-8s %-6s %-8s %6s" edge layer use pins]
    foreach key [lsort [dict keys $counts]] {
        puts [format "%-8s %-6s %-8s %6d" {*}$key [dict get $counts $key]]
    }

    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        lappend obstructed $layer
        if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != $width || [$box yMax] != $height} {
            puts "obstruction on $layer is not the whole outline"
            incr faults
        }
    }
    puts "obstructed layers: $obstructed"
    if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
        puts "obstructions expected on M1 to M8 exactly"
        incr faults
    }

    if {$faults} {
        error "abstract: $faults faults"
    }
    puts "abstract: [llength [$master getMTerms]] pins agree with the database"
}

# SDC against the hand-off netlist
# Reading must give no warning, since OpenSTA only warns about an object
# that it cannot find and then drops the constraint.
if {$check in {func shift}} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach flavour $vt_flavours {
        foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                            OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                            SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_verilog $views_dir/rhinestone_dpe.v
    link_design rhinestone_dpe

    utl::teeStringBegin
    read_sdc $views_dir/$check.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$check.sdc does not read back cleanly"
    }
    set channel [open $views_dir/$check.sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\M} $text]} {
        error "$check.sdc still sources a script"
    }
    set delays [regexp -all -line {^set_(input|output)_delay [0-9.]+ } $text]
    if {$delays != [regexp -all -line {^set_(input|output)_delay } $text] || !$delays} {
        error "$check.sdc has port delays that are not plain numbers"
    }
    puts "$check.sdc: [llength [all_clocks]] clocks and $delays port delays, read without warnings"
}
