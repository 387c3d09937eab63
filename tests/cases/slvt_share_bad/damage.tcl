# Copy of a placed database with every second LVT cell swapped for its SLVT twin

read_db $::env(DPE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set lvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [incr lvt] % 2} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "damage: $swapped of $lvt LVT cells swapped to SLVT"
write_db $::env(DPE_DAMAGED)
