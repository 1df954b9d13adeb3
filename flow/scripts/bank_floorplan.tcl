# Bank floorplan

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl

# Read the synthesized netlist
read_bank_lef
read_bank_liberty SS
read_verilog $bank_build/synth/1_synth.v
link_design hiz_bank
read_bank_sdc $project_root/constraints/hiz_bank_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell area with every flop counted as its scan twin
# The registers of the merge buffer, the SRAM read data and the way select are summed apart, because the two
# pin channels hold them.
set channel_registers {u_merge_buffer* compare_data* select_line*}
set cell_area 0.0
set register_area 0.0
set channel_register_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set flop [regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]
  if {$flop} {
    set master [$db findMaster SDFH$suffix]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {!$flop} continue
  set register_area [expr {$register_area + $area}]
  foreach pattern $channel_registers {
    if {[string match $pattern [$inst getName]]} {
      set channel_register_area [expr {$channel_register_area + $area}]
      break
    }
  }
}
puts [format "Standard cells with scan: %.1f um2, %d flops" $cell_area $flop_count]

# Find the SRAMs, data ways in name order
set data_names {}
set tag_sram ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_names [$inst getName] }
    fakeram_256x64 { set tag_sram $inst }
  }
}
set data_srams {}
foreach name [lsort -dictionary $data_names] {
  lappend data_srams [$block findInst $name]
}
if {[llength $data_srams] != 4 || $tag_sram eq ""} {
  error "expected four fakeram_256x128 and one fakeram_256x64, found [llength $data_srams] and [expr {$tag_sram ne ""}]"
}
set sram_width [expr {[[[lindex $data_srams 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex $data_srams 0] getMaster] getHeight] / double($dbu)}]

# Keep-outs around each SRAM
# Rows are cut 1.08 um around every SRAM. Beside each pin edge a further 2.16 um strip is kept free of logic
# during placement, so that the hold buffers that fakeram inputs need can later sit next to the pins.
set halo 1.08
set hold_strip 2.16
set keepout_area 0.0
foreach inst [concat $data_srams $tag_sram] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set keepout_area [expr {$keepout_area + ($width + 2 * $halo + $hold_strip) * ($height + $halo)}]
}

# Size each pin channel for half of its registers with their share of the logic
# Synthesis is flat, so the logic is shared out in the design's own ratio of cell area to register area. The
# channel is filled to 60% over the SRAM height, and its halos and hold-buffer strips come on both sides.
set channel_cells [expr {$channel_register_area * $cell_area / $register_area / 2}]
set channel_width [expr {ceil(($channel_cells / 0.6 / $data_height + 2 * ($halo + $hold_strip)) / 0.432) * 0.432}]
puts [format "Pin channels: %.1f um2 of cells each, %.3f um wide" $channel_cells $channel_width]

# Take the core frozen with the RTL
# The core was sized at the freeze for a 54% starting utilization, in steps of 2.16 um in height (an even number of
# rows and a whole number of M4 tracks) and 0.432 um in width (whole sites and M5 tracks), so that every mirrored
# copy lands on the top's rows and tracks. It must hold the SRAM row with a 10.8 um band for the port registers
# above it, and the row with its two pin channels and a 10.8 um region east of the tag SRAM.
set core_width 147.744
set core_height 108.000
set margin 1.08
set sram_y 2.16
set least_height [expr {$sram_y - $margin + $data_height + $halo + 10.8}]
set least_width [expr {5 * $sram_width + 2 * $channel_width + 4 * $halo + $halo + 10.8}]
if {$least_width > $core_width || $least_height > $core_height} {
  error [format "the SRAM row and its channels need %.3f x %.3f um, more than the frozen core of %.3f x %.3f um" \
    $least_width $least_height $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set free_area [expr {$core_width * $core_height - $keepout_area}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, %d rows" $core_width $core_height $die_width $die_height \
  [expr {round($core_height / 0.27)}]]
puts [format "Starting utilization %.1f%% (%.1f um2 of cells over %.1f um2 of core less SRAMs and keep-outs)" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM row along the south edge
# Facing pairs share a pin channel, MY on the west of a pair and R0 on the east. Back-to-back SRAMs keep only
# their halos between them. The tag SRAM is mirrored so its pins face the inner region to the east. The row
# sits at y 2.16 so that the SRAM pins fall on M4 tracks.
set x $margin
foreach {inst orientation gap} [list \
  [lindex $data_srams 0] MY $channel_width \
  [lindex $data_srams 1] R0 [expr {2 * $halo}] \
  [lindex $data_srams 2] MY $channel_width \
  [lindex $data_srams 3] R0 [expr {2 * $halo}] \
  $tag_sram MY 0] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $gap}]
}
puts [format "SRAM row ends at x %.3f um, %.3f um of the core lie east of it" $x [expr {$margin + $core_width - $x}]]

# Keep logic out of the hold-buffer strips beside each pin edge
foreach inst [concat $data_srams $tag_sram] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip_left [expr {[$box xMax] + round($halo * $dbu)}]
  } else {
    set strip_left [expr {[$box xMin] - round(($halo + $hold_strip) * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $strip_left [$box yMin] \
    [expr {$strip_left + round($hold_strip * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# Cut rows under the SRAMs and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Place pins along one edge, in the given order and on the given layer's tracks
proc place_edge_pins {names layer edge start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track_grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge eq "north"} {
    set offset [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
  } else {
    set offset [expr {[lindex [$track_grid getGridY] 0] / double($dbu)}]
  }
  set tracks [expr {int(($end - $start) / 0.048 / [llength $names])}]
  set pitch [expr {$tracks * 0.048}]
  # Align the last pin with the end, so the pins that close each list sit at the inner corner
  set first [expr {$end - ([llength $names] - 1) * $pitch}]
  set position [expr {$offset + floor(($first - $offset) / 0.048) * 0.048}]
  foreach name $names {
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_height - 0.12}]] \
        -pin_size {0.024 0.24}
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$::die_width - 0.12}] $position] \
        -pin_size {0.24 0.024}
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "%d pins on the %s edge, %s, every %d tracks" [llength $names] $edge $layer $tracks]
}

# List the bits of the named ports, least significant first
proc port_bits {ports} {
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regsub {\[[0-9]+\]$} $name {}] eq $port} { lappend bits $name }
    }
    if {![llength $bits]} { error "no port $port" }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Crossbar side on the north edge: test and update inputs, then credits and results, then the clock at the corner
set north_pins [port_bits {upd_data upd_valid req_data req_valid cfg_depth_func cfg_cmd cfg_cmd_valid
  upd_credit req_credit cfg_done cfg_idle rsp_data rsp_valid core_clk}]
place_edge_pins $north_pins M5 north [expr {$margin + 2.0}] [expr {$die_width - 0.5}]

# Memory side on the east edge: evictions and misses, then fills, then reset and scan at the corner
set east_pins [port_bits {evict_data evict_valid evict_credit miss_key miss_valid miss_credit fill_done_id
  fill_done_valid fill_credit fill_data fill_valid core_rst_n scan_en test_mode scan_in scan_out}]
place_edge_pins $east_pins M4 east [expr {$margin + 2.0}] [expr {$die_height - 1.0}]

# Check that every port has a pin
if {[llength $north_pins] + [llength $east_pins] != [llength [$block getBTerms]]} {
  error "placed [expr {[llength $north_pins] + [llength $east_pins]}] of [llength [$block getBTerms]] pins"
}

# Record the floorplan
file mkdir $bank_build/reports
set report [open $bank_build/reports/floorplan.txt w]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "sram_keepout_area_um2 %.1f" $keepout_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "rows %d" [expr {round($core_height / 0.27)}]]
puts $report [format "starting_utilization_pct %.1f" [expr {100 * $cell_area / $free_area}]]
close $report

write_db $bank_build/2_1_floorplan.odb
bank_status "floorplan written"
