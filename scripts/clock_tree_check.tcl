# Clock insertion delay and skew across both levels

set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set clock_report $build/clock_tree.rpt
set clock_summary $build/clock_tree.tsv
set clock_check_failed 0

proc clock_fail {reason} {
  global clock_check_failed
  puts "FAIL clock_tree: $reason"
  set clock_check_failed 1
}

# Name the part of the design that holds a pin
proc clock_part {name} {
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} { return $bank }
  return top
}

proc clock_measure {} {
  global corner insertion_limit_ps skew_limit_ps clock_report clock_summary

  if {$corner ne "SS"} {
    clock_fail "the check runs at SS, where the clock latency is largest, not at $corner"
    return
  }

  # Measure without derates
  # Every figure is the nominal propagated arrival, so the 5% and 10% OCV derates of the SDC are removed first.
  unset_timing_derate
  set sinks [::clock_arrival::latencies]

  # Add the macro clock pins
  # A register file's write clock launches nothing, so it is missing from the register list and is measured here.
  set macro_count 0
  foreach inst [get_cells -hierarchical -quiet -filter {ref_name =~ fakeram_* || ref_name =~ fakeregfile_*}] {
    incr macro_count
    set clock_pins 0
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin is_clock] ne "1"} continue
      incr clock_pins
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict size $found]} {
        clock_fail "no clock reaches [get_full_name $pin]"
        continue
      }
      dict for {clock corners} $found { dict set sinks $clock $pin $corners }
    }
    if {!$clock_pins} { clock_fail "[get_full_name $inst] has no clock pin" }
  }
  if {$macro_count != 24} {
    clock_fail "found $macro_count SRAM and register-file instances, expected 24"
  }

  # Check that every register is clocked
  set measured {}
  dict for {clock pins} $sinks {
    dict for {pin corners} $pins { dict set measured [get_full_name $pin] 1 }
  }
  set unclocked 0
  set clock_drivers 0
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $measured [get_full_name $pin]]} continue
    if {[llength [get_property $pin clocks]]} {
      incr clock_drivers
      continue
    }
    incr unclocked
    if {$unclocked <= 10} { puts "  no clock: [get_full_name $pin]" }
  }
  if {$unclocked > 0} { clock_fail "$unclocked register clock pins have no clock" }

  # Summarize each clock
  set channel [open $clock_report w]
  puts $channel "Clock insertion delay and skew of hiz_cache, flat across both levels"
  puts $channel "Corner SS, propagated clocks, nominal arrival without the OCV derates, in ps"
  puts $channel "Each figure is the midpoint of the early and late arrival at the sink's active edge."
  puts $channel "Limits: insertion at most $insertion_limit_ps to every flop and macro, skew at most $skew_limit_ps"
  puts $channel "Registers left out because they drive a clock: $clock_drivers\n"
  set summary [open $clock_summary w]
  puts $summary [join {clock corner sinks min_ps max_ps skew_ps earliest_sink latest_sink} \t]
  foreach clock {core_clk fabric_clk} {
    if {![dict exists $sinks $clock]} {
      clock_fail "no sink of $clock was measured"
      continue
    }
    set least 1e9
    set most -1e9
    set parts {}
    dict for {pin corners} [dict get $sinks $clock] {
      if {[dict size $corners] != 1} {
        clock_fail "[get_full_name $pin] has latencies at [dict size $corners] corners, expected one"
        continue
      }
      set latency [expr {[lindex $corners 1] * 1e12}]
      set name [get_full_name $pin]
      set part [clock_part $name]
      if {$latency < $least} { set least $latency; set earliest $name }
      if {$latency > $most} { set most $latency; set latest $name }
      if {![dict exists $parts $part]} { dict set parts $part [list 0 1e9 -1e9] }
      lassign [dict get $parts $part] count low high
      dict set parts $part [list [incr count] [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
    }
    set count [dict size [dict get $sinks $clock]]
    set skew [expr {$most - $least}]
    puts $channel [format "%s: %d sinks, insertion %.1f to %.1f, skew %.1f" $clock $count $least $most $skew]
    puts $channel "  earliest $earliest"
    puts $channel "  latest $latest"
    puts $channel [format "  %-8s %6s %8s %8s" part sinks min max]
    foreach part [lsort [dict keys $parts]] {
      lassign [dict get $parts $part] part_count low high
      puts $channel [format "  %-8s %6d %8.1f %8.1f" $part $part_count $low $high]
    }
    puts $channel ""
    puts $summary [join [list $clock SS $count [format %.1f $least] [format %.1f $most] [format %.1f $skew] \
      $earliest $latest] \t]
    puts [format "CLOCK %s SS sinks %d insertion %.1f to %.1f ps skew %.1f ps (nominal, no OCV derate)" \
      $clock $count $least $most $skew]
    if {$most > $insertion_limit_ps} {
      clock_fail [format "%s insertion %.1f ps at %s, above %.0f ps" $clock $most $latest $insertion_limit_ps]
    }
    if {$skew > $skew_limit_ps} {
      clock_fail [format "%s skew %.1f ps (%s to %s), above %.0f ps" $clock $skew $earliest $latest $skew_limit_ps]
    }
  }
  close $summary
  close $channel

  # Add the tool's own latency report
  report_clock_latency -clocks core_clk -digits 1 >> $clock_report
  report_clock_latency -clocks fabric_clk -digits 1 >> $clock_report
}

puts "flat $session: measuring clock insertion delay and skew"
clock_measure
if {!$clock_check_failed} {
  puts "PASS clock_tree: insertion and skew within $insertion_limit_ps and $skew_limit_ps ps at SS, see $clock_report"
}
