# Partition pins on the top's tracks

# Read the top
set odb $::env(ODB)
puts "Checking the partition pins against the tracks of $odb"
if {![file readable $odb]} {
  puts "FAIL pin tracks: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Tell whether a coordinate lies on one of a grid's patterns
proc on_track {grid axis coordinate} {
  set patterns [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}] origin count step
    set index [expr {($coordinate - $origin) / $step}]
    if {($coordinate - $origin) % $step == 0 && $index >= 0 && $index < $count} { return 1 }
  }
  return 0
}

# Check every signal pin of every copy
# A horizontal layer's pin must have its centre y on a y track, a vertical layer's its centre x on an x track.
set copies 0
set pins 0
set misses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hiz_bank"} continue
  incr copies
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "  $name is not placed"
    incr misses
    continue
  }
  set layer_pins [dict create]
  set layer_misses [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr pins
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    dict incr layer_pins $layer_name
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set axis x
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL" && [on_track $grid $axis $centre]} continue
    incr misses
    dict lappend layer_misses $layer_name [format "%s at %s %.3f um" [$mterm getName] $axis \
      [expr {$centre / double([$block getDbUnitsPerMicron])}]]
  }

  # Report the copy by layer, with its first misses
  foreach layer_name [lsort [dict keys $layer_pins]] {
    set missed {}
    if {[dict exists $layer_misses $layer_name]} { set missed [dict get $layer_misses $layer_name] }
    puts [format "  %-8s %-3s %4d pins, %4d off track" $name $layer_name [dict get $layer_pins $layer_name] \
      [llength $missed]]
    if {[llength $missed]} { puts "           first: [join [lrange $missed 0 2] {, }]" }
  }
}

# Judge the pins
set figure "$misses of $pins signal pins of $copies copies off the top's tracks"
if {$copies == 0 || $pins == 0 || $misses} {
  puts "FAIL pin tracks: $figure"
  exit 1
}
puts "PASS pin tracks: $figure"
