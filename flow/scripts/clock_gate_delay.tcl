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

# Name the clock pins of the registers on port paths
# These are the registers that a path from an input port reaches, other than through a path delay, and those
# that start a path to an output port. Their clocks must stay within 5% of the period of the mean arrival.
proc port_register_clock_pins {} {
  set pins [dict create]
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set pins [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}

# Put one delay buffer at the clock input of each gate whose enable misses setup, and return their count
# The caller estimates the wires first and legalizes after. A gate above a register on a port path is delayed
# only while that register stays 10 ps inside its window, 5% of the period after the mean arrival, at the slow
# corner.
proc delay_failing_gates {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_step_ps 22.0
  set port_margin_ps 10.0
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set port_pins [port_register_clock_pins]
  set latest_below [dict create]
  set port_latest_below [dict create]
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
    if {[dict exists $port_pins [get_full_name $pin]] &&
        (![dict exists $port_latest_below $name] || [dict get $port_latest_below $name] < $time)} {
      dict set port_latest_below $name $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set times [lsort -real $times]
  set bound [lindex $times [expr {int(0.9 * ([llength $times] - 1))}]]
  set port_bound [expr {$mean + 0.05 * [[sta::find_clock core_clk] period] * 1e12 - $port_margin_ps}]

  # Slack is in the Liberty's unit, ps
  set delayed {}
  set kept {}
  dict for {name latest} $latest_below {
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack >= 0 || $latest + $gate_step_ps > $bound} continue
    if {[dict exists $port_latest_below $name] && [dict get $port_latest_below $name] + $gate_step_ps > $port_bound} {
      lappend kept [format "%s (%.1f ps, port register %.1f ps)" $name $slack [dict get $port_latest_below $name]]
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set count [llength $delayed]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    lappend delayed [format "%s (%.1f ps, latest register %.1f ps)" $name $slack $latest]
  }
  puts [format "Gate delays %s, bound %.1f ps, port register bound %.1f ps: %s" $prefix $bound $port_bound \
    [expr {[llength $delayed] ? [join $delayed {, }] : "none"}]]
  puts "Gates left for their port registers: [expr {[llength $kept] ? [join $kept {, }] : "none"}]"
  return [llength $delayed]
}
