# Slow-corner setup slack from each window bank to each lane
#   DPE_DB=build/flow/3_2_detail.odb DPE_REPORT=runs/cache_lane_slack.txt openroad -no_init -exit -threads 4 scripts/cache_lane_slack.tcl

set database build/flow/3_2_detail.odb
if {[info exists ::env(DPE_DB)]} {
    set database $::env(DPE_DB)
}
set report_file build/checks/cache_lane_slack.txt
if {[info exists ::env(DPE_REPORT)]} {
    set report_file $::env(DPE_REPORT)
}
set banks {0 1 2 3}
set lanes {0 1 2 3 4 5 6 7}
set stage_limit 4

proc give_up {message} {
    puts "cache_lane_slack: FAIL, $message"
    exit 1
}

if {![file exists $database]} {
    give_up "$database does not exist"
}

# Design at the slow corner, func mode
# A routed database comes with its SPEF (DPE_SPEF) and a built clock tree.
# Otherwise parasitics are estimated from placement with ideal clocks.
set spef ""
if {[info exists ::env(DPE_SPEF)]} {
    set spef $::env(DPE_SPEF)
    if {![file exists $spef]} {
        give_up "$spef does not exist"
    }
    set ::clock_tree_built 1
}
if {![info exists ::env(DPE_BUILD)]} {
    set ::env(DPE_BUILD) build/checks/cache_lane
}
if {[catch {
    source flow/checks.tcl
    read_db $database
    read_constraints constraints/func.sdc
    source $platform_dir/setRC.tcl
} message]} {
    give_up $message
}

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    give_up "$unplaced instances of $database are not placed"
}
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
} else {
    set_propagated_clock [all_clocks]
    if {[catch {read_spef $spef} message]} {
        give_up $message
    }
    set parasitics "parasitics from $spef, propagated clocks"
}

# One register stage forward from a set of instances, as endpoint pins and
# their slack in ps. Only pins and numbers are kept, because a PathEnd does
# not outlive the next timing command.
proc stage_from {instances} {
    set result {}
    foreach path_end [find_timing_paths -from $instances -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        # A scan input is the next flop of a chain, not the data path.
        if {[string match */SI [get_full_name $pin]]} continue
        lappend result $pin [get_property $path_end slack]
    }
    return $result
}

# Register group of a pin, for the stage table: bit and lane numbers dropped
proc group_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Z_]+_$} $name {} name
    regsub -all {\[[0-9]+\]$} $name {} name
    regsub -all {lane_gen\[[0-9]+\]} $name {lane_gen[*]} name
    return $name
}

# Follow each bank's read data stage by stage until it reaches lane
# registers. The worst slack of a bank and lane is the worst of the bank's
# earlier stages and of its paths into that lane. A lane that the first such
# stage does not reach has no path.
set stage_rows {}
set worst [dict create]
set worst_route {}
set worst_slack {}
foreach bank $banks {
    set macro [get_cells -quiet u_cache/u_bank$bank/u_macro]
    if {[llength $macro] != 1 || [get_property [get_lib_cells -of_objects $macro] name] ne "fakeram7_256x256"} {
        give_up "u_cache/u_bank$bank/u_macro is not one fakeram7_256x256"
    }
    set from $macro
    set from_name u_cache/u_bank$bank/u_macro
    set before {}
    set reached 0
    for {set stage 1} {$stage <= $stage_limit && !$reached} {incr stage} {
        set ends [stage_from $from]
        if {![llength $ends]} {
            give_up "no path leaves $from_name"
        }
        set lane_slack [dict create]
        set lane_pins [dict create]
        set registers {}
        set stage_worst {}
        set groups {}
        foreach {pin slack} $ends {
            if {$stage_worst eq "" || $slack < $stage_worst} {
                set stage_worst $slack
            }
            dict set groups [group_name $pin] 1
            if {[regexp {^u_fetch/lane_gen\[([0-9]+)\]\.} [get_full_name $pin] -> lane]} {
                set reached 1
                dict lappend lane_pins $lane $pin
                if {![dict exists $lane_slack $lane] || $slack < [dict get $lane_slack $lane]} {
                    dict set lane_slack $lane $slack
                }
            }
            lappend registers $pin
        }
        lappend stage_rows [list $bank $stage $from_name [join [dict keys $groups] " "] [expr {[llength $ends] / 2}] $stage_worst]
        if {$reached} {
            foreach lane $lanes {
                if {![dict exists $lane_slack $lane]} {
                    continue
                }
                set slack [dict get $lane_slack $lane]
                foreach earlier $before {
                    set slack [expr {min($slack, $earlier)}]
                }
                dict set worst $bank $lane $slack
                if {$worst_slack eq "" || $slack < $worst_slack} {
                    set worst_slack $slack
                    set worst_route [list $from [dict get $lane_pins $lane] $bank $lane]
                }
            }
        } else {
            lappend before $stage_worst
            set from [get_cells -of_objects $registers]
            set from_name [join [dict keys $groups] " "]
        }
    }
}

# Every bank must reach every lane.
set missing {}
foreach bank $banks {
    foreach lane $lanes {
        if {![dict exists $worst $bank $lane]} {
            lappend missing "bank $bank to lane $lane"
        }
    }
}

# Report
set lines {}
lappend lines "Setup slack from window bank to lane at the slow corner (SS), func mode with OCV derates"
lappend lines "Database $database, $parasitics"
lappend lines "Worst slack in ps over every register stage from u_cache/u_bankB/u_macro to the registers of u_fetch/lane_gen\[K\]"
lappend lines ""
set header [format "%-8s" bank]
foreach lane $lanes {
    append header [format " %8s" "lane $lane"]
}
lappend lines $header
set negative 0
foreach bank $banks {
    set row [format "%-8s" u_bank$bank]
    foreach lane $lanes {
        if {[dict exists $worst $bank $lane]} {
            set slack [dict get $worst $bank $lane]
            append row [format " %8.1f" $slack]
            if {$slack < 0} {
                incr negative
            }
        } else {
            append row [format " %8s" "no path"]
        }
    }
    lappend lines $row
}
set table_end [llength $lines]
lappend lines ""
lappend lines "Stages"
lappend lines [format "%-4s %-5s %9s %10s  %s" bank stage endpoints "worst ps" "from -> to"]
foreach row $stage_rows {
    lassign $row bank stage from_name to_name count stage_worst
    lappend lines [format "%-4s %-5s %9d %10.1f  %s -> %s" $bank $stage $count $stage_worst $from_name $to_name]
}

if {[llength $worst_route]} {
    lassign $worst_route from to bank lane
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1
    set path [sta::redirect_string_end]
    lappend lines ""
    lappend lines "Worst path into a lane, bank $bank to lane $lane"
    lappend lines $path
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

foreach line [lrange $lines 0 [expr {$table_end - 1}]] {
    puts "cache_lane_slack: $line"
}
puts "cache_lane_slack: report in $report_file"
if {[llength $missing]} {
    give_up "no path for [join $missing {, }]"
}
puts [format "cache_lane_slack: PASS, %d bank and lane pairs, worst %.1f ps, %d negative" \
    [expr {[llength $banks] * [llength $lanes]}] $worst_slack $negative]
