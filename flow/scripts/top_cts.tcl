# Top-level clock trunk and trees

source flow/scripts/top_setup.tcl
source flow/scripts/clock_gate_delay.tcl
open_top_stage $top_build/3_3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $top_build/reports
file mkdir $reports
set_wire_rc -clock -layer M5

# Mirror cells to shorten wires, before anything is timed
# optimize_mirroring gave 12,980 or 12,981 mirrored cells from one database when it ran after the threaded
# repair in the same session, and every later stage then differed. Run first in a session it repeats exactly.
optimize_mirroring
global_connect

# Strengthen the clock gates
# Synthesis leaves ICGx1 in RVT, which is slow to drive the first buffer of a gated tree at SS.
set icg_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} { $inst swapMaster $icg_master }
}

# Give each separate group of a clock gate's registers a copy of the gate
# One gate clocked 124 update registers at the east end of the arm and 18 beside the centre. The tree builder
# reached the centre group over 170 um of wire, one register behind a long-wire buffer at 609 ps, past the
# insertion limit. A group holds every register within 50 um of another one of the group, and every group
# but the largest gets its own copy of the gate, with the same clock, enable and scan enable.
set group_distance [expr {50 * $dbu}]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend sinks $iterm }
  }

  # Collect the groups by distance
  set groups {}
  set pending $sinks
  while {[llength $pending]} {
    set group [list [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [[[lindex $group $index] getInst] getLocation] x y
      set remaining {}
      foreach iterm $pending {
        lassign [[$iterm getInst] getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $group_distance} {
          lappend group $iterm
        } else {
          lappend remaining $iterm
        }
      }
      set pending $remaining
    }
    lappend groups $group
  }
  if {[llength $groups] < 2} continue

  # Keep the largest group on the gate and move the others to copies
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set sizes [llength [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_group$gate_copies]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$inst getName]_group${gate_copies}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend sizes [llength $group]
  }
  puts "[$inst getName] split into groups of [join $sizes {, }] registers"
}
puts "Clock gate copies: $gate_copies"

# Move each clock gate to the middle of the registers it gates
# Placement leaves a gate beside its enable logic, and one gate drove its branch 290 ps late across the arm.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}

# Drive the long enable wires of the clock gates from a buffer beside their logic
# A gate now sits among its registers, up to 185 um from its enable logic. Over bare wire one OAI22x1 took
# 147 ps to reach its gate 94 um away, with an edge so slow that the gate's setup time rose to 62 ps, and setup
# repair neither sized the driver up nor buffered the wire. The buffer takes only the gates farther than 80 um,
# and a buffer that already drives the wire is left alone.
set enable_reach [expr {80 * $dbu}]
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend enable_nets [[[$inst findITerm ENA] getNet] getName] [$inst findITerm ENA]
  }
}
set enable_buffers 0
dict for {name enables} $enable_nets {
  set driver ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  if {[get_property [get_lib_cells */[[[$driver getInst] getMaster] getName]] is_buffer]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_pins {}
  foreach enable $enables {
    lassign [$enable getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $enable_reach} {
      lappend far_pins [get_pins [[$enable getInst] getName]/ENA]
    }
  }
  if {![llength $far_pins]} continue
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far_pins \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name clock_enable_$enable_buffers -net_name clock_enable_${enable_buffers}_net
  incr enable_buffers
}
puts "Clock gate enable buffers: $enable_buffers"
detailed_placement

# Place a buffer of the trunk and return its output net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Find the centre of the cross between the four partitions
set bank_boxes {}
foreach index {0 1 2 3} {
  lappend bank_boxes [[$block findInst u_bank$index] getBBox]
}
set centre_x [expr {([[lindex $bank_boxes 0] xMax] + [[lindex $bank_boxes 1] xMin]) / 2.0 / $dbu}]
set centre_y [expr {([[lindex $bank_boxes 0] yMax] + [[lindex $bank_boxes 2] yMin]) / 2.0 / $dbu}]
set arm_west [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
puts [format "Clock root at %.1f %.1f um" $centre_x $centre_y]

# Lay the trunk from the south-west clock pin to the centre
# The pin's wire climbs over the south-west partition on M7 to the west end of the horizontal arm, and the
# buffers then follow the arm to the centre, about 85 um apart. Nothing taps the trunk before the root, so the
# near partitions are not clocked early. Five BUFx16f stages 42 um apart took 155 ps to the root, which put the
# partitions' registers at the insertion limit. Fewer and stronger stages cost less.
set clock_net [$block findNet core_clk]
set sinks [$clock_net getITerms]
set trunk_step 85.0
set stops [expr {int(ceil(($centre_x - $arm_west) / $trunk_step))}]
set net $clock_net
for {set stop 0} {$stop < $stops} {incr stop} {
  set x [expr {$arm_west + $stop * ($centre_x - $arm_west) / $stops}]
  set net [trunk_buffer clock_trunk_$stop BUFx24_ASAP7_75t_L $x $centre_y $net]
}
set root_net [trunk_buffer clock_root BUFx24_ASAP7_75t_L [expr {$centre_x - 2.0}] $centre_y $net]
puts "Trunk of $stops buffers and the root"

# Hang each partition on a buffer of its own beside the root, and the top's registers on a branch of their own
# With the four partition pins on the root's net, the router chained them in one tree: the wire to u_bank1 ran
# west to u_bank2's pin, east along the north arm on M4 and M3 and south to u_bank1, about 125 um for a pin 45 um
# from the root. Its slew at the pin read 372 ps at FF and its arrival 88 ps after u_bank0's, and u_bank1's
# registers set the flat insertion delay and skew and took the flat hold misses. Each pin now has a net of its own
# from a buffer beside the root, on the side of its partition.
# The branch starts at a buffer beside the root, so that its delay chain can be set after the tree is built.
set branch_net [trunk_buffer clock_top_branch BUFx12f_ASAP7_75t_L [expr {$centre_x + 2.0}] $centre_y $root_net]
set regfile_clock_pins {}
set bank_clock_pins {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  $iterm disconnect
  if {[$master getName] eq "hiz_bank"} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side_x [expr {$pin_x > $centre_x * $dbu ? 5.0 : -5.0}]
    set side_y [expr {$pin_y > $centre_y * $dbu ? 2.0 : -2.0}]
    set bank_net [trunk_buffer clock_[[$iterm getInst] getName] BUFx24_ASAP7_75t_L [expr {$centre_x + $side_x}] \
      [expr {$centre_y + $side_y}] $root_net]
    $iterm connect $bank_net
    lappend bank_clock_pins $iterm
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    lappend regfile_clock_pins $iterm
  } else {
    $iterm connect $branch_net
  }
}
puts "Partition clock pins on buffers beside the root: [llength $bank_clock_pins]; register file clock pins held: [llength $regfile_clock_pins]"

# List the clock nets that need trees: the top branch, the fabric clock and every gated net
set tree_nets [list [$branch_net getName] fabric_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees below the trunk
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Clock the clock gates that the tree builder cloned
# With -clk_nets the builder's clones of a spread-out clock gate come without a clock, which left 58
# registers unclocked. Each clone takes the clock of the gate it was cloned from.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    error "clock gate [$inst getName] has no clock"
  }
  set original [$block findInst $original_name]
  [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
  puts "[$inst getName] clocked with $original_name"
}

# Buffer the long clock wires that the tree builder leaves
# The buffers of this repair are kept by comparing the instances before and after it, so that a gate behind
# them can be found below.
set tree_instances [dict create]
foreach inst [$block getInsts] {
  dict set tree_instances [$inst getName] 1
}
repair_clock_nets
set wire_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $tree_instances [$inst getName]]} { dict set wire_buffers [$inst getName] 1 }
}
puts "Long-wire buffers in the clock nets: [join [dict keys $wire_buffers] {, }]"

# Clock each register file from a buffer of its own beside the nearest leaf of the top branch
# Hung on the leaves directly, up to six register file pins 45 um away slowed the clock gates on one leaf by up
# to 100 ps. The new buffer shares the leaf's input.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clock_top_branch_net* [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "no leaf buffer of the top branch found" }
set regfiles [dict create]
foreach iterm $regfile_clock_pins {
  dict lappend regfiles [[$iterm getInst] getName] $iterm
}
set regfile_index 0
dict for {name pins} $regfiles {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [$best getLocation] leaf_x leaf_y
  set net [trunk_buffer clock_regfile_$regfile_index BUFx12f_ASAP7_75t_L [expr {$leaf_x / double($dbu)}] \
    [expr {$leaf_y / double($dbu)}] [[$best findITerm A] getNet]]
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "%s clock from clock_regfile_%d beside %s, %.1f um away" $name $regfile_index [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr regfile_index
}

# Hang each clock gate that the tree builder reached through long-wire buffers, or from a far leaf, on the
# nearest leaf
# Two gates sat 10 levels below the root behind such buffers, and their registers came 60 ps after the rest.
# The builder can also hang a gate on a leaf of the top branch far from it: the configuration read data's gate
# sat 134 um from its leaf, and its registers came about 40 ps after the mean. A gate more than 50 um from its
# leaf moves to the nearest leaf where that is less than half as far.
set far_leaf_um 50.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {![dict exists $wire_buffers [$driver getName]]} {
    if {[lsearch -exact $leaves $driver] < 0} continue
    set box [$driver getBBox]
    set driver_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$driver_distance <= $far_leaf_um * $dbu || $best_distance > $driver_distance / 2} continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm Y] getNet]
  puts [format "%s clock from %s, %.1f um away, in place of %s" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [$driver getName]]

  # Remove the long-wire buffers left without loads
  while {$driver ne "" && [dict exists $wire_buffers [$driver getName]]} {
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
}
# Split each wide leaf below a clock gate between its buffer and a copy of that buffer
# For a gate of a few registers the tree builder made one leaf 43 by 50 um wide, and the routed wire gave its
# far registers 102 ps of clock slew at TT. The loads of a gated leaf wider than 50 um are cut in two along its
# longer side, and a copy of the leaf buffer with the same input drives the far half from among them, so that
# both halves keep the leaf's delay. A leaf that lies along a column less than 10 um wide is left alone, and so
# are the free-running leaves. Splitting them all loaded the buffers above the column leaves of the eviction
# queues with their copies and moved the top's latest register from 555 to 566 ps.
set leaf_span [expr {50 * $dbu}]
set leaf_depth [expr {10 * $dbu}]
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set gated 0
  set above $driver
  while {$above ne "" && !$gated} {
    set input [$above findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set above ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set above [$iterm getInst] }
    }
    if {$above ne "" && [string match ICG* [[$above getMaster] getName]]} { set gated 1 }
  }
  if {!$gated} continue

  # Keep to leaves, whose loads are registers and the tree builder's dummy loads
  set leaf 1
  set points {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} { set leaf 0 }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  if {!$leaf} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span || min($width, $height) < $leaf_depth} continue

  # Cut along the longer side and drive the second half from the copy
  set points [lsort -integer -index [expr {$height > $width}] $points]
  set half [expr {[llength $points] / 2}]
  set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  set centres {}
  foreach points_of_half $halves {
    set xs [lmap point $points_of_half {lindex $point 0}]
    set ys [lmap point $points_of_half {lindex $point 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  $driver setLocation {*}[lindex $centres 0]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  $copy setLocation {*}[lindex $centres 1]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$driver getName]_split_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach point [lindex $halves 1] {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "%s split, leaf %.1f by %.1f um, %d loads" [$net getName] [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [llength $loads]]
  incr leaf_copies
}
puts "Leaf buffer copies: $leaf_copies"

# Give the far loads of each wide inner buffer of the tree a copy of that buffer
# The tree builder left one level-2 buffer of the top branch driving 15 buffers over 100 um of the arm. Its far
# leaf clocked the miss tracker 118 ps after that buffer at SS, about 80 ps later than its neighbours, and the
# tracker's read selection missed setup by that skew. An inner buffer, one that drives other buffers, whose loads
# reach more than 50 um from it keeps the loads within 40 um, and a copy with the same input drives the rest from
# their centre, so that both groups stay at the same depth of the tree. Only the tree builder's buffers are
# copied; the trunk, which reaches the partitions, is not.
set inner_reach [expr {50 * $dbu}]
set inner_keep [expr {40 * $dbu}]
set inner_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || ![string match clkbuf_* [$driver getName]]} continue
  set inner 0
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set inner 1 }
  }
  if {!$inner} continue
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set near {}
  set far {}
  set reach 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set reach [expr {max($reach, $distance)}]
    if {$distance <= $inner_keep} { lappend near $iterm } else { lappend far [list $x $y $iterm] }
  }
  if {$reach <= $inner_reach || ![llength $near] || ![llength $far]} continue
  set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
  $copy setLocation $far_x $far_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$driver getName]_far_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "%s: %d loads within %.0f um kept, %d reaching %.1f um moved to a copy" [$driver getName] \
    [llength $near] [expr {$inner_keep / double($dbu)}] [llength $far] [expr {$reach / double($dbu)}]]
  incr inner_copies
}
puts "Inner buffer copies: $inner_copies"
detailed_placement
global_connect

# Time the built trees at the slow corner
set ::clock_tree_built 1
read_top_sdc constraints/hiz_cache_func.sdc
set_propagated_clock [all_clocks]

# Return the instance that drives the clock input of a tree buffer, a clock gate or a long-wire buffer
proc clock_parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Tap each late long-wire buffer and each late clock gate of a port register from higher up the tree
# No balancing can make a branch earlier, so such a buffer or gate is moved one level up the tree at a time
# while its registers stay over 30 ps late on average and its new driver is a tree buffer of the same branch.
# The clock-net repair can leave a long-wire buffer driving leaves far from the level-3 buffer that feeds it,
# with hundreds of registers below it. A clock gate of many registers gets a gated tree of three levels below
# a leaf, which puts its registers about 40 ps after the mean on average and up to 56 ps after it, past the
# port registers' window of 5% of the period. A gate is moved only where it clocks a register on a port path,
# its enable has over 100 ps of setup slack, since its clock then comes earlier, and its new driver is no farther
# from it than the old one: a gate tapped from a buffer 125 um away loaded that buffer with the wire and made
# every register below it later.
proc clock_distance {driver inst} {
  lassign [[$driver findITerm Y] getAvgXY] found x1 y1
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} { set input [$inst findITerm A] }
  lassign [$input getAvgXY] found x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set lift_late_ps 30.0
set lift_gate_slack_ps 100.0
set lift_port_pins [port_register_clock_pins]
set lifted 0
set gates_lifted 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set below [dict create]
  set gate_ports [dict create]
  set total 0.0
  dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set total [expr {$total + $time}]
    set inst ""
    foreach iterm [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    set gate_seen 0
    while {$inst ne ""} {
      if {[dict exists $wire_buffers [$inst getName]]} { dict lappend below [$inst getName] $time }
      if {!$gate_seen && [string match ICG* [[$inst getMaster] getName]]} {
        set gate_seen 1
        dict lappend below [$inst getName] $time
        if {[dict exists $lift_port_pins [get_full_name $pin]]} { dict set gate_ports [$inst getName] 1 }
      }
      set inst [clock_parent $inst]
    }
  }
  set mean [expr {$total / [dict size $latencies]}]
  set moves 0
  dict for {name times} $below {
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set inst [$block findInst $name]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    if {$is_gate && (![dict exists $gate_ports $name] ||
        [get_property [get_pins $name/ENA] slack_max] <= $lift_gate_slack_ps)} continue
    set parent [clock_parent $inst]
    if {$late <= $lift_late_ps || $parent eq ""} continue
    set grandparent [clock_parent $parent]
    if {$grandparent eq "" || ![string match clkbuf_*_clock_top_branch_net* [$grandparent getName]]} continue
    if {$is_gate && [clock_distance $grandparent $inst] > [clock_distance $parent $inst]} continue
    set input [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
    $input disconnect
    $input connect [[$grandparent findITerm Y] getNet]
    puts [format "%s, %d registers %.1f ps late, tapped from %s in place of %s" $name [llength $times] $late \
      [$grandparent getName] [$parent getName]]
    if {$is_gate} { incr gates_lifted } else { incr lifted }
    incr moves
  }
  if {!$moves} break
}
puts "Long-wire buffers tapped higher: $lifted, clock gates tapped higher: $gates_lifted"

# Delay the early branches of the top's registers to the 75th percentile of their arrivals
# The update port's registers sit behind clock gates whose enables leave no time to clock them earlier, and a
# lower target left them over the port registers' window. Every other branch is delayed to them instead.
set align_clock core_clk
set align_branch clock_top_branch
set align_percentile 75
set align_window_ps 15
set align_rounds 8
set align_cell BUFx4_ASAP7_75t_L
set align_step_ps 22
source flow/scripts/clock_align.tcl
global_connect

# Delay the register files' clocks to just below the same target
# The register files count as sinks in the skew across both levels, so they are clocked with the registers and
# not at the leaves. They stay at the early side of the window, since their inputs need about 50 ps of hold.
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  set early {}
  set regfile_index 0
  dict for {name pins} $regfiles {
    set pin [get_pins $name/[[[lindex $pins 0] getMTerm] getName]]
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend arrivals [format %.1f $arrival]
    if {$arrival + $align_step_ps <= $align_target_ps} { lappend early $regfile_index }
    incr regfile_index
  }
  puts "Register file clocks, round $round: [join $arrivals {, }] ps, [llength $early] delayed"
  if {![llength $early]} break
  foreach index $early {
    lassign [[$block findInst clock_regfile_$index] getLocation] x y
    insert_buffer -buffer_cell $align_cell -load_pins [get_pins clock_regfile_$index/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_regfile_delay_${round}_$index -net_name clock_regfile_delay_${round}_$index
  }
  detailed_placement
}
global_connect

# Delay the early leaves of the top's registers to within 15 ps below the median of their arrivals
# A higher target moved the mean, and with it every port budget, later than the clock gates, whose enables
# from the ports then missed setup by up to 450 ps. A leaf buffer more than 25 um from its registers is moved to
# them first, because one of the fill sender's, 64 um away, gave them 70 ps of clock slew at TT once routed.
set balance_clock core_clk
set balance_window_ps 15
set balance_percentile 50
set balance_rounds 6
set balance_cell BUFx4_ASAP7_75t_L
set balance_at_loads 0
set balance_move_um 25
set balance_leaf_slew_ps 0
set balance_leaf_cell ""
set balance_split_leaves 1
source flow/scripts/clock_balance.tcl
global_connect

# Read the partition's insertion delay from its slow view
set lib_file [open $bank_views/hiz_bank_slow.lib]
set lib_text [read $lib_file]
close $lib_file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $lib_text -> bank_insertion]} {
  error "the partition's slow view gives no clock tree path"
}
puts "Partition insertion delay at SS: $bank_insertion ps"

# Measure the mean clock arrival of the top's registers and of the partitions' registers
# A partition's registers are clocked at its pin's arrival plus the insertion delay of its view.
proc top_register_arrivals {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set total 0.0
  set latest 0.0
  dict for {pin corners} $latencies {
    set time [lindex [dict values $corners] 0]
    set total [expr {$total + $time}]
    set latest [expr {max($latest, $time)}]
  }
  return [list [expr {$total / [dict size $latencies] * 1e12}] [expr {$latest * 1e12}]]
}
proc bank_pin_mean {} {
  set total 0.0
  set pins [get_pins {u_bank*/core_clk}]
  foreach pin $pins {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set total [expr {$total + [lindex [dict values $corners] 0]}]
  }
  return [expr {$total / [llength $pins] * 1e12}]
}
estimate_parasitics -placement
lassign [top_register_arrivals] top_mean top_latest
set bank_mean [expr {[bank_pin_mean] + $bank_insertion}]
puts [format "Mean clock arrival: top registers %.1f ps (latest %.1f ps), partition registers %.1f ps" \
  $top_mean $top_latest $bank_mean]

# Delay the top branch by buffers beside the root while that brings its registers nearer the partitions'
# A buffer adds about 33 ps, so the chain grows only while the partitions lead by more than half of that. It also
# stops before the latest register passes the 595 ps insertion limit. The placement estimate reads the trunk slow,
# by 38 ps against extraction in top run 21 (the clock pin's wire and the two trunk buffers), where the latest
# register read 590 ps here and 534 ps flat. The guard takes that much off the estimate.
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain 0
set insertion_limit_ps 595.0
set chain_step_ps 33.0
set trunk_estimate_excess_ps 38.0
while {$bank_mean - $top_mean > $chain_step_ps / 2 &&
  $top_latest - $trunk_estimate_excess_ps + $chain_step_ps <= $insertion_limit_ps && $chain < 12} {
  set inst [odb::dbInst_create $block $chain_master clock_top_delay_$chain]
  $inst setLocation [expr {round(($centre_x + 2.0) * $dbu)}] [expr {round(($centre_y - 1.0) * $dbu)}]
  $inst setPlacementStatus PLACED
  set driver [$block findInst clock_top_branch]
  set input [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block clock_top_delay_${chain}_net]
  $net setSigType CLOCK
  [$driver findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  [$driver findITerm A] connect $net
  incr chain
  detailed_placement
  estimate_parasitics -placement
  lassign [top_register_arrivals] top_mean top_latest
  puts [format "Delay buffer %d: top registers %.1f ps, latest %.1f ps" $chain $top_mean $top_latest]
}
global_connect

# Report the trees with the partitions' registers at their pins
set ::clock_tree_built 1
read_top_sdc constraints/hiz_cache_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "After the tree: setup %.1f ps, hold %.1f ps, %d delay buffers, top %.1f ps against partitions %.1f ps" \
  $setup $hold $chain $top_mean $bank_mean]

write_db $top_build/4_1_cts.odb
top_status [format "cts: trunk of %d buffers, %d delay buffers, setup %.1f ps, hold %.1f ps at SS" \
  $stops $chain $setup $hold]
