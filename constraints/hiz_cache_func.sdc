# hiz_cache functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 1818 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Crossing between core_clk and fabric_clk
# The configuration handshake is four-phase: request and acknowledge each pass two synchronizer stages, and the
# data beside them is held until the handshake completes. Bound every crossing path by one core period and drop
# its hold check, so the held data is stable before its qualifying request or acknowledge can be seen.
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold scan and test control inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
# The register files have a typical view only, so they take 10% in place of the 5% on-chip variation.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports upd_ready]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# West edge test ports
set test_inputs [get_ports {t0_req_valid t0_req_data* t1_req_valid t1_req_data*}]
set test_outputs [get_ports {t0_req_ready t0_rsp_* t1_req_ready t1_rsp_*}]
set_input_delay {*}$core_outside -max 450 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 400 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# East edge update port
set update_inputs [get_ports {upd_valid upd_data*}]
set update_outputs [get_ports upd_ready]
set_input_delay {*}$core_outside -max 360 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 360 $update_outputs
set_output_delay {*}$core_outside -min 0 $update_outputs

# North edge AXI4 manager
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast axi_awready axi_wready
  axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache*
  axi_arprot* axi_rready axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$core_outside -max 320 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 320 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# South edge AHB-Lite subordinate
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 730 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 730 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan and test ports
# Chain 19 runs on fabric_clk, so its ports count from that clock.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 450 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 400 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers of their own clock. Bound their paths
# by one core period and drop the hold check, since the first synchronizer stage resolves any timing of the edge.
# Their input delays count from the clock edge at the pin and not from the registers' mean arrival, because a
# reference pin adds its clock latency to the input delay and -ignore_clock_latency does not remove it.
set_input_delay -clock core_clk -max 450 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk -max 450 [get_ports fabric_rst_n]
set_input_delay -clock fabric_clk -min 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
