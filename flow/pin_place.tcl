# Pin placement

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc box_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Port names in bus order, so bit k of a bus sits next to bit k + 1.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# The nearest track of a layer to a coordinate, across the pin's edge.
proc on_track {layer position vertical} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins spread evenly along a stretch of one edge, in list order.
proc spread {pins edge layer low high} {
    global die_width die_height pin_depth
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set step [expr {($high - $low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            north {set location [list [on_track $layer $along 1] [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth]}
            south {set location [list [on_track $layer $along 1] [expr {$pin_depth / 2}]]; set size [list $width $pin_depth]}
            west  {set location [list [expr {$pin_depth / 2}] [on_track $layer $along 0]]; set size [list $pin_depth $width]}
            east  {set location [list [expr {$die_width - $pin_depth / 2}] [on_track $layer $along 0]]; set size [list $pin_depth $width]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

lassign [box_of [find_macro fakeram7_256x256 u_cache/u_bank1/u_macro]] - bank_bottom bank_west_right -
lassign [box_of [find_macro fakeram7_256x256 u_cache/u_bank3/u_macro]] bank_east_left - - -
lassign [box_of [find_macro fakeram_256x64 u_cost/u_ref/u_macro]] reference_left - - -
lassign [box_of [find_macro fakeregfile_128x64 u_cost/u_diffrows/u_macro]] - - diffrows_right -
lassign [box_of [find_macro fakeram7_64x256 u_sweep/u_state0/u_macro]] state_left - - -
lassign [box_of [find_macro fakeram7_64x256 u_sweep/u_state3/u_macro]] - - state_right -

# Feature bus
# Bit k of feat_in and of feat_out sit at the same height on the west and
# east edges, so the bus runs straight across the south band. Even positions
# take M4 and odd ones M6.
if {$bank_bottom < $feature_band} {
    error [format "the bank columns come down to %.1f um, into the %.0f um feature bus band" $bank_bottom $feature_band]
}
set feature_order [concat [bus data 256] valid [bus sideband 8]]
foreach side {in out} edge {west east} {
    set lower {}
    set upper {}
    set index 0
    foreach signal $feature_order {
        if {$index % 2} {
            lappend upper feat_${side}_$signal
        } else {
            lappend lower feat_${side}_$signal
        }
        incr index
    }
    spread $lower $edge [lindex $feature_layers 0] $core_margin [expr {$feature_band - $core_margin}]
    spread $upper $edge [lindex $feature_layers 1] $core_margin [expr {$feature_band - $core_margin}]
}

# North edge
# Two stretches between the bank pin channels and the reference buffer and
# difference rows. The pixel stream feeds the ingest on the west side, the
# register file and depth stream sit on the east side, and both clocks and
# resets are placed next to the centre line.
set west_pins [concat [bus s_axis_pix_tdata 128] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tready rst_n clk]
set east_pins [concat s_axil_aclk s_axil_aresetn \
    [bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
    s_axil_wvalid s_axil_wready [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 12] s_axil_arvalid s_axil_arready [bus s_axil_rdata 32] [bus s_axil_rresp 2] \
    s_axil_rvalid s_axil_rready \
    m_axis_depth_tready m_axis_depth_tvalid m_axis_depth_tlast [bus m_axis_depth_tdata 64]]
spread $west_pins north $edge_layer [expr {$bank_west_right + $pin_channel}] [expr {$reference_left - $macro_halo}]
spread $east_pins north $edge_layer [expr {$diffrows_right + $macro_halo}] [expr {$bank_east_left - $pin_channel}]

# South edge
# Scan inputs and controls under the west bank column, scan outputs under
# the east one, clear of the sweep state macros.
spread [concat scan_en scan_mode [bus scan_in 16]] south $edge_layer [expr {2 * $core_margin}] [expr {$state_left - $macro_halo}]
spread [bus scan_out 16] south $edge_layer [expr {$state_right + $macro_halo}] [expr {$die_width - 2 * $core_margin}]

# Every port must have been placed above.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}

write_db $build_dir/2_3_pins.odb
