# Clock trees for clk and axil_clk

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/3_3_scan.odb
# The tree needs only the clocks, so it reads the common constraints
# without the flow's exceptions, and does not run again when those change.
read_constraints [file join [file dirname $::env(DPE_SDC)] rhinestone_dpe.sdc]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_tree.tcl]
# SRAM clock pins
# The tree builder would put the ten SRAM clock pins on a tree of their own,
# clocked well apart from the registers that feed them. They are taken off
# now and given their own buffers on the register tree further down.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "[expr {[llength $sram_pins] / 2}] SRAM clock pins taken off the tree"

# Tree
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and M5 at about 20. One buffer size throughout keeps the levels alike.
# The tree is built without non-default rules, because repair_timing can
# stop with ODB-0445 on nets that carry them. The trunks get theirs after
# repair.
set_wire_rc -clock -layers {M4 M5}
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
    -apply_ndr none -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin in one scene, midway between early and late as the
# port budgets count it (ps). Arrivals are valid only after update_arrivals.
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

proc arrival {iterm scene} {
    set pin [sta::find_pin [$iterm getName /]]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrives at [$iterm getName /] in $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_mean {port scene} {
    update_arrivals
    lassign [clock_tree $port] nets branches
    set times {}
    foreach branch $branches {
        foreach register [lindex $branch 1] {
            lappend times [arrival $register $scene]
        }
    }
    return [mean $times]
}

# Hang points: every net of the ungated tree with the arrival at its loads
# and where they are.
proc hang_points {nets} {
    update_arrivals
    set points {}
    foreach net $nets {
        set loads {}
        set times {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads [location_of $iterm]
            lappend times [arrival $iterm ss]
        }
        if {[llength $loads]} {
            lappend points [list $net [mean $times] $loads]
        }
    }
    return $points
}

proc downstream_nets {inst} {
    set found {}
    set output [output_of $inst]
    if {$output eq "NULL"} {
        return $found
    }
    set pending [list [$output getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]] && [set next [output_of [$iterm getInst]]] ne "NULL"} {
                lappend pending [$next getNet]
            }
        }
    }
    return $found
}

# Moves a branch root to the hang point whose arrival brings the branch's
# registers nearest the target, within reach of the root. Its own net, the
# nets that it drives and points already taken in this round are left out,
# because each branch hung on a net makes that net later.
proc hang {root now target delay points reach taken_name} {
    upvar $taken_name taken
    set here [location_of $root]
    set own [$root getNet]
    set below [downstream_nets [$root getInst]]
    set best {}
    set best_error [expr {abs($now + $delay - $target)}]
    foreach point $points {
        lassign $point net time loads
        if {$net eq $own || [dict exists $below $net] || [dict exists $taken $net]} continue
        set near 0
        foreach load $loads {
            if {[distance $load $here] <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} continue
        set error [expr {abs($time + $delay - $target)}]
        if {$error < $best_error - 5.0} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        return 0
    }
    dict set taken $best 1
    $root disconnect
    $root connect $best
    return 1
}

# Branch balancing
# The tree builder hangs clock gates at points that it estimates, and the
# branches of clk came out up to 100 ps apart at ss. Scan chains run between
# neighbours of different branches, so that spread took some 20,000 hold
# buffers. Every branch is therefore brought up to the latest one with delay
# buffers in front of its root. The first buffer measures the step, and each
# branch gets the whole number of steps nearest its gap. All arrivals are
# measured before the first change, because each change makes the timer
# start again.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 0.0
set delay_buffers 0
proc delay_buffer_at {root} {
    global delay_buffer delay_buffers
    insert_buffer -load_pins [$root getName /] -buffer_cell $delay_buffer -location [location_of $root] \
        -buffer_name clock_delay_buffer$delay_buffers -net_name clock_delay$delay_buffers
    incr delay_buffers
}

proc branch_means {port} {
    update_arrivals
    lassign [clock_tree $port] nets branches
    set found {}
    foreach branch $branches {
        lassign $branch root registers
        set times {}
        foreach register $registers {
            lappend times [arrival $register ss]
        }
        lappend found [list $root [arrival $root ss] [mean $times]]
    }
    return $found
}

proc balance {port target} {
    global delay_step
    set early {}
    foreach branch [branch_means $port] {
        lassign $branch root now time
        if {$time < $target} {
            lappend early [list $root $now [expr {$target - $time}]]
        }
    }
    set buffers 0
    set branches 0
    foreach branch $early {
        lassign $branch root now gap
        if {$delay_step == 0.0} {
            delay_buffer_at $root
            incr buffers
            estimate_parasitics -placement
            update_arrivals
            set delay_step [expr {[arrival $root ss] - $now}]
            set gap [expr {$gap - $delay_step}]
        }
        set count [expr {int(round($gap / $delay_step))}]
        for {set index 0} {$index < $count} {incr index} {
            delay_buffer_at $root
            incr buffers
        }
        if {$count} {
            incr branches
        }
    }
    estimate_parasitics -placement
    return [list $branches $buffers]
}

proc latest_branch {port} {
    set latest 0.0
    foreach branch [branch_means $port] {
        set latest [expr {max($latest, [lindex $branch 2])}]
    }
    return $latest
}

proc spread_of {port scene} {
    update_arrivals
    lassign [clock_tree $port] nets branches
    set times {}
    foreach branch $branches {
        foreach register [lindex $branch 1] {
            lappend times [arrival $register $scene]
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

set core_port [dict get $clock_ports clk]
set axil_port [dict get $clock_ports axil_clk]
foreach port [list $core_port $axil_port] {
    puts [format "%s registers after the tree builder: %.0f to %.0f ps, mean %.0f at ss" $port \
        {*}[lmap index {0 2 1} {lindex [spread_of $port ss] $index}]]
}

set target [latest_branch $core_port]
puts [format "clk: %d branches took %d delay buffers to reach %.0f ps at ss" {*}[balance $core_port $target] $target]

# Two trees
# Paths between clk and axil_clk are timed at one core period. The AXI4-Lite
# tree is the smaller and comes out faster, so buffers go in at its root. The
# first one mostly takes over the port's long wire from the driver outside
# and adds little, so the third one measures the step that sets how many
# follow. The AXI4-Lite registers are brought to axil_offset after the clk
# registers at SS (about 17 ps at FF), not level with them. On r14's tree,
# with both level, about 1,600 ends from axil_clk to clk lay below the hold
# margin of 5 ps, mostly the stepper's copies of the register file, whose
# data path is about 40 ps at FF. Their worst setup slack was 265 ps at SS
# on the placement estimate. The other way, the worst hold slack was 31 ps
# at FF, and only one end lay below 60 ps. The offset moves both by its size.
set axil_offset 30.0
set core_mean [register_mean $core_port ss]
set axil_mean [register_mean $axil_port ss]
set root_net [[$block findBTerm $axil_port] getNet]
set pin [[lindex [[$block findBTerm $axil_port] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[$pin yMin] / double($dbu) - 2.0}]]
proc root_buffer {index} {
    global root_net tree_buffer pin_location
    insert_buffer -net [$root_net getName] -buffer_cell $tree_buffer -location $pin_location \
        -buffer_name axil_clock_delay_buffer$index -net_name axil_clock_delay$index
}
set root_buffers 0
set axil_target [expr {$core_mean + $axil_offset}]
if {$axil_target - $axil_mean > 10.0} {
    root_buffer 0
    root_buffer 1
    estimate_parasitics -placement
    set before [register_mean $axil_port ss]
    root_buffer 2
    estimate_parasitics -placement
    set after [register_mean $axil_port ss]
    set step [expr {$after - $before}]
    set root_buffers [expr {3 + max(0, int(round(($axil_target - $after) / $step)))}]
    for {set index 3} {$index < $root_buffers} {incr index} {
        root_buffer $index
    }
    estimate_parasitics -placement
}
puts [format "%d buffers at the axil_clk root, means %.0f and %.0f ps at ss (target %.0f)" $root_buffers $core_mean [register_mean $axil_port ss] $axil_target]

set target [register_mean $core_port ss]
puts [format "axil_clk: %d branches took %d delay buffers to reach %.0f ps at ss" {*}[balance $axil_port $target] $target]

# SRAM clocks
# Each SRAM gets a buffer in front of its clock pins, hung where the clock
# arrives ahead of the registers by the early offset below. The SRAMs need
# 50 ps of hold on every input at every corner, which at an even arrival
# took about five hold buffers a pin. Arriving early takes that from the
# setup of the register-to-SRAM paths, which are short by design.
set sram_early 90.0
set sram_buffer BUFx12_ASAP7_75t_L
lassign [clock_tree $core_port] nets branches
set points [hang_points $nets]
set target [register_mean $core_port ss]
set sram_buffers {}
foreach {iterm net} $sram_pins {
    set inst [$iterm getInst]
    set name "[string map {/ _} [$inst getName]]_clock"
    set clock_net [$block findNet $name]
    if {$clock_net eq "NULL"} {
        set clock_net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] ${name}_buffer]
        [$buffer findITerm Y] connect $clock_net
        lassign [location_of $iterm] x y
        set offset [expr {[$inst getOrient] eq "MY" ? 12.0 : -12.0}]
        set here [list [expr {$x + $offset}] $y]
        $buffer setLocation [expr {round([lindex $here 0] * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED

        # Start on the net with the nearest load, so that the buffer's own
        # delay can be measured before it is hung.
        set nearest {}
        set nearest_distance 1e9
        foreach point $points {
            foreach load [lindex $point 2] {
                if {[distance $load $here] < $nearest_distance} {
                    set nearest [lindex $point 0]
                    set nearest_distance [distance $load $here]
                }
            }
        }
        [$buffer findITerm A] connect $nearest
        lappend sram_buffers $buffer
    }
    $iterm connect $clock_net
}
global_connect
detailed_placement
estimate_parasitics -placement
update_arrivals
set moves {}
foreach buffer $sram_buffers {
    set root [$buffer findITerm A]
    set pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set now [arrival $root ss]
    lappend moves [list $root $now [expr {[arrival [lindex $pins 0] ss] - $now}]]
}
set points [hang_points $nets]
set taken {}
foreach move $moves {
    lassign $move root now delay
    hang $root $now [expr {$target - $sram_early}] $delay $points 100.0 taken
}
estimate_parasitics -placement

# Far sinks
# A register or clock gate more than far_reach from the driver of its clock
# net gets a leaf buffer beside it, one for each 40 um bin of such pins on a
# net. The tree builder's clusters left the feature pipe's first stage, in
# the south-west corner, on a trunk net driven from 131 um away, and its
# clock slew came to 92 ps at tt against 60.
set far_reach 50.0
set far_bin 40.0
set leaf_buffer BUFx4_ASAP7_75t_L
set clock_nets {}
set pending {}
foreach port [list $core_port $axil_port] {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]])} {
            set output [output_of $inst]
            if {$output ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set far_groups {}
foreach net $clock_nets {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    set origin [location_of $driver]
    set bins [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
        set here [location_of $iterm]
        if {[distance $here $origin] <= $far_reach} continue
        dict lappend bins [list [expr {int([lindex $here 0] / $far_bin)}] [expr {int([lindex $here 1] / $far_bin)}]] $iterm
    }
    dict for {bin pins} $bins {
        lappend far_groups $pins
    }
}
set leaf_buffers 0
foreach pins $far_groups {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [location_of $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $pins]
    insert_buffer -load_pins [lmap iterm $pins {$iterm getName /}] -buffer_cell $leaf_buffer \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clock_leaf_buffer$leaf_buffers -net_name clock_leaf$leaf_buffers
    incr leaf_buffers
}
puts "$leaf_buffers leaf buffers for [llength [concat {*}$far_groups]] clock pins beyond $far_reach um"
detailed_placement
estimate_parasitics -placement

# Clock report before repair
set report [open $build_dir/reports/clock_tree.txt w]
puts $report [format "%-12s %-5s %8s %8s %8s %8s" clock scene min mean max spread]
foreach port [list $core_port $axil_port] {
    foreach scene {ss ff} {
        lassign [spread_of $port $scene] low middle high
        puts $report [format "%-12s %-5s %8.1f %8.1f %8.1f %8.1f" $port $scene $low $middle $high [expr {$high - $low}]]
    }
}
puts $report ""
puts $report [format "%-32s %-5s %8s %8s" "SRAM clock pin" scene arrival "ahead of registers"]
set means [dict create ss [register_mean $core_port ss] ff [register_mean $core_port ff]]
foreach {iterm net} $sram_pins {
    foreach scene {ss ff} {
        set time [arrival $iterm $scene]
        puts $report [format "%-32s %-5s %8.1f %8.1f" [$iterm getName /] $scene $time [expr {[dict get $means $scene] - $time}]]
    }
}
close $report
puts [exec cat $build_dir/reports/clock_tree.txt]

write_db $build_dir/4_1_tree.odb
