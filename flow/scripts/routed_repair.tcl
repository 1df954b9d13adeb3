# Timing repair on a routed database

# The level's stage script opens the routed database at both corners, with its wires extracted in a session of
# their own read ahead of the SDC, and sets: repair_reports, repair_label (the reports' suffix), repair_signal_layers, repair_clock_layers,
# repair_layer_adjustments (the global router's, as layer and value pairs), repair_hold_margin_ps,
# repair_slew_near_ps (the slew at the fast corner from which a net's far loads get a buffer of their own),
# repair_passes, repair_free_ports (inputs whose case analysis repair_design lifts), repair_database (the routed
# database that the session opened) and repair_output. The repair resizes and buffers with the extracted wires,
# legalizes only the cells that it touched, routes their nets again and writes repair_output.
foreach variable {repair_reports repair_label repair_signal_layers repair_clock_layers repair_layer_adjustments
  repair_hold_margin_ps repair_slew_near_ps
  repair_passes repair_free_ports repair_database repair_output} {
  if {![info exists $variable]} { error "routed_repair.tcl needs $variable" }
}
set block [ord::get_db_block]


# Report the routed timing before repair
proc repair_figures {label} {
  set slew [sta::max_slew_violation_count]
  set figures [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, slew misses %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] $slew]
  puts $figures
  return $figures
}
set timing [open $repair_reports/routed_repair_$repair_label.txt w]
puts $timing [repair_figures "Routed, extracted"]

# Note every cell's footprint, place and nets, so that the cells that the repair touches can be found
# A threshold-voltage swap keeps the footprint and the pins of the cell, since the kit's flavours differ only in
# their implant layers, so its wires stay. Routing them again made the repaired paths up to 17 ps slower.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""] {*}[$inst getLocation] $nets]
}
set placed {}
set masters {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_state $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold, routing the changed nets globally as they change
set_routing_layers -signal $repair_signal_layers -clock $repair_clock_layers
foreach {layers adjustment} $repair_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
if {[llength $repair_free_ports]} {
  unset_case_analysis [get_ports $repair_free_ports]
}
repair_design
foreach port $repair_free_ports {
  set_case_analysis 0 [get_ports $port]
}

# Swap threshold flavours first, since a swap keeps the cell's footprint and wires, then repair what is left
# Every other move changes nets that the router must route again, and that route can stop on DRT-1231.
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_passes $repair_passes
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin_ps -max_buffer_percent 5

# Give the far loads of a net near its slew limit a buffer of their own
# repair_design judges slew on the global router's estimate. On a routed net with many loads the extracted
# wires slow the far pins' edges by up to 250 ps while the driver's edge stays fast, so those pins stay over the
# limit after it. The new buffer stands at the far loads' centre and drives only them.
proc split_far_loads {near_ps corner} {
  set block [ord::get_db_block]
  set_max_transition $near_ps [current_design]
  tee -quiet -variable report [list report_check_types -max_slew -violators -corner $corner]
  # Set a limit far above the Liberty's, which then binds again
  set_max_transition 1e6 [current_design]
  set nets {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set count 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {[get_property $pin slew_max_rise] > 0.6 * $near_ps || [get_property $pin slew_max_fall] > 0.6 * $near_ps} {
        lappend far $pin
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
    }
    if {[llength $far] < 2} continue
    set microns [[$block getDb] getDbuPerMicron]
    set location [list [expr {$x / [llength $far] / double($microns)}] [expr {$y / [llength $far] / double($microns)}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net $net_name -load_pins $far -location $location \
      -buffer_name split_$net_name -net_name split_$net_name
    puts "Slew: $net_name, [llength $far] far loads moved to a buffer at $location"
    incr count
  }
  return $count
}
set split_nets [split_far_loads $repair_slew_near_ps fast]
set repair_result [repair_figures "Repaired, extracted wires on unchanged nets"]
puts $timing $repair_result

# Legalize the new, moved, resized and reconnected cells while every other cell stays where it is
# A cell that only changed nets on some pins stays in place, and only those nets are routed again
# Routing every net of such a cell also routes the clock net of each flop that gets a hold buffer. A trial on
# bank run 15 that did so left 316 markers, mostly between clock nets and the rails.
set touched {}
set swapped 0
set reconnected 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend touched $inst
    continue
  }
  lassign [dict get $placed $name] master x y nets
  lassign [cell_state $inst] new_master new_x new_y new_nets
  if {$master ne $new_master || $x != $new_x || $y != $new_y} {
    lappend touched $inst
  } elseif {$nets ne $new_nets} {
    incr reconnected
    foreach net $nets new_net $new_nets {
      if {$net ne $new_net} {
        dict set changed_nets $net 1
        dict set changed_nets $new_net 1
      }
    }
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set touched_names {}
foreach inst $touched {
  dict set touched_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off the signal nets of a cell, so that they are routed again to its pins
proc unroute_cell {inst rerouted_name} {
  upvar $rerouted_name rerouted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Route every touched cell's nets again, and the changed nets of reconnected cells
set rerouted {}
foreach inst $touched {
  unroute_cell $inst rerouted
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [dict exists $rerouted $name]} continue
  dict set rerouted $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [format "cells touched %d, reconnected in place %d, threshold swaps in place %d, %s %d, %s %d" \
  [llength $touched] $reconnected $swapped "nets split for slew" $split_nets "nets routed again" [dict size $rerouted]]
puts "Repair: $summary"
puts $timing $summary
global_route -end_incremental

# Route the changed nets, if any, and again with the nets of any pin left without access
# The router can stop on DRT-1231 at a pin of a cell that the repair did not touch (the scan enable of
# req_data_in[36] in bank run 10). Taking that cell's wires off as well makes it find access on the next attempt.
set repair_markers 0
if {[dict size $rerouted] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log $repair_reports/routed_repair_route_${repair_label}_$attempt.log
    # Build the command as a list, because tee runs its argument without substituting variables
    set route_command [list detailed_route -output_drc $repair_reports/routed_repair_drc_$repair_label.rpt \
      -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $route_log $route_command} message]} break
    set log [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt >= 3 || ![llength $pins]} { error "detailed route of the repair, attempt $attempt: $message" }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      }
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not a cell of the block" }
      unroute_cell $inst rerouted
      puts "Route attempt $attempt: no access to $pin, its nets routed again"
    }
  }
  set report [open $repair_reports/routed_repair_drc_$repair_label.rpt]
  set repair_markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  check_antennas
  write_db $repair_output
} else {

  # Apply threshold swaps alone to the routed database in a fresh session
  # A swap made here, with the global router following the database, took the wires off 31 nets in bank run 10.
  set swap_list $repair_reports/routed_repair_swaps_$repair_label.txt
  set channel [open $swap_list w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $channel [list $name [[$inst getMaster] getName]]
    }
  }
  close $channel
  set ::env(SWAP_INPUT) $repair_database
  set ::env(SWAP_LIST) $swap_list
  set ::env(SWAP_OUTPUT) $repair_output
  puts [exec openroad -no_init -exit [file dirname [info script]]/apply_swaps.tcl 2>@1]
  puts "Repair: no net changed, the route is kept"
}

puts $timing "markers $repair_markers"
close $timing
