# Top-level timing repair after the clock tree

source flow/scripts/top_setup.tcl
open_top_routed_stage $top_build/4_1_cts.odb
set reports $top_build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}
estimate_parasitics -placement

# Read the constraints again with the wires estimated
# The port budgets count from the register nearest the mean clock arrival, which sign-off picks with the wires
# in place. The loads of the constraints need the estimate again.
read_top_sdc constraints/hiz_cache_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair setup on the worst tenth of the failing endpoints
# The misses left after the tree are mostly clock-gate enables, which sizing mends. The bound keeps the stage
# near half an hour.
repair_timing -setup -skip_last_gasp -max_passes 40 -repair_tns 10
estimate_parasitics -placement
puts [format "After setup repair: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Delay the clock of each gate whose enable still misses setup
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_step_ps 22.0
set gate_delays 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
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
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_gate_delay_${round}_$gate_delays -net_name clock_gate_delay_${round}_$gate_delays
    lappend delayed [format "%s (%.1f ps, latest register %.1f ps)" $name $slack $latest]
    incr gate_delays
  }
  puts [format "Gate delay round %d, bound %.1f ps: %s" $round $bound \
    [expr {[llength $delayed] ? [join $delayed {, }] : "none"}]]
  if {![llength $delayed]} break
  detailed_placement
}
global_connect

# Repair hold at both corners
# Estimate again first: after the gate delay rounds the hold repair stopped on EST-0104 (inconsistent parasitics).
# The hold margin covers the 4 to 6 ps that flat timing reads worse than a block alone, and part of the change
# that global-route parasitics bring. The repair at global route takes the endpoints left under 8 ps. A margin
# of 15 ps added 4,429 buffers here against 2,873 at 10 ps, since 1,100 endpoints sit between the two.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_connect
check_placement

# Report the slack at both corners
estimate_parasitics -placement
set timing $reports/cts_timing.rpt
report_clock_skew > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -group_path_count 10 -digits 1 >> $timing
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "After repair: setup %.1f ps, hold %.1f ps" $setup $hold]

write_db $top_build/4_2_cts_repair.odb
top_status [format "timing repaired after the tree, setup %.1f ps, hold %.1f ps" $setup $hold]
