# ECO on the routed level: timing and electrical repair on extracted
# parasitics, then the router again on what changed and on the violations
# that the first routing passes left

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/5_2_detail_route.odb
if {![grt::have_routes]} {
    error "5_2_detail_route.odb holds no global routes"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Parasitics extracted from the routed wires in a session of their own,
# read for each corner as in the final report. Nets that the repair changes
# are estimated from their placement: estimates from their new global routes
# stopped with RSZ-0074 (a route that reached 3 of a net's 4 pins).
# The parasitics go in ahead of the SDC, because at_mean_arrival picks the
# reference register of the port delays from the clock arrivals at the time
# the SDC is read. Read the other way round on r09's routed database, it
# picked u_fetch/line_bottom[318], whose clock arrives 11.3 ps after that of
# the register that sign-off picks at SS, and the ECO read the hold of
# scan_in[2] to u_fetch/line_top[67]/SI as -19.2 ps where sign-off reads
# -30.6 ps.
set spef $build_dir/5_2_detail_route.spef
foreach scene {ss tt ff} {
    read_spef -corner $scene $spef
}
est::set_parasitics_src placement

set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]

proc electrical_summary {stage} {
    # The fanout count is left out: with no fanout limit set, it crashes.
    return [format "%s: %d slew and %d capacitance violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
puts [timing_summary "routed, extracted"]
puts [electrical_summary "routed, extracted"]

# Each placed cell's master, place and connections, to find afterwards the
# cells and nets that the repair changed
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair, with the changed nets routed globally as it goes
global_route -start_incremental

# Port registers far from the mean clock arrival
# Sign-off holds the clock arrival of every register on a port path within
# 50 ps of the mean at each corner (100 ps on axil_clk). A port register
# on an ungated branch that hangs more than port_offset_limit from the
# mean at SS moves to the nearest ungated leaf net of the same tree whose
# sinks arrive within 10 ps of the mean. Clock gates and gated registers
# are only reported. In r08's tree the eight output-slot flags
# u_out/occupied hung 60 ps late.
set port_offset_limit 40.0

proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
                && $scene eq "ss" && $name eq $clock} {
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

# The clock port behind a clock net and whether a clock gate lies between
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    return {}
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sign-off counts the first flop of each scan chain as a port register too,
# since scan_in reaches its SI pin in every mode, and the scan stitch puts
# both ends of every chain on ungated flops, which this stage can move.
# scan_en, scan_mode and the resets, which reach every register, are left
# out.
sta::worst_slack_cmd max
set data_ports {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|scan_mode|rst_n|s_axil_aresetn)$} [get_full_name $port]]} {
        lappend data_ports $port
    }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_ports -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set port_registers [[$iterm getInst] getName] [$iterm getInst]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set port_registers [[$iterm getInst] getName] [$iterm getInst]
    }
}

set moved 0
foreach clock {clk axil_clk} {
    set sum 0.0
    set count 0
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $time
    }
    set mean [expr {$sum / $count}]

    # Leaf nets driven by a tree buffer whose sinks sit near the mean
    set targets {}
    dict for {name times} $leaves {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set source [clock_source $net]
        if {![llength $source] || [lindex $source 1]} continue
        set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {abs($average - $mean) <= 10.0 && [llength $times] < 30} {
            lappend targets [list $net [iterm_location $driver] [lindex $source 0]]
        }
    }

    set offsets {}
    dict for {name inst} $port_registers {
        if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$clock_iterm getName /]]
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        lappend offsets [expr {$time - $mean}]
        if {abs($time - $mean) <= $port_offset_limit} continue
        set net [$clock_iterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        set source [clock_source $net]
        if {$driver eq "" || ![string match BUF* [$driver getName]] || ![llength $source] || [lindex $source 1]} {
            puts [format "eco: port register %s is %+.1f ps from the %s mean on a gated or unbuffered net, left" \
                $name [expr {$time - $mean}] $clock]
            continue
        }
        lassign [iterm_location $clock_iterm] x y
        set best ""
        set best_distance 1e18
        foreach target $targets {
            lassign $target candidate location port
            if {$port ne [lindex $source 0]} continue
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "eco: no leaf net near the $clock mean for $name"
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $best
        incr moved
        puts [format "eco: port register %s moved from %s (%+.1f ps) to %s, %.1f um away" $name [$net getName] \
            [expr {$time - $mean}] [$best getName] [expr {$best_distance / 1000.0}]]
    }
    if {[llength $offsets]} {
        puts [format "eco: %d %s port registers from %+.1f to %+.1f ps of the mean %.1f ps at ss" [llength $offsets] $clock \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    }
}
puts "eco: $moved port registers moved to other leaf nets"

# Clock pins near the typical-corner slew limit
# Sign-off holds every clock pin to 60 ps at TT, and repair_design leaves
# clock nets alone. A tree buffer or clock gate that drives a pin above
# 57 ps at TT is sized up one step, for up to three rounds. In r07 five
# drivers took the worst pin from 61.1 to 58.7 ps.
set clock_slew_limit 57.0
set drive_ladder {
    BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
    ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
}

proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes tt $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
        error "eco: no typical slew in '$text'"
    }
    return [expr {max($rise, $fall)}]
}

set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    set worst 0.0
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        set slew [typical_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $clock_slew_limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    puts [format "eco: clock pins up to %.1f ps at tt, %d drivers over %.0f ps" $worst [dict size $drivers] $clock_slew_limit]
    if {![dict size $drivers] || $round == 3} break
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            puts "eco: $name ($master) cannot be sized up"
            continue
        }
        set step [lsearch -exact $drive_ladder $size]
        set next [lindex $drive_ladder [expr {$step + 1}]]
        if {$step < 0 || $next eq "" || [string index $next 0] ne [string index $size 0]} {
            puts "eco: $name ($master) is at its largest size"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${next}_$flavour]
        incr upsized
    }
}
puts "eco: $upsized clock drivers sized up"

# On extracted wires the flow's counts agree with sign-off's, so the ECO
# repairs slew to 5% inside the limit (capacitance below). In r07 the 20%
# margins of settings.tcl turned 2 slew and 4 capacitance misses into 309
# buffers.
# Hold is repaired to eco_hold_margin of settings.tcl, which gives its reason.
# Capacitance is repaired to 15% inside the limit, because the second
# routing of the whole level can lengthen a net: in r15 the fetch select
# net u_fetch/_10865_ went from 18.90 to 21.54 fF of wire between the two
# routings' extractions (+14%), and its driver ended 3% over its 23.04 fF
# limit at sign-off.
set eco_electrical_margins {-slew_margin 5 -cap_margin 15}
repair_design {*}$eco_electrical_margins
repair_timing -setup -skip_last_gasp -max_passes 5
repair_hold $eco_hold_margin

# Hold ends that repair_timing leaves
# In run r06 it left the scan input to a fetch line's first scan flop at
# -7.5 ps, and sign-off read -5.7 ps at FF. A buffer in front of the load pin
# mends such ends; each round measures again. Ends fed from an input port
# need port_hold_margin besides: sign-off picks the reference register of
# the port delays at each corner alone, and the register picked here over
# all three corners can arrive later (11.3 ps at SS on r09's routes), which
# makes the port's data look later and its hold better than sign-off's.
# Nets that the repair has changed are estimated from placement, and on a
# port's long wire the estimate reads late: in r11 the hold of scan_in[2] to
# u_fetch/line_top[67]/SI read at least 15 ps here after repair_timing had
# put two buffers on it, and 0.2 ps on the extracted reroute, which reads
# the same in a session like this one. Port ends are therefore repaired to
# 30 ps; their setup slack is checked below, and scan_in[2]'s is 477 ps.
# Each search's path ends are read at once, since they do not outlive the
# next search or netlist change (a path end read after a second search
# crashed the session).
set port_hold_margin 30.0
proc hold_end_pins {args} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 {*}$args] {
        lappend pins [get_property $end endpoint]
    }
    return $pins
}
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set end_pins [hold_end_pins -slack_max 0.0]
    lappend end_pins {*}[hold_end_pins -from [all_inputs] -slack_max $port_hold_margin]
    if {![llength $end_pins]} break
    # Pins and cells are kept, not path ends, since a path end does not
    # outlive the next netlist change. Ports have no cell and are left out.
    set loads [dict create]
    foreach pin $end_pins {
        set iterm [sta::sta_to_db_pin $pin]
        # A buffer adds about 15 ps at SS, so an end without that much
        # setup slack to spare is left to the report.
        if {$iterm ne "NULL" && [get_property $pin slack_max] > 30.0} {
            dict set loads [get_full_name $pin] [list $pin [$iterm getInst]]
        }
    }
    if {![dict size $loads]} break
    dict for {name load} $loads {
        lassign $load pin cell
        # insert_buffer numbers the names it is given and returns the cell.
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
                                             -buffer_name eco_hold_buffer -net_name eco_hold]]
        # The buffer goes where its load is, and detailed placement
        # legalizes it below.
        $buffer setLocation {*}[$cell getLocation]
        $buffer setPlacementStatus PLACED
        incr hold_buffers
    }
}
puts "eco: $hold_buffers hold buffers in front of load pins"

# Only new and changed cells are legalized; the rest are held in place.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Cells that the repair added or changed, and the nets on their pins
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    dict unset before $name
}
puts "eco: $changed cells added or changed, [dict size $before] removed"

# Wires taken off
# Every signal wire is taken off, and the router connects the level again
# from its global routes, which global_route -end_incremental has renewed
# for the changed nets. Kept wires stopped the router twice (DRT-1231): a
# kept wire that ends on the part of a pin beyond a worker's edge leaves
# that worker with the pin but not its access point. In r08 the first pass
# stopped at u_stepper/operand_base[56]/SE, 5 nm over gcell 462's edge, and
# with the nets on pins across the first pass's worker edges taken off, r09
# stopped at the start of the third pass at the D pin of
# u_regs/view_bank[2].entry_bank[7].byte_bank[0].delta_byte[6], 22 nm over
# gcell 408's edge, which is an edge of that pass's workers and not of the
# first's. The router moves its workers' edges over the gcell grid from pass
# to pass, so any gcell edge can split a pin. On r09's routed database
# 121,829 of the 155,827 routed nets have a pin across a gcell edge, and the
# partial form's first pass left more violations (49,056) than the level's
# first routing (34,128), so keeping the other wires saves no time. The
# stage therefore routes the whole level again. The touched nets are still
# counted above for the log.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: wires of $unwired nets taken off, [dict size $touched] of them on changed cells"

global_connect
check_supplies
check_constraints

detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1

set violations 0
if {[file exists $build_dir/reports/eco_route_drc.rpt]} {
    set file [open $build_dir/reports/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco detailed route: $violations violations left"
check_antennas
check_supplies
write_db $build_dir/5_3_eco.odb
