# Floorplan and scan targets on the placed design, from the project root:
#   DPE_PLACED=build/flow/3_2_detail.odb DPE_START=build/flow/2_4_pdn.odb openroad -exit scripts/check_floorplan.tcl

# Targets
set utilization_target 47.0
set utilization_tolerance 0.5
set aspect_target 1.3
set halo_min 10.0
set channel_min 20.0
set row_min 14.0
set bank_gap 0.48
set feature_band_max 44.0
set feature_layers {M4 M6}
set top_signal_layer M7
set power_only_layers {M8 M9}
set chain_target {clk 14 axil_clk 2}
set clock_ports {clk clk axil_clk s_axil_aclk}

# Macro plan: instance, master, orientation, edges it is flush with
set macro_plan {
    u_cache/u_bank0/u_macro   fakeram7_256x256   MY {west north}
    u_cache/u_bank1/u_macro   fakeram7_256x256   MY {west}
    u_cache/u_bank2/u_macro   fakeram7_256x256   R0 {east north}
    u_cache/u_bank3/u_macro   fakeram7_256x256   R0 {east}
    u_sweep/u_state0/u_macro  fakeram7_64x256    MY {south}
    u_sweep/u_state1/u_macro  fakeram7_64x256    MY {south}
    u_sweep/u_state2/u_macro  fakeram7_64x256    R0 {south}
    u_sweep/u_state3/u_macro  fakeram7_64x256    R0 {south}
    u_cost/u_ref/u_macro      fakeram_256x64     MY {north}
    u_cost/u_diffrows/u_macro fakeregfile_128x64 R0 {north}
}

source [file join [file dirname [info script]] scan_split.tcl]

set failures 0

# DPE_START is the database before scan and repair, whose cells are the
# synthesized ones. An item that fails and is listed in signoff/pending as
# floorplan_check.ITEM is OPEN, and one listed that passes fails.
proc result {item passed detail} {
    global failures pending
    if {$passed} {
        set verdict PASS
        if {[dict exists $pending $item]} {
            set verdict FAIL
            set detail "passes but is still listed in signoff/pending: $detail"
            incr failures
        }
    } elseif {[dict exists $pending $item]} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "floorplan_check %-18s %-4s %s" $item $verdict $detail]
}

# Pending rows of this check
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^floorplan_check\.(\S+)} $line -> item]} {
            dict set pending $item 1
        }
    }
    close $file
}

foreach variable {DPE_PLACED DPE_START} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "floorplan_check: $variable does not name a database"
        exit 1
    }
}

read_db $::env(DPE_PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(DPE_START)
set start_block [[$start_db getChip] getBlock]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc rect {shape} {
    return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

proc box {object} {
    return [rect [$object getBBox]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}


set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die - - die_width die_height
lassign $core core_left core_bottom core_right core_top

# Outline
set aspect [expr {$die_width / $die_height}]
set margins [list $core_left $core_bottom [expr {$die_width - $core_right}] [expr {$die_height - $core_top}]]
set even_margin [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.001}]
result outline [expr {abs($aspect / $aspect_target - 1) <= 0.01 && $even_margin}] \
    [format "die %.2f x %.2f um, aspect %.3f, core margins %s um" $die_width $die_height $aspect \
        [join [lmap margin $margins {format %.2f $margin}] /]]

# Starting utilization, counted as cells, taps and macros over the core
proc used_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set start_utilization [expr {100.0 * [used_area $start_block] / $core_area}]
set placed_utilization [expr {100.0 * [used_area $block] / $core_area}]
set start_die [rect [$start_block getDieArea]]
result utilization [expr {$start_die eq $die && abs($start_utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% before scan and repair (target %.0f%%), %.2f%% placed%s" \
        $start_utilization $utilization_target $placed_utilization \
        [expr {$start_die eq $die ? "" : ", but the two databases have different dies"}]]

# Macros
set macros {}
set plan_errors {}
foreach {pattern master orientation flush} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string map {. /} [$inst getName]] eq $pattern} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend plan_errors "$pattern: [llength $found] instances of $master"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $pattern $inst
    if {[$inst getOrient] ne $orientation} {
        lappend plan_errors "$pattern is [$inst getOrient], not $orientation"
    }
    lassign [box $inst] x0 y0 x1 y1
    foreach edge $flush {
        set gap [dict get [dict create west [expr {$x0 - $core_left}] south [expr {$y0 - $core_bottom}] \
            east [expr {$core_right - $x1}] north [expr {$core_top - $y1}]] $edge]
        if {abs($gap) > 0.05} {
            lappend plan_errors [format "%s is %.2f um off the %s edge of the core" $pattern $gap $edge]
        }
    }
}
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
if {$block_count != [dict size $macros]} {
    lappend plan_errors "$block_count macros in the design, [dict size $macros] in the plan"
}
foreach {upper lower} {u_cache/u_bank0/u_macro u_cache/u_bank1/u_macro u_cache/u_bank2/u_macro u_cache/u_bank3/u_macro} {
    if {![dict exists $macros $upper] || ![dict exists $macros $lower]} continue
    set gap [expr {[lindex [box [dict get $macros $upper]] 1] - [lindex [box [dict get $macros $lower]] 3]}]
    if {abs($gap - $bank_gap) > 0.005} {
        lappend plan_errors [format "%s stands %.3f um above %s, not %.3f" $upper $gap $lower $bank_gap]
    }
}
result macros [expr {[llength $plan_errors] == 0}] \
    [expr {[llength $plan_errors] ? [join $plan_errors "; "] : "10 macros where the plan puts them, R0 or MY"}]

# Pin channels: the pin side of each macro comes from its placed pins.
set channel_errors {}
set pin_sides {}
dict for {name inst} $macros {
    lassign [box $inst] x0 y0 x1 y1
    set pins_west 0
    set pins_east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box $iterm] px0 - px1 -
        if {$px0 - $x0 < 1.0} { incr pins_west }
        if {$x1 - $px1 < 1.0} { incr pins_east }
    }
    if {$pins_west && !$pins_east} {
        set channel [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
    } elseif {$pins_east && !$pins_west} {
        set channel [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
    } else {
        lappend channel_errors "$name has pins on both or neither long side"
        continue
    }
    lassign $channel cx0 - cx1 -
    if {$cx0 < 0 || $cx1 > $die_width} {
        lappend channel_errors "$name faces its pins to the die edge"
    }
    dict for {other other_inst} $macros {
        if {$other ne $name && [overlaps $channel [box $other_inst]]} {
            lappend channel_errors "$other stands in the pin channel of $name"
        }
    }
}
result pin_channels [expr {[llength $channel_errors] == 0}] \
    [expr {[llength $channel_errors] ? [join $channel_errors "; "] : "$channel_min um free in front of every macro's pins"}]

# Halos: no cell within the halo of a macro, taps and endcaps included.
set keepouts {}
dict for {name inst} $macros {
    lassign [box $inst] x0 y0 x1 y1
    lappend keepouts $name [list [expr {$x0 - $halo_min}] [expr {$y0 - $halo_min}] [expr {$x1 + $halo_min}] [expr {$y1 + $halo_min}]]
}
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box $inst]
    foreach {name keepout} $keepouts {
        if {[overlaps $cell $keepout]} {
            incr intruders
            if {$first_intruder eq ""} {
                set first_intruder "[$inst getName] in the halo of $name"
            }
        }
    }
}
result halos [expr {$intruders == 0}] \
    [expr {$intruders ? "$intruders cells, first $first_intruder" : "no cell within $halo_min um of a macro"}]

# Rows
set narrow 0
set row_count 0
foreach row [$block getRows] {
    incr row_count
    lassign [box $row] x0 - x1 -
    if {$x1 - $x0 < $row_min} {
        incr narrow
    }
}
result rows [expr {$row_count > 0 && $narrow == 0}] "$row_count rows, $narrow narrower than $row_min um"

# Pin sides and layers
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return {}
    }
    set pin [lindex $pins 0]
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        return {}
    }
    set shapes [$pin getBoxes]
    if {[llength $shapes] != 1} {
        return {}
    }
    set shape [lindex $shapes 0]
    lassign [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] x0 y0 x1 y1
    global die_width die_height
    set edge ""
    if {$y1 >= $die_height - 0.001} { set edge north }
    if {$y0 <= 0.001} { set edge south }
    if {$x0 <= 0.001} { set edge west }
    if {$x1 >= $die_width - 0.001} { set edge east }
    return [list $edge [[$shape getTechLayer] getName] [expr {($y0 + $y1) / 2}]]
}
set pin_errors {}
set feature_heights {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend pin_errors "$name is not placed as one shape"
        continue
    }
    lassign $place edge layer height
    switch -glob $name {
        feat_in_*  {set want_edge west; set want_layers $feature_layers}
        feat_out_* {set want_edge east; set want_layers $feature_layers}
        scan_*     {set want_edge south; set want_layers {}}
        default    {set want_edge north; set want_layers {}}
    }
    if {$edge ne $want_edge} {
        lappend pin_errors "$name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, not $want_edge"
    }
    if {[llength $want_layers] && $layer ni $want_layers} {
        lappend pin_errors "$name is on $layer, not [join $want_layers { or }]"
    }
    if {[regexp {^(M[0-9])$} $layer -> metal] && [string range $metal 1 end] > [string range $top_signal_layer 1 end]} {
        lappend pin_errors "$name is on $layer, above $top_signal_layer"
    }
    if {[string match feat_* $name]} {
        if {$height > $feature_band_max} {
            lappend pin_errors [format "%s is %.1f um up, above the %.0f um band" $name $height $feature_band_max]
        }
        dict set feature_heights $name $height
    }
}
dict for {name height} $feature_heights {
    if {[string match feat_in_* $name]} {
        set partner [string map {feat_in_ feat_out_} $name]
        if {![dict exists $feature_heights $partner] || abs([dict get $feature_heights $partner] - $height) > 0.001} {
            lappend pin_errors "$name and $partner are not at one height"
        }
    }
}
result pin_sides [expr {[llength $pin_errors] == 0}] \
    [expr {[llength $pin_errors] ? "[llength $pin_errors] errors: [join [lrange $pin_errors 0 4] {; }]" : "every port on its edge and layer"}]

# Flow settings, read in an interpreter of their own so that they cannot
# overwrite the targets above
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set settings [interp create]
$settings eval {source flow/settings.tcl}
proc setting {name} {
    return [$::settings eval [list set $name]]
}
set settings_errors {}
if {abs([setting target_utilization] * 100 - $utilization_target) > 1e-6 || abs([setting aspect_ratio] - $aspect_target) > 1e-6} {
    lappend settings_errors "the floorplan aims at [setting target_utilization] and [setting aspect_ratio]"
}
if {[setting macro_halo] < $halo_min || [setting pin_channel] < $channel_min || [setting row_min_width] < $row_min} {
    lappend settings_errors "halo [setting macro_halo], pin channel [setting pin_channel], narrowest row [setting row_min_width] um"
}
if {[setting feature_band] > $feature_band_max || [setting feature_layers] ne $feature_layers} {
    lappend settings_errors "feature bus band [setting feature_band] um on [setting feature_layers]"
}
set planned {}
foreach {clock chains} [setting scan_chains] {
    lappend planned $clock [llength $chains]
}
if {$planned ne $chain_target} {
    lappend settings_errors "chain plan $planned"
}
result flow_settings [expr {[llength $settings_errors] == 0}] \
    [expr {[llength $settings_errors] ? [join $settings_errors "; "] : "floorplan, macro, pin and scan settings meet the targets"}]

# Routing layers: the flow's layer ranges, and the wiring already in the database
set layer_errors {}
if {[setting top_signal_layer] ne $top_signal_layer || [lindex [split [setting signal_layers] -] end] ne $top_signal_layer ||
    [lindex [split [setting clock_layers] -] end] ne $top_signal_layer || [setting power_only_layers] ne $power_only_layers} {
    lappend layer_errors "the flow routes signals to [lindex [split [setting signal_layers] -] end] and clocks to [lindex [split [setting clock_layers] -] end]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} {
        lappend layer_errors "signal net [$net getName] has special wiring"
    }
}
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set power_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer $power_only_layers {
    if {![dict exists $power_layers $layer]} {
        lappend layer_errors "no power mesh on $layer"
    }
}
result routing_layers [expr {[llength $layer_errors] == 0}] \
    [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 4] "; "] : "signals and clocks up to $top_signal_layer, supplies alone on [join $power_only_layers { and }]"}]

# Scan: every flop but the reset synchronizers' is a scan flop on scan_en.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# The port or cell output behind a net, through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "cell"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set scan_flops 0
set scan_errors {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    set name [string map {. /} [$inst getName]]
    if {[string match SDFH* $master]} {
        incr scan_flops
        lappend flops $inst
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL" || [source_of [$enable getNet]] ne {port scan_en}} {
            lappend scan_errors "[$inst getName] takes SE from elsewhere than scan_en"
        }
    } elseif {![string match u_core_reset/* $name] && ![string match u_axil_reset/* $name]} {
        lappend scan_errors "[$inst getName] ($master) is not a scan flop"
    }
}
result scan_flops [expr {$scan_flops > 0 && [llength $scan_errors] == 0}] \
    [expr {[llength $scan_errors] ? "[llength $scan_errors] errors: [join [lrange $scan_errors 0 4] {; }]" : "$scan_flops scan flops, all enabled by scan_en"}]

# Chains: from each scan_in through SI and QN to a scan_out.
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [source_of $net]
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        if {$driver eq {}} {
            return {}
        }
        set gate [[lindex $driver 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return {}
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return {}
}

# The next scan input or scan output behind a net, through buffers,
# inverters and lockup latches. A chain end far from its scan_out pin can
# take a dozen repeaters.
proc chain_next {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set following {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
                    return [list out $index]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list in $iterm]
                }
                if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend following [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $following
    }
    return {}
}

set chain_errors {}
set chain_lengths {}
foreach {clock count} $chain_target {
    dict set chain_lengths $clock {}
}
set stitched 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    if {[$bterm getNet] eq "NULL"} continue
    set step [chain_next [$bterm getNet]]
    set length 0
    set clocks {}
    while {[lindex $step 0] eq "in" && $length <= [llength $flops]} {
        set flop [[lindex $step 1] getInst]
        incr length
        dict set clocks [clock_of $flop] 1
        set out [[$flop findITerm QN] getNet]
        if {$out eq "NULL"} {
            set step {}
            break
        }
        set step [chain_next $out]
    }
    if {[lindex $step 0] ne "out" || $length == 0} continue
    incr stitched
    set end [lindex $step 1]
    if {$end ne $chain} {
        lappend chain_errors "scan_in\[$chain\] ends at scan_out\[$end\]"
    }
    if {[dict size $clocks] != 1} {
        lappend chain_errors "chain $chain mixes clocks [dict keys $clocks]"
        continue
    }
    set port [lindex [dict keys $clocks] 0]
    set clock [lindex [dict filter $clock_ports value $port] 0]
    if {![dict exists $chain_lengths $clock]} {
        lappend chain_errors "chain $chain runs on $port"
        continue
    }
    dict lappend chain_lengths $clock $length
}
set summary {}
foreach {clock count} $chain_target {
    set lengths [dict get $chain_lengths $clock]
    if {[llength $lengths] != $count} {
        lappend chain_errors "[llength $lengths] chains on $clock, not $count"
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend chain_errors "chains on $clock run [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
    if {[llength $lengths]} {
        lappend summary "$clock [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    }
}
# Across the domains, the longest chain must be as short as the split allows.
if {![llength $chain_errors]} {
    lappend chain_errors {*}[scan_split_errors $chain_lengths]
}
result scan_chains [expr {[llength $chain_errors] == 0}] \
    [expr {[llength $chain_errors] ? "$stitched stitched; [join $chain_errors {; }]" : [join $summary ", "]}]

puts "floorplan_check: $failures failed"
exit [expr {$failures ? 1 : 0}]
