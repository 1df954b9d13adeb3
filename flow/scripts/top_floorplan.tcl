# Top-level floorplan

source flow/scripts/top_setup.tcl

# Read the synthesized netlist
read_top_lef
read_top_liberty SS
read_verilog $top_build/synth/1_synth.v
link_design hiz_cache

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and register files
set banks {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_bank$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hiz_bank"} {
    error "u_bank$index is not a hiz_bank"
  }
  lappend banks $inst
}
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend regfiles $inst
  }
}
if {[llength $regfiles] != 4} {
  error "expected four fakeregfile_64x64, found [llength $regfiles]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
puts [format "Partition %.3f x %.3f um" $bank_width $bank_height]

# Sum the standard-cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Count the partition's pins on each inner edge of its R0 view
set bank_edge_pins [dict create north 0 east 0]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box yMax] == [$bank_master getHeight]} {
    dict incr bank_edge_pins north
  } elseif {[$box xMax] == [$bank_master getWidth]} {
    dict incr bank_edge_pins east
  } else {
    error "partition pin [$mterm getName] is on neither inner edge"
  }
}
puts "Partition pins: [dict get $bank_edge_pins north] north, [dict get $bank_edge_pins east] east"

# Count the top's pins by edge
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
    }
    if {![llength $bits]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}
set west_t0 [port_bits {t0_req_data* t0_req_valid t0_req_ready t0_rsp_valid t0_rsp_data*}]
set west_t1 [port_bits {t1_req_data* t1_req_valid t1_req_ready t1_rsp_valid t1_rsp_data*}]
set east_pins [port_bits {upd_data* upd_valid upd_ready}]
set north_pins [port_bits {axi_ar* axi_r* axi_aw* axi_w* axi_b*}]
set south_pins [port_bits {ahb_* scan_in* scan_out* scan_en test_mode}]
set corner_pins {core_clk fabric_clk core_rst_n fabric_rst_n}
set pin_count [expr {[llength $west_t0] + [llength $west_t1] + [llength $east_pins] + [llength $north_pins] + \
  [llength $south_pins] + [llength $corner_pins]}]
if {$pin_count != [llength [$block getBTerms]]} {
  error "pin plan covers $pin_count of [llength [$block getBTerms]] ports"
}

# Size the arms
# Inside an arm, M4 and M6 (or M5 and M7) give 36.5 tracks a micron, of which 70% is taken as free for signals
# once the power straps and vias are counted. The horizontal arm carries the crossbar side of the two partitions
# on one side of the centre and one edge's ports. The vertical arm carries the memory side of the two south
# partitions past the centre, and at its north end it holds the AXI pins two M5 tracks apart.
set tracks_per_um [expr {0.7 * (1 / 0.048 + 1 / 0.064)}]
set pin_pitch 0.096
set west_wires [expr {2 * [dict get $bank_edge_pins north] + [llength $west_t0] + [llength $west_t1]}]
set east_wires [expr {2 * [dict get $bank_edge_pins north] + [llength $east_pins]}]
set centre_wires [expr {2 * [dict get $bank_edge_pins east]}]
set arm_least 25.0
set horizontal_arm [expr {max($arm_least, max($west_wires, $east_wires) / $tracks_per_um)}]
set vertical_arm [expr {max($arm_least, $centre_wires / $tracks_per_um, [llength $north_pins] * $pin_pitch + 2.0)}]
puts [format "Horizontal arm from wires: %d west, %d east, %.1f tracks a micron: %.1f um" \
  $west_wires $east_wires $tracks_per_um $horizontal_arm]
puts [format "Vertical arm from %d wires past the centre and %d AXI pins: %.1f um" \
  $centre_wires [llength $north_pins] $vertical_arm]

# Keep the outermost rails inside the die
# A rail on the die edge loses its vias. The margin is a whole number of site and M5 track periods in x, and of
# row pairs and M4 track periods in y, so the south-west copy stays on grid.
set margin_x 1.296
set margin_y 2.16

# Widen the shorter side to an outline of 1.3:1
set aspect 1.3
set die_width [expr {2 * ($bank_width + $margin_x) + $vertical_arm}]
set die_height [expr {2 * ($bank_height + $margin_y) + $horizontal_arm}]
if {$die_width / $die_height > $aspect} {
  set horizontal_arm [expr {$die_width / $aspect - 2 * ($bank_height + $margin_y)}]
} else {
  set vertical_arm [expr {$die_height * $aspect - 2 * ($bank_width + $margin_x)}]
}
puts [format "Arms after the 1.3:1 outline: horizontal %.1f um, vertical %.1f um" $horizontal_arm $vertical_arm]

# Snap a macro origin onto whole sites, row pairs and its pins' tracks
# The platform's M4 and M5 tracks start 12 nm from the die origin at a 48 nm pitch. Origins step by whole sites
# in x and by row pairs in y, so that a mirrored copy of the even-row partition keeps its rails on the right nets.
proc snap_origin {master orientation x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_x ""
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    if {$layer eq "M5" && $pin_x eq ""} {
      set pin_x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
    } elseif {$layer eq "M4" && $pin_y eq ""} {
      set pin_y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
    }
  }
  if {$pin_x ne "" && $orientation in {MY R180}} {
    set pin_x [expr {[$master getWidth] - $pin_x}]
  }
  if {$pin_y ne "" && $orientation in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set origin_x [expr {int(ceil($x * $dbu / 54.0)) * 54}]
  set origin_y [expr {int(ceil($y * $dbu / 540.0)) * 540}]
  for {set step 0} {$pin_x ne "" && ($origin_x + $pin_x - 12) % 48 != 0} {incr step} {
    if {$step == 16} { error "no on-track x for [$master getName] $orientation" }
    incr origin_x 54
  }
  for {set step 0} {$pin_y ne "" && ($origin_y + $pin_y - 12) % 48 != 0} {incr step} {
    if {$step == 8} { error "no on-track y for [$master getName] $orientation" }
    incr origin_y 540
  }
  return [list $origin_x $origin_y]
}

# Fix the outline
# The north and east copies are snapped first, and the die closes one margin beyond their outer edges.
lassign [snap_origin $bank_master R0 $margin_x $margin_y] west_x south_y
set east_x [lindex [snap_origin $bank_master MY [expr {$margin_x + $bank_width + $vertical_arm}] $margin_y] 0]
set north_y [lindex [snap_origin $bank_master MX $margin_x [expr {$margin_y + $bank_height + $horizontal_arm}]] 1]
lassign [snap_origin $bank_master R180 [expr {$east_x / double($dbu)}] [expr {$north_y / double($dbu)}]] \
  corner_x corner_y
if {$corner_x != $east_x || $corner_y != $north_y} {
  error "the north-east copy does not share the grid of its neighbours"
}
set die_width [expr {($east_x + [$bank_master getWidth]) / double($dbu) + $margin_x}]
set die_height [expr {($north_y + [$bank_master getHeight]) / double($dbu) + $margin_y}]
set horizontal_arm [expr {($north_y - $south_y) / double($dbu) - $bank_height}]
set vertical_arm [expr {($east_x - $west_x) / double($dbu) - $bank_width}]

# Stop when the outline is not the one frozen with the RTL
set core_width [expr {$die_width - $margin_x - $west_x / double($dbu)}]
set core_height [expr {$die_height - $margin_y - $south_y / double($dbu)}]
foreach {name have want} [list "die width" $die_width 345.384 "die height" $die_height 266.760 \
    "core width" $core_width 342.792 "core height" $core_height 262.440] {
  if {abs($have - $want) > 0.0005} {
    error [format "%s %.3f um differs from the frozen %.3f um" $name $have $want]
  }
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {$west_x / double($dbu)}] [expr {$south_y / double($dbu)}] \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f um, aspect %.3f, arms %.3f (horizontal) and %.3f (vertical) um" \
  $die_width $die_height [expr {$die_width / $die_height}] $horizontal_arm $vertical_arm]

# Place the partitions in the quadrants, each with its inner edges to the centre
# Bit 1 of the bank number picks the north row and bit 0 the east column, so the request crossbar's bank
# decode splits once at each arm, and the south pair's scan chains 0 to 7 start nearest the south pins.
foreach {index orientation x y} [list 0 R0 $west_x $south_y 1 MY $east_x $south_y 2 MX $west_x $north_y \
  3 R180 $east_x $north_y] {
  set inst [lindex $banks $index]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "u_bank%d %s at %.3f %.3f um" $index $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place the register files at the north end of the vertical arm
# The eviction buffer sits nearest the AXI pins, since it feeds the write channel, and the fill buffer below it.
# The two halves of each buffer face each other across a pin channel that holds their shared address logic.
set keepout 1.08
set axi_band 10.8
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set evict_regfiles {}
set fill_regfiles {}
foreach inst $regfiles {
  if {[string match -nocase *evict* [$inst getName]]} {
    lappend evict_regfiles $inst
  } elseif {[string match -nocase *fill* [$inst getName]]} {
    lappend fill_regfiles $inst
  }
}
if {[llength $evict_regfiles] != 2 || [llength $fill_regfiles] != 2} {
  error "register files are not two eviction and two fill halves: [lmap inst $regfiles {$inst getName}]"
}
set arm_west [expr {$west_x / double($dbu) + $bank_width}]
set arm_east [expr {$east_x / double($dbu)}]
set arm_south [expr {$south_y / double($dbu) + $bank_height}]
set arm_north [expr {$north_y / double($dbu)}]
set left_x [expr {$arm_west + 2 * $keepout}]
set right_x [expr {$arm_east - 2 * $keepout - $regfile_width}]
set top_y [expr {$die_height - $margin_y - $axi_band - $regfile_height}]
set lower_y [expr {$top_y - 2 * $keepout - $regfile_height}]
foreach pair [list $evict_regfiles $fill_regfiles] y [list $top_y $lower_y] {
  set by_name [dict create]
  foreach inst $pair { dict set by_name [$inst getName] $inst }
  foreach name [lsort -dictionary [dict keys $by_name]] orientation {MY R0} x [list $left_x [expr {$right_x - 0.054}]] {
    set inst [dict get $by_name $name]
    lassign [snap_origin $regfile_master $orientation $x $y] origin_x origin_y
    $inst setOrient $orientation
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus FIRM
    puts [format "%s %s at %.3f %.3f um" $name $orientation [expr {$origin_x / double($dbu)}] \
      [expr {$origin_y / double($dbu)}]]
  }
}

# Check that every macro pin lies on its layer's tracks
set off_track 0
foreach inst [concat $banks $regfiles] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $origin) % $step} { incr off_track }
  }
}
if {$off_track} {
  error "$off_track macro pins are off their tracks"
}

# Cut rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout -halo_width_y $keepout

# Place pins evenly along part of an edge, in order, at least two tracks apart
proc place_edge_pins {names layer_name edge start end} {
  global die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set first [expr {$origin + int(ceil((round($start * $dbu) - $origin) / double($step))) * $step}]
  set tracks [expr {int((round($end * $dbu) - $first) / $step / [llength $names])}]
  if {$tracks < 2} {
    error "[llength $names] pins do not fit [format %.3f $start] to [format %.3f $end] um on the $edge edge"
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set position $first
  foreach name $names {
    set along [expr {$position / double($dbu)}]
    switch $edge {
      north { lassign [list $along $die_height $width 0.24] x y size_x size_y }
      south { lassign [list $along 0 $width 0.24] x y size_x size_y }
      east { lassign [list $die_width $along 0.24 $width] x y size_x size_y }
      west { lassign [list 0 $along 0.24 $width] x y size_x size_y }
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $size_x $size_y] \
      -force_to_die_boundary
    incr position [expr {$tracks * $step}]
  }
  puts [format "%d pins on the %s edge, %s, %.3f to %.3f um, every %d tracks" [llength $names] $edge $layer_name \
    $start [expr {($position - $tracks * $step) / double($dbu)}] $tracks]
}

# Place the ports by edge
# The clock and reset pins sit at the south-west corner on M7, the one layer that crosses the partition, so the
# trunk runs north over u_bank0 to the horizontal arm.
set arm_middle [expr {($arm_south + $arm_north) / 2}]
place_edge_pins $west_t1 M4 west [expr {$arm_south + 1.0}] [expr {$arm_middle - 0.5}]
place_edge_pins $west_t0 M4 west [expr {$arm_middle + 0.5}] [expr {$arm_north - 1.0}]
place_edge_pins $east_pins M4 east [expr {$arm_south + 1.0}] [expr {$arm_north - 1.0}]
place_edge_pins $north_pins M5 north [expr {$arm_west + 0.5}] [expr {$arm_east - 0.5}]
place_edge_pins $south_pins M5 south [expr {$arm_west + 1.0}] [expr {$arm_east - 1.0}]
place_edge_pins $corner_pins M7 south 1.0 3.0

# Report the top's own utilization
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
set free_area [expr {$core_area - 4 * ($bank_width + $keepout) * ($bank_height + $keepout) - \
  4 * ($regfile_width + 2 * $keepout) * ($regfile_height + 2 * $keepout)}]
puts [format "Standard cells with scan %.1f um2 over %.1f um2 of arms: utilization %.1f%%" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

file mkdir $top_build/reports
set report [open $top_build/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "arms_um %.3f %.3f" $horizontal_arm $vertical_arm]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $free_area}]]
close $report

write_db $top_build/2_1_floorplan.odb
top_status [format "floorplan: die %.3f x %.3f um, arms %.3f and %.3f um" $die_width $die_height \
  $horizontal_arm $vertical_arm]
