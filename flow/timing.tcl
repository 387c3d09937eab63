# Slow and fast corners for the stages after placement

source [file join [file dirname [info script]] checks.tcl]

# open.tcl has read the slow libraries into the one default scene. The
# typical and fast ones are read beside them, and each corner becomes a
# scene of its own, because this OpenSTA refuses define_corners once a
# library is read. Setup binds at ss, and hold is repaired at all three
# corners that sign-off checks.
proc corner_libraries {corner} {
    global platform_dir vt_flavours sram_masters
    set files {}
    foreach flavour $vt_flavours {
        foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                            OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                            SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    # The SRAMs have a typical view only, which serves both corners.
    foreach macro $sram_masters {
        lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

foreach corner {TT FF} {
    foreach file [corner_libraries $corner] {
        if {![string match *fake* $file]} {
            read_liberty $file
        }
    }
}
define_scene ss -mode default -liberty [corner_libraries SS]
define_scene tt -mode default -liberty [corner_libraries TT]
define_scene ff -mode default -liberty [corner_libraries FF]

# Worst and total slack over the scenes
proc timing_summary {stage} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    return [format "%s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Hold repair
# The kit's hold buffers HB1xp67 to HB4xp67 match the platform's *xp*
# pattern, which bars the weak cells, so repair used BUFx2 (0.073 um2, about
# 12 ps at FF). Inside the block, hold repair may use them, and picks
# HB4xp67 (0.102 um2, about 30 ps at FF). Ends fed from data input ports keep
# BUFx2: their nets are long, and in run r15, where HB4xp67 served them too,
# each HB4xp67 on a feature-bus input took 82 to 106 ps at SS into its 1.1
# to 2.6 fF, and those ports ended 12.7 ps short of setup after the ECO.
# The port ends are therefore held out of the first repair by a hold false
# path, which the second repair, without the hold buffers, takes back.
# On r15's tree the first repair mended 2,771 ends with 2,804 HB4xp67, and
# the second 589 port ends with 3,458 BUFx2; with BUFx2 alone the tree of
# r14 took 10,099 cells for its 3,861 ends.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    global hold_cells dont_use_cells
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|rst_n|s_axil_aresetn)} [get_full_name $port]]} {
            lappend ports $port
        }
    }
    set_false_path -hold -from $ports
    unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
    repair_timing -hold -hold_margin $margin
    set_dont_use $dont_use_cells
    unset_path_exceptions -hold -from $ports
    repair_timing -hold -hold_margin $margin
}
