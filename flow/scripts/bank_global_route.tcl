# Bank global routing and repair

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
open_bank_routed_stage $bank_build/4_2_cts_repair.odb
set reports $bank_build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Mirror cells to shorten wires, before anything is timed
# optimize_mirroring gave 12,980 or 12,981 mirrored cells from one database when it ran after the threaded
# repair in the same session, and every later stage then differed. Run first in a session it repeats exactly.
optimize_mirroring
global_connect

# Route signals on M2 to M6, the clock on M4 to M6
# M1 holds the rails and cell pins only. The lower layers keep a quarter of their tracks free for the
# detailed router's pin access.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $reports/grt_overflow.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
puts [format "At global route: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair timing, then route the changed nets again and repair setup once more on their new wires
# Nets changed by a repair are timed on placement estimates until they are routed again. With one round,
# setup fell from +10 ps after repair to -94 ps once the changed nets were routed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_overflow_repaired.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Check antennas by the technology's rules
repair_antennas
check_antennas

# Report slack at global route
estimate_parasitics -global_routing
set timing $reports/grt_timing.rpt
report_tns > $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -group_path_count 10 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

write_db $bank_build/5_1_global_route.odb
bank_status [format "global route, setup %.1f ps, hold %.1f ps" $setup $hold]
