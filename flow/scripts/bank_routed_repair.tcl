# Bank timing repair on the routed database

# Each pass extracts the routed wires in a session of its own, then repairs with them and routes the changed
# nets again. A second pass repairs what the first pass's new routes lost: they read about 9 ps slower
# once detail-routed than the repair had estimated.
source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
set repair_pass $::env(REPAIR_PASS)
if {$repair_pass == 1} {
  set repair_input $bank_build/5_2_route
} else {
  set repair_input $bank_build/5_3_routed_repair_[expr {$repair_pass - 1}]
}

# Extract the routed wires in a session of their own, because extraction drops the router's patches
if {$::env(REPAIR_STEP) eq "extract"} {
  open_bank_routed_stage $repair_input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $repair_input.spef
  bank_status "routed wires extracted for repair pass $repair_pass"
  exit
}
open_bank_routed_stage $repair_input.odb $repair_input.spef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Repair with the detailed router's settings of the partition
# Hold is repaired here only where it fails, because every hold buffer needs a route, and in bank run 10 that
# route stopped on DRT-1231 at three different scan-enable pins in three attempts. The margin for flat timing
# is given at the tree and global route stages.
set repair_reports $bank_build/reports
set repair_label $repair_pass
set repair_signal_layers M2-M6
set repair_clock_layers M4-M6
set repair_layer_adjustments {M2-M3 0.3 M4-M6 0.15}
set repair_hold_margin_ps 2
set repair_slew_near_ps 290
set repair_passes 10
set repair_free_ports {}
set repair_output $bank_build/5_3_routed_repair_$repair_pass.odb
set repair_database $repair_input.odb
source $project_root/flow/scripts/routed_repair.tcl
if {$repair_markers > 0} {
  error "the repair's route left $repair_markers markers, see routed_repair_drc_$repair_label.rpt"
}

bank_status "routed timing repaired in pass $repair_pass, [lindex [split $repair_result :] 1]"
