# Partition copy off the top's tracks

# Move the north-west copy half a track (24 nm) east and north, so its M4 and M5 pins fall between tracks
read_db $::env(TOP_ODB)
set inst [[ord::get_db_block] findInst u_bank2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 24}] [expr {$y + 24}]
write_db $::env(BAD_ODB)
puts "u_bank2 moved by 24 nm east and north in $::env(BAD_ODB)"
