# Abstract and timing views of the routed block for chip integration

source [file join [file dirname [info script]] settings.tcl]
source $platform_dir/liberty_suppressions.tcl

set build_dir $::env(DPE_BUILD)
set views_dir $::env(DPE_VIEWS)
set corner $::env(DPE_CORNER)
if {$corner ni {SS FF}} {
    error "DPE_CORNER is '$corner', expected SS or FF"
}
file mkdir $views_dir

# Libraries of one corner
# Each corner needs a session of its own. With both loaded, write_timing_model
# put the slow corner's path delays into the fast model, which would hide hold
# misses at the parent.
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
# The SRAMs have a typical view only, which serves both corners.
foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $build_dir/6_final.odb

# Functional constraints
# write_timing_model would add each input's driving cell to its arcs, the
# clock port's to every arc, and OpenSTA cannot unset one. So
# set_driving_cell is ignored while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(DPE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

read_spef $build_dir/6_final.spef

# Timing model
set suffix [string tolower $corner]
write_timing_model -library_name rhinestone_dpe_$suffix $views_dir/rhinestone_dpe_$suffix.lib

# Abstract, copies and manifest
# These do not depend on the corner, so the slow session alone writes them.
if {$corner eq "SS"} {
    # Every layer that the block uses is obstructed whole. Signals fill M1 to
    # M7 and the grid takes M8 and M9, so there is no channel across, and a
    # parent wire threaded between the block's own would couple to nets whose
    # SPEF never saw it.
    write_abstract_lef -bloat_occupied_layers $views_dir/rhinestone_dpe.lef

    set sdc_dir [file dirname $::env(DPE_SDC)]
    set copies [list \
        $build_dir/6_final.gds rhinestone_dpe.gds "layout" \
        $build_dir/6_final.v rhinestone_dpe.v "netlist, without fillers and tap cells" \
        $build_dir/6_final.spef rhinestone_dpe.spef "extracted parasitics" \
        $::env(DPE_SDC) [file tail $::env(DPE_SDC)] "functional constraints" \
        $sdc_dir/rhinestone_dpe.sdc rhinestone_dpe.sdc "clocks and port budgets, sourced by [file tail $::env(DPE_SDC)]"]
    set manifest [open $views_dir/manifest.txt w]
    puts $manifest "rhinestone_dpe hand-off views\n"
    foreach {source name view} $copies {
        file copy -force $source $views_dir/$name
        puts $manifest [format "%-22s %s (from %s)" $name $view $source]
    }
    puts $manifest [format "%-22s %s" rhinestone_dpe.lef "abstract, pins and whole-layer obstructions"]
    puts $manifest [format "%-22s %s" rhinestone_dpe_ss.lib "timing model, SS corner, functional mode"]
    puts $manifest [format "%-22s %s" rhinestone_dpe_ff.lib "timing model, FF corner, functional mode"]
    puts $manifest "\nThe timing models include the clock insertion delay in their arcs and were"
    puts $manifest "written with ideal input edges, without OCV derating or clock uncertainty."
    close $manifest
}
