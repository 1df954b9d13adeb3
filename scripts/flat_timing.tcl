# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build $::env(FLAT_BUILD)
set project_root $::env(PROJECT_ROOT)
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set session "$mode $corner"
set report $build/flat_${mode}_${corner}.rpt
set stage_start [clock seconds]

proc progress {text} {
  global stage_start session
  puts [format "flat %s, %4d s: %s" $session [expr {[clock seconds] - $stage_start}] $text]
}

proc fail {reason} {
  global session
  puts "FAIL flat $session: $reason"
  exit 1
}

# Run a command and stop on its error or on any warning it prints
proc run_clean {step command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$code} { fail "$step: $result" }
  if {[regexp {(?:\[WARNING[^\]]*\]|Warning:?) [^\n]*} $output warning]} {
    fail "$step: $warning"
  }
  return $result
}

# Check the inputs
if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "mode $mode or corner $corner is none of func, shift and SS, FF"
}
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC_DIR)/hiz_cache_${mode}.sdc
set inputs [list $bank_netlist $top_netlist $sdc]
if {!$no_spef} { lappend inputs $bank_spef $top_spef }
foreach path $inputs {
  if {![file readable $path]} { fail "no file $path" }
}
file mkdir $build

# Read the Liberty of the corner
# The kit's Liberty has a timing group on an output port that OpenSTA warns about on every read.
progress "reading the $corner Liberty"
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read and link both netlists
progress "reading $bank_netlist and $top_netlist"
run_clean "read_verilog" {read_verilog $bank_netlist}
run_clean "read_verilog" {read_verilog $top_netlist}
if {![run_clean "link_design" {link_design -no_black_boxes hiz_cache}]} {
  fail "link_design hiz_cache failed"
}

# Check the four partition copies
set banks {}
foreach index {0 1 2 3} {
  set cell [get_cells -quiet u_bank$index]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "hiz_bank" || [get_property $cell is_hierarchical] ne "1"} {
    fail "u_bank$index is no linked copy of hiz_bank"
  }
  lappend banks u_bank$index
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]
progress "linked hiz_cache with [join $banks {, }]"

# Read the parasitics, the partition's once for each copy
if {$no_spef} {
  puts "flat $session: FLAT_NO_SPEF=1, so no parasitics are read and every figure below is unannotated"
} else {
  progress "reading $top_spef"
  run_clean "read_spef $top_spef" {read_spef $top_spef}
  foreach bank $banks {
    progress "reading $bank_spef for $bank"
    run_clean "read_spef -path $bank" {read_spef -path $bank $bank_spef}
  }
}

# Read the constraints with the clock tree marked built
# The port budgets then count from the mean clock arrival of the registers of both levels.
progress "reading $sdc"
set ::clock_tree_built 1
run_clean "read_sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# Derate the partition SRAMs
# The top's SDC names only the register files, so the SRAMs inside the partitions get the same 10% derate here that
# their own level's SDC gives them, because they also have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Check the annotation
# The report also lists drivers that drive nothing (unused inputs, the tree's dummy loads), which no extractor
# writes. Only a driver with a load counts as an unannotated net.
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "report_parasitic_annotation names $name, which is not in the design" }
  if {[$pin net] eq "NULL"} { return 0 }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set output [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $output \
    -> unannotated_count unannotated partial_count partial]} {
    puts $output
    fail "report_parasitic_annotation gave no counts of unannotated drivers"
  }
  set unannotated [lsearch -all -inline -not [lmap name [split $unannotated \n] {string trim $name}] {}]
  set partial [lsearch -all -inline -not [lmap name [split $partial \n] {string trim $name}] {}]
  if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    puts $output
    fail "report_parasitic_annotation listed other than $unannotated_count and $partial_count drivers"
  }
  set missing {}
  foreach name $unannotated {
    if {[drives_load $name]} { lappend missing $name }
  }
  puts "flat $session: $unannotated_count drivers without parasitics, [expr {$unannotated_count - [llength $missing]}] of them drive nothing"
  set missing [concat $missing $partial]
  if {[llength $missing]} {
    puts "Nets without full parasitics, from their drivers:"
    foreach name [lrange $missing 0 19] { puts "  $name" }
    fail "[llength $missing] nets have no or partial parasitics"
  }
  progress "every net with a load is annotated"
}

# Time the design
progress "timing $leaf_count cells"
set kinds [expr {$corner eq "SS" ? {max min} : {min}}]
set figures {}
foreach kind $kinds {
  set slack [expr {[sta::worst_slack_cmd $kind] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $kind] * 1e9}]
  set violators [sta::endpoint_violation_count $kind]
  dict set figures $kind [list $slack $tns $violators]
  progress [format "%s: worst slack %.3f ns, TNS %.3f ns, %d violating endpoints" \
    [dict get {max setup min hold} $kind] $slack $tns $violators]
}

# Write the report
set title "Flat timing of hiz_cache, mode $mode, corner $corner"
if {$no_spef} { append title ", no parasitics (unannotated)" }
set channel [open $report w]
puts $channel $title
puts $channel "Netlists: $top_netlist, $bank_netlist ([join $banks {, }])"
puts $channel "Parasitics: [expr {$no_spef ? {none} : "$top_spef, $bank_spef"}]"
puts $channel "Constraints: $sdc\n"
close $channel
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
check_setup -verbose >> $report
foreach kind $kinds {
  report_checks -path_delay $kind -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
}
progress "wrote $report"

# Run the clock tree check in this session
if {[info exists ::env(FLAT_CLOCK_CHECK)] && $::env(FLAT_CLOCK_CHECK) eq "1"} {
  if {[catch {source $project_root/scripts/clock_tree_check.tcl} message]} {
    puts "FAIL clock_tree: $message"
    set clock_check_failed 1
  }
}

# Judge the session
set setup_ns -
set hold_ns -
set tns 0.0
set violators 0
if {[dict exists $figures max]} {
  lassign [dict get $figures max] slack total count
  set setup_ns [format %.3f $slack]
  set tns [expr {$tns + $total}]
  incr violators $count
}
lassign [dict get $figures min] slack total count
set hold_ns [format %.3f $slack]
set tns [expr {$tns + $total}]
incr violators $count
set annotation [expr {$no_spef ? "none" : "extracted"}]
set line [format "FLAT %s %s %s %s %.3f %d" $mode $corner $setup_ns $hold_ns $tns $violators]
puts $line
set summary [open $build/flat_${mode}_${corner}.tsv w]
puts $summary [join [list $mode $corner $setup_ns $hold_ns [format %.3f $tns] $violators $annotation] \t]
close $summary
if {$violators > 0 || ($setup_ns ne "-" && $setup_ns < 0) || $hold_ns < 0} {
  fail "$violators violating endpoints (setup $setup_ns ns, hold $hold_ns ns)"
}
if {$no_spef} {
  fail "no violation, but no parasitics were read (FLAT_NO_SPEF=1)"
}
if {[info exists clock_check_failed] && $clock_check_failed} {
  puts "FAIL flat $session: the timing passed, but the clock tree check failed"
  exit 1
}
puts "PASS flat $session: setup $setup_ns ns, hold $hold_ns ns"
