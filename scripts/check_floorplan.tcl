# Floorplan and scan check

# Read the level and its placed database
set level $::env(LEVEL)
set odb $::env(ODB)
if {$level ni {hiz_bank hiz_cache}} {
  error "unknown level $level"
}
puts "Checking $level in $odb"
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Print one check with its figure
proc report {name pass figure} {
  puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  if {!$pass} { incr ::failures }
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
puts "[llength $macros] macros, [llength $cells] standard cells"

# Outline
# Die and core must be the sizes frozen with the RTL.
if {$level eq "hiz_bank"} {
  set frozen {149.904 110.160 147.744 108.000}
} else {
  set frozen {345.384 266.760 342.792 262.440}
}
set measured [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
set outline_matches 1
foreach have $measured want $frozen {
  if {abs($have - $want) > 0.0005} { set outline_matches 0 }
}
report outline $outline_matches [format "die %.3f x %.3f um, core %.3f x %.3f um (frozen: die %.3f x %.3f, core %.3f x %.3f)" \
  {*}$measured {*}$frozen]

# Utilization
# The floorplan records the starting utilization, standard-cell area with scan over the core less the macros and
# their keep-outs. The placed figure, over the free rows and without the cells that repair added, follows it.
set cell_area 0
foreach inst $cells {
  if {[$inst getSourceType] eq "TIMING"} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set placed [expr {100 * $cell_area / $free_area}]
if {$level eq "hiz_bank"} {
  set floorplan_report [file join [file dirname $odb] reports floorplan.txt]
  set starting ""
  if {[file readable $floorplan_report]} {
    set handle [open $floorplan_report]
    regexp -line {^starting_utilization_pct (\S+)} [read $handle] -> starting
    close $handle
  }
  if {$starting eq ""} {
    report utilization 0 "no starting utilization in $floorplan_report"
  } else {
    report utilization [expr {abs($starting - 54) <= 1.5}] \
      [format "starting %.1f%% (target 54%%, within 1.5 points), %.1f%% of the free rows at placement" \
        $starting $placed]
  }
} else {
  puts [format "INFO utilization           %.1f%% of the arms' free rows (the arms are sized by wires and pins)" \
    $placed]
}

# Keep-outs
# No standard cell may come nearer a macro than its keep-out.
set keepout 1.0
set nearest ""
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set other [$inst getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax], 0)}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax], 0)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$inst getName] [$macro getName]]
    }
  }
}
if {$nearest eq ""} {
  report keep-outs 0 "no macro or no standard cell found"
} else {
  lassign $nearest gap cell macro
  report keep-outs [expr {[um $gap] >= $keepout}] \
    [format "nearest cell %.3f um from a macro (%s beside %s), at least %.2f um" [um $gap] $cell $macro $keepout]
}

# Find the edge and layer of a port
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {none none 0 0} }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list $side $layer $x $y]
}

# Expected edge and layer by port name
if {$level eq "hiz_bank"} {
  set pin_rules {
    core_clk north M5
    * {north east} {M5 M4}
  }
} else {
  set pin_rules {
    t0_* west M4
    t1_* west M4
    upd_* east M4
    axi_* north M5
    ahb_* south M5
    scan_* south M5
    test_mode south M5
    core_clk south M7
    fabric_clk south M7
    core_rst_n south M7
    fabric_rst_n south M7
  }
}

# Pin sides and layers
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  lassign [port_side $bterm] side layer x y
  set matched 0
  foreach {pattern sides layers} $pin_rules {
    if {![string match $pattern $name]} continue
    set matched 1
    set index [lsearch $sides $side]
    if {$index < 0 || [lindex $layers $index] ne $layer} {
      lappend wrong "$name on $side $layer"
    }
    break
  }
  if {!$matched} { lappend wrong "$name has no rule" }
}
set figure "[expr {$pins - [llength $wrong]}] of $pins pins on their edge and layer"
if {[llength $wrong]} { append figure " ([join [lrange $wrong 0 4] {, }])" }
report "pin sides" [expr {![llength $wrong]}] $figure

# Corner pins
# The clock pins must lie within 10 um of the corner that the plan gives them.
if {$level eq "hiz_bank"} {
  set corner [list [$die xMax] [$die yMax]]
  set corner_pins {core_clk}
  set corner_name "north-east"
} else {
  set corner [list [$die xMin] [$die yMin]]
  set corner_pins {core_clk fabric_clk core_rst_n fabric_rst_n}
  set corner_name "south-west"
}
set farthest 0
foreach name $corner_pins {
  lassign [port_side [$block findBTerm $name]] side layer x y
  set distance [expr {abs($x - [lindex $corner 0]) + abs($y - [lindex $corner 1])}]
  set farthest [expr {max($farthest, $distance)}]
}
report "corner pins" [expr {[um $farthest] <= 10.0}] \
  [format "%s within %.2f um of the %s corner, at most 10 um" [join $corner_pins {, }] [um $farthest] $corner_name]

# Arm spans and partition pins on tracks at the top
if {$level eq "hiz_cache"} {
  set banks {}
  foreach index {0 1 2 3} { lappend banks [$block findInst u_bank$index] }
  set south_edge [[[lindex $banks 0] getBBox] yMax]
  set north_edge [[[lindex $banks 2] getBBox] yMin]
  set west_edge [[[lindex $banks 0] getBBox] xMax]
  set east_edge [[[lindex $banks 1] getBBox] xMin]
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $corner_pins} continue
    lassign [port_side $bterm] side layer x y
    if {$side in {west east} && ($y < $south_edge || $y > $north_edge)} { lappend outside $name }
    if {$side in {north south} && ($x < $west_edge || $x > $east_edge)} { lappend outside $name }
  }
  set figure "[llength $outside] edge pins beside a partition instead of an arm"
  if {[llength $outside]} { append figure " ([join [lrange $outside 0 4] {, }])" }
  report "pins on arms" [expr {![llength $outside]}] $figure

  set off_track 0
  set bank_pins 0
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr bank_pins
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
  report "partition pins" [expr {$bank_pins > 0 && $off_track == 0}] \
    "$off_track of $bank_pins pins of the four copies off the top's tracks"
}

# Macro orientation and place
if {$level eq "hiz_bank"} {
  set srams {}
  foreach inst $macros {
    if {[string match fakeram_* [[$inst getMaster] getName]]} { lappend srams $inst }
  }
  set bad {}
  set rows {}
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
    lappend rows [[$inst getBBox] yMin]
  }
  set row_y [lsort -unique -integer $rows]
  set from_edge [expr {[llength $row_y] ? [um [expr {[lindex $row_y 0] - [$core yMin]}]] : -1}]
  report "macro orientation" [expr {[llength $srams] == 5 && ![llength $bad] && [llength $row_y] == 1 && \
    $from_edge >= 0 && $from_edge <= 5.0}] \
    [format "%d SRAMs, %d not R0 or MY, in %d row %.2f um above the south edge of the core" \
      [llength $srams] [llength $bad] [llength $row_y] $from_edge]
} else {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set bad {}
  foreach {index orientation east north} {0 R0 0 0 1 MY 1 0 2 MX 0 1 3 R180 1 1} {
    set inst [$block findInst u_bank$index]
    set box [$inst getBBox]
    set in_east [expr {[$box xMin] >= $centre_x}]
    set in_north [expr {[$box yMin] >= $centre_y}]
    set in_quadrant [expr {$in_east == $east && $in_north == $north && \
      ([$box xMax] <= $centre_x || [$box xMin] >= $centre_x) && ([$box yMax] <= $centre_y || [$box yMin] >= $centre_y)}]
    if {[$inst getOrient] ne $orientation || !$in_quadrant} {
      lappend bad "u_bank$index [$inst getOrient]"
    }
  }
  set regfiles_bad {}
  set regfiles 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    incr regfiles
    set box [$inst getBBox]
    if {[$box xMin] < $west_edge || [$box xMax] > $east_edge || [$box yMin] < $north_edge} {
      lappend regfiles_bad [$inst getName]
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend regfiles_bad "[$inst getName] [$inst getOrient]" }
  }
  report "macro orientation" [expr {![llength $bad] && $regfiles == 4 && ![llength $regfiles_bad]}] \
    "partitions SW R0, SE MY, NW MX, NE R180: [expr {[llength $bad] ? $bad : {all as planned}}];\
 $regfiles register files, [llength $regfiles_bad] outside the north end of the vertical arm"

  # Plain channels
  # A gap between partitions that holds no standard cell may be at most 12 um wide.
  set channels {}
  foreach {first second axis} {0 1 x 2 3 x 0 2 y 1 3 y} {
    set box_a [[lindex $banks $first] getBBox]
    set box_b [[lindex $banks $second] getBBox]
    if {$axis eq "x"} {
      set gap [list [$box_a xMax] [$box_a yMin] [$box_b xMin] [$box_a yMax]]
    } else {
      set gap [list [$box_a xMin] [$box_a yMax] [$box_a xMax] [$box_b yMin]]
    }
    lassign $gap x1 y1 x2 y2
    set holds 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { incr holds }
    }
    set width [um [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]]
    lappend channels [list u_bank$first u_bank$second $width $holds]
  }
  set plain_wide {}
  foreach channel $channels {
    lassign $channel a b width holds
    if {$holds == 0 && $width > 12.0} { lappend plain_wide "$a-$b [format %.1f $width] um" }
  }
  report "plain channels" [expr {![llength $plain_wide]}] \
    "[join [lmap channel $channels {format {%s-%s %.1f um with %d cells} {*}$channel}] {, }]"
}

# Trace scan chains
# A chain is followed from its input through buffers and inverters to each flop's SI, and on from the flop's
# output, to a scan output port or a partition's scan input.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc chain_step {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition "[$inst getName]/$pin"]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Find the clock port behind a register's clock pin
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# Find the registers and ports in a register's D input cone, up to six gates deep
proc data_sources {inst} {
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_flop $driver]} {
          lappend found [list flop $driver]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A synchronizer's first stage takes its D input only from another clock or an asynchronous reset
# The test controls are static in every mode and do not count.
proc first_sync_stage {inst clock} {
  set foreign 0
  foreach source [data_sources $inst] {
    lassign $source kind object
    if {$kind eq "port" && $object in {test_mode scan_en}} continue
    if {$kind eq "flop" && [clock_root $object] eq $clock} { return 0 }
    if {$kind eq "port" && ![string match *rst_n $object]} { return 0 }
    set foreign 1
  }
  return $foreign
}

if {$level eq "hiz_bank"} {
  set own_chains {0 1 2 3}
  set chain_clocks {core_clk core_clk core_clk core_clk}
} else {
  set own_chains {16 17 18 19}
  set chain_clocks {core_clk core_clk core_clk fabric_clk}
}

set on_chain [dict create]
set chain_faults {}
set chain_lengths {}
foreach chain $own_chains clock $chain_clocks {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops ([llength $steps] successors)"
      break
    }
    lassign [lindex $steps 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $target" }
      break
    }
    if {$kind ne "flop"} {
      lappend chain_faults "chain $chain runs into $target"
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend chain_faults "chain $chain loops at [$target getName]"
      break
    }
    dict set on_chain [$target getName] $chain
    incr length
    if {[clock_root $target] ne $clock} {
      lappend chain_faults "chain $chain: [$target getName] is clocked by [clock_root $target], not $clock"
    }
    set last $target
    set net [flop_output $target]
    if {$net eq ""} {
      lappend chain_faults "chain $chain: [$target getName] has no output"
      break
    }
  }
  lappend chain_lengths $length

  # A chain must not end on a synchronizer's first stage
  if {$last ne "" && [first_sync_stage $last $clock]} {
    lappend chain_faults "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
}

# Every flop must be a scan flop on a chain
# The reset synchronizers' flops clear asynchronously, and the kit has no scan flop that does, so they stay off
# the chains. test_mode bypasses them.
set flops 0
set off_chain {}
set reset_flops 0
foreach inst $cells {
  if {![is_flop $inst]} continue
  incr flops
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr reset_flops
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
set figure "[llength $own_chains] chains of [join $chain_lengths {, }] flops"
append figure ", $flops flops, [llength $off_chain] off a chain"
if {$reset_flops} { append figure ", $reset_flops reset synchronizer flops kept off" }
if {[llength $off_chain]} { append figure " ([join [lrange $off_chain 0 2] {, }])" }
if {[llength $chain_faults]} { append figure "; [join [lrange $chain_faults 0 2] {; }]" }
report "scan chains" [expr {![llength $chain_faults] && ![llength $off_chain] && $flops > 0}] $figure

# Chains through the partitions
if {$level eq "hiz_cache"} {
  set links 0
  set broken {}
  foreach bank {0 1 2 3} {
    foreach chain {0 1 2 3} {
      set index [expr {4 * $bank + $chain}]
      set steps [chain_step [[$block findBTerm "scan_in\[$index\]"] getNet]]
      if {$steps eq [list [list partition "u_bank$bank/scan_in\[$chain\]"]]} {
        incr links
      } else {
        lappend broken "scan_in\[$index\]"
      }
      set steps [chain_step [[[$block findInst u_bank$bank] findITerm "scan_out\[$chain\]"] getNet]]
      if {$steps eq [list [list port "scan_out\[$index\]"]]} {
        incr links
      } else {
        lappend broken "scan_out\[$index\]"
      }
    }
  }
  set figure "$links of 32 links between ports and partitions"
  if {[llength $broken]} { append figure " (broken: [join $broken {, }])" }
  report "partition chains" [expr {$links == 32}] $figure
}

# Routing layers
set top_layer [dict get {hiz_bank 6 hiz_cache 7} $level]
set max_layer [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high_pins [$bterm getName] }
    }
  }
}
set layer_figure "signal routing up to M$max_layer, [llength [lsort -unique $high_pins]] signal pins above M$top_layer"
set layers_pass [expr {$max_layer == $top_layer && ![llength $high_pins]}]
if {$level eq "hiz_cache"} {
  set bank_master [[$block findInst u_bank0] getMaster]
  set highest 0
  foreach mterm [$bank_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box [$bank_master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
  }
  append layer_figure ", partition abstract up to M$highest"
  set layers_pass [expr {$layers_pass && $highest <= 6}]
}
report "routing layers" $layers_pass "$layer_figure (target M$top_layer)"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All floorplan checks passed"
