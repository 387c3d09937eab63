# Floorplan: outline from the synthesized area

source [file join [file dirname [info script]] checks.tcl]

read_verilog $build_dir/1_synth.v
link_design rhinestone_dpe
read_constraints $::env(DPE_SDC)
check_constraints

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# Utilization counts cells, taps and macros over the core. The taps are not
# placed yet, so we count them as tapcell will place them: one endcap at each
# end of a row and one tap every two tap distances, rows alternating.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master_area [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) * [$site getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    # die height from (aspect * height - 2 margin) * (height - 2 margin) = core area
    set a $aspect_ratio
    set b [expr {-2 * $core_margin * ($aspect_ratio + 1)}]
    set c [expr {4 * $core_margin * $core_margin - $core_area}]
    set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set width [expr {$aspect_ratio * $height}]
    set rows [expr {($height - 2 * $core_margin) / $row_height}]
    set taps [expr {$rows * (2 + ($width - 2 * $core_margin) / (2.0 * $tap_distance))}]
    set tap_area [expr {$taps * $tap_master_area}]
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
}
set width [expr {round($width / $outline_grid) * $outline_grid}]
set height [expr {round($height / $outline_grid) * $outline_grid}]
if {[llength $frozen_die]} {
    lassign $frozen_die width height
}
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "expected tap area       %10.1f um2" $tap_area]
puts $report [format "die                     %.2f x %.2f um" $width $height]
puts $report [format "core                    %.2f x %.2f um" [expr {$width - 2 * $core_margin}] [expr {$height - 2 * $core_margin}]]
puts $report [format "expected utilization    %10.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width - 2 * $core_margin) / ($height - 2 * $core_margin)}]]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_1_floorplan.odb
