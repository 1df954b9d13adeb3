// Four-state reset testbench

`timescale 1ps / 1ps

module hiz_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  // The fabric clock runs slightly off twice the core period, so that the two domains drift as they do in silicon.
  localparam int CORE_HALF_PERIOD = 455;
  localparam int FABRIC_HALF_PERIOD = 911;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #FABRIC_HALF_PERIOD fabric_clk = ~fabric_clk;

  // ports
  logic [hiz_pkg::SCAN_CHAINS-1:0] scan_out;
  logic t0_req_ready;
  logic t0_rsp_valid;
  logic [15:0] t0_rsp_data;
  logic t1_req_ready;
  logic t1_rsp_valid;
  logic [15:0] t1_rsp_data;
  logic upd_ready;
  logic axi_arvalid;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic axi_awvalid;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Hold every input at a known idle value: no requests, memory always ready, no AHB transfer
  hiz_cache u_dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .t0_req_valid(1'b0),
    .t0_req_ready(t0_req_ready),
    .t0_req_data('0),
    .t0_rsp_valid(t0_rsp_valid),
    .t0_rsp_data(t0_rsp_data),
    .t1_req_valid(1'b0),
    .t1_req_ready(t1_req_ready),
    .t1_req_data('0),
    .t1_rsp_valid(t1_rsp_valid),
    .t1_rsp_data(t1_rsp_data),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_data('0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid('0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid('0),
    .axi_bresp('0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  int cycle;
  int checked;
  int errors;
  string phase;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("  cycle %0d (%s): %s", cycle, phase, message);
  endtask

  task automatic control_known(input string name, input bit unknown);
    if (unknown) report({name, " is X or Z"});
  endtask

  // A data output may be unknown only while the valid that qualifies it is low
  task automatic data_known(input string name, input bit unknown, input logic valid);
    if (valid === 1'b1 && unknown) report({name, " is X or Z while its valid is high"});
  endtask

  task automatic check_outputs();
    checked++;
    control_known("t0_req_ready", $isunknown(t0_req_ready));
    control_known("t0_rsp_valid", $isunknown(t0_rsp_valid));
    control_known("t1_req_ready", $isunknown(t1_req_ready));
    control_known("t1_rsp_valid", $isunknown(t1_rsp_valid));
    control_known("upd_ready", $isunknown(upd_ready));
    control_known("axi_arvalid", $isunknown(axi_arvalid));
    control_known("axi_rready", $isunknown(axi_rready));
    control_known("axi_awvalid", $isunknown(axi_awvalid));
    control_known("axi_wvalid", $isunknown(axi_wvalid));
    control_known("axi_bready", $isunknown(axi_bready));
    control_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
    control_known("ahb_hresp", $isunknown(ahb_hresp));
    control_known("scan_out", $isunknown(scan_out));
    data_known("t0_rsp_data", $isunknown(t0_rsp_data), t0_rsp_valid);
    data_known("t1_rsp_data", $isunknown(t1_rsp_data), t1_rsp_valid);
    data_known("axi_ar payload", $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                                             axi_arprot}), axi_arvalid);
    data_known("axi_aw payload", $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache,
                                             axi_awprot}), axi_awvalid);
    data_known("axi_w payload", $isunknown({axi_wdata, axi_wstrb, axi_wlast}), axi_wvalid);
  endtask

  task automatic show_controls();
    $display("  t*_req_ready %b%b t*_rsp_valid %b%b upd_ready %b axi ar/r/aw/w/b %b%b%b%b%b ahb hreadyout/hresp %b%b scan_out %h",
             t0_req_ready, t1_req_ready, t0_rsp_valid, t1_rsp_valid, upd_ready, axi_arvalid, axi_rready, axi_awvalid,
             axi_wvalid, axi_bready, ahb_hreadyout, ahb_hresp, scan_out);
  endtask

  // Run some core cycles, checking the outputs before each rising edge
  task automatic run_checked(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      cycle++;
      check_outputs();
    end
  endtask

  initial begin
    cycle = 0;
    checked = 0;
    errors = 0;

    // Hold both resets from power-up, then check the last cycle in reset and the idle cycles after it
    phase = "both resets";
    $display("Both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES - 1) begin
      @(negedge core_clk);
      cycle++;
    end
    run_checked(1);
    show_controls();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    phase = "idle after both resets";
    $display("Both resets released at cycle %0d, %0d idle cycles follow", cycle, IDLE_CYCLES);
    run_checked(IDLE_CYCLES);
    show_controls();

    // Reset each domain alone, checking every cycle
    phase = "core reset alone";
    $display("Core reset asserted alone at cycle %0d", cycle);
    core_rst_n = 1'b0;
    run_checked(RESET_CYCLES);
    show_controls();
    core_rst_n = 1'b1;
    phase = "idle after core reset";
    run_checked(IDLE_CYCLES);
    show_controls();

    phase = "fabric reset alone";
    $display("Fabric reset asserted alone at cycle %0d", cycle);
    fabric_rst_n = 1'b0;
    run_checked(RESET_CYCLES);
    show_controls();
    fabric_rst_n = 1'b1;
    phase = "idle after fabric reset";
    run_checked(IDLE_CYCLES);
    show_controls();

    if (errors != 0) begin
      if (errors > 20) $display("  and %0d more", errors - 20);
      $display("FOUR STATE FAIL: %0d unknown output values in %0d checked cycles", errors, checked);
      $fatal(1, "four-state check failed");
    end
    $display("FOUR STATE PASS: every control output 0 or 1 in %0d checked cycles", checked);
    $finish;
  end

endmodule
