# A placed database with four floorplan faults: a rotated bank, banks of a
# column abutted, a feature bus pin on the north edge and a cell in a macro
# halo

read_db $::env(DPE_PLACED)
set block [ord::get_db_block]

# Bank 0 turned by 90 degrees where it stood
set bank [$block findInst u_cache/u_bank0/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# Bank 3 moved up against bank 2
set upper [[$block findInst u_cache/u_bank2/u_macro] getBBox]
set lower [$block findInst u_cache/u_bank3/u_macro]
$lower setPlacementStatus PLACED
$lower setLocation [lindex [$lower getLocation] 0] [expr {[$upper yMin] - [[$lower getBBox] getDY]}]
$lower setPlacementStatus FIRM

# feat_in_data[5] moved to the north edge, on M5
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {feat_in_data[5]}] getBPins] 0]
foreach shape [$pin getBoxes] {
    odb::dbBox_destroy $shape
}
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 300}] [expr {$x + 12}] [$die yMax]

# One scan flop pulled up against the pin edge of bank 3
set bank3 [[$block findInst u_cache/u_bank3/u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$bank3 xMin] - 2000}] [expr {[$bank3 yMin] + 10800}]
        break
    }
}

write_db $::env(DPE_DAMAGED)
