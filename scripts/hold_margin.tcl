# Hold ends of the final database below a set of margins, at one corner and
# in one mode, as sign-off reads them: one corner loaded, routed parasitics.
#   DPE_DB=build/flow/6_final.odb DPE_SPEF=build/flow/6_final.spef DPE_CORNER=FF DPE_SDC=constraints/shift.sdc \
#   DPE_REPORT=build/checks/hold_margin_FF_shift.txt FLOW_HOME=/opt/orfs/flow \
#   openroad -no_init -exit -threads 2 scripts/hold_margin.tcl
#
# A diagnostic: it counts what a hold round after routing would have to
# mend to leave a given margin. Each end is counted once, at its worst path.
# DPE_MARGINS sets the margins (default 0 2 5 10 ps); with DPE_ENDS set, every
# end below the largest margin is written there with its slack, so that two
# databases can be compared end by end.

proc give_up {message} {
    puts "hold_margin: FAIL, $message"
    exit 1
}

foreach name {DPE_DB DPE_SPEF DPE_CORNER DPE_SDC DPE_REPORT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set corner $::env(DPE_CORNER)
if {$corner ni {SS TT FF}} {
    give_up "DPE_CORNER is '$corner', expected SS, TT or FF"
}
foreach {kind file} [list database $::env(DPE_DB) SPEF $::env(DPE_SPEF) SDC $::env(DPE_SDC)] {
    if {![file isfile $file]} {
        give_up "$kind $file does not exist"
    }
}
set margins {0 2 5 10}
if {[info exists ::env(DPE_MARGINS)]} {
    set margins [lsort -real $::env(DPE_MARGINS)]
    if {![llength $margins]} {
        give_up "DPE_MARGINS is empty"
    }
}

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $platform_dir/liberty_suppressions.tcl

set libraries {}
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $sram_masters {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
# The parasitics go in ahead of the SDC, since the port delays count from
# registers chosen by their extracted clock arrival.
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(DPE_DB)
    read_spef $::env(DPE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(DPE_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}

set limit [lindex $margins end]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    lappend rows [list $slack $pin $start]
}
set rows [lsort -real -index 0 $rows]

set channel [open $::env(DPE_REPORT) w]
puts $channel "Hold ends below each margin, $corner, [file tail $::env(DPE_SDC)], [file tail $::env(DPE_DB)] with its SPEF"
foreach margin $margins {
    set count 0
    foreach row $rows {
        if {[lindex $row 0] < $margin} {
            incr count
        }
    }
    puts $channel [format "below %4.1f ps: %6d ends" $margin $count]
}
puts $channel "worst ends:"
foreach row [lrange $rows 0 9] {
    lassign $row slack pin start
    puts $channel [format "  %+7.2f ps  %s  from %s" $slack [string map {\\ {}} $pin] [string map {\\ {}} $start]]
}
close $channel
if {[info exists ::env(DPE_ENDS)]} {
    set channel [open $::env(DPE_ENDS) w]
    foreach row $rows {
        lassign $row slack pin start
        puts $channel [format "%.2f %s %s" $slack [string map {\\ {}} $pin] [string map {\\ {}} $start]]
    }
    close $channel
}
puts "hold_margin: [llength $rows] ends below $limit ps, report in $::env(DPE_REPORT)"
