# Top-level timing repair after the clock tree

source flow/scripts/top_setup.tcl
source flow/scripts/clock_gate_delay.tcl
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
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {[delay_failing_gates clock_gate_delay_$round] == 0} break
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
