# Clock slew, insertion delay and skew of both trees at one corner
#   DPE_DB=build/flow/6_final.odb DPE_SPEF=build/flow/6_final.spef DPE_CORNER=TT DPE_REPORT=build/flow/reports/clock_report_TT.txt \
#   openroad -no_init -exit -threads 2 scripts/clock_report.tcl

proc give_up {message} {
    puts "clock_report: FAIL, $message"
    exit 1
}

set database build/flow/6_final.odb
if {[info exists ::env(DPE_DB)]} {
    set database $::env(DPE_DB)
}
set spef [file rootname $database].spef
if {[info exists ::env(DPE_SPEF)]} {
    set spef $::env(DPE_SPEF)
}
set sdc constraints/func.sdc
if {[info exists ::env(DPE_SDC)]} {
    set sdc $::env(DPE_SDC)
}
set corner TT
if {[info exists ::env(DPE_CORNER)]} {
    set corner $::env(DPE_CORNER)
}
set report_file build/flow/reports/clock_report_$corner.txt
if {[info exists ::env(DPE_REPORT)]} {
    set report_file $::env(DPE_REPORT)
}

if {$corner ni {SS TT FF}} {
    give_up "DPE_CORNER is '$corner', expected SS, TT or FF"
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
foreach {kind file} [list database $database SPEF $spef SDC $sdc] {
    if {![file isfile $file]} {
        give_up "$kind $file does not exist"
    }
}

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/clock_tree.tcl
source $platform_dir/liberty_suppressions.tcl

# Libraries of one corner
# Every corner gets a session of its own. With several loaded, a clock's
# latency at one corner can take a delay from another.
set libraries {}
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
# The SRAMs have a typical view only, which serves every corner.
foreach macro $sram_masters {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file isfile $library]} {
        give_up "Liberty $library does not exist"
    }
}

# Routed design
# Port budgets in the SDC count from the registers' mean arrival, as in the
# finish stage, so clock_tree_built is set before it is read.
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} message]} {
    give_up $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no design"
}

# Sinks and nets of a tree
# Walks from the port through tree buffers and clock gates. Each input pin
# on the way is a sink of one kind, and a gate's output net is walked on.
proc sinks_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no net on the clock port $port"
    }
    set sinks {}
    set nets {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                set kind SRAM
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set kind register
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set kind "clock gate"
            } elseif {[is_tree_cell $inst]} {
                set kind "tree buffer"
            } else {
                set kind other
            }
            lappend sinks [list $kind $iterm $net]
            if {$kind in {"clock gate" "tree buffer"} && [set output [output_of $inst]] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [list $sinks [dict keys $nets]]
}

# Rising clock arrival of one clock at a pin, midway between early and late
# (ps), or empty where none arrives
proc arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Trees
sta::worst_slack_cmd max
set trees {}
foreach {clock port} $clock_ports {
    set counts {}
    set worst {}
    set registers {}
    set macros {}
    set missing {}
    lassign [sinks_of $port] sinks nets

    # A SPEF of another layout leaves the tree's nets without parasitics.
    set bare {}
    foreach net $nets {
        set driver [sta::find_pin $port]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta::find_pin [$iterm getName /]]
            }
        }
        if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
            lappend bare [$net getName]
        }
    }
    if {[llength $bare]} {
        give_up "[llength $bare] of [llength $nets] nets of the $port tree have no parasitics in $spef, first [lindex $bare 0]"
    }

    foreach sink $sinks {
        lassign $sink kind iterm net
        set name [$iterm getName /]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            give_up "the timer has no pin $name"
        }
        set slew [get_property $pin slew_max]
        dict incr counts $kind
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [string map {\\ {}} $name] [string map {\\ {}} [$net getName]]]
        }
        if {$kind in {register SRAM}} {
            set time [arrival $pin $clock]
            if {$time eq ""} {
                lappend missing $name
            } elseif {$kind eq "register"} {
                lappend registers $time
            } else {
                lappend macros [list $name $time]
            }
        }
    }
    if {![llength $registers]} {
        give_up "no arrival of $clock at any register clock pin at $corner"
    }
    if {[llength $missing]} {
        give_up "[llength $missing] clock pins of $port get no arrival of $clock at $corner, first [lindex $missing 0]"
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    dict set trees $port [list $clock $counts $worst [llength $registers] \
        [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] $macros]
}

# Report
set lines {}
lappend lines "Clock trees at $corner, func mode ($sdc), [file tail $database] with [file tail $spef]"
lappend lines "Times in ps. Arrivals are of the rising edge, midway between early and late, and a"
lappend lines "slew is the worst of rise and fall. SRAM clock pins are given against the mean"
lappend lines "arrival at their tree's registers."
lappend lines ""
lappend lines [format "%-12s %-9s %9s %8s %8s %8s %8s" tree clock registers min mean max skew]
dict for {port tree} $trees {
    lassign $tree clock counts worst count low mean high
    lappend lines [format "%-12s %-9s %9d %8.1f %8.1f %8.1f %8.1f" $port $clock $count $low $mean $high [expr {$high - $low}]]
}

set pin_width 3
set rows {}
dict for {port tree} $trees {
    lassign $tree clock counts worst
    foreach kind {register "clock gate" SRAM "tree buffer" other} {
        if {![dict exists $worst $kind]} continue
        set count [dict get $counts $kind]
        lassign [dict get $worst $kind] slew name net
        lappend rows [list $port $kind $count $slew $name $net]
        set pin_width [expr {max($pin_width, [string length $name])}]
    }
}
lappend lines ""
lappend lines [format "%-12s %-11s %6s %8s  %-*s  %s" tree sink pins "slew" $pin_width "worst pin" net]
foreach row $rows {
    lassign $row port kind count slew name net
    lappend lines [format "%-12s %-11s %6d %8.1f  %-*s  %s" $port $kind $count $slew $pin_width $name $net]
}

set pin_width 14
dict for {port tree} $trees {
    foreach macro [lindex $tree 7] {
        set pin_width [expr {max($pin_width, [string length [lindex $macro 0]])}]
    }
}
dict for {port tree} $trees {
    lassign $tree clock counts worst count low mean high macros
    if {![llength $macros]} continue
    lappend lines ""
    lappend lines [format "%-*s %-12s %8s %10s" $pin_width "SRAM clock pin" tree arrival "from mean"]
    foreach macro [lsort -index 0 $macros] {
        lassign $macro name time
        lappend lines [format "%-*s %-12s %8.1f %+10.1f" $pin_width $name $port $time [expr {$time - $mean}]]
    }
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    puts "clock_report: $line"
}
puts "clock_report: report in $report_file"
