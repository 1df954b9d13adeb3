// Scan shift testbench

`timescale 1ns / 1ps

module hiz_scan_tb;

`ifdef HIZ_SCAN_TOP
  localparam int CHAINS = hiz_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = hiz_pkg::BANK_SCAN_CHAINS;
`endif

  // A measured length must be backed by this many returned bits, so that a chance match is ruled out.
  localparam int MIN_RETURNED = 128;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift clocks at 200 MHz, in phase
  always #2.5 core_clk = ~core_clk;
  always #2.5 fabric_clk = ~fabric_clk;

  // design under test
  // In test mode the reset pins reach the flops directly, and they stay deasserted because shift ignores D.
`ifdef HIZ_SCAN_TOP
  hiz_cache u_dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .t0_req_valid(1'b0),
    .t0_req_data('0),
    .t1_req_valid(1'b0),
    .t1_req_data('0),
    .upd_valid(1'b0),
    .upd_data('0),
    .axi_arready(1'b0),
    .axi_rvalid(1'b0),
    .axi_rid('0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_awready(1'b0),
    .axi_wready(1'b0),
    .axi_bvalid(1'b0),
    .axi_bid('0),
    .axi_bresp('0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1)
  );
`else
  hiz_bank u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_data('0),
    .upd_valid(1'b0),
    .upd_data('0),
    .fill_valid(1'b0),
    .fill_data('0),
    .miss_credit(1'b0),
    .evict_credit(1'b0),
    .cfg_depth_func('0),
    .cfg_cmd_valid(1'b0),
    .cfg_cmd('0)
  );
`endif

  int cycles;
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  logic sent [];
  logic seen [];
  logic [31:0] lfsr [CHAINS];

  function automatic string chain_name(int chain);
`ifdef HIZ_SCAN_TOP
    if (chain < 4 * hiz_pkg::BANK_SCAN_CHAINS) begin
      return $sformatf("u_bank%0d.scan_in[%0d]", chain / hiz_pkg::BANK_SCAN_CHAINS, chain % hiz_pkg::BANK_SCAN_CHAINS);
    end
    return $sformatf("top.scan_in[%0d]", chain);
`else
    return $sformatf("scan_in[%0d]", chain);
`endif
  endfunction

  function automatic string parity_name(int parity);
    return parity ? "inverted" : "true";
  endfunction

  // Step a 32-bit Galois LFSR (taps 32, 22, 2, 1)
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  // Find the shortest delay at which scan_out repeats scan_in, plain or inverted
  task automatic measure(input int chain, output int length, output int parity);
    length = -1;
    parity = -1;
    for (int delay = 1; delay <= cycles - MIN_RETURNED; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (seen[chain * cycles + t] !== (sent[chain * cycles + t - delay] ^ invert[0])) match = 1'b0;
        end
        if (match) begin
          length = delay;
          parity = invert;
          return;
        end
      end
    end
  endtask

  initial begin
    int failures;

    // Read the pattern length and the stitched chains
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "missing +cycles");
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) $fatal(1, "missing +length%0d", c);
      expected_length[c] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", c), value)) $fatal(1, "missing +parity%0d", c);
      expected_parity[c] = value;
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    end
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, sampling scan_out before each rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c * cycles + t] = scan_out[c];
        lfsr[c] = lfsr_next(lfsr[c]);
        sent[c * cycles + t] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      if (t % 1000 == 999) $display("  %0d cycles shifted", t + 1);
    end

    // Compare each chain with its stitched length and polarity
    failures = 0;
    $display("%-6s %-22s %-8s %-8s %-9s %-9s %s", "chain", "name", "length", "report", "parity", "report", "result");
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int parity;
      bit pass;
      string result;
      measure(c, length, parity);
      pass = length == expected_length[c] && parity == expected_parity[c];
      if (!pass) failures++;
      result = pass ? "PASS" : length < 0 ? "FAIL pattern not returned" : "FAIL";
      $display("%-6s %-22s %-8s %-8s %-9s %-9s %s", $sformatf("%0d", c), chain_name(c),
               length < 0 ? "none" : $sformatf("%0d", length), $sformatf("%0d", expected_length[c]),
               length < 0 ? "none" : parity_name(parity), parity_name(expected_parity[c]), result);
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
