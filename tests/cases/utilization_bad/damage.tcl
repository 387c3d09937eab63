# Copy of a placed database with its core narrowed by a tenth

read_db $::env(DPE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set right [expr {[$core xMin] + [$core dx] * 9 / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $right [$core yMax]]
puts "damage: core right edge moved from [$core xMax] to $right"
write_db $::env(DPE_DAMAGED)
