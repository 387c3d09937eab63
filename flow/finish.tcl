# Fill, final views, extracted timing and GDS

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_3_eco.odb

# Drivers that slew_check.tcl found under a load pin over its slew limit
# take the SLVT cell of the same function and size, on the same footprint.
set channel [open $build_dir/5_4_slew_swaps.txt]
set swapped 0
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    set replacement [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $replacement eq "NULL"} {
        error "finish: cannot swap $name to $master"
    }
    $inst swapMaster $replacement
    incr swapped
}
close $channel
puts "finish: $swapped drivers swapped to SLVT for slew"

# Fill
# Every gap in the rows gets a filler, so the wells and implants run
# unbroken for the DRC deck. Fillers carry only the rails, which are
# routed already, so they go in after the router.
set fillers {}
foreach flavour {L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/6_final.v

# Extracted timing
# Each corner reads the SPEF for itself, because with one read for both the
# fast corner's hold came out a few ps off.
set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {ss tt ff} {
    read_spef -corner $scene $build_dir/6_final.spef
}
set reports $build_dir/reports
puts [timing_summary "final, extracted"]
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $reports/final_setup.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

# GDS
# KLayout reads the DEF with a technology file whose LEF paths count from
# the DEF's folder, so one is written beside it, and merges the kit's cell
# layouts. The SRAMs have no layout in the kit and stay empty cells.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach macro $sram_masters {
    lappend lef_files $platform_dir/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $build_dir
set gds_files {}
foreach flavour $vt_flavours {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string map {VT {}} $flavour]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile).*}
file mkdir $build_dir/logs
exec klayout -zz -rd design_name=rhinestone_dpe -rd in_def=$build_dir/6_final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$build_dir/6_merged.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/gds_merge.log

# Pins
# The DEF's pins land on the pin datatype (251), which the DRC deck does not
# read, so each is copied to the drawn metal of its layer.
set script [open $build_dir/copy_pins.py w]
puts $script {import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
layout.write(target)
print("copied %d pin shapes" % copied)}
close $script
puts [exec klayout -zz -rd source=$build_dir/6_merged.gds -rd target=$build_dir/6_final.gds -r $build_dir/copy_pins.py]
file delete $build_dir/6_merged.gds
