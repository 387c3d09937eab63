# Abstract, timing and constraint views of the routed block for chip integration

source [file join [file dirname [info script]] settings.tcl]
source $platform_dir/liberty_suppressions.tcl

set build_dir $::env(DPE_BUILD)
set views_dir $::env(DPE_VIEWS)
set corner $::env(DPE_CORNER)
set mode $::env(DPE_MODE)
if {$corner ni {SS TT FF}} {
    error "DPE_CORNER is '$corner', expected SS, TT or FF"
}
if {$mode ni {func shift}} {
    error "DPE_MODE is '$mode', expected func or shift"
}
file mkdir $views_dir

# Libraries of one corner
# Each corner needs a session of its own. With two loaded, write_timing_model
# put the slow corner's path delays into the fast model, which would hide hold
# misses at the parent.
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
# The SRAMs have a typical view only, which serves every corner.
foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $build_dir/6_final.odb

# The parasitics go in ahead of the SDC, because at_mean_arrival picks its
# reference registers from the clock arrivals on the extracted wires. The
# kit's extraction rules have one RC corner, so the one SPEF serves SS, TT
# and FF alike.
read_spef $build_dir/6_final.spef

# Constraints of the mode
# write_timing_model would add each input's driving cell to its arcs, the
# clock port's to every arc, and OpenSTA cannot unset one. So the driving
# cells are held back while the SDC is read and set only after the model,
# for the written SDC.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::driving_cells $args
}
set ::clock_tree_built 1
read_sdc $::env(DPE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Timing model
if {$mode eq "func"} {
    set suffix [string tolower $corner]
    write_timing_model -library_name rhinestone_dpe_$suffix $views_dir/rhinestone_dpe_$suffix.lib
}

# Flat SDC
# The port delays stay against the reference registers that at_mean_arrival
# chose here at SS, so the file needs neither the sign-off tool's script nor
# our own Tcl.
foreach arguments $driving_cells {
    set_driving_cell {*}$arguments
}
if {$corner eq "SS"} {
    write_sdc -no_timestamp -digits 3 $views_dir/$mode.sdc
}

# Abstract
# write_abstract_lef gives VDD and VSS as pins on M9, the top layer of their
# special wires. With -bloat_occupied_layers it obstructs every layer that
# holds a shape over the whole outline, M9 and the implant layers included.
# We keep its pins and obstruct M1 to M8 instead. M8 holds the block's own
# straps of both rails, which are not pins, so the parent must not route
# there. M9 stays open apart from the supply pins, so the bump pads can land
# on the straps.
if {$corner eq "SS" && $mode eq "func"} {
    set abstract $views_dir/rhinestone_dpe.lef
    write_abstract_lef -bloat_occupied_layers $abstract.whole

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
        [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
    set pin_layer [lindex $power_only_layers end]
    set obstructions "  OBS\n"
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $pin_layer} break
        append obstructions "    LAYER [$layer getName] ;\n     RECT  $outline ;\n"
    }
    append obstructions "  END\n"

    set channel [open $abstract.whole]
    set text [read $channel]
    close $channel
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
        error "no obstruction section in $abstract.whole"
    }
    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
    file delete $abstract.whole
}
