# Macro placement, rows and taps

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every macro has its pins on the west edge of its LEF. R0 faces them west
# and MY faces them east. Rotations would turn the pins to a short side
# across the M4 rails, so they are never used. place_macro moves the macro
# by up to half a track so that its M4 pins lie on the routing tracks.
proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set bank0 [find_macro fakeram7_256x256 u_cache/u_bank0/u_macro]
set bank1 [find_macro fakeram7_256x256 u_cache/u_bank1/u_macro]
set bank2 [find_macro fakeram7_256x256 u_cache/u_bank2/u_macro]
set bank3 [find_macro fakeram7_256x256 u_cache/u_bank3/u_macro]
set state0 [find_macro fakeram7_64x256 u_sweep/u_state0/u_macro]
set state1 [find_macro fakeram7_64x256 u_sweep/u_state1/u_macro]
set state2 [find_macro fakeram7_64x256 u_sweep/u_state2/u_macro]
set state3 [find_macro fakeram7_64x256 u_sweep/u_state3/u_macro]
set reference [find_macro fakeram_256x64 u_cost/u_ref/u_macro]
set diffrows [find_macro fakeregfile_128x64 u_cost/u_diffrows/u_macro]

# Window banks
# Words 0 and 1 stand in columns flush with the west and east edges and the
# north edge, pins toward the fetch network in the centre. The even line
# bank is on top in each column, bank_gap above the odd one.
lassign [size_of $bank0] bank_width bank_height
set bank_bottom [expr {$core_top - 2 * $bank_height - $bank_gap}]
set west_front [expr {$core_left + $bank_width}]
set east_front [expr {$core_right - $bank_width}]
place $bank0 $core_left [expr {$core_top - $bank_height}] MY
place $bank1 $core_left $bank_bottom MY
place $bank2 $east_front [expr {$core_top - $bank_height}] R0
place $bank3 $east_front $bank_bottom R0

# Sweep state
# Two pairs flush with the south edge with the sweep logic between them,
# every macro's pins turned toward it. The outer macro of each pair faces
# the back of the inner one across a pin channel, so only its own 520
# signals cross the inner macro on M6. With the pairs facing each other,
# both macros' signals had to cross the inner one, twice the M6 tracks
# there, and global routing overflowed over the inner macros. When the state band
# reaches up beside the bank columns, the pairs must also keep clear of the
# banks' pin channels.
lassign [size_of $state0] state_width state_height
set pair_width [expr {2 * $state_width + $pin_channel}]
if {$bank_bottom - $core_bottom >= $state_height} {
    set clearance $macro_halo
} else {
    set clearance $pin_channel
}
set band_left [expr {$west_front + $clearance}]
set band_right [expr {$east_front - $clearance}]
set spare [expr {$band_right - $band_left - 2 * $pair_width}]
set middle_min [expr {2 * $macro_halo + $row_min_width}]
if {$spare < 0} {
    error [format "sweep state pairs need %.1f um between the bank columns, %.1f are free" \
        [expr {2 * $pair_width}] [expr {$band_right - $band_left}]]
} elseif {$spare >= $middle_min} {
    set middle $spare
} else {
    # Too narrow for rows between the pairs, so they stand back to back.
    set middle 0.0
}
set pair0_left [expr {$band_left + ($spare - $middle) / 2}]
set pair1_left [expr {$pair0_left + $pair_width + $middle}]
place $state0 $pair0_left $core_bottom MY
place $state1 [expr {$pair0_left + $state_width + $pin_channel}] $core_bottom MY
place $state2 $pair1_left $core_bottom R0
place $state3 [expr {$pair1_left + $state_width + $pin_channel}] $core_bottom R0

# Reference buffer and difference rows
# Flush with the north edge on either side of the centre line, facing each
# other across one pin channel above the cost unit.
lassign [size_of $reference] reference_width reference_height
lassign [size_of $diffrows] diffrows_width diffrows_height
set centre [expr {($core_left + $core_right) / 2}]
set reference_left [expr {$centre - $pin_channel / 2 - $reference_width}]
set diffrows_left [expr {$centre + $pin_channel / 2}]
if {$reference_left < $west_front + $pin_channel + $macro_halo} {
    error "the reference buffer reaches into the west bank pin channel"
}
place $reference $reference_left [expr {$core_top - $reference_height}] MY
place $diffrows $diffrows_left [expr {$core_top - $diffrows_height}] R0

# Rows and taps
# tapcell cuts the rows around every macro by the halo, drops rows narrower
# than the minimum, and puts an endcap at both ends of every row piece.
# The north macros are flush with the core, off the 0.27 um row grid, and
# tapcell keeps a row that the halo covers only in part. One more row and
# site of halo keeps endcaps and cells wholly outside the 10 um.
set row_halo_x [expr {$macro_halo + 0.054}]
set row_halo_y [expr {$macro_halo + 0.27}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

check_macros
write_db $build_dir/2_2_macros.odb
