// Periclase-HIZ top level

module hiz_cache (
  // clocks, resets and test
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hiz_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [hiz_pkg::SCAN_CHAINS-1:0] scan_out,

  // test port 0
  input  logic t0_req_valid,
  output logic t0_req_ready,
  input  logic [63:0] t0_req_data,
  output logic t0_rsp_valid,
  output logic [15:0] t0_rsp_data,

  // test port 1
  input  logic t1_req_valid,
  output logic t1_req_ready,
  input  logic [63:0] t1_req_data,
  output logic t1_rsp_valid,
  output logic [15:0] t1_rsp_data,

  // update port
  input  logic upd_valid,
  output logic upd_ready,
  input  logic [143:0] upd_data,

  // AXI4 manager
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [3:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,

  // AHB-Lite subordinate
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  import hiz_pkg::*;

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  // front ends
  logic [1:0] test_head_valid;
  logic [1:0][TEST_REQ_W-1:0] test_head_data;
  logic [1:0] test_taken;
  logic [1:0] result_valid;
  logic [1:0][TEST_RSP_W-1:0] result_data;
  logic [1:0] test_accepted;
  logic [1:0] test_idle;
  logic update_head_valid;
  logic [UPDATE_W-1:0] update_head_data;
  logic update_taken;
  logic [1:0] update_waiting_valid;
  logic [1:0][QUAD_ADDR_W-1:0] update_waiting_addr;
  logic update_accepted;
  logic update_idle;
  logic crossbar_idle;

  // bank ports
  logic [3:0] bank_req_valid;
  logic [3:0][BANK_REQ_W-1:0] bank_req_data;
  logic [3:0] bank_req_credit;
  logic [3:0] bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] bank_rsp_data;
  logic [3:0] bank_upd_valid;
  logic [BANK_UPD_W-1:0] bank_upd_data;
  logic [3:0] bank_upd_credit;
  logic [3:0] bank_fill_valid;
  logic [3:0][BANK_FILL_W-1:0] bank_fill_data;
  logic [3:0] bank_fill_credit;
  logic [3:0] bank_fill_done_valid;
  logic [3:0][FILL_ID_W-1:0] bank_fill_done_id;
  logic [3:0] bank_miss_valid;
  logic [3:0][KEY_W-1:0] bank_miss_key;
  logic [3:0] bank_miss_credit;
  logic [3:0] bank_evict_valid;
  logic [3:0][BANK_EVICT_W-1:0] bank_evict_data;
  logic [3:0] bank_evict_credit;
  logic [3:0] bank_cfg_done;
  logic [3:0] bank_cfg_idle;
  logic [3:0] bank_hit;

  // memory side status
  logic memory_idle;
  logic [3:0] fill_count;
  logic evict_count;
  logic rd_error;
  logic wr_error;
  logic [1:0] protocol_count;
  logic [AXI_ADDR_W-1:0] error_addr;

  // configuration
  logic config_request;
  logic [4:0] config_index;
  logic config_write;
  logic [31:0] config_wdata;
  logic config_armed;
  logic config_acknowledge;
  logic [31:0] config_read_data;
  logic write_valid;
  logic [4:0] write_index;
  logic [31:0] write_data;
  logic write_ready;
  logic write_applied;
  logic write_withdraw;
  logic stop;
  logic busy;
  logic [1:0] depth_func;
  logic [AXI_ADDR_W-1:12] base_addr;
  logic cmd_valid;
  logic [1:0] cmd;

  // reset synchronizers
  hiz_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  hiz_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_sync_n)
  );

  // west test ports
  hiz_test_front_end u_test0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stop(stop),
    .req_valid(t0_req_valid),
    .req_ready(t0_req_ready),
    .req_data(t0_req_data),
    .rsp_valid(t0_rsp_valid),
    .rsp_data(t0_rsp_data),
    .head_valid(test_head_valid[0]),
    .head_data(test_head_data[0]),
    .head_taken(test_taken[0]),
    .result_valid(result_valid[0]),
    .result_data(result_data[0]),
    .accepted(test_accepted[0]),
    .idle(test_idle[0])
  );

  hiz_test_front_end u_test1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stop(stop),
    .req_valid(t1_req_valid),
    .req_ready(t1_req_ready),
    .req_data(t1_req_data),
    .rsp_valid(t1_rsp_valid),
    .rsp_data(t1_rsp_data),
    .head_valid(test_head_valid[1]),
    .head_data(test_head_data[1]),
    .head_taken(test_taken[1]),
    .result_valid(result_valid[1]),
    .result_data(result_data[1]),
    .accepted(test_accepted[1]),
    .idle(test_idle[1])
  );

  // east update port
  hiz_update_front_end u_update (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .stop(stop),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .head_valid(update_head_valid),
    .head_data(update_head_data),
    .head_taken(update_taken),
    .waiting_valid(update_waiting_valid),
    .waiting_addr(update_waiting_addr),
    .accepted(update_accepted),
    .idle(update_idle)
  );

  // crossbars
  hiz_request_crossbar u_request_crossbar (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_valid(test_head_valid),
    .test_data(test_head_data),
    .test_taken(test_taken),
    .update_valid(update_head_valid),
    .update_data(update_head_data),
    .update_taken(update_taken),
    .update_waiting_valid(update_waiting_valid),
    .update_waiting_addr(update_waiting_addr),
    .bank_req_valid(bank_req_valid),
    .bank_req_data(bank_req_data),
    .bank_req_credit(bank_req_credit),
    .bank_upd_valid(bank_upd_valid),
    .bank_upd_data(bank_upd_data),
    .bank_upd_credit(bank_upd_credit),
    .idle(crossbar_idle)
  );

  hiz_response_crossbar u_response_crossbar (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data(bank_rsp_data),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  // bank partitions
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_hit[b] = bank_rsp_data[b][BANK_RSP_W-1];
  end

  hiz_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(bank_req_valid[0]),
    .req_data(bank_req_data[0]),
    .req_credit(bank_req_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0]),
    .upd_valid(bank_upd_valid[0]),
    .upd_data(bank_upd_data),
    .upd_credit(bank_upd_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_data(bank_fill_data[0]),
    .fill_credit(bank_fill_credit[0]),
    .fill_done_valid(bank_fill_done_valid[0]),
    .fill_done_id(bank_fill_done_id[0]),
    .miss_valid(bank_miss_valid[0]),
    .miss_key(bank_miss_key[0]),
    .miss_credit(bank_miss_credit[0]),
    .evict_valid(bank_evict_valid[0]),
    .evict_data(bank_evict_data[0]),
    .evict_credit(bank_evict_credit[0]),
    .cfg_depth_func(depth_func),
    .cfg_cmd_valid(cmd_valid),
    .cfg_cmd(cmd),
    .cfg_done(bank_cfg_done[0]),
    .cfg_idle(bank_cfg_idle[0])
  );

  hiz_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(bank_req_valid[1]),
    .req_data(bank_req_data[1]),
    .req_credit(bank_req_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1]),
    .upd_valid(bank_upd_valid[1]),
    .upd_data(bank_upd_data),
    .upd_credit(bank_upd_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_data(bank_fill_data[1]),
    .fill_credit(bank_fill_credit[1]),
    .fill_done_valid(bank_fill_done_valid[1]),
    .fill_done_id(bank_fill_done_id[1]),
    .miss_valid(bank_miss_valid[1]),
    .miss_key(bank_miss_key[1]),
    .miss_credit(bank_miss_credit[1]),
    .evict_valid(bank_evict_valid[1]),
    .evict_data(bank_evict_data[1]),
    .evict_credit(bank_evict_credit[1]),
    .cfg_depth_func(depth_func),
    .cfg_cmd_valid(cmd_valid),
    .cfg_cmd(cmd),
    .cfg_done(bank_cfg_done[1]),
    .cfg_idle(bank_cfg_idle[1])
  );

  hiz_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(bank_req_valid[2]),
    .req_data(bank_req_data[2]),
    .req_credit(bank_req_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2]),
    .upd_valid(bank_upd_valid[2]),
    .upd_data(bank_upd_data),
    .upd_credit(bank_upd_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_data(bank_fill_data[2]),
    .fill_credit(bank_fill_credit[2]),
    .fill_done_valid(bank_fill_done_valid[2]),
    .fill_done_id(bank_fill_done_id[2]),
    .miss_valid(bank_miss_valid[2]),
    .miss_key(bank_miss_key[2]),
    .miss_credit(bank_miss_credit[2]),
    .evict_valid(bank_evict_valid[2]),
    .evict_data(bank_evict_data[2]),
    .evict_credit(bank_evict_credit[2]),
    .cfg_depth_func(depth_func),
    .cfg_cmd_valid(cmd_valid),
    .cfg_cmd(cmd),
    .cfg_done(bank_cfg_done[2]),
    .cfg_idle(bank_cfg_idle[2])
  );

  hiz_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(bank_req_valid[3]),
    .req_data(bank_req_data[3]),
    .req_credit(bank_req_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3]),
    .upd_valid(bank_upd_valid[3]),
    .upd_data(bank_upd_data),
    .upd_credit(bank_upd_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_data(bank_fill_data[3]),
    .fill_credit(bank_fill_credit[3]),
    .fill_done_valid(bank_fill_done_valid[3]),
    .fill_done_id(bank_fill_done_id[3]),
    .miss_valid(bank_miss_valid[3]),
    .miss_key(bank_miss_key[3]),
    .miss_credit(bank_miss_credit[3]),
    .evict_valid(bank_evict_valid[3]),
    .evict_data(bank_evict_data[3]),
    .evict_credit(bank_evict_credit[3]),
    .cfg_depth_func(depth_func),
    .cfg_cmd_valid(cmd_valid),
    .cfg_cmd(cmd),
    .cfg_done(bank_cfg_done[3]),
    .cfg_idle(bank_cfg_idle[3])
  );

  // The top's own chains are stitched in the layout flow, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:4*BANK_SCAN_CHAINS] = '0;

  // memory side
  hiz_memory_side u_memory (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bank_miss_valid(bank_miss_valid),
    .bank_miss_key(bank_miss_key),
    .bank_miss_credit(bank_miss_credit),
    .bank_evict_valid(bank_evict_valid),
    .bank_evict_data(bank_evict_data),
    .bank_evict_credit(bank_evict_credit),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_data(bank_fill_data),
    .bank_fill_credit(bank_fill_credit),
    .bank_fill_done_valid(bank_fill_done_valid),
    .bank_fill_done_id(bank_fill_done_id),
    .base_addr(base_addr),
    .idle(memory_idle),
    .fill_count(fill_count),
    .evict_count(evict_count),
    .rd_error(rd_error),
    .wr_error(wr_error),
    .protocol_count(protocol_count),
    .error_addr(error_addr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  // configuration
  hiz_config_ahb u_config_ahb (
    .fabric_clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(config_request),
    .request_index(config_index),
    .request_write(config_write),
    .request_wdata(config_wdata),
    .core_armed(config_armed),
    .core_acknowledge(config_acknowledge),
    .core_read_data(config_read_data)
  );

  hiz_config_core u_config_core (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .fabric_rst_n(fabric_rst_sync_n),
    .request(config_request),
    .request_index(config_index),
    .request_write(config_write),
    .request_wdata(config_wdata),
    .armed(config_armed),
    .acknowledge(config_acknowledge),
    .read_data(config_read_data),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_applied(write_applied),
    .write_withdraw(write_withdraw),
    .busy(busy),
    .depth_func(depth_func),
    .base_addr(base_addr),
    .test_accepted(test_accepted),
    .update_accepted(update_accepted),
    .result_valid(bank_rsp_valid),
    .result_hit(bank_hit),
    .fill_count(fill_count),
    .evict_count(evict_count),
    .rd_error(rd_error),
    .wr_error(wr_error),
    .protocol_count(protocol_count),
    .error_addr(error_addr)
  );

  hiz_config_quiet u_config_quiet (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_applied(write_applied),
    .write_withdraw(write_withdraw),
    .ports_idle(test_idle == 2'b11 && update_idle),
    .crossbar_idle(crossbar_idle),
    .memory_idle(memory_idle),
    .bank_idle(bank_cfg_idle),
    .bank_done(bank_cfg_done),
    .bank_traffic(bank_miss_valid != 4'd0 || bank_evict_valid != 4'd0),
    .stop(stop),
    .busy(busy),
    .depth_func(depth_func),
    .base_addr(base_addr),
    .cmd_valid(cmd_valid),
    .cmd(cmd)
  );

endmodule
