# Bank timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
open_bank_routed_stage $bank_build/4_1_cts.odb
set reports $bank_build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair setup, then hold at both corners
# The hold margin covers the 4 to 6 ps that flat timing reads worse than the partition alone. Every SRAM
# input needs about 50 ps of hold, so the buffer budget is raised above the default fifth of the cells.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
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

write_db $bank_build/4_2_cts_repair.odb
bank_status [format "timing repaired after the tree, setup %.1f ps, hold %.1f ps" $setup $hold]
