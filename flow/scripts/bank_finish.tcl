# Bank fill, final database, netlist and parasitics

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
open_bank_routed_stage $bank_build/5_3_routed_repair.odb
set reports $bank_build/reports

# Fill every row gap
# Each threshold flavour needs its own filler, because the cells mark their implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $bank_build/final.odb
write_def $bank_build/final.def
write_verilog -remove_cells [physical_only_masters] $bank_build/final.v

# Extract parasitics and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $bank_build/final.spef
read_spef $bank_build/final.spef
align_port_budgets core_clk
set timing $reports/final_timing.rpt
report_tns > $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -group_path_count 10 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_design_area

bank_status [format "final database, extracted setup %.1f ps, hold %.1f ps" $setup $hold]
