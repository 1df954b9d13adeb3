# Top-level global routing and repair

source flow/scripts/top_setup.tcl
source flow/scripts/clock_gate_delay.tcl
open_top_routed_stage $top_build/4_2_cts_repair.odb
set reports $top_build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Mirror cells to shorten wires, before anything is timed
# optimize_mirroring gave 12,980 or 12,981 mirrored cells from one database when it ran after the threaded
# repair in the same session, and every later stage then differed. Run first in a session it repeats exactly.
optimize_mirroring
global_connect

# Route signals on M2 to M7, the clock on M4 to M7
# M1 holds the rails and cell pins only. With 0.3 on M2 and M3 the detailed router's first pass took an hour
# on six threads and left 18,225 markers, most of them end-of-line keep-outs and shorts on M2 beside cell
# pins. M2 and M3 now keep most of their tracks for pin access, and long wires go up.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/grt_overflow.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
puts [format "At global route: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -fields {fanout cap slew} -digits 1
# The functional case analysis holds scan_en and test_mode, so repair_design skipped their nets, which reached
# 0.43 ns of slew at the clock gates' scan enables. It is lifted around the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement -max_displacement {2000 200}
global_route -end_incremental

# Repair setup on the global route's wires
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_passes 40 -repair_tns 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Delay the clock of each gate whose enable still misses setup on the global route's wires
# The tree stage's rounds work on placement estimates. In trial 10 of "Top threshold swap and the accept
# buffer" they found no failing gate, and at global route gate enables missed by up to 35.5 ps.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  if {[delay_failing_gates clock_gate_delay_route_$round] == 0} break
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Repair hold, then route the changed nets again
# Each buffer added here reroutes the global route incrementally, which took over half an hour for 534
# endpoints under a 15 ps margin. The tree stage's repair keeps 10 ps, and this repair takes the endpoints
# under 8 ps, since top run 19 signed off at -2.1 ps at FF on a register file's write data.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair slew and capacitance again, with a margin
# The setup and hold repairs leave about 70 pins over the slew limit, and the detailed route reads the slew of
# the worst of them a fifth above the global route's estimate. In top run 19 the routed slew of ten pins came
# up to 0.376 ns against the 0.32 ns limit, on long wires from flops' outputs, so the slew margin is 35%.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_overflow_repaired.rpt

# Repair hold once more on the routes that the slew repair left
# In the twelfth make signoff the hold repair above left every endpoint at 8 ps or more, and after the slew
# repair and its reroute the stage ended at -11.7 ps at FF, from the miss tracker to the fill sender.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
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

write_db $top_build/5_1_global_route.odb
top_status [format "global route, setup %.1f ps, hold %.1f ps" $setup $hold]
