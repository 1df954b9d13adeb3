# Threshold swaps on a routed database

# Runs in a session of its own, because a swap made while the global router follows the database takes the
# wires off the cell's nets. Here every wire stays, since the kit's flavours share footprint and pins.
read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]
set channel [open $::env(SWAP_LIST)]
set swaps 0
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "cannot swap $name to $master_name" }
  $inst swapMaster $master
  incr swaps
}
close $channel

# Check that no net lost its wires
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unwired }
}
if {$unwired} { error "$unwired nets have no wires after the swaps" }
write_db $::env(SWAP_OUTPUT)
puts "Threshold swaps applied: $swaps"
