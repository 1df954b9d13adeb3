# Clock leaf balancing

# The tree builder balances the branches behind clock gates against the free-running ones only coarsely, which
# left about 100 ps between neighbouring registers. Each round measures the mean clock arrival of the registers
# on every leaf net and delays the early leaves by one buffer each, until every leaf is within the window below
# the target. The target is a high percentile of the register arrivals before the first round, and stays fixed,
# because a delayed leaf also moves the percentile. Needs: balance_clock, balance_window_ps,
# balance_percentile, balance_rounds, balance_cell, balance_at_loads, balance_move_um (0 to move no
# leaf buffer), balance_leaf_slew_ps and balance_leaf_cell (0 and "" to resize no leaf buffer), and
# balance_split_leaves (1 to delay only the early registers of a leaf).
foreach variable {balance_clock balance_window_ps balance_percentile balance_rounds balance_cell balance_at_loads
  balance_move_um balance_leaf_slew_ps balance_leaf_cell balance_split_leaves} {
  if {![info exists $variable]} { error "clock_balance.tcl needs $variable" }
}

# Return the centre of a net's register and macro loads in database units
proc clock_load_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Return the mean clock arrival in ps of the registers on each leaf net, their pins and arrivals on each, and all
# the arrivals
proc leaf_arrivals {clock} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set leaves {}
  set all {}
  dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $time]
  }
  set means {}
  dict for {net registers} $leaves {
    set times [lmap register $registers { lindex $register 1 }]
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [list $means $leaves [lsort -real $all]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each leaf buffer of the tree whose loads lie far from it to their centre
set moved 0
if {$balance_move_um > 0} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    set feeds_delay 0
    foreach iterm [$net getITerms] {
      if {![string match clk* [[$iterm getInst] getName]]} { set leaf 1 }
      if {[string match clock_* [[$iterm getInst] getName]]} { set feeds_delay 1 }
    }

    # Leave a buffer that feeds delay buffers of the alignment step where it is, since it is a branch
    if {!$leaf || $feeds_delay} continue
    lassign [$inst getLocation] driver_x driver_y
    lassign [clock_load_centre $net] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $balance_move_um * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement
}
puts "Leaf buffers moved to their loads: $moved"

# Upsize each leaf buffer whose registers see a slow clock edge
proc upsize_slow_leaves {pattern bar cell} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $cell]
  set resized 0
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set pin [get_pins [$inst getName]/Y]
    set slew 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    if {$slew > $bar && [[$inst getMaster] getWidth] < [$leaf_master getWidth]} {
      $inst swapMaster $leaf_master
      incr resized
    }
  }
  detailed_placement
  puts "Leaf buffers $pattern upsized to $cell: $resized"
}
if {$balance_leaf_slew_ps > 0} {
  upsize_slow_leaves clkbuf_* $balance_leaf_slew_ps $balance_leaf_cell
}

set balance_added 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [leaf_arrivals $balance_clock] means leaves all
  if {$round == 1} {
    set target [lindex $all [expr {int($balance_percentile / 100.0 * ([llength $all] - 1))}]]
  }
  set low [expr {$target - $balance_window_ps}]
  set early {}
  dict for {net mean} $means {
    if {$mean < $low} { lappend early $net }
  }
  puts [format "Balance round %d: registers %.1f to %.1f ps, target %.1f ps, %d of %d leaves early" $round \
    [lindex $all 0] [lindex $all end] $target [llength $early] [dict size $means]]
  if {![llength $early]} break

  # Delay each early leaf, or only its early registers, by one buffer beside its driver or at its loads
  # A whole leaf delayed for its mean takes its late registers and the clock gates hung on it along. In top run
  # 16 two such leaves moved the latest register from 610 to 652 ps.
  foreach name $early {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} continue
    set early_pins {}
    foreach register [dict get $leaves $name] {
      lassign $register pin time
      if {$time < $low} { lappend early_pins $pin }
    }
    lassign [$driver getLocation] x y
    if {$balance_at_loads && [llength [clock_load_centre $net]]} {
      lassign [clock_load_centre $net] x y
    }

    # Place a buffer that takes only the early registers at their centre
    # Beside the driver, one such buffer reached its register over 125 um of wire, at 104 ps of slew at TT.
    if {$balance_split_leaves && [llength $early_pins] < $loads} {
      set sum_x 0
      set sum_y 0
      foreach pin $early_pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
        incr sum_x $pin_x
        incr sum_y $pin_y
      }
      set x [expr {$sum_x / [llength $early_pins]}]
      set y [expr {$sum_y / [llength $early_pins]}]
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set names [list -buffer_name clock_balance_${round}_$balance_added -net_name clock_balance_${round}_$balance_added]
    if {!$balance_split_leaves || [llength $early_pins] == $loads} {
      insert_buffer -buffer_cell $balance_cell -net [get_nets $name] -location $location {*}$names
    } else {
      insert_buffer -buffer_cell $balance_cell -load_pins $early_pins -location $location {*}$names
    }
    incr balance_added
  }
  detailed_placement
}

# Upsize the delay buffers that now drive leaves, too
# A BUFx8 delay buffer at the loads of a 21-register leaf of the line state gave them 62.0 ps at TT once routed.
if {$balance_leaf_slew_ps > 0} {
  upsize_slow_leaves clock_balance_* $balance_leaf_slew_ps $balance_leaf_cell
}
estimate_parasitics -placement
lassign [leaf_arrivals $balance_clock] means leaves all
puts [format "Balanced with %d buffers: registers %.1f to %.1f ps" $balance_added [lindex $all 0] [lindex $all end]]
