# Partition with its RVT cells swapped to SLVT

# Swap every RVT cell that has an SLVT twin, as a synthesis with SLVT as its first threshold would leave it
read_db $::env(BANK_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
write_db $::env(BAD_ODB)
puts "$swapped RVT cells swapped to SLVT in $::env(BAD_ODB)"
