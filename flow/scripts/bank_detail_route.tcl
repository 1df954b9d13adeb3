# Bank detailed routing

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
read_db $bank_build/5_1_global_route.odb
set reports $bank_build/reports
if {![grt::have_routes]} { error "the database holds no global route" }

# Route M2 to M6 and stop on any marker left
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers > 0} { error "detailed routing left $markers markers, see route_drc.rpt" }
check_antennas

write_db $bank_build/5_2_route.odb
bank_status "detailed route, no markers"
