# SLVT share check

# Read the database
set odb $::env(ODB)
puts "Counting SLVT cells in $odb"
if {![file readable $odb]} {
  puts "FAIL slvt: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Count standard cells by threshold voltage
# Well taps, fill and decap carry no logic and are left out, as are the macros and partitions.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  puts "FAIL slvt: no standard cells in $odb"
  exit 1
}

# Judge the share
set limit_pct 35.0
set share [expr {100.0 * $slvt / $cells}]
set figure [format "%d of %d standard cells are SLVT, %.1f%% (at most %.0f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL slvt: $figure"
  exit 1
}
puts "PASS slvt: $figure"
