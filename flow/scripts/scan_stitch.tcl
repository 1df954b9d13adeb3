# Scan chain stitching by location

foreach variable {scan_chains scan_avoid_last scan_report} {
  if {![info exists $variable]} { error "scan_stitch.tcl needs $variable" }
}

set block [ord::get_db_block]

# Trace a clock net back through clock gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on a port, creating it when the port is unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Group the scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} { error "[$inst getName] has a clock that traces to no port" }
  dict lappend domains $source $inst
}

# Check that every domain has chains and every chain a domain
set chains_of {}
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] $chain
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains_of $clock]} { error "no scan chain for the flops on $clock" }
}
foreach clock [dict keys $chains_of] {
  if {![dict exists $domains $clock]} { error "no scan flop on $clock" }
}

# Order flops in one chain by a serpentine through horizontal bands, starting from the band nearest the scan input
proc serpentine {insts start_y} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order [lsort -integer [dict keys $rows]]
  if {$start_y > [expr {([lindex $order 0] + [lindex $order end]) * $band / 2}]} {
    set order [lreverse $order]
  }
  set ordered {}
  set forward 1
  foreach row $order {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} { set cells [lreverse $cells] }
    foreach cell $cells { lappend ordered [lindex $cell 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Split each domain into vertical slices, one a chain, and stitch each slice
set report [open $scan_report w]
puts $report "chain clock scan_in scan_out flops output"
set listing {}
dict for {clock chains} $chains_of {
  set insts {}
  foreach inst [dict get $domains $clock] {
    lappend insts [list [lindex [$inst getLocation] 0] $inst]
  }
  set insts [lsort -integer -index 0 $insts]
  set count [llength $chains]
  set total [llength $insts]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] clock scan_in scan_out
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set slice [lmap pair [lrange $insts $first $last] {lindex $pair 1}]
    set start_y [[[$block findBTerm $scan_in] getBBox] yMin]
    set path [serpentine $slice $start_y]

    # Keep the flops behind one clock gate together, in the order in which the serpentine meets them
    # Neighbours on a chain then share a clock branch, so that the shift path needs few hold buffers.
    set gates {}
    foreach inst $path {
      dict lappend gates [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set chain [concat {*}[dict values $gates]]

    # Keep a synchronizer's first stage off the chain end
    while {[llength $chain] > 1} {
      set tail [[lindex $chain end] getName]
      set avoided 0
      foreach pattern $scan_avoid_last {
        if {[string match $pattern $tail]} { set avoided 1 }
      }
      if {!$avoided} break
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [port_net $scan_in]
    foreach inst $chain {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm $scan_out]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous

    # Remove the tie cell that held scan_out low once it drives nothing
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      set sinks 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
      }
      if {!$sinks} {
        foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old_net
      }
    }

    # Every SDFH stage inverts, so a chain of odd length returns its input inverted
    set number [lsearch -exact $scan_chains [lindex $chains $index]]
    set polarity [expr {[llength $chain] % 2 ? "inverted" : "true"}]
    puts $report "$number $clock $scan_in $scan_out [llength $chain] $polarity"
    lappend listing "chain $number $scan_in $scan_out"
    foreach inst $chain { lappend listing "  [$inst getName]" }
    puts "Scan chain $number on $clock: $scan_in to $scan_out through [llength $chain] flops, $polarity"
  }
}
close $report

# Write the flop order of every chain for the shift simulation
set listing_file [open [file rootname $scan_report].order w]
puts $listing_file [join $listing \n]
close $listing_file
