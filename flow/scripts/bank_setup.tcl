# Bank partition session setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set bank_build $::env(BANK_BUILD)
set project_root $::env(PROJECT_ROOT)
set_thread_count $::env(BANK_THREADS)
set stage_start [clock seconds]

# Silence the kit's known Liberty warning
source $platform_dir/liberty_suppressions.tcl

# Read the kit's Liberty for one corner (SS, TT or FF) in every threshold flavour
proc read_bank_liberty {corner} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}

# Read both corners that hold and setup repair need, slow first so that it sets the clock tree figures
proc read_bank_corners {} {
  global platform_dir
  define_corners slow fast
  set lib_dir $platform_dir/lib/NLDM
  foreach {corner name} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  }
}

# Open a stage database after the clock tree, at both corners with propagated clocks
# The SDC is read with the tree marked built, so that port budgets count from the registers' mean clock arrival.
proc open_bank_routed_stage {odb {spef ""}} {
  global platform_dir project_root
  read_db $odb
  read_bank_corners

  # Read extracted wires ahead of the SDC, which chooses its budgets' reference register by the clock arrivals
  # On the estimated wires the chosen register's fast arrival stood 5 ps after the extracted mean in bank run 15,
  # so the input hold read 5 ps better here than at sign-off.
  if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  set ::clock_tree_built 1
  read_bank_sdc $project_root/constraints/hiz_bank_func.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  align_port_budgets core_clk
}

# Tighten the port budgets by the reference register's offset from each corner's mean clock arrival
# Sign-off reads one corner at a time and takes the register nearest that corner's mean. With both corners loaded,
# the SDC takes one register for both, and wires extracted after the SDC move the means again.
proc align_port_budgets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} { error "align_port_budgets: [llength $chosen] reference registers for $name" }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set late 0.0
  set early 0.0
  dict for {corner mean} $means {
    set offset [sta::time_sta_ui [expr {[dict get $arrivals $corner] - $mean}]]
    set late [expr {max($late, $offset)}]
    set early [expr {max($early, -$offset)}]
  }
  set inputs [list {*}$::crossbar_inputs {*}$::memory_inputs {*}[get_ports {core_rst_n scan_in*}]]
  set outputs [list {*}$::crossbar_outputs {*}$::memory_outputs {*}[get_ports scan_out*]]
  set_input_delay {*}$::outside -min [expr {-$late}] $inputs
  set_input_delay {*}$::outside -max [expr {$::input_arrival + $early}] $inputs
  set_output_delay {*}$::outside -min [expr {-$early}] $outputs
  set_output_delay {*}$::outside -max [expr {$::output_required + $late}] $outputs
  puts [format "Port budgets: reference %s, %.1f ps after and %.1f ps before a corner's mean" [lindex $chosen 0] $late $early]
}

# Read the technology and cell LEFs
proc read_bank_lef {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Read an SDC and stop on any warning, so that a name that matches nothing fails the stage
proc read_bank_sdc {sdc} {
  tee -quiet -variable sdc_log [list read_sdc $sdc]
  puts -nonewline $sdc_log
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
    error "[file tail $sdc]: $warning"
  }
}

# Open a stage database at the slow corner with the functional constraints
proc open_bank_stage {odb} {
  global platform_dir project_root
  read_db $odb
  read_bank_liberty SS
  read_bank_sdc $project_root/constraints/hiz_bank_func.sdc
  source $platform_dir/setRC.tcl
}

# Append a line with the stage's run time to the status file
proc bank_status {line} {
  global bank_build stage_start
  set line "$line ([expr {[clock seconds] - $stage_start}] s)"
  set status [open $bank_build/STATUS a]
  puts $status "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
  close $status
  puts "STATUS: $line"
}

# Name the masters that carry no logic: fill, taps and decap
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
