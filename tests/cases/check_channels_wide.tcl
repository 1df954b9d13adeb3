# Top with a wide empty strip on the east

# Widen the die by 20 um to the east and move nothing, so the east copies stand 21 um off the edge with no logic beside them
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set widen [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
write_db $::env(BAD_ODB)
puts "die widened by 20 um to the east in $::env(BAD_ODB)"
