# Copy of a placed database in which no register of lane 5 takes data

read_db $::env(DPE_DB)
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_fetch/lane_gen\[5\].*} [string map {\\ {}} [$inst getName]]]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        $data disconnect
        incr cut
    }
}
puts "damage: $cut data pins of lane 5 disconnected"
write_db $::env(DPE_DAMAGED)
