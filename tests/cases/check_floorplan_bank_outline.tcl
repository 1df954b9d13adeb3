# Partition with a widened die

# Widen the die by one M5 track period, as a synthesis with more area would have done before the freeze
read_db $::env(BANK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
write_db $::env(BAD_ODB)
puts "die widened by 0.432 um in $::env(BAD_ODB)"
