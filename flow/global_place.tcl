# Global placement and electrical repair

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_5_scan.odb
read_constraints $::env(DPE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
check_constraints

# Every port that switches gets its own buffer at the pin.
buffer_ports

# Feature bus stages
# Stage one is held under bank 1 in the south-west corner, beside the
# feat_in pins, and stage two under bank 3 beside the feat_out pins. Left
# free, the placer put both stages in the east, and the 550 ps input budget
# then missed the stage one clock gate's enable by 48 ps across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank1 [[find_macro fakeram7_256x256 u_cache/u_bank1/u_macro] getBBox]
set bank3 [[find_macro fakeram7_256x256 u_cache/u_bank3/u_macro] getBBox]
set state0 [[find_macro fakeram7_64x256 u_sweep/u_state0/u_macro] getBBox]
set state3 [[find_macro fakeram7_64x256 u_sweep/u_state3/u_macro] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
foreach stage {1 2} left [list [$core xMin] [expr {[$state3 xMax] + $halo}]] \
        right [list [expr {[$state0 xMin] - $halo}] [$core xMax]] \
        top [list [expr {[$bank1 yMin] - $halo}] [expr {[$bank3 yMin] - $halo}]] {
    set region [odb::dbRegion_create $block feature_stage$stage]
    odb::dbBox_create $region $left [$core yMin] $right $top
    set group [odb::dbGroup_create $region feature_stage$stage]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_feature/stage${stage}_* $name] || [string match u_feature/u_stage${stage}_gate/* $name]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 266} {
        error "feature stage $stage has $members registers and gate, expected 266"
    }
}

global_placement -density $place_density {*}$place_options

# The regions steer global placement only. Left in place they act as fences
# for the legalizer, which then cannot move the repair buffers that land in
# them (DPL-0036 on 489 cells).
foreach stage {1 2} {
    odb::dbGroup_destroy [$block findGroup feature_stage$stage]
    odb::dbRegion_destroy [$block findRegion feature_stage$stage]
}

estimate_parasitics -placement
repair_design {*}$electrical_margins
global_connect

check_macros
check_supplies
check_constraints
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_1_global.odb
