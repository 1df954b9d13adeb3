# Partition starting utilization check

# Read the placed partition
set odb $::env(ODB)
puts "Measuring the starting utilization of $odb"
if {![file readable $odb]} {
  puts "FAIL utilization: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the SRAM halo from the floorplan script
# The database keeps no halo on the instances, only the rows cut around them, so the floorplan's own value is used.
set floorplan_script [file join [file dirname [info script]] .. flow scripts bank_floorplan.tcl]
set handle [open $floorplan_script]
set found [regexp -line {^set halo ([0-9.]+)$} [read $handle] -> halo]
close $handle
if {!$found} {
  puts "FAIL utilization: no halo in $floorplan_script"
  exit 1
}
set halo_dbu [expr {round($halo * $dbu)}]
puts [format "SRAM halo %.3f um from %s" $halo [file tail $floorplan_script]]

# Sum the standard-cell area
# Scan flops and the cells that placement repair added are counted, well taps, fill and decap are not.
set cell_area 0.0
set repair_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getSourceType] eq "TIMING"} { set repair_area [expr {$repair_area + $area}] }
}
puts [format "%d standard cells, %.1f um2 (%.1f um2 of them added by repair)" $cells $cell_area $repair_area]

# Collect the keep-outs: every macro grown by its halo, and every placement blockage, clipped to the core
set core [$block getCoreArea]
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
  incr blockages
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped {}
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  lappend clipped [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
}

# Measure the area of their union on the grid of their edges, so that overlaps count once
set xs {}
set ys {}
foreach box $clipped {
  lassign $box x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0.0
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    foreach box $clipped {
      lassign $box bx1 by1 bx2 by2
      if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
        set keepout_area [expr {$keepout_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
        break
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $keepout_area}]
puts [format "Core %.1f um2, less %.1f um2 under %d macros with halos and %d placement blockages, leaves %.1f um2" \
  $core_area $keepout_area $macros $blockages $free_area]
if {$cells == 0 || $macros == 0 || $free_area <= 0} {
  puts "FAIL utilization: no standard cells, no macros or no free core in $odb"
  exit 1
}

# Judge the utilization
# The target is 54%. The floorplan rounds the core to whole rows and tracks, so one point either side is accepted.
set window {53.0 55.0}
set utilization [expr {100 * $cell_area / $free_area}]
lassign $window low high
set figure [format "%.1f%% of the core less macros and halos (target 54%%, accepted %.1f to %.1f%%)" \
  $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  puts "FAIL utilization: $figure"
  exit 1
}
puts "PASS utilization: $figure"
