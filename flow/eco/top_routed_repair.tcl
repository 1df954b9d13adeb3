# Top-level timing repair on the routed database (trial, not part of make)

# Each pass extracts the routed wires in a session of its own, then repairs with them and routes the changed
# nets again, as the partition's routed repair does. Run from the checkout, pass 1 first:
#   REPAIR_PASS=1 REPAIR_STEP=extract TOP_BUILD=build/hiz_cache THREADS=4 FLOW_HOME=/opt/orfs/flow \
#     openroad -no_init -exit flow/eco/top_routed_repair.tcl
# and then the same with REPAIR_STEP=repair. On the eleventh run's routed top (record "Top clock pins and the
# error lookup") the repair itself took setup from -106.8 to -47.2 ps and hold from -4.4 to +5.0 ps in its own
# estimate, but the route of its 295 changed nets ran as a detailed route of the whole top (30% of the first
# pass and 614 markers after 26 min on 4 threads) and was stopped. The flow therefore ends the top at its
# detailed route.
source flow/scripts/top_setup.tcl
set repair_pass $::env(REPAIR_PASS)
if {$repair_pass == 1} {
  set repair_input $top_build/5_2_route
} else {
  set repair_input $top_build/5_3_routed_repair_[expr {$repair_pass - 1}]
}
open_top_routed_stage $repair_input.odb

# Extract the routed wires
if {$::env(REPAIR_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $repair_input.spef
  top_status "routed wires extracted for repair pass $repair_pass"
  exit
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Repair with the detailed router's settings of the top
# A hold margin of 5 ps covers the difference between this repair's extraction and the sign-off's reading of
# the same wires. Each hold buffer needs a route, so the margin stays small.
set repair_spef $repair_input.spef

# Repair setup by sizing and by pin and threshold swaps alone
# Rebuffering reads each net's tree from the global route, and on the routed top of the eleventh make signoff
# it stopped on RSZ-0074: after earlier moves of the same repair, the route of net _07958_ reached one of its
# two loads. The setup repair here therefore neither adds nor removes buffers, nor clones gates.
rename repair_timing repair_timing_every_move
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  repair_timing_every_move {*}$args
}
set repair_reports $top_build/reports
set repair_label top_$repair_pass
set repair_signal_layers M2-M7
set repair_clock_layers M4-M7
set repair_layer_adjustments {M2 0.5 M3 0.35 M4-M7 0.15}
set repair_hold_margin_ps 5
set repair_passes 10
set repair_free_ports {scan_en test_mode}
set repair_output $top_build/5_3_routed_repair_$repair_pass.odb
set repair_database $repair_input.odb
source flow/scripts/routed_repair.tcl
if {$repair_markers > 0} {
  error "the repair's route left $repair_markers markers, see routed_repair_drc_$repair_label.rpt"
}

top_status "routed timing repaired in pass $repair_pass, [lindex [split $repair_result :] 1]"
