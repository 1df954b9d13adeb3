# Bank timing repair at placement

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
open_bank_stage $bank_build/3_2_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $bank_build/reports

# Keep sub-drive and non-scan cells out of every resize
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Buffer every port that switches and repair slew, capacitance and fanout
# The functional SDC holds scan_en constant, and both commands skip a constant net, which left its 6,800 loads
# on the port. Its case analysis is lifted around them and then restored for the setup repair.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup at placement parasitics
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement

# Report setup at SS with ideal clocks
report_tns > $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
set worst [sta::worst_slack_cmd max]
puts [format "Worst setup slack at SS, ideal clocks: %.1f ps" [expr {$worst * 1e12}]]

# Count cells and the SLVT share
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst_setup_slack_ps %.1f" [expr {$worst * 1e12}]]
puts $summary [format "total_negative_slack_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [format "Placed cells: %d, %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

# Estimate congestion by global routing on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
tee -file $reports/congestion.rpt {global_route -allow_congestion -congestion_report_file $reports/overflow.rpt -verbose}

# Fail on an unconstrained endpoint, an illegal macro or an unconnected supply
source $project_root/flow/scripts/placed_checks.tcl

write_db $bank_build/3_3_place.odb
bank_status [format "placement repaired, worst setup slack %.1f ps" [expr {$worst * 1e12}]]
