# Clock gate delay

# A gate is clocked about 80 ps ahead of its registers, which sizing cannot mend. In top run 19 the enable of a
# gate from the west test port missed setup by 54 ps at sign-off, while its registers were clocked 40 ps before
# the latest ones. A buffer at the gate's clock input delays the gate and its registers together. A gate is
# delayed only while its latest register stays below the 90th percentile of the top's registers, so that the
# spread of the top's clock does not grow.
proc clock_parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Put one delay buffer at the clock input of each gate whose enable misses setup, and return their count
# The caller estimates the wires first and legalizes after.
proc delay_failing_gates {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_step_ps 22.0
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set latest_below [dict create]
  set times {}
  dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    set inst ""
    foreach iterm [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    while {$inst ne "" && ![string match ICG* [[$inst getMaster] getName]]} {
      set inst [clock_parent $inst]
    }
    if {$inst eq ""} continue
    set name [$inst getName]
    if {![dict exists $latest_below $name] || [dict get $latest_below $name] < $time} {
      dict set latest_below $name $time
    }
  }
  set times [lsort -real $times]
  set bound [lindex $times [expr {int(0.9 * ([llength $times] - 1))}]]

  # Slack is in the Liberty's unit, ps
  set delayed {}
  dict for {name latest} $latest_below {
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack >= 0 || $latest + $gate_step_ps > $bound} continue
    lassign [[$block findInst $name] getLocation] x y
    set count [llength $delayed]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    lappend delayed [format "%s (%.1f ps, latest register %.1f ps)" $name $slack $latest]
  }
  puts [format "Gate delays %s, bound %.1f ps: %s" $prefix $bound \
    [expr {[llength $delayed] ? [join $delayed {, }] : "none"}]]
  return [llength $delayed]
}
