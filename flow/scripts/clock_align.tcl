# Clock branch alignment

# The tree builder gives each clock gate's branch a tree of its own and does not balance the branches against
# each other or against the free-running registers, which left the top's registers 200 ps apart. Each round
# delays every early leaf by one buffer, placed at the highest point of its branch below which every register
# still arrives inside the window, so that a gate's branch or a whole subtree takes one buffer in place of one
# for each leaf. Nothing is tapped higher. Folding a gate's tree onto the gate left it driving 16 buffers at
# 190 ps of slew, and gates moved up loaded the nets above them and made the other gates there later. The
# target is a percentile of the register arrivals before the first round and stays fixed. Needs: align_clock,
# align_branch (the buffer that drives the gates and the free-running tree), align_percentile, align_window_ps,
# align_rounds, align_cell, align_step_ps (its delay).
foreach variable {align_clock align_branch align_percentile align_window_ps align_rounds align_cell align_step_ps} {
  if {![info exists $variable]} { error "clock_align.tcl needs $variable" }
}

# Return the mean and the latest clock arrival in ps of the registers on each leaf net, and all the arrivals
proc align_leaf_arrivals {clock} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set leaves {}
  set all {}
  dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
  }
  set means {}
  set maxima {}
  dict for {net times} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set maxima $net [tcl::mathfunc::max {*}$times]
  }
  return [list $means $maxima [lsort -real $all]]
}

# Return the instance that drives a net, or an empty string
proc align_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Return the clock input of a tree buffer or a clock gate
proc align_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# Return the instances from a leaf net's driver up to its clock gate, or up to the buffer below the branch buffer
# With through_gates, the chain goes on above the gate, since a gate hung on a free-running leaf takes every
# buffer added above that leaf.
proc align_ancestors {net branch {through_gates 0}} {
  set chain {}
  set inst [align_driver $net]
  while {$inst ne ""} {
    lappend chain $inst
    if {!$through_gates && [string match ICG* [[$inst getMaster] getName]]} break
    set above [align_driver [[align_clock_input $inst] getNet]]
    if {$above eq "" || [$above getName] eq $branch} break
    set inst $above
  }
  return $chain
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set align_added 0
for {set round 1} {$round <= $align_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [align_leaf_arrivals $align_clock] means maxima all
  if {$round == 1} {
    set align_target_ps [lindex $all [expr {int($align_percentile / 100.0 * ([llength $all] - 1))}]]
  }
  set low [expr {$align_target_ps - $align_window_ps}]
  set high [expr {$align_target_ps + $align_window_ps}]

  # Find the latest register below every instance of the branches, gated ones included
  # Taken from the leaves' means and up to each gate only, round 4 of top run 15 delayed a gate hung on a
  # free-running leaf and took its registers from 621 to 643 ps.
  set latest [dict create]
  set chains [dict create]
  dict for {name maximum} $maxima {
    set net [$block findNet $name]
    dict set chains $name [align_ancestors $net $align_branch]
    foreach inst [align_ancestors $net $align_branch 1] {
      if {![dict exists $latest $inst] || [dict get $latest $inst] < $maximum} { dict set latest $inst $maximum }
    }
  }

  # Choose the highest point above each early leaf that keeps every leaf below it inside the window
  set points [dict create]
  dict for {name mean} $means {
    if {$mean >= $low} continue
    set point ""
    foreach inst [dict get $chains $name] {
      if {[dict get $latest $inst] + $align_step_ps > $high} break
      set point $inst
    }
    if {$point ne ""} { dict set points $point 1 }
  }
  puts [format "Align round %d: registers %.1f to %.1f ps, target %.1f ps, %d buffers" $round [lindex $all 0] \
    [lindex $all end] $align_target_ps [dict size $points]]
  if {![dict size $points]} break

  # Delay each chosen point by one buffer at its clock input
  foreach point [dict keys $points] {
    lassign [$point getLocation] x y
    set input "[$point getName]/[[[align_clock_input $point] getMTerm] getName]"
    insert_buffer -buffer_cell $align_cell -load_pins [get_pins $input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_align_${round}_$align_added -net_name clock_align_${round}_$align_added
    incr align_added
  }
  detailed_placement
}
estimate_parasitics -placement
lassign [align_leaf_arrivals $align_clock] means maxima all
puts [format "Aligned with %d buffers: registers %.1f to %.1f ps" $align_added [lindex $all 0] [lindex $all end]]
