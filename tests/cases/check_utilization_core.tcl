# Partition core taller than its floorplan

# Grow the die and the core by 40 rows to the north, as a floorplan sized for too low a utilization would
read_db $::env(BANK_ODB)
set block [ord::get_db_block]
set rise [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rise}]]
write_db $::env(BAD_ODB)
puts "core grown by 10.8 um to the north in $::env(BAD_ODB)"
