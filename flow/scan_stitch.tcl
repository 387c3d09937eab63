# Scan chains, stitched by location on the placed design

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/3_2_detail.odb
read_constraints $::env(DPE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan flops by clock domain
# Every SDFH is a scan flop here. The reset synchronizers' first stages
# have an asynchronous reset and no scan twin, so no chain can end on one.
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domain_flops [clock_port [$inst findITerm CLK]] $inst
}

# The clock gate behind a clock pin, or none for an ungated flop. Each
# net's answer is kept, since the ungated clock net has thousands of pins.
set ::gate_of_net [dict create]
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $::gate_of_net $name]} {
        set gate ""
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [[$driver getInst] getName]
        }
        dict set ::gate_of_net $name $gate
    }
    return [dict get $::gate_of_net $name]
}

# Chain order
# Items are walked in a snake through horizontal bands, east in even bands
# and west in odd ones. Bands two item pitches high keep neighbours close.
proc snake {items} {
    set ys [lsort -real -index 1 $items]
    set xs [lsort -real -index 0 $items]
    set bottom [lindex $ys 0 1]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 1] - $bottom}]
    set band [expr {max(1.0, 2.0 * sqrt($width * $height / [llength $items]))}]
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# A domain's flops are taken one clock gate at a time, so that neighbours
# in a chain share their clock branch and scan shift needs few hold
# buffers. The gates follow a snake through their centres, and the flops
# of each gate a snake of their own. The walk is then cut into chains of
# equal length.
proc domain_order {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_gate_of [$flop findITerm CLK]] [concat [centre_of $flop] [list $flop]]
    }
    set centres {}
    dict for {gate members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $gate]
    }
    set order {}
    foreach gate [snake $centres] {
        set members [dict get $groups $gate]
        if {[llength $members] == 1} {
            lappend order [lindex $members 0 2]
        } else {
            lappend order {*}[snake $members]
        }
    }
    return $order
}

set chain_flops [dict create]
foreach {clock chains} $scan_chains {
    set port [dict get $clock_ports $clock]
    if {![dict exists $domain_flops $port]} {
        error "no scan flops on $port"
    }
    set order [domain_order [dict get $domain_flops $port]]
    dict unset domain_flops $port
    set count [llength $chains]
    set base [expr {[llength $order] / $count}]
    set extra [expr {[llength $order] % $count}]
    set start 0
    set index 0
    foreach chain $chains {
        set length [expr {$base + ($index < $extra ? 1 : 0)}]
        incr index
        set piece [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # Run each piece from the end nearer its scan input.
        set scan_in [pin_centre [$block findBTerm "scan_in\[$chain\]"]]
        set scan_out [pin_centre [$block findBTerm "scan_out\[$chain\]"]]
        set first [centre_of [lindex $piece 0]]
        set last [centre_of [lindex $piece end]]
        if {[distance $scan_in $last] + [distance $first $scan_out] < [distance $scan_in $first] + [distance $last $scan_out]} {
            set piece [lreverse $piece]
        }
        dict set chain_flops $chain [list $clock $piece]
    }
}
if {[dict size $domain_flops]} {
    error "scan flops on clocks with no chains: [dict keys $domain_flops]"
}

# Chain ends on ungated flops
# The first flop of a chain takes scan_in and the last drives scan_out, so
# sign-off counts both as port registers and holds their clock arrivals
# within 50 ps of the clock's mean at each corner (100 ps on axil_clk). The
# tree builder balances gated branches only coarsely against the rest, and
# the ECO moves only ungated port registers to other leaf nets. Each end
# therefore takes the ungated flop of its own chain nearest its port. Where
# a chain has none to spare, it takes the nearest one of another chain of
# the same clock that keeps two besides, and gives that chain its gated end
# in exchange, so that no chain changes length.
proc is_gated {flop} {
    return [expr {[clock_gate_of [$flop findITerm CLK]] ne ""}]
}

proc ungated_count {piece} {
    set count 0
    foreach flop $piece {
        if {![is_gated $flop]} {
            incr count
        }
    }
    return $count
}

set exchanged 0
set moved_ends 0
foreach {clock chains} $scan_chains {
    foreach chain $chains {
        foreach end {first last} {
            set piece [lindex [dict get $chain_flops $chain] 1]
            set position [expr {$end eq "first" ? 0 : [llength $piece] - 1}]
            set other_end [expr {$end eq "first" ? [llength $piece] - 1 : 0}]
            if {![is_gated [lindex $piece $position]]} continue
            set port_name [expr {$end eq "first" ? "scan_in" : "scan_out"}]
            set port [pin_centre [$block findBTerm "$port_name\[$chain\]"]]

            # The nearest ungated flop of the same chain, other than its
            # other end
            set best ""
            set best_distance 1e18
            for {set index 0} {$index < [llength $piece]} {incr index} {
                set flop [lindex $piece $index]
                if {$index == $other_end || [is_gated $flop]} continue
                set length [distance $port [centre_of $flop]]
                if {$length < $best_distance} {
                    set best $index
                    set best_distance $length
                }
            }
            if {$best ne ""} {
                set flop [lindex $piece $best]
                set piece [lreplace $piece $best $best]
                set piece [expr {$end eq "first" ? [linsert $piece 0 $flop] : [linsert $piece end $flop]}]
                dict set chain_flops $chain [list $clock $piece]
                incr moved_ends
                continue
            }

            # The nearest ungated flop inside another chain of the clock
            # that has three or more, ends excluded
            set donor ""
            foreach candidate $chains {
                if {$candidate == $chain} continue
                set other [lindex [dict get $chain_flops $candidate] 1]
                if {[ungated_count $other] < 3} continue
                for {set index 1} {$index < [llength $other] - 1} {incr index} {
                    set flop [lindex $other $index]
                    if {[is_gated $flop]} continue
                    set length [distance $port [centre_of $flop]]
                    if {$length < $best_distance} {
                        set donor [list $candidate $index]
                        set best_distance $length
                    }
                }
            }
            if {$donor eq ""} {
                error "scan chain $chain: no ungated flop of $clock left for its $end flop"
            }
            lassign $donor candidate index
            set other [lindex [dict get $chain_flops $candidate] 1]
            set flop [lindex $other $index]
            set other [lreplace $other $index $index [lindex $piece $position]]
            set piece [lreplace $piece $position $position $flop]
            dict set chain_flops $candidate [list $clock $other]
            dict set chain_flops $chain [list $clock $piece]
            incr exchanged
        }
    }
}
puts "scan: $moved_ends chain ends moved to an ungated flop of their chain, $exchanged taken from another chain"
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set piece [lindex [dict get $chain_flops $chain] 1]
    if {[is_gated [lindex $piece 0]] || [is_gated [lindex $piece end]]} {
        error "scan chain $chain still begins or ends on a gated flop"
    }
}

# Stitching
# scan_swap set the tie net of the SI pins dont_touch to keep repair off it,
# so that is cleared first. SDFH has QN only, so each flop's SI takes the inverted state of the one
# before it and a chain inverts once per flop. The scan_out ports keep the
# output buffers that placement gave them, whose inputs were tied low.
set tie_nets {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
    lassign [dict get $chain_flops $chain] clock piece
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]

    set previous [$in_bterm getNet]
    foreach flop $piece {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL"} {
            dict set tie_nets [$old getName] $old
            $old setDoNotTouch 0
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    set port_driver [driver_of [$out_bterm getNet]]
    if {$port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [[$port_driver getInst] findITerm A]
    set old [$buffer_input getNet]
    if {$old eq "NULL" || ![string match TIELO* [[[[driver_of $old] getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied low, so it may be stitched already"
    }
    dict set tie_nets [$old getName] $old
    $buffer_input disconnect
    $buffer_input connect $previous
}

# Tie cells that drive nothing now
foreach net [dict values $tie_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        error "[$net getName] still has $loads loads after stitching"
    }
    set tie [[driver_of $net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# Scan input buffers
# Each scan_in gets a buffer at its pin like every other input port.
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [pin_centre $bterm] \
        -buffer_name scan_input_buffer$chain -net_name scan_input$chain
}

# Long chain ends get repeaters, then everything is legalized again.
estimate_parasitics -placement
repair_design {*}$electrical_margins

# Every chain's SI wire is a new load on the output of a scanned flop, some
# of them on critical functional paths (the core reset level to the stream
# ports lost 60 ps this way). Setup is repaired once more for them.
repair_timing -setup -skip_last_gasp -max_passes 4
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Report
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %10s  %s" chain clock flops "wire (um)" "first and last flop"]
foreach chain [lsort -integer [dict keys $chain_flops]] {
    lassign [dict get $chain_flops $chain] clock piece
    set points [list [pin_centre [$block findBTerm "scan_in\[$chain\]"]]]
    foreach flop $piece {
        lappend points [centre_of $flop]
    }
    lappend points [pin_centre [$block findBTerm "scan_out\[$chain\]"]]
    set wire 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        set wire [expr {$wire + [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]}]
    }
    puts $report [format "%-6d %-9s %7d %10.0f  %s %s" $chain $clock [llength $piece] $wire \
        [[lindex $piece 0] getName] [[lindex $piece end] getName]]
}
close $report
puts [exec cat $build_dir/reports/scan_chains.txt]

write_db $build_dir/3_3_scan.odb
