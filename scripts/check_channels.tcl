# Plain channel check

# Read the top
set odb $::env(ODB)
puts "Measuring the gaps around the partition copies in $odb"
if {![file readable $odb]} {
  puts "FAIL channels: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the instances into partition copies and the logic around them
set copies {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "hiz_bank"} {
    lappend copies $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend logic [$inst getBBox]
  }
}
if {![llength $copies]} {
  puts "FAIL channels: no instance of hiz_bank in $odb"
  exit 1
}
puts "[llength $copies] partition copies, [llength $logic] other instances"

# Find the gap on each side of a copy, up to the nearest copy that faces it or else the die edge
proc side_gap {inst side copies die} {
  set box [$inst getBBox]
  set horizontal [expr {$side in {east west}}]
  set neighbour die
  if {$side eq "east"} { set far [$die xMax] }
  if {$side eq "west"} { set far [$die xMin] }
  if {$side eq "north"} { set far [$die yMax] }
  if {$side eq "south"} { set far [$die yMin] }
  foreach other $copies {
    if {$other eq $inst} continue
    set facing [$other getBBox]
    if {$horizontal && ([$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax])} continue
    if {!$horizontal && ([$facing xMax] <= [$box xMin] || [$facing xMin] >= [$box xMax])} continue
    switch $side {
      east { set edge [$facing xMin]; set nearer [expr {$edge >= [$box xMax] && $edge < $far}] }
      west { set edge [$facing xMax]; set nearer [expr {$edge <= [$box xMin] && $edge > $far}] }
      north { set edge [$facing yMin]; set nearer [expr {$edge >= [$box yMax] && $edge < $far}] }
      south { set edge [$facing yMax]; set nearer [expr {$edge <= [$box yMin] && $edge > $far}] }
    }
    if {$nearer} {
      set far $edge
      set neighbour [$other getName]
    }
  }
  switch $side {
    east { set rect [list [$box xMax] [$box yMin] $far [$box yMax]] }
    west { set rect [list $far [$box yMin] [$box xMin] [$box yMax]] }
    north { set rect [list [$box xMin] [$box yMax] [$box xMax] $far] }
    south { set rect [list [$box xMin] $far [$box xMax] [$box yMin]] }
  }
  return [list $neighbour $rect]
}

# Keep each gap once, under the pair that bounds it
set gaps [dict create]
foreach inst $copies {
  foreach side {east west north south} {
    lassign [side_gap $inst $side $copies $die] neighbour rect
    if {$neighbour eq "die"} {
      set key "[$inst getName] $side die edge"
    } else {
      set key [join [lsort [list [$inst getName] $neighbour]] " to "]
    }
    if {![dict exists $gaps $key]} { dict set gaps $key [list $side $rect] }
  }
}

# Count the instances that reach into each gap and judge its width
set limit_um 12.0
set wide 0
dict for {key gap} $gaps {
  lassign $gap side rect
  lassign $rect x1 y1 x2 y2
  set holds 0
  foreach box $logic {
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { incr holds }
  }
  set width [expr {($side in {east west} ? $x2 - $x1 : $y2 - $y1) / double($dbu)}]
  if {$holds} {
    set verdict "holds logic ($holds instances)"
  } elseif {$width > $limit_um} {
    set verdict "plain, too wide"
    incr wide
  } else {
    set verdict "plain"
  }
  puts [format "  %-32s %8.3f um  %s" $key $width $verdict]
}

# Judge the channels
set figure "[dict size $gaps] gaps, $wide plain ones wider than $limit_um um"
if {$wide} {
  puts "FAIL channels: $figure"
  exit 1
}
puts "PASS channels: $figure"
