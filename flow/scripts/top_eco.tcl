# Top-level threshold swap on the routed database

# Every threshold flavour of an ASAP7 cell has the same outline and pins, so a swap needs no placement and no new
# route. Setup misses take a faster flavour on their data path and hold misses a slower one, on the extracted
# wires of both corners.
source flow/scripts/top_setup.tcl
open_top_routed_stage $top_build/5_2_route.odb
set reports $top_build/reports

# Extract the routed wires in a session of their own
# Extraction drops the detailed router's patches from the database, which the corner-to-corner spacing rules
# need. The swap session reads the parasitics and writes a database that extraction has not touched.
if {[info exists ::env(TOP_ECO_STEP)] && $::env(TOP_ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_build/5_2_route.spef
  top_status "routed wires extracted for the threshold swap"
  exit
}
read_spef $top_build/5_2_route.spef

# Set the targets in ps
# The margins cover the difference between this extraction and the sign-off's, which was within 1 ps in the
# twelfth run.
set setup_margin 8.0
set hold_margin 4.0
set hold_setup_reserve 25.0
set rounds 12

# Name a cell's other flavours
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
proc next_flavour {master direction} {
  set parts [flavour_of $master]
  if {$parts eq {}} { return "" }
  lassign $parts stem flavour
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index > 2} { return "" }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet *_SS_*/$name] eq ""} { return "" }
  return $name
}

# Collect the clock network's buffers and gates from the clock ports
# A swap there would move the clock arrival at every register behind it.
proc clock_network_instances {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} { continue }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}
set clock_instances [clock_network_instances]
puts "[dict size $clock_instances] clock network cells are left as they are"

# Leave the clock network, partitions and register files as they are
proc swappable {inst} {
  global clock_instances
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [dict exists $clock_instances [$inst getName]] || [flavour_of $master] eq ""} {
    return 0
  }
  return 1
}

# Collect a path's instances from its start, the clock network included
# The tool lists a path's pins from the endpoint back to the clock source, and names a register without the
# database's escapes, so the instances are taken from the pins.
proc path_instances {path_end} {
  set insts {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL" || [get_full_name $sta_inst] eq ""} { continue }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

# Read the worst setup slack through an instance's output pins, in ps
# An instance whose pins are not found reads as having no slack, so that it is never slowed.
proc output_setup_slack {inst} {
  set worst 1e9
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} { continue }
      incr found
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
  }
  return [expr {$found ? $worst : -1e9}]
}

# Swap to the slow corner's cell
# The corners' libraries are found by that cell, and a swap to the fast library's cell timed the slow corner
# with the wrong tables.
proc swap_to {inst name} {
  set cell [get_lib_cells *_SS_*/$name]
  if {[llength $cell] != 1} { error "no single slow-corner cell $name" }
  replace_cell [sta::find_instance [$inst getName]] $cell
}

# Report the worst slack and the failing endpoints from the paths
# After replace_cell the tool's worst-slack figure kept a stale -1194.9 ps while every path read -39.5 ps, so the
# figures are taken from the paths themselves.
proc worst_path_slack {delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc report_slack {label} {
  set setup [worst_path_slack max]
  set hold [worst_path_slack min]
  set setup_count [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set hold_count [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "%s: setup %.1f ps (%d endpoints failing), hold %.1f ps (%d failing)" $label $setup $setup_count $hold \
    $hold_count]
  return [list $setup $hold]
}
set before [report_slack "routed"]
set faster_swaps 0
set slower_swaps 0
set sped {}
set slowed {}

# Swap in rounds until nothing changes
# A setup round takes every failing endpoint's worst path and makes its data cells one flavour faster. A hold
# round makes one cell a failing path one flavour slower, the one with the most setup slack, and never one with
# less than the reserve. A cell is never swapped back the other way.
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
  set chosen {}
  foreach path_end $ends {
    set insts [path_instances $path_end]
    foreach inst $insts {
      if {[swappable $inst] && ![dict exists $slowed [$inst getName]]} { dict set chosen [$inst getName] $inst }
    }

    # Take a clock gate whose own enable fails, since a faster flavour has a shorter setup time
    set last [lindex $insts end]
    if {[string match ICG* [[$last getMaster] getName]]} { dict set chosen [$last getName] $last }
  }
  set faster 0
  dict for {name inst} $chosen {
    set master [next_flavour [[$inst getMaster] getName] 1]
    if {$master eq ""} { continue }
    swap_to $inst $master
    dict set sped $name 1
    incr faster
  }
  incr faster_swaps $faster

  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set paths {}
  foreach path_end $ends {
    lappend paths [lrange [path_instances $path_end] 0 end-1]
  }
  set chosen {}
  foreach insts $paths {
    set best ""
    set best_slack $hold_setup_reserve
    foreach inst $insts {
      set name [$inst getName]
      if {[dict exists $chosen $name] || [dict exists $sped $name] || ![swappable $inst]} { continue }
      if {[next_flavour [[$inst getMaster] getName] -1] eq ""} { continue }
      set slack [output_setup_slack $inst]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} { dict set chosen [$best getName] $best }
  }
  set slower 0
  dict for {name inst} $chosen {
    swap_to $inst [next_flavour [[$inst getMaster] getName] -1]
    dict set slowed $name 1
    incr slower
  }
  incr slower_swaps $slower
  report_slack "round $round, $faster cells one flavour faster, $slower slower"
  if {$faster + $slower == 0} { break }
}

# Write the database and the report
write_db $top_build/5_3_eco.odb
set after [report_slack "after the swaps"]
set report [open $reports/eco.rpt w]
puts $report [format "routed: setup %.1f ps, hold %.1f ps" {*}$before]
puts $report "cells one flavour faster: $faster_swaps"
puts $report "cells one flavour slower: $slower_swaps"
puts $report [format "after the swaps: setup %.1f ps, hold %.1f ps" {*}$after]
close $report
set timing $reports/eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0 > $timing
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0 >> $timing
report_checks -path_delay max -digits 1 -fields {fanout cap slew} >> $timing
report_checks -path_delay min -digits 1 -fields {fanout cap slew} >> $timing
top_status [format "threshold swap, %d faster and %d slower, setup %.1f ps, hold %.1f ps" $faster_swaps $slower_swaps \
  {*}$after]
