// Periclase-HIZ top-level testbench

module hiz_cache_tb;

  import hiz_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, resets and test
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // test ports
  logic test_valid [2];
  logic test_ready [2];
  logic [63:0] test_data [2];
  logic result_valid [2];
  logic [15:0] result_data [2];

  // update port
  logic upd_valid;
  logic upd_ready;
  logic [143:0] upd_data;

  // AXI4
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  hiz_cache dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .t0_req_valid(test_valid[0]),
    .t0_req_ready(test_ready[0]),
    .t0_req_data(test_data[0]),
    .t0_rsp_valid(result_valid[0]),
    .t0_rsp_data(result_data[0]),
    .t1_req_valid(test_valid[1]),
    .t1_req_ready(test_ready[1]),
    .t1_req_data(test_data[1]),
    .t1_rsp_valid(result_valid[1]),
    .t1_rsp_data(result_data[1]),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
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
    .axi_bresp(axi_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // core cycle count and reset phase
  longint cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_active;
  bit core_quiet;
  int reset_stages;

  hiz_axi_memory memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .active(core_active),
    .cycle(cycle),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awcache(axi_awcache),
    .awprot(axi_awprot),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bid(axi_bid),
    .bresp(axi_bresp)
  );

  // run settings
  string test_name;
  real period_ns;
  real fabric_period_ns;
  int seed;
  longint cycle_limit;

  // traffic queues, each item with its earliest acceptance edge, and a test also with
  // the count of accepted updates that must come first
  typedef struct {
    bit [63:0] data;
    longint at;
    longint after_updates;
    bit absent;
  } test_item_t;

  typedef struct {
    bit [143:0] data;
    longint at;
    bit absent;
  } update_item_t;

  test_item_t test_queue [2][$];
  update_item_t update_queue [$];
  bit tag_reserved [2][256];
  bit [7:0] next_tag [2];

  // traffic generator settings
  typedef enum int {PATTERN_ROTATE, PATTERN_PAIRS, PATTERN_ONE_BANK, PATTERN_RANDOM} pattern_t;
  bit test_traffic;
  pattern_t test_pattern;
  int focus_bank;
  int update_every;
  int update_bank_rotation;
  int pair_turn [2];
  int absent_per_ten_thousand;
  quad_t pool [4][$];
  bit pool_set [4][256];
  bit touched [int];

  // window and event counts
  bit window_active;
  longint window_tests;
  longint window_updates;
  longint window_cycles;
  longint window_absent_tests;
  longint window_absent_updates;
  longint tests_since_reset;
  longint port_tests [2];
  longint updates_since_reset;
  longint updates_accepted_total;
  longint last_update_cycle;
  longint longest_update_gap;
  bit ready_watch;
  longint ready_drops;

  // AHB master
  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT = 3;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    int limit;
  } ahb_request_t;

  typedef struct {
    int status;
    bit [31:0] data;
  } ahb_result_t;

  ahb_state_t ahb_state;
  ahb_request_t ahb_requests [$];
  ahb_result_t ahb_results [$];
  ahb_request_t ahb_current;
  ahb_request_t ahb_next;
  bit ahb_busy;
  bit ahb_next_busy;
  int ahb_wait_cycles;
  bit ahb_error_first;
  longint fabric_cycle;
  int fabric_low_edges;
  int fabric_high_edges;
  longint ahb_transfers;

  // read the run settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    run_name = test_name;
    random_seed(seed * 7919 + test_name.len());
    fabric_period_ns = 2.0 * period_ns;
    if (test_name != "workload") begin

      // Let the two clocks drift by 0.5% so that every phase between them occurs.
      fabric_period_ns = 2.0 * period_ns * 1.005;
    end
  end

  // drive the core clock
  initial begin
    core_clk = 0;
    #0.1;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // drive the fabric clock
  initial begin
    fabric_clk = 0;
    #0.33;
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = 1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 0;
    end
  end

  // set initial values and apply the power-on reset
  initial begin
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_active = 0;
    core_quiet = 0;
    reset_stages = 2;
    for (int p = 0; p < 2; p++) begin
      test_valid[p] = 0;
      test_data[p] = '0;
      next_tag[p] = 0;
      for (int t = 0; t < 256; t++) begin
        tag_reserved[p][t] = 0;
      end
    end
    upd_valid = 0;
    upd_data = '0;
    test_traffic = 0;
    test_pattern = PATTERN_ROTATE;
    focus_bank = 0;
    update_every = 0;
    update_bank_rotation = 0;
    pair_turn[0] = 0;
    pair_turn[1] = 0;
    absent_per_ten_thousand = 0;
    clear_pools();
    window_active = 0;
    window_tests = 0;
    window_updates = 0;
    window_cycles = 0;
    window_absent_tests = 0;
    window_absent_updates = 0;
    tests_since_reset = 0;
    port_tests[0] = 0;
    port_tests[1] = 0;
    updates_since_reset = 0;
    updates_accepted_total = 0;
    last_update_cycle = 0;
    longest_update_gap = 0;
    ready_watch = 0;
    ready_drops = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_state = AHB_IDLE;
    ahb_busy = 0;
    ahb_next_busy = 0;
    ahb_error_first = 0;
    ahb_wait_cycles = 0;
    fabric_cycle = 0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    ahb_transfers = 0;
    #12.3;
    core_rst_n = 1;
    #1.9;
    fabric_rst_n = 1;
  end

  // build traffic items
  function automatic bit [7:0] take_tag(int port);
    for (int i = 0; i < 256; i++) begin
      if (!tag_reserved[port][next_tag[port]]) begin
        break;
      end
      next_tag[port]++;
    end
    tag_reserved[port][next_tag[port]] = 1;
    next_tag[port]++;
    return next_tag[port] - 8'd1;
  endfunction

  function automatic bit [15:0] clamp16(int value);
    if (value < 0) return 16'h0000;
    if (value > 65535) return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic bit [14:0] clamp15(int value);
    if (value < 0) return 15'h0000;
    if (value > 32767) return 15'h7FFF;
    return 15'(value);
  endfunction

  // Aim the depth range at the bounds of one tile, so that every verdict and
  // every equal case occurs.
  function automatic bit [31:0] test_range(quad_t quad);
    bit [31:0] tile;
    int low;
    int high;
    int pmin;
    int pmax;
    tile = tile_of(model.line_value(quad), random_range(0, 3));
    low = int'({tile[14:0], 1'b0});
    high = int'({tile[29:15], 1'b1});
    case (random_range(0, 9))
      0, 1: begin
        pmin = high + random_range(-4, 200);
        pmax = pmin + random_range(0, 400);
      end
      2, 3: begin
        pmax = low - random_range(-4, 200);
        pmin = pmax - random_range(0, 400);
      end
      4: begin
        pmin = high + random_range(-1, 1);
        pmax = pmin + random_range(0, 30);
      end
      5: begin
        pmax = low + random_range(-1, 1);
        pmin = pmax - random_range(0, 30);
      end
      6: begin
        pmin = low - random_range(0, 100);
        pmax = high + random_range(0, 100);
      end
      7: begin
        pmin = low + random_range(0, 20);
        pmax = pmin + random_range(0, 20);
      end
      8: begin
        pmin = random_range(0, 65535);
        pmax = pmin + random_range(0, 3000);
      end
      default: begin
        pmin = random_range(0, 65535);
        pmax = random_range(0, 65535);
      end
    endcase
    return {clamp16(pmax), clamp16(pmin)};
  endfunction

  function automatic bit [3:0] random_mask();
    if (random_range(0, 3) != 0) begin
      return 4'hF;
    end
    return 4'(random_range(0, 15));
  endfunction

  function automatic bit [63:0] new_test(int port, quad_t quad);
    bit [31:0] range;
    range = test_range(quad);
    return make_test(quad, random_mask(), range[15:0], range[31:16], take_tag(port));
  endfunction

  function automatic bit [143:0] new_update(quad_t quad);
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    bit [31:0] tile;
    line_t line;
    int low;
    int high;
    line = model.line_value(quad);
    for (int i = 0; i < 4; i++) begin
      tile = tile_of(line, i);
      if (tile[31:30] != 2'b01 || random_range(0, 15) == 0) begin
        low = random_range(1024, 24000);
        high = low + random_range(0, 2000);
      end else if (model.func < 2) begin
        low = int'(tile[14:0]) - random_range(-8, 40);
        high = int'(tile[29:15]) - random_range(-8, 40);
      end else begin
        low = int'(tile[14:0]) + random_range(-8, 40);
        high = int'(tile[29:15]) + random_range(-8, 40);
      end
      umin[i] = clamp15(low);
      umax[i] = clamp15(high < low ? low : high);
    end
    return make_update(quad, random_mask(), umin, umax);
  endfunction

  function automatic quad_t pick_quad(int bank);
    return pool[bank][random_range(0, pool[bank].size() - 1)];
  endfunction

  // Pick a line that no request has named yet, in a set that the working set leaves
  // free, so that its fill never evicts a line of the working set.
  function automatic quad_t absent_quad(int bank);
    quad_t quad;
    do begin
      quad = quad_of(2'(bank), 10'(random_range(1, 1023)), 8'(random_range(0, 255)));
    end while (pool_set[bank][set_of(quad)] || touched.exists(int'(quad)));
    touched[int'(quad)] = 1;
    return quad;
  endfunction

  function automatic bit absent_turn();
    return absent_per_ten_thousand > 0 && random_range(0, 9999) < absent_per_ten_thousand;
  endfunction

  function automatic void push_test(int port, bit [63:0] data, longint at, bit absent = 0);
    test_item_t item;
    item.data = data;
    item.at = at;
    item.after_updates = 0;
    item.absent = absent;
    test_queue[port].push_back(item);
  endfunction

  // offer a test in the cycle after the acceptance of a given update
  function automatic void push_test_after_update(int port, bit [63:0] data, longint updates);
    test_item_t item;
    item.data = data;
    item.at = 0;
    item.after_updates = updates;
    item.absent = 0;
    test_queue[port].push_back(item);
  endfunction

  function automatic void push_update(bit [143:0] data, longint at, bit absent = 0);
    update_item_t item;
    item.data = data;
    item.at = at;
    item.absent = absent;
    update_queue.push_back(item);
  endfunction

  function automatic void generate_traffic();
    int bank;
    quad_t quad;
    bit absent;
    if (test_traffic) begin
      for (int port = 0; port < 2; port++) begin
        if (test_queue[port].size() == 0) begin
          case (test_pattern)
            PATTERN_ROTATE: bank = int'((cycle + 2 * port) % 4);
            PATTERN_PAIRS: begin
              bank = port + 2 * pair_turn[port];
              pair_turn[port] = 1 - pair_turn[port];
            end
            PATTERN_ONE_BANK: bank = focus_bank;
            default: bank = random_range(0, 3);
          endcase
          if (pool[bank].size() > 0) begin
            absent = absent_turn();
            quad = absent ? absent_quad(bank) : pick_quad(bank);
            push_test(port, new_test(port, quad), 0, absent);
          end
        end
      end
    end
    if (update_every > 0 && cycle % update_every == 0 && update_queue.size() < 4) begin
      if (test_pattern == PATTERN_ONE_BANK) begin
        bank = focus_bank;
      end else begin
        bank = update_bank_rotation;
        update_bank_rotation = (update_bank_rotation + 1) % 4;
      end
      if (pool[bank].size() > 0) begin
        absent = absent_turn();
        quad = absent ? absent_quad(bank) : pick_quad(bank);
        push_update(new_update(quad), 0, absent);
      end
    end
  endfunction

  function automatic void drop_traffic();
    test_queue[0].delete();
    test_queue[1].delete();
    update_queue.delete();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        tag_reserved[p][t] = 0;
      end
    end
  endfunction

  // forget everything in flight at a core reset
  function automatic void core_reset_seen();
    drop_traffic();
    model.drop_tests();
    model.resynchronize();
    model.base = '0;
    model.func = 2'd0;
    model.test_funcs = 4'b0001;
    memory_knobs.clear_counts();
    model.clear_counts();
    tests_since_reset = 0;
    updates_since_reset = 0;
  endfunction

  // judge outputs, record acceptances and drive requests at every core edge
  always @(posedge core_clk) begin
    bit accepted;
    bit [63:0] request;
    test_item_t item;

    cycle++;

    // follow the reset phase
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        core_reset_seen();
      end
    end else begin
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
      core_low_edges = 0;
    end
    // Outputs are judged from the third edge in reset, because at power-on the
    // synchronizer itself may only be reset by the first edge. In test mode the logic
    // leaves reset at the first edge after the pin rises.
    core_quiet = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= reset_stages && cycle > core_high_edges);
    core_active = core_rst_n && core_high_edges > reset_stages;

    // check outputs held in reset
    if (core_quiet) begin
      if (test_ready[0] || test_ready[1] || upd_ready) begin
        report_error(cycle, $sformatf("ready high in core reset (t0 %0d t1 %0d upd %0d)", test_ready[0], test_ready[1], upd_ready));
      end
      if (result_valid[0] || result_valid[1]) begin
        report_error(cycle, "result delivered in core reset");
      end
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
        report_error(cycle, $sformatf("AXI outputs not idle in core reset (arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d)",
                                      axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      end
    end
    if (core_active && core_high_edges > reset_stages + 1 && (!axi_rready || !axi_bready)) begin
      report_error(cycle, $sformatf("axi_rready %0d axi_bready %0d out of reset", axi_rready, axi_bready));
    end

    // check the first edge after reset
    if (core_rst_n && core_high_edges == reset_stages + 1 && cycle > 3) begin
      if ((test_valid[0] && !test_ready[0]) || (test_valid[1] && !test_ready[1]) || (upd_valid && !upd_ready)) begin
        report_error(cycle, "a request offered in the first cycle after core reset was not taken");
      end
    end

    // check results
    for (int port = 0; port < 2; port++) begin
      if (result_valid[port] && core_active) begin
        model.check_result(port, result_data[port], cycle);
        tag_reserved[port][result_data[port][7:0]] = 0;
      end
    end

    // record tests ahead of updates at the same edge
    for (int port = 0; port < 2; port++) begin
      accepted = test_valid[port] && test_ready[port];
      if (ready_watch && core_active && !test_ready[port]) begin
        ready_drops++;
      end
      if (accepted) begin
        item = test_queue[port].pop_front();
        request = item.data;
        if (core_active) begin
          model.accept_test(port, request, cycle);
          port_tests[port]++;
          tests_since_reset++;
          if (window_active) begin
            window_tests++;
            window_absent_tests += longint'(item.absent);
          end
        end else begin
          tag_reserved[port][request[63:56]] = 0;
        end
      end
    end

    // record the update
    if (upd_valid && upd_ready) begin
      if (core_active) begin
        model.accept_update(update_queue[0].data, cycle);
        updates_since_reset++;
        updates_accepted_total++;
        if (cycle - last_update_cycle > longest_update_gap && last_update_cycle > 0) begin
          longest_update_gap = cycle - last_update_cycle;
        end
        last_update_cycle = cycle;
        if (window_active) begin
          window_updates++;
          window_absent_updates += longint'(update_queue[0].absent);
        end
      end
      void'(update_queue.pop_front());
    end
    if (window_active) begin
      window_cycles++;
    end

    // look for overdue results
    if (cycle % 64 == 0 && core_active) begin
      model.check_overdue(cycle, 1000);
    end

    // generate traffic
    if (core_active || core_quiet) begin
      generate_traffic();
    end

    // offer the queue heads
    for (int port = 0; port < 2; port++) begin
      if (test_queue[port].size() > 0 && test_queue[port][0].at <= cycle + 1 && test_queue[port][0].after_updates <= updates_accepted_total) begin
        test_valid[port] <= 1;
        test_data[port] <= test_queue[port][0].data;
      end else begin
        test_valid[port] <= 0;
      end
    end
    if (update_queue.size() > 0 && update_queue[0].at <= cycle + 1) begin
      upd_valid <= 1;
      upd_data <= update_queue[0].data;
    end else begin
      upd_valid <= 0;
    end
  end

  // put an address phase on the bus
  task automatic ahb_drive_address(ahb_request_t request);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
  endtask

  // Start the data phase of the current transfer. A queued request puts its address phase on
  // the bus at once, so that it is taken at the edge that ends this data phase.
  task automatic ahb_start_data();
    ahb_hwdata <= ahb_current.write ? ahb_current.data : 32'h0;
    ahb_wait_cycles = 0;
    ahb_error_first = 0;
    if (ahb_requests.size() > 0) begin
      ahb_next = ahb_requests.pop_front();
      ahb_next_busy = 1;
      ahb_drive_address(ahb_next);
    end else begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
    end
  endtask

  function automatic void ahb_end(int status, bit [31:0] data);
    ahb_result_t result;
    result.status = status;
    result.data = data;
    ahb_results.push_back(result);
  endfunction

  // run the AHB master on the fabric clock
  always @(posedge fabric_clk) begin
    string what;
    fabric_cycle++;
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges >= 3 && !ahb_hreadyout) begin
        report_error(cycle, "hreadyout low in fabric reset");
      end
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      if (ahb_busy) begin
        ahb_end(AHB_ABANDONED, 32'h0);
        ahb_busy = 0;
      end
      if (ahb_next_busy) begin
        ahb_end(AHB_ABANDONED, 32'h0);
        ahb_next_busy = 0;
      end
      ahb_state = AHB_IDLE;
    end else begin
      if (fabric_high_edges < 1000000) begin
        fabric_high_edges++;
      end
      fabric_low_edges = 0;
      if (fabric_high_edges <= 2 && fabric_cycle > fabric_high_edges && !ahb_hreadyout) begin
        report_error(cycle, "hreadyout low while the fabric domain leaves reset");
      end
      what = $sformatf("AHB %s of %03h", ahb_current.write ? "write" : "read", ahb_current.address);
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_requests.size() > 0 && fabric_high_edges >= 2) begin
            ahb_current = ahb_requests.pop_front();
            ahb_busy = 1;
            ahb_drive_address(ahb_current);
            ahb_state = AHB_ADDRESS;
          end
        end
        AHB_ADDRESS: begin
          if (ahb_hreadyout) begin
            ahb_start_data();
            ahb_state = AHB_DATA;
          end
        end
        default: begin
          ahb_wait_cycles++;
          if (ahb_hreadyout) begin
            if (ahb_hresp && !ahb_error_first) begin
              report_error(cycle, $sformatf("%s ended with a one-cycle ERROR", what));
            end
            if (!ahb_hresp && ahb_error_first) begin
              report_error(cycle, $sformatf("%s started an ERROR response but ended OKAY", what));
            end
            ahb_end(ahb_hresp ? AHB_ERROR : AHB_OKAY, ahb_hrdata);
            ahb_transfers++;
            if (ahb_next_busy) begin
              ahb_current = ahb_next;
              ahb_next_busy = 0;
              ahb_start_data();
            end else begin
              ahb_busy = 0;
              ahb_state = AHB_IDLE;
            end
          end else begin
            ahb_error_first = ahb_hresp;
            if (ahb_wait_cycles > ahb_current.limit) begin
              report_error(cycle, $sformatf("%s not done after %0d fabric cycles", what, ahb_wait_cycles));
              ahb_end(AHB_TIMEOUT, 32'h0);
              if (ahb_next_busy) begin
                ahb_end(AHB_TIMEOUT, 32'h0);
              end
              ahb_hsel <= 0;
              ahb_htrans <= 2'b00;
              ahb_busy = 0;
              ahb_next_busy = 0;
              ahb_state = AHB_IDLE;
            end
          end
        end
      endcase
    end
  end

  // wait for clock edges
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // wait until the queues and tests in flight are empty
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (test_queue[0].size() > 0 || test_queue[1].size() > 0 || update_queue.size() > 0 || model.outstanding() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error(cycle, $sformatf("traffic not drained after %0d cycles (queues %0d %0d %0d, tests in flight %0d)",
                                      limit, test_queue[0].size(), test_queue[1].size(), update_queue.size(), model.outstanding()));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    test_traffic = 0;
    update_every = 0;
    wait_drained(4000);
    wait_cycles(4);
  endtask

  // start and finish AHB transfers
  function automatic ahb_request_t ahb_request(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, int limit);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.limit = limit;
    return request;
  endfunction

  task automatic ahb_wait_idle();
    while (ahb_busy || ahb_requests.size() > 0) begin
      @(posedge fabric_clk);
    end
    ahb_results.delete();
  endtask

  task automatic ahb_start(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, int limit);
    ahb_wait_idle();
    ahb_requests.push_back(ahb_request(write, address, data, size, limit));
  endtask

  // start two transfers with the second address phase inside the first data phase
  task automatic ahb_start_pair(ahb_request_t first, ahb_request_t second);
    ahb_wait_idle();
    ahb_requests.push_back(first);
    ahb_requests.push_back(second);
  endtask

  task automatic ahb_finish(output int status, output bit [31:0] data);
    ahb_result_t result;
    while (ahb_results.size() == 0) begin
      @(posedge fabric_clk);
    end
    result = ahb_results.pop_front();
    status = result.status;
    data = result.data;
  endtask

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, int limit, output int status, output bit [31:0] read_data);
    ahb_start(write, address, data, size, limit);
    ahb_finish(status, read_data);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    int status;
    bit [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, 20000, status, unused);
    if (status != AHB_OKAY) begin
      report_error(cycle, $sformatf("AHB write of %08h to %03h ended with status %0d", data, address, status));
    end
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] data);
    int status;
    ahb_transfer(0, address, 32'h0, 3'd2, 200, status, data);
    if (status != AHB_OKAY) begin
      report_error(cycle, $sformatf("AHB read of %03h ended with status %0d", address, status));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    register_read(address, data);
    if (data != expected) begin
      report_error(cycle, $sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic wait_not_busy(int limit);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        report_error(cycle, "STATUS.BUSY still 1 after the command");
        return;
      end
    end while (status[0]);
  endtask

  // issue commands
  task automatic flush_and_compare(string where, int limit = 400);
    int lines;
    $display("INFO cycle %0d: %s: flush", cycle, where);
    register_write(REG_CMD, 32'h2);
    wait_not_busy(limit);
    lines = model.compare_memory(cycle, where);
    $display("INFO cycle %0d: %s: memory checked against the model for %0d updated lines", cycle, where, lines);
  endtask

  task automatic invalidate_all(string where);
    $display("INFO cycle %0d: %s: invalidate", cycle, where);
    register_write(REG_CMD, 32'h1);
    wait_not_busy(400);
    model.resynchronize();
  endtask

  // Hold updates back while the write is in flight, because the bench cannot tell
  // which function an update accepted in that window merges under.
  task automatic set_depth_func(bit [1:0] func);
    bit [1:0] old;
    int saved_every;
    saved_every = update_every;
    update_every = 0;
    while (update_queue.size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
    old = model.func;
    model.test_funcs = (4'b0001 << old) | (4'b0001 << func);
    register_write(REG_CTRL, {30'h0, func});
    model.func = func;
    model.test_funcs = 4'b0001 << func;
    update_every = saved_every;
  endtask

  // compare counters with the bench's counts
  task automatic check_counters(string where);
    bit [31:0] tests;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] value;
    int waited;

    // let reads in flight reach their banks
    waited = 0;
    while (memory_knobs.reads_outstanding > 0 && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(60);
    register_read(REG_TESTS, tests);
    register_read(REG_HITS, hits);
    register_read(REG_MISSES, misses);
    if (tests != 32'(tests_since_reset)) begin
      report_error(cycle, $sformatf("%s: TESTS %0d, bench accepted %0d", where, tests, tests_since_reset));
    end
    if (hits + misses != tests) begin
      report_error(cycle, $sformatf("%s: HITS %0d plus MISSES %0d is not TESTS %0d", where, hits, misses, tests));
    end
    if (misses < 32'(model.must_miss_tests)) begin
      report_error(cycle, $sformatf("%s: MISSES %0d below the %0d tests of lines never filled", where, misses, model.must_miss_tests));
    end
    expect_register(REG_UPDATES, 32'(updates_since_reset), {where, ": UPDATES"});
    register_read(REG_FILLS, value);
    if (value < 32'(memory_knobs.read_beats)) begin
      report_error(cycle, $sformatf("%s: FILLS %0d below the %0d read beats", where, value, memory_knobs.read_beats));
    end
    expect_register(REG_EVICTIONS, 32'(memory_knobs.writes), {where, ": EVICTIONS"});
    expect_register(REG_RD_ERRORS, 32'(memory_knobs.read_errors), {where, ": RD_ERRORS"});
    expect_register(REG_WR_ERRORS, 32'(memory_knobs.write_errors), {where, ": WR_ERRORS"});
    $display("INFO cycle %0d: %s: counters TESTS %0d HITS %0d MISSES %0d UPDATES %0d EVICTIONS %0d", cycle, where, tests, hits, misses,
             updates_since_reset, memory_knobs.writes);
  endtask

  // pulse a reset at a given phase of its clock
  task automatic pulse_core_reset(int edges, int phase_percent);
    @(posedge core_clk);
    #(period_ns * phase_percent / 100.0);
    core_rst_n = 0;
    repeat (edges) @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1;
  endtask

  task automatic wait_core_active();
    while (!core_active) begin
      @(posedge core_clk);
    end
  endtask

  task automatic pulse_fabric_reset(int edges, int phase_percent);
    @(posedge fabric_clk);
    #(fabric_period_ns * phase_percent / 100.0);
    fabric_rst_n = 0;
    repeat (edges) @(posedge fabric_clk);
    #(fabric_period_ns * 0.41);
    fabric_rst_n = 1;
  endtask

  // build working sets
  function automatic void clear_pools();
    for (int b = 0; b < 4; b++) begin
      pool[b].delete();
      for (int set = 0; set < 256; set++) begin
        pool_set[b][set] = 0;
      end
    end
  endfunction

  function automatic void add_region(int qx0, int qy0, int width, int height);
    quad_t quad;
    for (int y = qy0; y < qy0 + height; y++) begin
      for (int x = qx0; x < qx0 + width; x++) begin
        quad = quad_at(x, y);
        pool[bank_of(quad)].push_back(quad);
        pool_set[bank_of(quad)][set_of(quad)] = 1;
      end
    end
  endfunction

  // send one test or update and wait for it
  task automatic single_test(int port, quad_t quad);
    push_test(port, new_test(port, quad), 0);
    wait_drained(500);
  endtask

  task automatic single_update(quad_t quad);
    push_update(new_update(quad), 0);
    wait_drained(500);
  endtask

  // fill every quad of the working set
  task automatic warm_pools(int limit);
    quad_t quads [$];
    for (int b = 0; b < 4; b++) begin
      foreach (pool[b][i]) begin
        quads.push_back(pool[b][i]);
      end
    end
    fill_quads(quads, limit);
  endtask

  // report and end the run
  task automatic finish_run();
    wait_cycles(20);
    model.check_overdue(cycle, 0);
    $display("INFO cycle %0d: %0d tests, %0d results, %0d updates, %0d strict tile checks, verdicts ambiguous %0d cull %0d accept %0d not tested %0d",
             cycle, model.tests_accepted, model.results, model.updates_accepted, model.strict_checks,
             model.verdict_count[0], model.verdict_count[1], model.verdict_count[2], model.verdict_count[3]);
    $display("INFO cycle %0d: AXI reads %0d writes %0d, most outstanding %0d reads %0d writes", cycle, memory_knobs.reads,
             memory_knobs.writes, memory_knobs.max_reads_outstanding, memory_knobs.max_writes_outstanding);
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL run %s: %0d errors", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // find a quad's line address
  function automatic longint unsigned line_of(quad_t quad);
    return model.line_address_of(quad);
  endfunction

  // wait for the read beat of one line
  task automatic wait_filled(quad_t quad, int limit);
    int waited;
    waited = 0;
    while (!model.fill_cycle.exists(quad) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model.fill_cycle.exists(quad)) begin
      report_error(cycle, $sformatf("quad %05h not filled within %0d cycles", quad, limit));
    end
  endtask

  task automatic fill_quads(quad_t quads [$], int limit);
    int waited;
    int missing;
    waited = 0;
    do begin
      missing = 0;
      foreach (quads[i]) begin
        if (!model.fill_cycle.exists(quads[i])) begin
          missing++;
          if (!test_traffic) begin
            push_test(missing % 2, new_test(missing % 2, quads[i]), 0);
          end
        end
      end
      if (missing > 0) begin
        if (!test_traffic) begin
          wait_drained(2000);
        end
        wait_cycles(50);
        waited += 50;
      end
    end while (missing > 0 && waited < limit);
    if (missing > 0) begin
      report_error(cycle, $sformatf("%0d of %0d quads not filled within %0d cycles", missing, quads.size(), limit));
    end
    wait_cycles(40);
  endtask

  task automatic update_quads(quad_t quads [$]);
    foreach (quads[i]) begin
      push_update(new_update(quads[i]), 0);
    end
    wait_drained(2000);
  endtask

  task automatic test_quads(quad_t quads [$]);
    foreach (quads[i]) begin
      push_test(i % 2, new_test(i % 2, quads[i]), 0);
      push_test((i + 1) % 2, new_test((i + 1) % 2, quads[i]), 0);
    end
    wait_drained(2000);
  endtask

  // Aim a test at the stored bounds of every valid tile. The cull form starts exactly at the
  // highest upper bound, and the accept form ends just below the lowest lower bound.
  function automatic bit [63:0] probe_test(int port, quad_t quad, bit accept);
    line_t line;
    bit [31:0] tile;
    int low;
    int high;
    line = model.line_value(quad);
    low = 65535;
    high = 0;
    for (int i = 0; i < 4; i++) begin
      tile = tile_of(line, i);
      if (tile[31:30] == 2'b01) begin
        if (int'({tile[14:0], 1'b0}) < low) low = int'({tile[14:0], 1'b0});
        if (int'({tile[29:15], 1'b1}) > high) high = int'({tile[29:15], 1'b1});
      end
    end
    if (accept) begin
      return make_test(quad, 4'hF, 16'h0000, clamp16(low - 1), take_tag(port));
    end
    return make_test(quad, 4'hF, clamp16(high), 16'hFFFF, take_tag(port));
  endfunction

  // lower every bound of a quad, so that the update changes every tile
  function automatic bit [143:0] lower_update(quad_t quad, int step);
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    line_t line;
    line = model.line_value(quad);
    for (int i = 0; i < 4; i++) begin
      umin[i] = clamp15(int'(line[32*i +: 15]) - step);
      umax[i] = clamp15(int'(line[32*i + 15 +: 15]) - step);
    end
    return make_update(quad, 4'hF, umin, umax);
  endfunction

  // probe every quad, once or with both forms on the two ports
  task automatic probe_quads(quad_t quads [$], bit both, int limit);
    foreach (quads[i]) begin
      push_test(i % 2, probe_test(i % 2, quads[i], 0), 0);
      if (both) begin
        push_test((i + 1) % 2, probe_test((i + 1) % 2, quads[i], 1), 0);
      end
    end
    wait_drained(limit);
  endtask

  // one 32 by 32 quad region per way, each with its own tag and every set of every bank once
  function automatic void way_region(int way, ref quad_t quads [$]);
    quads.delete();
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        quads.push_back(quad_at(32 * (1 + way % 2) + x, 32 * (1 + way / 2) + y));
      end
    end
  endfunction

  // sustained workload state
  bit workload_running;
  bit workload_load;
  int workload_turn [2];
  int workload_update_bank;
  bit working_quad [int];
  bit absent_named [4][256];
  bit [63:0] workload_sent [2][$];
  longint workload_seen [2];
  quad_t probe_quad [2][int];
  bit probe_hit [int];

  // Choose every way of 16 sets of each bank. The tags spread each bank's lines evenly over
  // the 16 AWIDs, as a screen region does. A line whose tiles are all unknown is replaced by
  // one of the same AWID, because no test can show that it hits.
  function automatic void choose_working_set();
    quad_t quad;
    int tag;
    clear_pools();
    working_quad.delete();
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        for (int way = 0; way < 4; way++) begin
          tag = 100 + 64 * b + 4 * i + way;
          quad = quad_of(2'(b), 10'(tag), 8'(16 * i + 5 * b));
          while (has_valid_tile(quad) == 0) begin
            tag += 256;
            quad = quad_of(2'(b), 10'(tag), 8'(16 * i + 5 * b));
          end
          pool[b].push_back(quad);
          pool_set[b][set_of(quad)] = 1;
          working_quad[int'(quad)] = 1;
        end
      end
    end
  endfunction

  function automatic bit has_valid_tile(quad_t quad);
    line_t line;
    line = model.line_value(quad);
    for (int i = 0; i < 4; i++) begin
      if (line[32*i + 30 +: 2] == 2'b01) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Mark the set of an absent request. Its fill can evict a working line there, so no
  // test of that set, in flight or later, may still count the line as cached.
  function automatic void mark_absent_set(quad_t quad);
    int bank;
    int set;
    bank = bank_of(quad);
    set = set_of(quad);
    if (absent_named[bank][set]) begin
      return;
    end
    absent_named[bank][set] = 1;
    for (int p = 0; p < 2; p++) begin
      foreach (model.pending[p][tag]) begin
        if (bank_of(model.pending[p][tag].quad) == bank && set_of(model.pending[p][tag].quad) == set) begin
          model.pending[p][tag].strict = 0;
        end
      end
    end
  endfunction

  // pick a line of a bank that no request has named, in any set
  function automatic quad_t workload_absent_quad(int bank);
    quad_t quad;
    do begin
      quad = quad_of(2'(bank), 10'(random_range(0, 1023)), 8'(random_range(0, 255)));
    end while (working_quad.exists(int'(quad)) || touched.exists(int'(quad)));
    touched[int'(quad)] = 1;
    mark_absent_set(quad);
    return quad;
  endfunction

  // Offer the load between edges. Each port keeps one test behind the one on the
  // port, so that the next test follows an accepted one in the next cycle.
  task automatic drive_workload();
    quad_t quad;
    bit absent;
    int bank;
    bit [63:0] request;
    bit [143:0] update;
    while (workload_running) begin
      @(negedge core_clk);

      // clear the strict check of tests just accepted in a marked set
      for (int p = 0; p < 2; p++) begin
        while (workload_sent[p].size() > 0 && workload_seen[p] < port_tests[p]) begin
          request = workload_sent[p].pop_front();
          workload_seen[p]++;
          if (absent_named[bank_of(request[19:0])][set_of(request[19:0])] && model.pending[p].exists(int'(request[63:56]))) begin
            model.pending[p][int'(request[63:56])].strict = 0;
          end
        end
      end
      if (!workload_load) begin
        continue;
      end

      // send tests, t0 to banks 0 and 2, t1 to banks 1 and 3
      for (int p = 0; p < 2; p++) begin
        while (test_queue[p].size() < 2) begin
          bank = p + 2 * workload_turn[p];
          workload_turn[p] = 1 - workload_turn[p];
          absent = absent_turn();
          quad = absent ? workload_absent_quad(bank) : pick_quad(bank);
          request = new_test(p, quad);
          if (request[23:20] == 4'h0) begin
            request[23:20] = 4'(random_range(1, 15));
          end
          push_test(p, request, 0, absent);
          workload_sent[p].push_back(request);
        end
      end

      // send an update every second cycle, to the banks in turn
      if (cycle % 2 == 0 && update_queue.size() < 4) begin
        bank = workload_update_bank;
        workload_update_bank = (workload_update_bank + 1) % 4;
        absent = absent_turn();
        quad = absent ? workload_absent_quad(bank) : pick_quad(bank);
        update = new_update(quad);
        if (update[23:20] == 4'h0) begin
          update[23:20] = 4'(random_range(1, 15));
        end
        push_update(update, 0, absent);
      end
    end
  endtask

  // note which probed lines answered with a decided verdict
  task automatic watch_probes();
    int tag;
    quad_t quad;
    bit [1:0] verdict;
    while (workload_running) begin
      @(posedge core_clk);
      for (int p = 0; p < 2; p++) begin
        tag = int'(result_data[p][7:0]);
        if (result_valid[p] && probe_quad[p].exists(tag)) begin
          quad = probe_quad[p][tag];
          probe_quad[p].delete(tag);
          for (int i = 0; i < 4; i++) begin
            verdict = result_data[p][8 + 2*i +: 2];
            if (verdict == CULL || verdict == ACCEPT) begin
              probe_hit[int'(quad)] = 1;
            end
          end
        end
      end
    end
  endtask

  // put a list of quads in random order
  function automatic void shuffle_quads(ref quad_t quads [$]);
    quad_t held;
    int other;
    for (int i = quads.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      held = quads[i];
      quads[i] = quads[other];
      quads[other] = held;
    end
  endfunction

  // Probe the working set until every line has hit in one round. Lines that answer
  // ambiguous are probed again once the reads in flight have landed. Each round goes
  // in a new random order, because the victim pointer is shared by the sets of a bank,
  // and refills of two sets in a fixed order can keep missing the way that holds an
  // absent line, so that the working lines of those sets evict each other for ever.
  task automatic warm_working_set(int window, int limit, output bit warm);
    quad_t all [$];
    quad_t round [$];
    quad_t missed [$];
    bit [63:0] request;
    int port;
    int rounds;
    longint start;
    start = cycle;
    warm = 0;
    for (int b = 0; b < 4; b++) begin
      foreach (pool[b][i]) begin
        all.push_back(pool[b][i]);
      end
    end
    round = all;
    rounds = 0;
    forever begin
      probe_hit.delete();
      shuffle_quads(round);
      foreach (round[i]) begin
        port = bank_of(round[i]) % 2;
        request = probe_test(port, round[i], 0);
        probe_quad[port][int'(request[63:56])] = round[i];
        push_test(port, request, 0);
      end
      wait_drained(4000);
      wait_cycles(1);
      rounds++;
      missed.delete();
      foreach (round[i]) begin
        if (!probe_hit.exists(int'(round[i]))) begin
          missed.push_back(round[i]);
        end
      end
      if (missed.size() == 0 && round.size() == all.size()) begin
        warm = 1;
        break;
      end
      if (cycle - start > limit) begin
        report_error(cycle, $sformatf("window %0d: working set not hit in one round within %0d cycles, %0d lines missed in round %0d", window, limit,
                                      missed.size(), rounds));
        return;
      end
      if (missed.size() == 0) begin
        round = all;
      end else begin
        round = missed;
        wait_cycles(10);
        while (memory_knobs.reads_outstanding > 0) begin
          wait_cycles(1);
        end
        wait_cycles(40);
      end
    end
    $display("INFO cycle %0d: window %0d: all %0d working lines hit, after %0d probe rounds in %0d cycles", cycle, window, all.size(), rounds,
             cycle - start);
  endtask

  // Wait until memory has seen no read or write for a while, so that no fill from the
  // last window can still land after the working set is warm again.
  task automatic wait_memory_quiet(int quiet, int limit);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < quiet && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (memory_knobs.reads_outstanding == 0 && memory_knobs.writes_outstanding == 0) begin
        still++;
      end else begin
        still = 0;
      end
    end
    if (still < quiet) begin
      report_error(cycle, $sformatf("memory traffic did not stop within %0d cycles", limit));
    end
  endtask

  function automatic longint working_reads();
    longint reads;
    reads = 0;
    foreach (working_quad[quad]) begin
      if (memory_knobs.reads_of_quad.exists(quad)) begin
        reads += memory_knobs.reads_of_quad[quad];
      end
    end
    return reads;
  endfunction

  // run the sustained workload
  task automatic run_workload();
    real percents [$];
    real miss_percent;
    bit warm;
    int window_seed;
    bit [31:0] tests_start;
    bit [31:0] misses_start;
    bit [31:0] tests_end;
    bit [31:0] misses_end;
    longint reads_start;
    longint strict_start;
    int marked;
    real test_rate;
    real update_rate;
    real test_miss_rate;
    real update_miss_rate;
    real lowest_test_rate;
    real lowest_update_rate;
    real highest_test_miss_rate;
    real highest_update_miss_rate;

    // One window at 0%, then four seeds each at 2% and 4%. A miss percent on the command
    // line runs one window at that rate instead.
    if ($value$plusargs("miss_percent=%f", miss_percent)) begin
      percents.push_back(miss_percent);
    end else begin
      percents = '{0.0, 2.0, 2.0, 2.0, 2.0, 4.0, 4.0, 4.0, 4.0};
    end
    $display("INFO run workload covers: sustained rate of two tests and half an update a cycle on 16 full sets of each bank, %0d windows of 20000 cycles with 0, 2 and 4%% of tests and updates to absent lines in any set, memory answering after 100 cycles, every result checked, every tag once on its own port (DR-5), miss rates, flush against the model",
             percents.size());
    choose_working_set();
    memory_knobs.read_latency_min = 100;
    memory_knobs.read_latency_max = 100;
    memory_knobs.write_latency_min = 100;
    memory_knobs.write_latency_max = 100;
    memory_knobs.ar_ready_percent = 100;
    memory_knobs.aw_ready_percent = 100;
    memory_knobs.w_ready_percent = 100;
    memory_knobs.read_send_percent = 100;
    memory_knobs.write_send_percent = 100;
    model.strict_enabled = 0;
    workload_running = 1;
    workload_load = 0;
    workload_turn = '{0, 0};
    workload_update_bank = 0;
    fork
      drive_workload();
      watch_probes();
    join_none
    lowest_test_rate = 1.0e9;
    lowest_update_rate = 1.0e9;
    highest_test_miss_rate = 0.0;
    highest_update_miss_rate = 0.0;

    foreach (percents[w]) begin

      // stop the load and let every fill and write of the last window finish
      if (w > 0) begin
        workload_load = 0;
        model.strict_enabled = 0;
        wait_drained(4000);
        wait_memory_quiet(200, 20000);
      end

      // Bring every working line in again with no set marked. If that fails, every
      // working set is marked, so that the window still measures without strict checks.
      $display("INFO cycle %0d: window %0d: probing 64 lines a bank, four ways of 16 sets", cycle, w);
      warm_working_set(w, 20000, warm);
      for (int b = 0; b < 4; b++) begin
        for (int set = 0; set < 256; set++) begin
          absent_named[b][set] = !warm && pool_set[b][set];
        end
      end

      // start the load from this window's own random stream
      window_seed = 100 * seed + w;
      random_seed(window_seed * 7919 + 17);
      absent_per_ten_thousand = int'(percents[w] * 100.0);
      model.strict_enabled = 1;
      workload_seen[0] = port_tests[0];
      workload_seen[1] = port_tests[1];
      workload_load = 1;
      wait_cycles(500);

      // measure exactly 20000 edges, opened and closed between edges
      register_read(REG_TESTS, tests_start);
      register_read(REG_MISSES, misses_start);
      reads_start = working_reads();
      strict_start = model.strict_checks;
      window_tests = 0;
      window_updates = 0;
      window_cycles = 0;
      window_absent_tests = 0;
      window_absent_updates = 0;
      @(negedge core_clk);
      window_active = 1;
      wait_cycles(20000);
      @(negedge core_clk);
      window_active = 0;
      register_read(REG_TESTS, tests_end);
      register_read(REG_MISSES, misses_end);

      // report the window
      test_rate = real'(window_tests) / real'(window_cycles);
      update_rate = real'(window_updates) / real'(window_cycles);
      test_miss_rate = real'(misses_end - misses_start) / real'(tests_end - tests_start);
      update_miss_rate = real'(window_absent_updates) / real'(window_updates);
      marked = 0;
      for (int b = 0; b < 4; b++) begin
        for (int set = 0; set < 256; set++) begin
          marked += int'(absent_named[b][set] && pool_set[b][set]);
        end
      end
      $display("INFO cycle %0d: window %0d of %0d cycles, %0d tests, %0d updates, %0d tests and %0d updates to absent lines, counters %0d tests %0d misses, %0d reads of working lines, %0d of 64 working sets named by absent requests, %0d strict tile checks",
               cycle, w, window_cycles, window_tests, window_updates, window_absent_tests, window_absent_updates, tests_end - tests_start,
               misses_end - misses_start, working_reads() - reads_start, marked, model.strict_checks - strict_start);
      $display("INFO window %0d: misses %0.1f%%, seed %0d, tests per cycle %0.4f, updates per cycle %0.4f, test miss rate %0.4f, update miss rate %0.4f",
               w, percents[w], window_seed, test_rate, update_rate, test_miss_rate, update_miss_rate);

      // Report a window below the rates. The rates are judged by sign-off on the lowest window's figures,
      // so a shortfall does not stop the run.
      if (window_tests < 2 * window_cycles) begin
        $display("INFO window %0d below the rate (%0.1f%% misses, seed %0d): %0d tests in %0d cycles, fewer than two a cycle", w, percents[w],
                 window_seed, window_tests, window_cycles);
      end
      if (2 * window_updates < window_cycles) begin
        $display("INFO window %0d below the rate (%0.1f%% misses, seed %0d): %0d updates in %0d cycles, fewer than one in two cycles", w,
                 percents[w], window_seed, window_updates, window_cycles);
      end

      // check the scheduler's bound on miss rates
      if (test_miss_rate + update_miss_rate / 4.0 >= 0.25) begin
        report_error(cycle, $sformatf("window %0d: miss rates %0.4f and %0.4f are outside the scheduler's bound", w, test_miss_rate, update_miss_rate));
      end
      if (test_rate < lowest_test_rate) lowest_test_rate = test_rate;
      if (update_rate < lowest_update_rate) lowest_update_rate = update_rate;
      if (test_miss_rate > highest_test_miss_rate) highest_test_miss_rate = test_miss_rate;
      if (update_miss_rate > highest_update_miss_rate) highest_update_miss_rate = update_miss_rate;
    end
    $display("FIGURE quad_tests_per_cycle %0.4f", lowest_test_rate);
    $display("FIGURE updates_per_cycle %0.4f", lowest_update_rate);
    $display("FIGURE test_miss_rate %0.4f", highest_test_miss_rate);
    $display("FIGURE update_miss_rate %0.4f", highest_update_miss_rate);

    // Drain and check memory. Writes answered after 100 cycles with one write of each ID
    // outstanding make the flush of the dirty lines take tens of thousands of cycles.
    workload_load = 0;
    absent_per_ten_thousand = 0;
    stop_traffic();
    model.strict_enabled = 0;
    workload_running = 0;
    check_counters("workload");
    flush_and_compare("workload", 8000);
  endtask

  // measure the latency of each bank
  task automatic run_latency();
    quad_t quad;
    int spread;
    $display("INFO run latency covers: single tests without contention to every bank from both ports, line absent and present");
    model.strict_enabled = 1;
    model.strict_delay = 60;
    memory_knobs.read_latency_min = 10;
    memory_knobs.read_latency_max = 20;
    model.clear_statistics();
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        quad = quad_of(2'(bank), 10'(16 + port), 8'(8 * bank + port));
        single_test(port, quad);
        wait_filled(quad, 400);
        wait_cycles(80);
        single_test(port, quad);
        single_update(quad);
        wait_cycles(20);
        single_test(port, quad);
        single_test(1 - port, quad);
      end
    end
    spread = 0;
    for (int bank = 0; bank < 4; bank++) begin
      $display("INFO bank %0d latency %0d to %0d edges", bank, model.bank_latency_min[bank], model.bank_latency_max[bank]);
    end
    spread = model.latency_max - model.latency_min;
    $display("FIGURE test_latency_cycles %0d", model.latency_max);
    $display("FIGURE test_latency_spread %0d", spread);
    if (model.latency_max != 9 || spread != 0) begin
      report_error(cycle, $sformatf("latency without contention is %0d to %0d edges, expected 9 for every bank", model.latency_min, model.latency_max));
    end
    flush_and_compare("latency");
  endtask

  // list quads of one bank and set
  function automatic void set_lines(int bank, int set, int first_tag, int count, ref quad_t quads [$]);
    quads.delete();
    for (int i = 0; i < count; i++) begin
      quads.push_back(quad_of(2'(bank), 10'(first_tag + i), 8'(set)));
    end
  endfunction

  // reset the core in mid-traffic
  task automatic run_core_reset();
    int lengths [6] = '{1, 3, 10, 2, 7, 5};
    int phases [6] = '{13, 37, 61, 89, 25, 72};
    quad_t quads [$];
    $display("INFO run core_reset covers: core reset in mid-traffic, request in the first cycle after, reads and a split write outstanding (DR-6, DR-7 reset part), registers after reset, reset in test mode");
    clear_pools();
    add_region(0, 0, 32, 8);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 4; set++) begin
        set_lines(bank, set, 40, 6, quads);
        foreach (quads[i]) begin
          pool[bank].push_back(quads[i]);
        end
      end
    end
    memory_knobs.read_latency_min = 10;
    memory_knobs.read_latency_max = 60;
    memory_knobs.write_latency_min = 10;
    memory_knobs.write_latency_max = 80;
    test_pattern = PATTERN_RANDOM;
    for (int i = 0; i < 6; i++) begin
      set_depth_func(2'(i % 2));
      test_traffic = 1;
      update_every = 3;
      wait_cycles(300 + 50 * i);
      if (i == 2 || i == 4) begin
        $display("INFO cycle %0d: holding read data and write data so that reads and a split write are outstanding", cycle);
        memory_knobs.hold_reads = 1;
        memory_knobs.hold_w = 1;
        wait_cycles(120);
        $display("INFO cycle %0d: %0d reads and %0d writes outstanding", cycle, memory_knobs.reads_outstanding, memory_knobs.writes_outstanding);
      end
      $display("INFO cycle %0d: core reset of %0d edges at %0d%% of the period", cycle, lengths[i], phases[i]);
      pulse_core_reset(lengths[i], phases[i]);
      memory_knobs.hold_reads = 0;
      memory_knobs.hold_w = 0;
      wait_core_active();
      wait_cycles(200);
      expect_register(REG_CTRL, 32'h0, "CTRL after core reset");
      expect_register(REG_STATUS, 32'h0, "STATUS after core reset");
    end

    // Reset in test mode, where the pin drives the reset without the synchronizer, so that
    // a request offered in the cycle after the pin rises is taken at the next edge.
    $display("INFO cycle %0d: core reset in test mode, synchronizers bypassed", cycle);
    test_mode = 1;
    reset_stages = 0;
    for (int i = 0; i < 2; i++) begin
      wait_cycles(200);
      pulse_core_reset(3 * i + 2, 40 + 30 * i);
      wait_core_active();
      wait_cycles(100);
      expect_register(REG_CTRL, 32'h0, "CTRL after core reset in test mode");
    end
    test_mode = 0;
    reset_stages = 2;
    stop_traffic();
    check_counters("core_reset");
    flush_and_compare("core_reset");
  endtask

  // reset the fabric domain in mid-traffic
  task automatic run_fabric_reset();
    int lengths [4] = '{1, 4, 9, 2};
    int into [5] = '{1, 2, 3, 5, 8};
    longint tests_before;
    longint cycles_before;
    bit [1:0] old_func;
    bit [1:0] new_func;
    bit [31:0] value;
    int status;
    bit [31:0] unused;
    $display("INFO run fabric_reset covers: fabric reset in mid-traffic with core traffic undisturbed, AHB access in the first cycle after, fabric reset during a write (DR-8)");
    clear_pools();
    add_region(0, 0, 16, 16);
    model.strict_enabled = 1;
    test_pattern = PATTERN_ROTATE;
    test_traffic = 1;
    update_every = 4;
    warm_pools(3000);
    wait_cycles(model.strict_delay);

    // reset with a read waiting to start
    for (int i = 0; i < 4; i++) begin
      tests_before = model.tests_accepted;
      cycles_before = cycle;
      $display("INFO cycle %0d: fabric reset of %0d edges", cycle, lengths[i]);
      fork
        pulse_fabric_reset(lengths[i], 20 + 20 * i);
      join_none
      while (fabric_rst_n) begin
        #0.05;
      end
      ahb_start(0, REG_CTRL, 32'h0, 3'd2, 200);
      ahb_finish(status, value);
      if (status != AHB_OKAY || value != {30'h0, model.func}) begin
        report_error(cycle, $sformatf("AHB read after fabric reset: status %0d data %08h", status, value));
      end
      wait_cycles(100);
      if (real'(model.tests_accepted - tests_before) < 1.5 * real'(cycle - cycles_before)) begin
        report_error(cycle, $sformatf("core traffic slowed by a fabric reset: %0d tests in %0d cycles", model.tests_accepted - tests_before, cycle - cycles_before));
      end
    end

    // reset a few cycles into a CTRL write
    set_depth_func(2'd1);
    foreach (into[i]) begin
      update_every = 0;
      while (update_queue.size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(2);
      old_func = model.func;
      new_func = old_func ^ 2'd2;
      model.test_funcs = (4'b0001 << old_func) | (4'b0001 << new_func);
      $display("INFO cycle %0d: fabric reset %0d fabric cycles into a CTRL write of %0d", cycle, into[i], new_func);
      ahb_start(1, REG_CTRL, {30'h0, new_func}, 3'd2, 20000);
      wait_fabric(into[i]);
      pulse_fabric_reset(2, 50);
      ahb_finish(status, unused);
      wait_fabric(4);
      register_read(REG_CTRL, value);
      if (value != {30'h0, old_func} && value != {30'h0, new_func}) begin
        report_error(cycle, $sformatf("CTRL reads %08h after a fabric reset during its write, neither old %0d nor new %0d", value, old_func, new_func));
      end
      model.func = value[1:0];
      model.test_funcs = 4'b0001 << value[1:0];
      wait_cycles(200);
      expect_register(REG_CTRL, {30'h0, model.func}, "CTRL some time after the abandoned write");
      if (value[1:0] == new_func) begin
        $display("INFO cycle %0d: the abandoned write was executed", cycle);
      end else begin
        $display("INFO cycle %0d: the abandoned write was not executed", cycle);
      end
      update_every = 4;
      wait_cycles(100);
    end
    stop_traffic();
    check_counters("fabric_reset");
    flush_and_compare("fabric_reset");
  endtask

  // check the configuration crossing
  task automatic run_ahb_crossing();
    int status;
    bit [31:0] value;
    int errors;
    quad_t quads [$];
    $display("INFO run ahb_crossing covers: AHB transfers during core reset, core resets of 1 to 10 edges after an executed write, short core reset after a CMD write (DR-8), back-to-back transfers, core reset during back-to-back reads");
    model.strict_enabled = 0;

    // send transfers during core reset
    $display("INFO cycle %0d: AHB write and read during a core reset", cycle);
    fork
      pulse_core_reset(60, 30);
    join_none
    wait_fabric(6);
    ahb_transfer(1, REG_CTRL, 32'h2, 3'd2, 24, status, value);
    if (status != AHB_ERROR) begin
      report_error(cycle, $sformatf("AHB write during core reset ended with status %0d, expected ERROR", status));
    end
    ahb_transfer(0, REG_STATUS, 32'h0, 3'd2, 24, status, value);
    if (status != AHB_ERROR) begin
      report_error(cycle, $sformatf("AHB read during core reset ended with status %0d, expected ERROR", status));
    end
    wait_core_active();
    wait_cycles(10);
    expect_register(REG_CTRL, 32'h0, "CTRL after a write during core reset");

    // reset during a write
    for (int delay = 1; delay <= 7; delay += 2) begin
      ahb_start(1, REG_CTRL, 32'h3, 3'd2, 60);
      wait_fabric(delay);
      pulse_core_reset(20, 15 * delay);
      ahb_finish(status, value);
      $display("INFO cycle %0d: write %0d fabric cycles before a core reset ended with status %0d", cycle, delay, status);
      wait_core_active();
      wait_cycles(20);
      expect_register(REG_CTRL, 32'h0, "CTRL after a core reset during its write");
    end

    // reset right after an executed write
    for (int length = 1; length <= 10; length++) begin
      $display("INFO cycle %0d: core resets of %0d edges right after a CTRL write", cycle, length);
      for (int delay = 0; delay < 2; delay++) begin
        register_write(REG_CTRL, 32'(1 + (length % 3)));
        wait_fabric(delay);
        pulse_core_reset(length, (length * 23 + delay * 41) % 90 + 5);
        wait_core_active();
        ready_watch = 1;
        ready_drops = 0;
        wait_cycles(60);
        ready_watch = 0;
        if (ready_drops > 0) begin
          report_error(cycle, $sformatf("ready dropped %0d times after a %0d-edge core reset with no traffic, as if a write were replayed", ready_drops, length));
        end
        expect_register(REG_CTRL, 32'h0, $sformatf("CTRL after a %0d-edge core reset that followed its write", length));
      end
    end

    // reset the fabric domain one cycle into a write
    for (int into = 1; into <= 2; into++) begin
      ahb_start(1, REG_BASE_LO, 32'h0004_5000, 3'd2, 20000);
      wait_fabric(into);
      pulse_fabric_reset(2, 30);
      ahb_finish(status, value);
      wait_fabric(4);
      register_read(REG_BASE_LO, value);
      if (value != 32'h0 && value != 32'h0004_5000) begin
        report_error(cycle, $sformatf("BASE_LO reads %08h after a fabric reset during its write", value));
      end
      $display("INFO cycle %0d: write of BASE_LO cut %0d fabric cycles in reads back %08h", cycle, into, value);
      register_write(REG_BASE_LO, 32'h0);
      wait_cycles(100);
      expect_register(REG_BASE_LO, 32'h0, "BASE_LO some time after the abandoned write");
    end

    // reset right after a CMD write
    set_lines(1, 9, 3, 3, quads);
    for (int length = 1; length <= 3; length++) begin
      $display("INFO cycle %0d: core reset of %0d edges right after a flush command", cycle, length);
      fill_quads(quads, 400);
      update_quads(quads);
      wait_cycles(20);
      register_write(REG_CMD, 32'h2);
      pulse_core_reset(length, 20 * length);
      wait_core_active();
      ready_watch = 1;
      ready_drops = 0;
      wait_cycles(100);
      ready_watch = 0;
      if (ready_drops > 0) begin
        report_error(cycle, $sformatf("ready dropped %0d times after a %0d-edge core reset that followed a flush, as if it were replayed", ready_drops, length));
      end
      expect_register(REG_STATUS, 32'h0, "STATUS after a core reset that followed a flush");
    end

    // Start each second transfer at the edge that ends the first, while the first one's
    // acknowledge is still high.
    $display("INFO cycle %0d: back-to-back AHB transfers", cycle);
    transfer_pair("CTRL write then read", ahb_request(1, REG_CTRL, 32'h2, 3'd2, 200), AHB_OKAY, ahb_request(0, REG_CTRL, 32'h0, 3'd2, 200), AHB_OKAY, 32'h2);
    transfer_pair("STATUS then CTRL", ahb_request(0, REG_STATUS, 32'h0, 3'd2, 200), AHB_OKAY, ahb_request(0, REG_CTRL, 32'h0, 3'd2, 200), AHB_OKAY, 32'h2);
    transfer_pair("unused offset then CTRL", ahb_request(0, 12'h044, 32'h0, 3'd2, 200), AHB_ERROR, ahb_request(0, REG_CTRL, 32'h0, 3'd2, 200), AHB_OKAY, 32'h2);
    transfer_pair("BASE_LO write then read", ahb_request(1, REG_BASE_LO, 32'h0003_7000, 3'd2, 200), AHB_OKAY, ahb_request(0, REG_BASE_LO, 32'h0, 3'd2, 200), AHB_OKAY, 32'h0003_7000);
    transfer_pair("BASE_LO and CTRL writes", ahb_request(1, REG_BASE_LO, 32'h0, 3'd2, 200), AHB_OKAY, ahb_request(1, REG_CTRL, 32'h0, 3'd2, 200), AHB_OKAY, 32'h0);
    expect_register(REG_BASE_LO, 32'h0, "BASE_LO after back-to-back writes");
    expect_register(REG_CTRL, 32'h0, "CTRL after back-to-back writes");

    // Reset the core at every point of two back-to-back reads. A read that ends OKAY returns
    // CTRL from before or after the reset.
    errors = 0;
    for (int delay = 3; delay <= 14; delay++) begin
      register_write(REG_CTRL, 32'h1);
      ahb_start_pair(ahb_request(0, REG_CTRL, 32'h0, 3'd2, 60), ahb_request(0, REG_CTRL, 32'h0, 3'd2, 60));
      wait_fabric(delay);
      pulse_core_reset(16, 10 * (delay % 8) + 5);
      for (int i = 0; i < 2; i++) begin
        ahb_finish(status, value);
        if (status == AHB_ERROR) begin
          errors++;
        end else if (status != AHB_OKAY || (value != 32'h1 && value != 32'h0)) begin
          report_error(cycle, $sformatf("read %0d of a back-to-back pair cut by a core reset ended with status %0d data %08h", i, status, value));
        end
      end
      wait_core_active();
      wait_cycles(10);
      expect_register(REG_CTRL, 32'h0, "CTRL after a core reset during back-to-back reads");
    end
    $display("INFO cycle %0d: %0d of 24 back-to-back reads cut by a core reset ended with ERROR", cycle, errors);
    check_counters("ahb_crossing");
  endtask

  // Run two transfers back to back. The first one's status is compared, and the second one's
  // status and, for a read that ends OKAY, its data.
  task automatic transfer_pair(string what, ahb_request_t first, int first_status, ahb_request_t second, int second_status, bit [31:0] second_data);
    int status [2];
    bit [31:0] data [2];
    ahb_start_pair(first, second);
    ahb_finish(status[0], data[0]);
    ahb_finish(status[1], data[1]);
    if (status[0] != first_status) begin
      report_error(cycle, $sformatf("%s: first of two back-to-back transfers ended with status %0d, expected %0d", what, status[0], first_status));
    end
    if (status[1] != second_status || (!second.write && status[1] == AHB_OKAY && data[1] != second_data)) begin
      report_error(cycle, $sformatf("%s: second of two back-to-back transfers ended with status %0d data %08h, expected %0d %08h",
                                    what, status[1], data[1], second_status, second_data));
    end
  endtask

  // Send two misses to one bank on consecutive edges, with keys that differ in one bit, in
  // both orders. The bank's miss queue has room for both, so each line must be read.
  task automatic miss_pairs();
    bit used [int];
    quad_t sent [$];
    bit [17:0] key;
    bit [17:0] first;
    bit [17:0] second;
    longint start;
    $display("INFO cycle %0d: miss pairs differing in one key bit", cycle);
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      for (int order = 0; order < 2; order++) begin
        sent.delete();
        start = cycle + 4;
        for (int bank = 0; bank < 4; bank++) begin
          do begin
            key = 18'(random_word()) | 18'(1 << bit_index);
            first = order == 0 ? key : key & ~18'(1 << bit_index);
            second = order == 0 ? key & ~18'(1 << bit_index) : key;
          end while (used.exists(bank * 262144 + int'(first)) || used.exists(bank * 262144 + int'(second)));
          used[bank * 262144 + int'(first)] = 1;
          used[bank * 262144 + int'(second)] = 1;
          sent.push_back(quad_of(2'(bank), first[17:8], first[7:0]));
          sent.push_back(quad_of(2'(bank), second[17:8], second[7:0]));
          push_test(0, new_test(0, sent[2 * bank]), start + 8 * bank);
          push_test(0, new_test(0, sent[2 * bank + 1]), start + 8 * bank + 1);
        end
        wait_drained(400);
        foreach (sent[i]) begin
          wait_filled(sent[i], 400);
        end
      end
    end
  endtask

  // Update a line twice across its own write-back, with the lower merge entries held by
  // updates that wait for their fills, so that the entry in each slot retires beside a merge
  task automatic retire_sweep();
    quad_t targets [$];
    quad_t waiting [$];
    quad_t batch [$];
    longint at;
    $display("INFO cycle %0d: merges beside the retirement of every merge-buffer slot", cycle);
    model.strict_enabled = 1;
    model.strict_delay = 60;
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin

        // Take a fresh line for each gap, because a lower update would hide an earlier lost one.
        targets.delete();
        for (int gap = 1; gap <= 8; gap++) begin
          set_lines(bank, 8'hE0 + gap, 40 + slot, 1, batch);
          targets.push_back(batch[0]);
        end
        fill_quads(targets, 600);
        wait_cycles(model.strict_delay);

        // hold the lower slots with updates that wait for their fills
        waiting.delete();
        for (int i = 0; i < slot; i++) begin
          set_lines(bank, 8'hD8 + i, 41 + slot, 1, batch);
          waiting.push_back(batch[0]);
        end
        memory_knobs.hold_reads = 1;
        foreach (waiting[i]) begin
          push_update(new_update(waiting[i]), 0);
        end
        wait_drained(200);
        wait_cycles(20);

        // update each target twice, the second time lowest, and test it at once
        foreach (targets[gap]) begin
          at = cycle + 4;
          push_update(lower_update(targets[gap], 20), at);
          push_update(lower_update(targets[gap], 60), at + gap + 1);
          wait_drained(200);
          wait_cycles(16);
          push_test(0, probe_test(0, targets[gap], 0), 0);
          push_test(1, probe_test(1, targets[gap], 1), 0);
          wait_drained(200);
        end
        memory_knobs.hold_reads = 0;
        foreach (waiting[i]) begin
          wait_filled(waiting[i], 400);
        end
        wait_cycles(30);
      end
    end
    model.strict_enabled = 0;
    model.strict_delay = 200;
  endtask

  // race updates and fills in one set
  task automatic run_same_set();
    quad_t pair [$];
    quad_t lines [$];
    quad_t others [$];
    quad_t everything [$];
    quad_t fill_line;
    longint release_at;
    longint start;
    $display("INFO run same_set covers: updates to two ways of one set, update hits with a fill into the set inside the write-back window, update and fill one cycle apart, test one cycle before its own fill, eviction of all (DR-1, DR-3)");
    model.strict_enabled = 0;
    memory_knobs.read_latency_min = 6;
    memory_knobs.read_latency_max = 12;
    miss_pairs();
    invalidate_all("same_set after the miss pairs");
    retire_sweep();

    // update two ways of one set
    set_lines(1, 8'h21, 1, 2, pair);
    fill_quads(pair, 400);
    for (int gap = 0; gap < 4; gap++) begin
      push_update(new_update(pair[0]), cycle + 4);
      push_update(new_update(pair[1]), cycle + 5 + gap);
      wait_drained(200);
      test_quads(pair);
    end
    everything = pair;

    // sweep an update hit across a fill into the set
    for (int offset = 0; offset < 12; offset++) begin
      set_lines(offset % 4, 16 + offset, 1, 4, lines);
      fill_line = quad_of(2'(offset % 4), 10'd9, 8'(16 + offset));
      fill_quads(lines[0:2], 400);
      update_quads(lines[0:2]);
      wait_cycles(30);
      release_at = cycle + 60;
      memory_knobs.read_release[line_of(fill_line)] = release_at;
      push_test(0, new_test(0, fill_line), 0);
      push_update(new_update(lines[0]), release_at + offset - 4);
      push_update(new_update(lines[1]), release_at + offset - 3);
      push_test(1, new_test(1, fill_line), release_at + (offset % 6) - 2);
      wait_drained(400);
      wait_filled(fill_line, 200);
      wait_cycles(30);
      lines[3] = fill_line;
      test_quads(lines);
      update_quads(lines);
      foreach (lines[i]) everything.push_back(lines[i]);
    end

    // Fill a full set of dirty lines under updates and tests. The second test sweeps from well
    // before the fill's write to just after it, where a test that read the set before the write
    // misses on the line just filled.
    for (int offset = 0; offset < 24; offset++) begin
      set_lines(offset % 4, 64 + offset, 1, 4, lines);
      fill_line = quad_of(2'(offset % 4), 10'd20, 8'(64 + offset));
      fill_quads(lines, 400);
      update_quads(lines);
      wait_cycles(30);
      release_at = cycle + 60;
      memory_knobs.read_release[line_of(fill_line)] = release_at;
      push_test(0, new_test(0, fill_line), 0);
      push_update(new_update(lines[offset % 4]), release_at + offset - 3);
      push_test(1, new_test(1, fill_line), release_at + offset - 4);
      push_update(new_update(fill_line), release_at + offset - 2);
      wait_drained(400);
      wait_filled(fill_line, 200);
      wait_cycles(30);

      // A test that read the set just before the fill's write misses, but must not read the line again
      if (memory_knobs.reads_of_quad[fill_line] != 1) begin
        report_error(cycle, $sformatf("quad %05h read %0d times around its fill (offset %0d)", fill_line,
                                      memory_knobs.reads_of_quad[fill_line], offset));
      end
      lines.push_back(fill_line);
      test_quads(lines);
      update_quads(lines);
      foreach (lines[i]) everything.push_back(lines[i]);
    end

    // test other sets of a bank while its fills hold their own sets
    for (int bank = 0; bank < 4; bank++) begin
      set_lines(bank, 8'hB0, 1, 1, lines);
      for (int set = 1; set < 8; set++) begin
        set_lines(bank, 8'hB0 + set, 1, 1, others);
        lines.push_back(others[0]);
      end
      fill_quads(lines, 400);
      model.clear_statistics();
      start = cycle + 4;
      for (int i = 0; i < 64; i++) begin
        push_test(0, new_test(0, lines[i % 8]), start + 4 * i);
        if (i % 2 == 0) begin
          push_test(1, new_test(1, quad_of(2'(bank), 10'd30, 8'(8'hC0 + i / 2))), start + 4 * i + 1);
        end
      end
      wait_drained(1000);
      $display("INFO cycle %0d: bank %0d, tests to filled sets while 32 fills hold other sets: latency %0d to %0d edges", cycle, bank,
               model.latency_min, model.latency_max);

      // No latency is given under contention. A fill takes two SRAM slots, so a bound of 16 edges
      // leaves margin over the 11 reached here.
      if (model.latency_max > 16) begin
        report_error(cycle, $sformatf("bank %0d: a test took %0d edges while fills held other sets, more than 16", bank, model.latency_max));
      end
      foreach (lines[i]) everything.push_back(lines[i]);
    end

    // evict every line of the sets used
    $display("INFO cycle %0d: evicting all lines of the sets used", cycle);
    foreach (everything[i]) begin
      set_lines(bank_of(everything[i]), set_of(everything[i]), 100, 8, others);
      foreach (others[j]) begin
        push_test(j % 2, new_test(j % 2, others[j]), 0);
      end
      if (i % 8 == 7) begin
        wait_drained(2000);
      end
    end
    wait_drained(2000);
    wait_cycles(200);
    test_quads(everything);
    flush_and_compare("same_set");
    check_counters("same_set");
  endtask

  function automatic longint written_times(quad_t quad);
    return memory_knobs.writes_of_quad.exists(quad) ? memory_knobs.writes_of_quad[quad] : 0;
  endfunction

  // check write order and error responses on AXI
  task automatic run_axi_order();
    quad_t lines [$];
    quad_t others [$];
    quad_t batch [$];
    quad_t target;
    quad_t error_lines [$];
    quad_t full [$];
    quad_t oldest;
    bit [39:0] address;
    bit [31:0] value;
    longint writes_before;
    $display("INFO run axi_order covers: evict, miss and re-evict of one line with the eviction buffer nearly full, writes reordered across IDs, reads passing writes (DR-2), miss on the oldest line of a full eviction buffer; SLVERR and DECERR on R and B, unknown IDs alone and on R and B together for 1 to 8 cycles in a row (DR-7)");
    model.strict_enabled = 0;
    memory_knobs.write_latency_min = 1;
    memory_knobs.write_latency_max = 120;

    // dirty 64 lines in 16 sets of bank 2
    for (int set = 0; set < 16; set++) begin
      set_lines(2, 8'h40 + set, 0, 4, others);
      foreach (others[i]) lines.push_back(others[i]);
    end
    target = lines[0];
    fill_quads(lines, 600);
    update_quads(lines);
    wait_cycles(40);

    // Evict 64 dirty lines at once under slow write responses, so that the eviction
    // buffer is loaded, then miss on and update one of them while its copies wait there.
    memory_knobs.write_latency_min = 60;
    memory_knobs.write_latency_max = 200;
    for (int round = 1; round <= 3; round++) begin
      others.delete();
      for (int set = 0; set < 16; set++) begin
        set_lines(2, 8'h40 + set, 4 * round, 4, batch);
        foreach (batch[i]) others.push_back(batch[i]);
      end
      fill_quads(others, 3000);
      $display("INFO cycle %0d: round %0d, %0d writes outstanding, line %05h written %0d times", cycle, round,
               memory_knobs.writes_outstanding, target, written_times(target));
      push_test(round % 2, new_test(round % 2, target), 0);
      wait_drained(400);
      wait_cycles(30);
      push_update(new_update(target), 0);
      push_test(1 - round % 2, new_test(1 - round % 2, target), 0);
      update_quads(others);
    end
    wait_cycles(2000);
    $display("INFO cycle %0d: line %05h written %0d times", cycle, target, written_times(target));
    memory_knobs.write_latency_min = 1;
    memory_knobs.write_latency_max = 120;
    wait_cycles(600);
    $display("INFO cycle %0d: at most %0d writes and %0d reads were outstanding", cycle, memory_knobs.max_writes_outstanding, memory_knobs.max_reads_outstanding);
    test_quads(lines);
    flush_and_compare("axi_order eviction buffer");

    // Evict 64 dirty lines of bank 0 with AWREADY held, 16 in each of four rounds, so that the
    // eviction buffer is full. Then miss on the line that waits at the head of the writes,
    // which holds the oldest slot and the next one to allocate.
    for (int set = 0; set < 16; set++) begin
      set_lines(0, 8'h50 + set, 0, 4, batch);
      foreach (batch[i]) full.push_back(batch[i]);
    end
    fill_quads(full, 1500);
    update_quads(full);
    wait_cycles(40);
    memory_knobs.hold_aw = 1;
    for (int round = 0; round < 4; round++) begin
      batch.delete();
      for (int set = 0; set < 16; set++) begin
        batch.push_back(quad_of(2'd0, 10'(4 + round), 8'(8'h50 + set)));
      end
      fill_quads(batch, 1500);
      update_quads(batch);
      foreach (batch[i]) full.push_back(batch[i]);
    end
    wait_cycles(40);
    oldest = '0;
    if (!axi_awvalid || !model.quad_of_address(axi_awaddr, oldest)) begin
      report_error(cycle, "no write address waits with AWREADY held after 64 evictions");
    end
    $display("INFO cycle %0d: 64 dirty lines evicted with AWREADY held, line %05h at the head", cycle, oldest);
    push_test(0, new_test(0, oldest), 0);
    wait_drained(400);
    wait_cycles(40);
    memory_knobs.hold_aw = 0;
    wait_cycles(600);
    test_quads(full);
    flush_and_compare("axi_order full eviction buffer");

    // inject read errors
    set_lines(3, 8'h90, 0, 4, error_lines);
    memory_knobs.read_error[line_of(error_lines[0])] = RESP_SLVERR;
    memory_knobs.read_error[line_of(error_lines[1])] = RESP_DECERR;
    fill_quads(error_lines[0:1], 400);
    wait_cycles(60);
    model.strict_enabled = 1;
    model.strict_delay = 60;
    test_quads(error_lines[0:1]);
    expect_register(REG_STATUS, 32'h2, "STATUS after read errors");
    address = memory_knobs.last_error_address;
    expect_register(REG_ERR_ADDR_LO, address[31:0], "ERR_ADDR_LO after read errors");
    expect_register(REG_ERR_ADDR_HI, {24'h0, address[39:32]}, "ERR_ADDR_HI after read errors");
    update_quads(error_lines[0:1]);
    wait_cycles(20);
    test_quads(error_lines[0:1]);

    // inject write errors
    memory_knobs.write_error[line_of(error_lines[2])] = RESP_SLVERR;
    memory_knobs.write_error[line_of(error_lines[3])] = RESP_DECERR;
    fill_quads(error_lines[2:3], 400);
    update_quads(error_lines[2:3]);
    flush_and_compare("axi_order write errors");
    expect_register(REG_STATUS, 32'h6, "STATUS after write errors");
    address = memory_knobs.last_error_address;
    expect_register(REG_ERR_ADDR_LO, address[31:0], "ERR_ADDR_LO after write errors");
    writes_before = memory_knobs.writes;
    flush_and_compare("axi_order second flush");
    if (memory_knobs.writes != writes_before) begin
      report_error(cycle, $sformatf("%0d lines written again after their write error", memory_knobs.writes - writes_before));
    end
    register_write(REG_STATUS, 32'h6);
    expect_register(REG_STATUS, 32'h0, "STATUS after clearing the error bits");
    expect_register(REG_ERR_ADDR_LO, address[31:0], "ERR_ADDR_LO kept after clearing");

    // send responses with unknown IDs
    model.strict_enabled = 0;
    wait_cycles(50);
    memory_knobs.spurious_r_id = 5;
    wait_cycles(10);
    memory_knobs.spurious_b_id = 9;
    wait_cycles(10);
    expect_register(REG_PROTOCOL_ERRORS, 32'h2, "PROTOCOL_ERRORS after two responses with unknown IDs");

    // send unknown IDs in bursts on R and B together, then on each alone
    for (int kind = 0; kind < 3; kind++) begin
      for (int length = 1; length <= 8; length *= 2) begin
        unknown_id_burst(length, kind != 2, kind != 1);
      end
    end
    expect_register(REG_STATUS, 32'h0, "STATUS after bursts of responses with unknown IDs");
    test_quads(lines[0:7]);
    check_counters("axi_order");
  endtask

  // Offer R and B beats with IDs that have no transfer outstanding, one a cycle on each
  // channel taken, and check that PROTOCOL_ERRORS rises by exactly the number of beats.
  task automatic unknown_id_burst(int length, bit on_r, bit on_b);
    bit [31:0] start_count;
    bit [31:0] end_count;
    longint reads_before;
    longint writes_before;
    int r_beats;
    int b_beats;
    int together;
    int expected;
    string channels;
    string what;
    if (on_r && on_b) begin
      channels = "R and B together";
    end else begin
      channels = on_r ? "R" : "B";
    end
    what = $sformatf("%0d-cycle burst of unknown IDs on %s", length, channels);

    // start with no transfer outstanding, so that every ID is unknown
    wait_cycles(20);
    if (memory_knobs.reads_outstanding != 0 || memory_knobs.writes_outstanding != 0) begin
      report_error(cycle, $sformatf("%s: %0d reads and %0d writes outstanding before the burst", what,
                                    memory_knobs.reads_outstanding, memory_knobs.writes_outstanding));
    end
    reads_before = memory_knobs.reads;
    writes_before = memory_knobs.writes;
    register_read(REG_PROTOCOL_ERRORS, start_count);

    // Set the IDs between edges and count the handshakes at the falling edge, where
    // valid and ready hold the values that the next rising edge takes.
    expected = (on_r ? length : 0) + (on_b ? length : 0);
    r_beats = 0;
    b_beats = 0;
    together = 0;
    @(negedge core_clk);
    for (int i = 0; i < length + 4; i++) begin
      if (i < length) begin
        if (on_r) begin
          memory_knobs.spurious_r_id = (3 * i + length) % 16;
        end
        if (on_b) begin
          memory_knobs.spurious_b_id = (15 - 5 * i - length) & 15;
        end
      end
      @(negedge core_clk);
      r_beats += int'(axi_rvalid && axi_rready);
      b_beats += int'(axi_bvalid && axi_bready);
      together += int'(axi_rvalid && axi_rready && axi_bvalid && axi_bready);
    end
    if (r_beats != (on_r ? length : 0) || b_beats != (on_b ? length : 0) || together != (on_r && on_b ? length : 0)) begin
      report_error(cycle, $sformatf("%s: the bus carried %0d R and %0d B beats, both channels in %0d cycles", what, r_beats, b_beats, together));
    end
    if (memory_knobs.reads != reads_before || memory_knobs.writes != writes_before) begin
      report_error(cycle, $sformatf("%s: the cache issued a transfer during the burst", what));
    end

    // compare the count
    wait_cycles(20);
    register_read(REG_PROTOCOL_ERRORS, end_count);
    if (end_count - start_count != 32'(expected)) begin
      report_error(cycle, $sformatf("%s: PROTOCOL_ERRORS went from %0d to %0d, a rise of %0d, expected %0d", what, start_count, end_count,
                                    end_count - start_count, expected));
    end
    $display("INFO cycle %0d: %s: PROTOCOL_ERRORS %0d to %0d for %0d beats", cycle, what, start_count, end_count, expected);
  endtask

  // Give each target an even tag and qy[0] 0, because a wrong compare of one key bit can show
  // for only one value of that bit.
  function automatic quad_t stalled_target(int variant, int target_bank);
    return quad_of(2'(target_bank), 10'(64 + 2 * variant), 8'(8'hC0 + 2 * (variant % 32) + target_bank / 2));
  endfunction

  // Offer a test one edge after an update that waits behind updates to lines that are not
  // cached, with their read data held, so that the update stalls in the bank queue or at the
  // top. The target holds zmin 1000 and zmax 5000, and under less the update turns the test's
  // verdict from ambiguous into cull.
  task automatic test_after_stalled_update(int variant, int blocked_bank, int target_bank, int blockers);
    quad_t waiting [$];
    quad_t target;
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    longint updates_before;
    bit taken;
    target = stalled_target(variant, target_bank);
    for (int i = 0; i < 4; i++) begin
      umin[i] = 15'd1000;
      umax[i] = 15'd3000;
    end

    // stall the update behind misses
    memory_knobs.hold_reads = 1;
    for (int n = 0; n < blockers; n++) begin
      waiting.push_back(quad_of(2'(blocked_bank), 10'(400 + variant), 8'((11 * n + 3 * variant) % 128)));
    end
    updates_before = updates_accepted_total;
    foreach (waiting[i]) begin
      push_update(new_update(waiting[i]), 0);
    end
    push_update(make_update(target, 4'hF, umin, umax), 0);
    push_test_after_update(0, make_test(target, 4'hF, 16'd6101, 16'd6201, take_tag(0)), updates_before + blockers + 1);
    push_test_after_update(1, make_test(target, 4'hF, 16'd6101, 16'd6201, take_tag(1)), updates_before + blockers + 1);
    wait_cycles(60);
    taken = updates_accepted_total == updates_before + blockers + 1;
    $display("INFO cycle %0d: %0d updates to bank %0d waiting for fills, then one to quad %05h of bank %0d: %0d accepted, tests %s",
             cycle, blockers, blocked_bank, target, target_bank, updates_accepted_total - updates_before,
             taken ? "offered one edge after it" : "still waiting");
    memory_knobs.hold_reads = 0;
    wait_drained(2000);
    fill_quads(waiting, 1500);
  endtask

  // Test two cached quads of a bank while updates to nine other lines of the bank wait for
  // held read data. Only an earlier update to its own quad may hold a test back, so both
  // results must return before the reads are released.
  task automatic test_beside_stalled_updates(int bank);
    quad_t waiting [$];
    quad_t targets [$];
    longint updates_before;
    longint results_before;
    longint start;
    int waited;

    // fill the quads to be tested
    for (int k = 0; k < 2; k++) begin
      targets.push_back(quad_of(2'(bank), 10'(500 + k), 8'(8'h60 + 2 * k)));
    end
    fill_quads(targets, 400);
    wait_cycles(model.strict_delay);

    // stall updates to other lines of the bank
    memory_knobs.hold_reads = 1;
    for (int n = 0; n < 9; n++) begin
      waiting.push_back(quad_of(2'(bank), 10'(480 + n), 8'(17 * n + 5)));
    end
    updates_before = updates_accepted_total;
    foreach (waiting[i]) begin
      push_update(new_update(waiting[i]), 0);
    end
    wait_cycles(40);

    // test one quad from each port, three cycles apart
    model.clear_statistics();
    results_before = model.results;
    start = cycle + 4;
    push_test(0, new_test(0, targets[0]), start);
    push_test(1, new_test(1, targets[1]), start + 3);
    waited = 0;
    while ((test_queue[0].size() > 0 || test_queue[1].size() > 0 || model.outstanding() > 0) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    $display("INFO cycle %0d: bank %0d, %0d updates to other lines waiting for held reads, tests to quads %05h and %05h: %0d of 2 results",
             cycle, bank, updates_accepted_total - updates_before, targets[0], targets[1], model.results - results_before);
    if (model.results - results_before == 2) begin
      $display("INFO cycle %0d: bank %0d, test latency %0d to %0d edges", cycle, bank, model.latency_min, model.latency_max);
    end else begin
      report_error(cycle, $sformatf("bank %0d: %0d of 2 tests to quads %05h and %05h without a result after %0d cycles, held behind updates to other quads that wait for read data",
                                    bank, 2 - (model.results - results_before), targets[0], targets[1], waited));
    end

    // release the reads
    memory_knobs.hold_reads = 0;
    wait_drained(2000);
    fill_quads(waiting, 1500);
  endtask

  // merge updates, cached and not
  task automatic run_merge();
    quad_t lines [$];
    quad_t quads [$];
    quad_t quad;
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    line_t line;
    longint start;
    $display("INFO run merge covers: back-to-back updates to one line with idle gaps (DR-4), update to a quad not cached kept until its fill, test one edge after an update sees it, also while the update is stalled in the bank or at the top, tests to other quads beside stalled updates");
    model.strict_enabled = 1;
    model.strict_delay = 60;

    // send back-to-back updates with gaps
    for (int i = 0; i < 13; i++) begin
      lines[i] = quad_of(2'(i % 4), 10'(i), 8'(8'h30 + i));
    end
    fill_quads(lines, 400);
    wait_cycles(model.strict_delay);
    for (int gap = 0; gap < 13; gap++) begin
      start = cycle + 4;
      push_update(new_update(lines[gap]), start);
      push_update(new_update(lines[gap]), start + 1);
      push_update(new_update(lines[gap]), start + 2 + gap);
      push_update(new_update(lines[gap]), start + 3 + gap);
      push_test(0, new_test(0, lines[gap]), start + 2);
      push_test(1, new_test(1, lines[gap]), start + 4 + gap);
      wait_drained(300);
    end
    test_quads(lines);
    flush_and_compare("merge back-to-back");

    // update quads that are not cached
    for (int variant = 0; variant < 3; variant++) begin
      quad = quad_of(2'(variant), 10'd40, 8'(8'hA0 + variant));
      line = initial_line(line_of(quad));
      line[31:0] = make_tile(2'b01, 15'd500, 15'd1500);
      model.preload(quad, line);
      for (int i = 0; i < 4; i++) begin
        umin[i] = 15'd250;
        umax[i] = 15'd1000;
      end
      if (variant == 1) begin
        memory_knobs.read_release[line_of(quad)] = cycle + 80;
        push_test(0, make_test(quad, 4'hF, 16'd700, 16'd800, take_tag(0)), 0);
        wait_cycles(30);
      end
      push_update(make_update(quad, 4'h1, umin, umax), 0);
      if (variant == 2) begin
        push_test(1, make_test(quad, 4'hF, 16'd700, 16'd800, take_tag(1)), 0);
      end
      wait_drained(300);
      wait_filled(quad, 300);
      wait_cycles(model.strict_delay + 10);
      push_test(0, make_test(quad, 4'h1, 16'd700, 16'd800, take_tag(0)), 0);
      wait_drained(300);
      if (model.last_verdicts[1:0] == ACCEPT) begin
        report_error(cycle, $sformatf("quad %05h: test 700..800 accepted although the kept update lowered zmin to 500", quad));
      end
    end

    // test one edge after an update
    for (int offset = 1; offset <= 3; offset++) begin
      quad = lines[offset];
      line = model.line_value(quad);
      for (int i = 0; i < 4; i++) begin
        umin[i] = clamp15(int'(line[32*i +: 15]) - 200);
        umax[i] = clamp15(int'(line[32*i + 15 +: 15]) - 300);
      end
      start = cycle + 4;
      push_update(make_update(quad, 4'hF, umin, umax), start);
      push_test(offset % 2, make_test(quad, 4'hF, {umax[0], 1'b1} + 16'd100, {umax[0], 1'b1} + 16'd200, take_tag(offset % 2)), start + offset);
      wait_drained(300);
    end

    // Test one edge after a stalled update. Ten updates to one bank are taken while its fills
    // wait: four in merge-buffer entries, four in the bank's update queue and two at the top.
    // Four updates ahead place the stalled one in the bank's queue, and the repeats move it
    // through every queue slot. Eight or nine ahead leave it waiting at the top.
    quads.delete();
    for (int variant = 0; variant < 32; variant++) begin
      quad = stalled_target(variant, variant % 8 < 6 ? variant / 8 : (variant / 8 + 1) % 4);
      line = '0;
      for (int i = 0; i < 4; i++) begin
        line[32*i +: 32] = make_tile(2'b01, 15'd1000, 15'd5000);
      end
      model.preload(quad, line);
      quads.push_back(quad);
    end
    fill_quads(quads, 1500);
    wait_cycles(model.strict_delay);
    for (int variant = 0; variant < 32; variant++) begin
      case (variant % 8)
        0, 1, 2, 3: test_after_stalled_update(variant, variant / 8, variant / 8, 4);
        4: test_after_stalled_update(variant, variant / 8, variant / 8, 8);
        5: test_after_stalled_update(variant, variant / 8, variant / 8, 9);
        6: test_after_stalled_update(variant, variant / 8, (variant / 8 + 1) % 4, 8);
        default: test_after_stalled_update(variant, variant / 8, (variant / 8 + 1) % 4, 9);
      endcase
    end

    // test other quads beside stalled updates
    for (int bank = 0; bank < 4; bank++) begin
      test_beside_stalled_updates(bank);
    end
    flush_and_compare("merge");
    check_counters("merge");
  endtask

  // load one bank from both ports
  task automatic run_ports();
    quad_t target;
    longint start;
    longint updates_before;
    int decided_at;
    bit [31:0] tile;
    $display("INFO run ports covers: both ports on one bank (DR-5), steady tests to one quad do not starve its fill, two ports on one bank do not stop updates");
    clear_pools();
    add_region(0, 0, 16, 16);
    model.strict_enabled = 1;
    test_pattern = PATTERN_RANDOM;
    test_traffic = 1;
    warm_pools(3000);
    wait_cycles(model.strict_delay);

    // aim both ports at each bank in turn
    for (int bank = 0; bank < 4; bank++) begin
      longint earlier [2];
      earlier = port_tests;
      test_pattern = PATTERN_ONE_BANK;
      focus_bank = bank;
      wait_cycles(300);
      $display("INFO cycle %0d: both ports on bank %0d for 300 cycles, port 0 took %0d tests and port 1 %0d", cycle, bank,
               port_tests[0] - earlier[0], port_tests[1] - earlier[1]);
    end

    // alternate one port between two banks
    test_traffic = 0;
    wait_drained(500);
    start = cycle + 4;
    for (int i = 0; i < 400; i++) begin
      push_test(0, new_test(0, pick_quad(i % 2)), start + i);
      push_test(1, new_test(1, pick_quad(0)), start + i);
    end
    wait_drained(3000);

    // add updates to the loaded bank
    $display("INFO cycle %0d: both ports and updates on bank 2", cycle);
    test_pattern = PATTERN_ONE_BANK;
    focus_bank = 2;
    test_traffic = 1;
    update_every = 2;
    updates_before = updates_accepted_total;
    longest_update_gap = 0;
    last_update_cycle = cycle;
    wait_cycles(1500);
    $display("INFO cycle %0d: %0d updates accepted in 1500 cycles, longest gap %0d cycles", cycle, updates_accepted_total - updates_before, longest_update_gap);
    if (updates_accepted_total - updates_before < 50 || longest_update_gap > 300) begin
      report_error(cycle, $sformatf("updates starved under two test ports on one bank: %0d accepted, longest gap %0d", updates_accepted_total - updates_before, longest_update_gap));
    end
    stop_traffic();

    // test one uncached quad of each bank every second cycle
    for (int bank = 0; bank < 4; bank++) begin
      target = quad_of(2'(bank), 10'd77, 8'h77);
      tile = tile_of(model.line_value(target), 0);
      if (tile[31:30] != 2'b01) begin
        model.preload(target, {96'h0, make_tile(2'b01, 15'h1000, 15'h1200)});
        tile = tile_of(model.line_value(target), 0);
      end
      start = cycle + 4;
      for (int i = 0; i < 300; i++) begin
        push_test(0, make_test(target, 4'h1, {tile[29:15], 1'b1} + 16'd10, {tile[29:15], 1'b1} + 16'd20, take_tag(0)), start + 2 * i);
        push_test(1, new_test(1, pick_quad(bank)), start + 2 * i + 1);
      end
      decided_at = 0;
      while (model.outstanding() > 0 || test_queue[0].size() > 0) begin
        @(posedge core_clk);
        if (decided_at == 0 && result_valid[0] && result_data[0][9:8] != AMBIGUOUS) begin
          decided_at = int'(cycle - start);
        end
      end
      $display("INFO cycle %0d: tests to quad %05h of bank %0d every second cycle decided after %0d cycles", cycle, target, bank, decided_at);
      if (decided_at == 0 || decided_at > 400) begin
        report_error(cycle, $sformatf("steady tests to quad %05h kept its fill out: no decided verdict within 400 cycles", target));
      end
    end
    flush_and_compare("ports");
    check_counters("ports");
  endtask

  // Send misses to one line behind a full miss tracker, with every read beat held and then
  // returned one at a time, and count the reads of each line. The line must be read once.
  task automatic second_read_round(int round, bit with_update, int count, int spacing, int latency_max, output bit repeated);
    quad_t blockers [$];
    quad_t others [$];
    quad_t evictors [$];
    quad_t late;
    line_t line;
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    longint unsigned late_line;
    longint start;
    longint reads_of_late;
    longint writes_before;
    int waited;
    string form;
    repeated = 0;

    // choose lines that no earlier round has named
    late = quad_of(2'(round % 4), 10'(300 + round), 8'(8'hC0 + round));
    late_line = line_of(late);
    for (int i = 0; i < 16; i++) begin
      blockers.push_back(quad_of(2'(i % 4), 10'(100 + round), 8'((16 * round + i) % 192)));
    end
    for (int k = 0; k < 8; k++) begin
      others.push_back(quad_of(2'(k % 4), 10'(200 + round), 8'((16 * round + 16 + k) % 192)));
      evictors.push_back(quad_of(2'(round % 4), 10'(600 + 6 * round + k), 8'(8'hC0 + round)));
    end
    for (int i = 0; i < 4; i++) begin
      line[32*i +: 32] = make_tile(2'b01, 15'd4000, 15'd5000);
      umin[i] = 15'd1000;
      umax[i] = 15'd2000;
    end
    model.preload(late, line);
    form = with_update ? $sformatf("update then %0d tests", count - 1) : $sformatf("%0d tests", count);

    // take every tracker entry with read data held
    memory_knobs.hold_reads = 1;
    memory_knobs.read_latency_min = 1;
    memory_knobs.read_latency_max = latency_max;
    memory_knobs.hold_later_reads[late_line] = 1;
    start = cycle + 4;
    foreach (blockers[i]) begin
      push_test(i % 2, new_test(i % 2, blockers[i]), start + 2 * i);
    end
    waited = 0;
    while (memory_knobs.reads_outstanding < 16 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (memory_knobs.reads_outstanding != 16) begin
      report_error(cycle, $sformatf("round %0d: %0d reads outstanding after 16 misses with read data held, expected 16", round, memory_knobs.reads_outstanding));
    end

    // miss on the late line, then on eight other lines
    start = cycle + 4;
    if (with_update) begin
      push_update(make_update(late, 4'hF, umin, umax), start);
      for (int n = 1; n < count; n++) begin
        push_test(n % 2, new_test(n % 2, late), start + n * spacing);
      end
    end else begin
      for (int n = 0; n < count; n++) begin
        push_test(n % 2, new_test(n % 2, late), start + n * spacing);
      end
    end
    foreach (others[k]) begin
      push_test(k % 2, new_test(k % 2, others[k]), start + count * spacing + 2 + 2 * k);
    end
    wait_drained(600);
    wait_cycles(20);

    // return the held beats one every 1 to 12 cycles
    memory_knobs.read_send_percent = 100;
    memory_knobs.read_gap_min = 1;
    memory_knobs.read_gap_max = 12;
    memory_knobs.hold_reads = 0;
    wait_filled(late, 1000);
    waited = 0;
    while (memory_knobs.reads_outstanding > int'(memory_knobs.read_release.exists(late_line)) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(100);

    // count the reads of every line of the round
    reads_of_late = memory_knobs.reads_of_quad.exists(late) ? memory_knobs.reads_of_quad[late] : 0;
    if (reads_of_late != 1) begin
      repeated = 1;
      report_error(cycle, $sformatf("round %0d (%s, %0d cycles apart): quad %05h read %0d times, last AR at cycle %0d, %0d cycles after its read beat, while the bank holds the line",
                                    round, form, spacing, late, reads_of_late, memory_knobs.last_read_cycle[late],
                                    memory_knobs.last_read_cycle[late] - model.fill_cycle[late]));
    end
    foreach (blockers[i]) begin
      if (memory_knobs.reads_of_quad.exists(blockers[i]) && memory_knobs.reads_of_quad[blockers[i]] > 1) begin
        report_error(cycle, $sformatf("round %0d: quad %05h read %0d times", round, blockers[i], memory_knobs.reads_of_quad[blockers[i]]));
      end
    end
    foreach (others[k]) begin
      if (memory_knobs.reads_of_quad.exists(others[k]) && memory_knobs.reads_of_quad[others[k]] > 1) begin
        report_error(cycle, $sformatf("round %0d: quad %05h read %0d times", round, others[k], memory_knobs.reads_of_quad[others[k]]));
      end
    end
    $display("INFO cycle %0d: round %0d, %s of quad %05h %0d cycles apart behind 16 held reads, later reads answered after 1 to %0d cycles: read %0d times, read beat at cycle %0d",
             cycle, round, form, late, spacing, latency_max, reads_of_late, model.fill_cycle[late]);

    // check that the installed line holds the update
    if (!with_update) begin
      push_update(make_update(late, 4'hF, umin, umax), 0);
      wait_drained(300);
    end
    wait_cycles(model.strict_delay);
    push_test(0, make_test(late, 4'hF, 16'd4001, 16'd4001, take_tag(0)), 0);
    push_test(1, make_test(late, 4'hF, 16'd4001, 16'd4001, take_tag(1)), 0);
    wait_drained(300);

    // Evict the line, wait for its write response and then let any later read of it return.
    // That read took its data when it was issued.
    model.strict_enabled = 0;
    writes_before = written_times(late);
    foreach (evictors[k]) begin
      push_test(k % 2, new_test(k % 2, evictors[k]), 0);
    end
    wait_drained(600);
    waited = 0;
    while ((written_times(late) == writes_before || memory_knobs.writes_outstanding > 0) && waited < 1500) begin
      wait_cycles(1);
      waited++;
    end
    if (written_times(late) == writes_before) begin
      report_error(cycle, $sformatf("round %0d: quad %05h not written back after eight fills of its set", round, late));
    end
    model.fill_cycle.delete(late);
    memory_knobs.hold_later_reads.delete(late_line);
    memory_knobs.read_release.delete(late_line);

    // test the line again after its refill
    push_test(0, new_test(0, late), 0);
    wait_drained(300);
    wait_filled(late, 1000);
    wait_cycles(model.strict_delay);
    model.strict_enabled = 1;
    push_test(0, make_test(late, 4'hF, 16'd4001, 16'd4001, take_tag(0)), 0);
    push_test(1, make_test(late, 4'hF, 16'd4001, 16'd4001, take_tag(1)), 0);
    wait_drained(300);

    // lower one tile, so that the next write-back carries the whole line
    umin[0] = 15'd900;
    umax[0] = 15'd1900;
    push_update(make_update(late, 4'h1, umin, umax), 0);
    wait_drained(300);
    memory_knobs.read_gap_max = 0;
  endtask

  // repeat the second-read case over forms and spacings
  task automatic run_second_read();
    int repeats [2];
    int round;
    bit repeated;
    $display("INFO run second_read covers: misses to one line, from tests alone or from an update and then tests, 0 to 7 cycles apart behind a full miss tracker with read beats held and returned one every 1 to 12 cycles; one read per line, no read while the bank holds the line, tests after the line's eviction and refill see its update, flush against the model");
    model.strict_enabled = 1;
    model.strict_delay = 60;
    memory_knobs.read_data_at_address = 1;
    repeats[0] = 0;
    repeats[1] = 0;
    round = 0;
    for (int spacing = 0; spacing < 8; spacing++) begin
      for (int count = 2; count <= 5; count++) begin
        second_read_round(round, 0, count, spacing, 30, repeated);
        repeats[0] += int'(repeated);
        round++;
      end
    end
    for (int spacing = 0; spacing < 8; spacing++) begin
      for (int count = 2; count <= 3; count++) begin
        second_read_round(round, 1, count, spacing, 30, repeated);
        repeats[1] += int'(repeated);
        round++;
      end
    end

    // answer the later reads faster than the held ones
    for (int spacing = 0; spacing < 8; spacing++) begin
      second_read_round(round, 0, 2 + spacing % 4, spacing, 4, repeated);
      repeats[0] += int'(repeated);
      round++;
      second_read_round(round, 1, 2, spacing, 4, repeated);
      repeats[1] += int'(repeated);
      round++;
    end
    $display("INFO cycle %0d: a line read twice in %0d of 40 rounds with tests alone and %0d of 24 with an update first", cycle, repeats[0], repeats[1]);
    flush_and_compare("second_read", 1000);
    check_counters("second_read");
  endtask

  // Reset the fabric domain for a number of core cycles. The reset starts just after a
  // falling fabric edge, so that a rising edge always falls inside it.
  task automatic fabric_reset_for(int core_cycles);
    @(negedge fabric_clk);
    #0.1;
    fabric_rst_n = 0;
    repeat (core_cycles) @(posedge core_clk);
    #(period_ns * 0.3);
    fabric_rst_n = 1;
  endtask

  // abandon configuration writes that wait for their quiet point
  task automatic run_fabric_abandon();
    bit [11:0] offsets [3] = '{REG_CMD, REG_CTRL, REG_CMD};
    bit [31:0] values [3] = '{32'h1, 32'h1, 32'h2};
    string names [3] = '{"INVALIDATE", "CTRL write of 1", "FLUSH"};
    int lengths [5] = '{2, 8, 4, 6, 3};
    int delays [5] = '{20, 60, 35, 50, 27};
    quad_t dirty [$];
    quad_t absent;
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    longint writes_before;
    int status;
    bit [31:0] unused;
    bit [31:0] control;
    longint written;
    int waited;
    string what;
    $display("INFO run fabric_abandon covers: fabric reset of 2 to 8 core cycles while an INVALIDATE, a CTRL write or a FLUSH waits for a quiet point held off by a read, then CTRL, STATUS, traffic, write-backs and dirty lines after the read returns, a later flush against the model and later register writes");
    model.strict_enabled = 1;
    model.strict_delay = 60;
    for (int variant = 0; variant < 5; variant++) begin
      for (int kind = 0; kind < 3; kind++) begin
        what = $sformatf("%s cut by a %0d-cycle fabric reset after %0d cycles", names[kind], lengths[variant], delays[variant]);

        // dirty eight lines, two a bank
        dirty.delete();
        for (int k = 0; k < 8; k++) begin
          dirty.push_back(quad_of(2'(k % 4), 10'(50 + 5 * kind + variant), 8'(8'h10 + 16 * (k / 4) + 5 * kind + variant)));
        end
        fill_quads(dirty, 1500);
        foreach (dirty[k]) begin
          for (int i = 0; i < 4; i++) begin
            umin[i] = 15'(random_range(1000, 1500));
            umax[i] = 15'(random_range(int'(umin[i]), 2000));
          end
          push_update(make_update(dirty[k], 4'hF, umin, umax), 0);
        end
        wait_drained(300);
        wait_cycles(model.strict_delay);

        // hold the read of one absent line, so that no quiet point can come
        absent = quad_of(2'(variant % 4), 10'(700 + 5 * kind + variant), 8'(8'hF0 + 5 * kind + variant));
        memory_knobs.read_release[line_of(absent)] = 64'h7FFF_FFFF_FFFF_FFFF;
        push_test(0, new_test(0, absent), 0);
        wait_drained(300);
        waited = 0;
        while (memory_knobs.reads_outstanding == 0 && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        writes_before = memory_knobs.writes;

        // start the write and reset the fabric domain while it waits
        $display("INFO cycle %0d: %s", cycle, what);
        ahb_start(1, offsets[kind], values[kind], 3'd2, 20000);
        wait_cycles(delays[variant]);
        if (ahb_results.size() > 0 || ahb_hreadyout) begin
          report_error(cycle, $sformatf("%s: the write did not wait for its quiet point (hreadyout %0d)", what, ahb_hreadyout));
        end
        fabric_reset_for(lengths[variant]);
        ahb_finish(status, unused);
        if (status != AHB_ABANDONED) begin
          report_error(cycle, $sformatf("%s: the transfer ended with status %0d, not abandoned", what, status));
        end
        wait_fabric(4);
        expect_register(REG_CTRL, 32'h0, {what, ": CTRL with the read still held"});

        // Tests of the dirty lines must be taken while the read is still held, because a
        // write that was never executed cannot hold traffic back.
        foreach (dirty[i]) begin
          push_test(i % 2, probe_test(i % 2, dirty[i], 0), 0);
          push_test((i + 1) % 2, probe_test((i + 1) % 2, dirty[i], 1), 0);
        end
        waited = 0;
        while ((test_queue[0].size() > 0 || test_queue[1].size() > 0 || model.outstanding() > 0) && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        if (waited >= 300) begin
          report_error(cycle, $sformatf("%s: tests of cached lines not answered within 300 cycles after the reset, with the read still held", what));
        end
        expect_register(REG_STATUS, 32'h0, {what, ": STATUS with the read still held"});

        // let the quiet point come
        memory_knobs.read_release.delete(line_of(absent));
        wait_drained(2000);
        wait_filled(absent, 500);
        wait_cycles(200);
        expect_register(REG_CTRL, 32'h0, {what, ": CTRL after the quiet point"});
        expect_register(REG_STATUS, 32'h0, {what, ": STATUS after the quiet point"});
        if (memory_knobs.writes != writes_before) begin
          report_error(cycle, $sformatf("%s: %0d lines written back by a command that was never executed", what, memory_knobs.writes - writes_before));
        end

        // the dirty lines keep their updates
        register_read(REG_CTRL, control);
        written = memory_knobs.writes - writes_before;
        probe_quads(dirty, 1, 600);
        flush_and_compare(what);
        if (memory_knobs.writes - writes_before != 8) begin
          report_error(cycle, $sformatf("%s: the flush that followed wrote %0d lines, expected the 8 dirty lines", what, memory_knobs.writes - writes_before));
        end
        $display("INFO cycle %0d: %s: CTRL %0d after the quiet point, %0d lines written before the flush and %0d by it, %0d errors so far",
                 cycle, what, control, written, memory_knobs.writes - writes_before - written, error_count);

        // the port still applies writes
        set_depth_func(2'd2);
        expect_register(REG_CTRL, 32'h2, {what, ": CTRL after a later write of 2"});
        set_depth_func(2'd0);
        expect_register(REG_CTRL, 32'h0, {what, ": CTRL after a later write of 0"});
      end
    end
    check_counters("fabric_abandon");
  endtask

  // fill the miss tracker
  task automatic run_tracker_full();
    quad_t misses [$];
    quad_t late;
    quad_t others [$];
    $display("INFO run tracker_full covers: all 16 miss-tracking entries busy, a second miss to a line queued behind them, updates to it, its eviction");
    model.strict_enabled = 0;
    memory_knobs.hold_reads = 1;
    for (int i = 0; i < 24; i++) begin
      misses.push_back(quad_of(2'(i % 4), 10'(200 + i), 8'(8'hC0 + i)));
    end
    late = misses[23];
    foreach (misses[i]) begin
      push_test(i % 2, new_test(i % 2, misses[i]), 0);
    end
    wait_drained(500);
    wait_cycles(100);
    $display("INFO cycle %0d: %0d reads outstanding with read data held", cycle, memory_knobs.reads_outstanding);
    if (memory_knobs.reads_outstanding != 16) begin
      report_error(cycle, $sformatf("%0d reads outstanding with 24 misses and read data held, expected 16", memory_knobs.reads_outstanding));
    end
    push_test(0, new_test(0, late), 0);
    push_test(1, new_test(1, late), 0);
    push_update(new_update(late), 0);
    push_update(new_update(late), 0);
    push_update(new_update(misses[0]), 0);
    wait_drained(500);
    wait_cycles(100);
    memory_knobs.hold_reads = 0;
    fill_quads(misses, 1500);
    push_update(new_update(late), 0);
    test_quads(misses);

    // evict the late line
    set_lines(bank_of(late), set_of(late), 300, 8, others);
    foreach (others[i]) begin
      push_test(i % 2, new_test(i % 2, others[i]), 0);
    end
    wait_drained(1000);
    wait_cycles(300);
    $display("INFO cycle %0d: line %05h written %0d times", cycle, late, memory_knobs.writes_of_quad.exists(late) ? memory_knobs.writes_of_quad[late] : 0);
    flush_and_compare("tracker_full");
    check_counters("tracker_full");
  endtask
  // check commands and registers
  task automatic run_commands();
    quad_t dirty [$];
    bit [31:0] value;
    int status;
    longint writes_before;
    bit [11:0] unused_offsets [4] = '{12'h01C, 12'h044, 12'h100, 12'hFFC};
    bit [39:0] bases [2] = '{40'hAA_5555_5000, 40'h55_AAAA_A000};
    longint misses_before;
    quad_t round_quads [$];
    quad_t every_way [$];
    $display("INFO run commands covers: FLUSH, INVALIDATE, both, a command while BUSY, depth function changes during traffic, BASE changes over every base bit, every way of every set of every bank filled, updated, tested and flushed, then a core reset and an invalidate with every way valid, counters, STATUS and ERR_ADDR, register errors");
    clear_pools();
    add_region(0, 0, 16, 8);
    model.strict_enabled = 1;
    test_pattern = PATTERN_RANDOM;
    test_traffic = 1;
    update_every = 3;
    warm_pools(3000);
    wait_cycles(model.strict_delay);

    // read the register map
    expect_register(REG_CTRL, 32'h0, "CTRL at reset");
    expect_register(REG_BASE_LO, 32'h0, "BASE_LO at reset");
    expect_register(REG_BASE_HI, 32'h0, "BASE_HI at reset");
    expect_register(REG_CMD, 32'h0, "CMD reads as 0");
    expect_register(REG_STATUS, 32'h0, "STATUS with no error");
    expect_register(REG_ERR_ADDR_LO, 32'h0, "ERR_ADDR_LO at reset");
    foreach (unused_offsets[i]) begin
      ahb_transfer(0, unused_offsets[i], 32'h0, 3'd2, 40, status, value);
      if (status != AHB_ERROR) begin
        report_error(cycle, $sformatf("read of unused offset %03h ended with status %0d, expected ERROR", unused_offsets[i], status));
      end
    end
    ahb_transfer(0, REG_TESTS, 32'h0, 3'd1, 40, status, value);
    if (status != AHB_ERROR) begin
      report_error(cycle, "halfword read ended without ERROR");
    end
    ahb_transfer(1, REG_CTRL, 32'h3, 3'd0, 40, status, value);
    if (status != AHB_ERROR) begin
      report_error(cycle, "byte write ended without ERROR");
    end
    expect_register(REG_CTRL, 32'h0, "CTRL after a byte write that failed");

    // flush during traffic and at rest
    $display("INFO cycle %0d: flush during traffic", cycle);
    register_write(REG_CMD, 32'h2);
    wait_not_busy(400);
    stop_traffic();
    flush_and_compare("commands flush");
    writes_before = memory_knobs.writes;
    flush_and_compare("commands flush of clean lines");
    if (memory_knobs.writes != writes_before) begin
      report_error(cycle, $sformatf("flush of clean lines wrote %0d lines", memory_knobs.writes - writes_before));
    end
    check_counters("commands after flush");

    // invalidate with dirty lines
    for (int b = 0; b < 4; b++) begin
      dirty.push_back(pool[b][0]);
      dirty.push_back(pool[b][1]);
    end
    update_quads(dirty);
    wait_cycles(20);
    invalidate_all("commands");
    test_quads(dirty);
    test_traffic = 1;
    update_every = 3;
    warm_pools(3000);
    wait_cycles(model.strict_delay);

    // flush and invalidate together
    stop_traffic();
    update_quads(dirty);
    register_write(REG_CMD, 32'h3);
    wait_not_busy(400);
    void'(model.compare_memory(cycle, "commands flush and invalidate"));
    model.resynchronize();
    test_quads(dirty);

    // write a command while BUSY
    test_traffic = 1;
    update_every = 3;
    warm_pools(3000);
    stop_traffic();
    update_quads(dirty);
    memory_knobs.hold_writes = 1;
    register_write(REG_CMD, 32'h2);
    wait_cycles(100);
    register_read(REG_STATUS, value);
    if (!value[0]) begin
      report_error(cycle, "STATUS.BUSY is 0 while the flush waits for its write responses");
    end
    ahb_start(1, REG_CMD, 32'h1, 3'd2, 20000);
    wait_cycles(200);
    memory_knobs.hold_writes = 0;
    ahb_finish(status, value);
    wait_not_busy(400);
    void'(model.compare_memory(cycle, "commands invalidate after a flush"));
    model.resynchronize();
    test_quads(dirty);

    // change the depth function during traffic
    test_traffic = 1;
    update_every = 3;
    warm_pools(3000);
    wait_cycles(model.strict_delay);
    for (int f = 1; f <= 4; f++) begin
      update_every = 0;
      wait_cycles(20);
      $display("INFO cycle %0d: depth function %0d during traffic", cycle, f % 4);
      set_depth_func(2'(f % 4));
      update_every = 3;
      wait_cycles(600);
    end
    stop_traffic();
    flush_and_compare("commands depth functions");

    // Move the summary buffer twice. Between them the two bases set and clear every base
    // address bit.
    foreach (bases[i]) begin
      invalidate_all("commands before the base change");
      register_write(REG_BASE_LO, bases[i][31:0]);
      register_write(REG_BASE_HI, {24'h0, bases[i][39:32]});
      model.base = bases[i];
      model.resynchronize();
      expect_register(REG_BASE_LO, bases[i][31:0], "BASE_LO");
      expect_register(REG_BASE_HI, {24'h0, bases[i][39:32]}, "BASE_HI");
      test_traffic = 1;
      update_every = 3;
      warm_pools(3000);
      wait_cycles(200);
      stop_traffic();
      flush_and_compare($sformatf("commands base %010h", bases[i]));
    end

    // Fill every way of every set of every bank, one tag a round, starting empty. Each round's
    // lines are made dirty before the next round fills the other ways of their sets.
    invalidate_all("commands before filling every way");
    clear_pools();
    $display("INFO cycle %0d: every way of every set of every bank", cycle);
    memory_knobs.read_latency_min = 2;
    memory_knobs.read_latency_max = 8;
    memory_knobs.write_latency_min = 2;
    memory_knobs.write_latency_max = 8;
    memory_knobs.ar_ready_percent = 100;
    memory_knobs.aw_ready_percent = 100;
    memory_knobs.w_ready_percent = 100;
    every_way.delete();
    for (int way = 0; way < 4; way++) begin
      way_region(way, round_quads);
      fill_quads(round_quads, 8000);
      foreach (round_quads[i]) begin
        push_update(lower_update(round_quads[i], 24), 0);
        every_way.push_back(round_quads[i]);
      end
      wait_drained(6000);
      $display("INFO cycle %0d: way %0d of every set filled and updated", cycle, way);
    end
    wait_cycles(model.strict_delay);
    probe_quads(every_way, 1, 12000);
    flush_and_compare("commands every way", 4000);

    // Reset the core with every way valid. Each test must then miss, because its result comes
    // before the slower read data of its line.
    $display("INFO cycle %0d: core reset with every way valid", cycle);
    pulse_core_reset(4, 30);
    wait_core_active();
    wait_cycles(8);
    misses_before = model.must_miss_tests;
    memory_knobs.read_latency_min = 20;
    memory_knobs.read_latency_max = 40;
    probe_quads(every_way, 0, 8000);
    $display("INFO cycle %0d: every way tested after the core reset, %0d tests before the read data of their lines", cycle,
             model.must_miss_tests - misses_before);
    if (model.must_miss_tests - misses_before != longint'(every_way.size())) begin
      report_error(cycle, $sformatf("only %0d of %0d tests after the core reset came before their read data",
                                    model.must_miss_tests - misses_before, every_way.size()));
    end

    // refill every way and check the lines again
    memory_knobs.read_latency_min = 2;
    memory_knobs.read_latency_max = 8;
    for (int way = 0; way < 4; way++) begin
      way_region(way, round_quads);
      fill_quads(round_quads, 8000);
    end
    wait_cycles(model.strict_delay);
    probe_quads(every_way, 1, 12000);

    // Test every line once after an invalidate, which must also miss everywhere
    invalidate_all("commands every way");
    misses_before = model.must_miss_tests;
    memory_knobs.read_latency_min = 20;
    memory_knobs.read_latency_max = 40;
    probe_quads(every_way, 0, 8000);
    $display("INFO cycle %0d: every way tested after the invalidate, %0d tests before the read data of their lines", cycle,
             model.must_miss_tests - misses_before);
    if (model.must_miss_tests - misses_before != longint'(every_way.size())) begin
      report_error(cycle, $sformatf("only %0d of %0d tests after the invalidate came before their read data",
                                    model.must_miss_tests - misses_before, every_way.size()));
    end
    check_counters("commands");
  endtask

  // replay the protocol model counterexamples
  task automatic run_models();
    quad_t lines [$];
    quad_t quads [$];
    quad_t batch [$];
    quad_t pair [$];
    quad_t waiting [$];
    quad_t quad;
    bit [14:0] umin [4];
    bit [14:0] umax [4];
    line_t line;
    longint release_at;
    longint writes_before;
    $display("INFO run models covers: fill_back_to_back_one_set, evict_queue_miss_race, evict_same_line_write_order, update_during_writeback, test_behind_stalled_update, random collisions on two sets of one bank");
    model.strict_enabled = 1;
    model.strict_delay = 60;

    // fill one set on consecutive cycles
    $display("INFO cycle %0d: fill_back_to_back_one_set", cycle);
    memory_knobs.read_send_percent = 100;
    for (int offset = 0; offset < 4; offset++) begin
      set_lines(3, 8'hE0 + offset, 1, 2, pair);
      release_at = cycle + 60;
      memory_knobs.read_release[line_of(pair[0])] = release_at;
      memory_knobs.read_release[line_of(pair[1])] = release_at + 1 + offset / 2;
      push_test(0, new_test(0, pair[0]), 0);
      push_test(1, new_test(1, pair[1]), 0);
      wait_drained(300);
      wait_filled(pair[0], 300);
      wait_filled(pair[1], 300);
      wait_cycles(model.strict_delay + 10);
      update_quads(pair);
      test_quads(pair);
    end
    memory_knobs.read_send_percent = 80;
    flush_and_compare("fill_back_to_back_one_set");

    // test victims while the eviction buffer is full
    $display("INFO cycle %0d: evict_queue_miss_race", cycle);
    model.strict_enabled = 0;
    for (int set = 0; set < 16; set++) begin
      set_lines(1, 8'h60 + set, 0, 4, batch);
      foreach (batch[i]) lines.push_back(batch[i]);
    end
    fill_quads(lines, 1500);
    update_quads(lines);
    memory_knobs.hold_writes = 1;
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 16; set++) begin
        quad = quad_of(2'd1, 10'(20 + round * 16 + set), 8'(8'h60 + set));
        push_test(0, new_test(0, quad), 0);
        wait_filled(quad, 600);
        set_lines(1, 8'h60 + set, 0, 4, batch);
        foreach (batch[i]) begin
          push_test(i % 2, new_test(i % 2, batch[i]), 0);
        end
        wait_drained(400);
      end
      if (round == 0) begin
        memory_knobs.hold_writes = 0;
        wait_cycles(50);
        memory_knobs.hold_writes = 1;
      end
    end
    memory_knobs.hold_writes = 0;
    wait_cycles(1500);
    update_quads(lines);
    wait_cycles(100);
    flush_and_compare("evict_queue_miss_race");

    // evict one line twice with AWREADY held
    $display("INFO cycle %0d: evict_same_line_write_order", cycle);
    set_lines(0, 8'h70, 0, 4, batch);
    fill_quads(batch, 600);
    update_quads(batch);
    memory_knobs.hold_aw = 1;
    writes_before = memory_knobs.writes;
    for (int round = 0; round < 2; round++) begin
      set_lines(0, 8'h70, 4 + 4 * round, 4, pair);
      fill_quads(pair, 600);
      fill_quads(batch, 600);
      update_quads(batch);
    end
    set_lines(0, 8'h70, 12, 4, pair);
    fill_quads(pair, 600);
    wait_cycles(100);
    $display("INFO cycle %0d: releasing AWREADY after %0d write addresses taken while it was held", cycle, memory_knobs.writes - writes_before);
    memory_knobs.hold_aw = 0;
    wait_cycles(600);
    flush_and_compare("evict_same_line_write_order");

    // sweep updates across a write-back
    $display("INFO cycle %0d: update_during_writeback", cycle);
    set_lines(2, 8'h71, 0, 1, pair);
    fill_quads(pair, 600);
    for (int delay = 0; delay < 16; delay++) begin
      release_at = cycle + 4;
      push_update(new_update(pair[0]), release_at);
      push_update(new_update(pair[0]), release_at + delay);
      push_update(new_update(pair[0]), release_at + delay + 2);
      wait_drained(200);
      wait_cycles(20);
    end
    flush_and_compare("update_during_writeback");

    // test behind a stalled update
    $display("INFO cycle %0d: test_behind_stalled_update", cycle);
    model.strict_enabled = 1;
    set_lines(3, 8'h72, 0, 1, pair);
    fill_quads(pair, 600);
    wait_cycles(model.strict_delay);
    memory_knobs.hold_reads = 1;
    for (int i = 0; i < 12; i++) begin
      waiting.push_back(quad_of(2'd3, 10'(40 + i), 8'(8'h80 + i)));
    end
    foreach (waiting[i]) begin
      push_update(new_update(waiting[i]), 0);
    end
    wait_cycles(40);
    line = model.line_value(pair[0]);
    for (int i = 0; i < 4; i++) begin
      umin[i] = clamp15(int'(line[32*i +: 15]) - 200);
      umax[i] = clamp15(int'(line[32*i + 15 +: 15]) - 300);
    end
    release_at = cycle + 4;
    push_update(make_update(pair[0], 4'hF, umin, umax), release_at);
    push_test(0, make_test(pair[0], 4'hF, {umax[0], 1'b1} + 16'd100, {umax[0], 1'b1} + 16'd200, take_tag(0)), release_at + 1);
    push_test(1, make_test(pair[0], 4'hF, {umax[1], 1'b1} + 16'd50, {umax[1], 1'b1} + 16'd90, take_tag(1)), release_at + 2);
    wait_cycles(200);
    memory_knobs.hold_reads = 0;
    wait_drained(2000);
    fill_quads(waiting, 1500);
    flush_and_compare("test_behind_stalled_update");

    // collide traffic on two sets of one bank
    $display("INFO cycle %0d: random collisions on two sets of bank 0", cycle);
    model.strict_enabled = 0;
    memory_knobs.read_latency_min = 2;
    memory_knobs.read_latency_max = 50;
    memory_knobs.write_latency_min = 1;
    memory_knobs.write_latency_max = 90;
    clear_pools();
    for (int set = 0; set < 2; set++) begin
      set_lines(0, 8'h55 + set, 1, 6, batch);
      foreach (batch[i]) begin
        for (int b = 0; b < 4; b++) begin
          pool[b].push_back(batch[i]);
        end
        quads.push_back(batch[i]);
      end
    end
    test_pattern = PATTERN_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      test_traffic = phase % 2 == 0;
      update_every = 1 + phase % 3;
      memory_knobs.hold_writes = phase == 3;
      memory_knobs.hold_aw = phase == 5;
      wait_cycles(400);
      $display("INFO cycle %0d: phase %0d, %0d reads %0d writes so far", cycle, phase, memory_knobs.reads, memory_knobs.writes);
    end
    memory_knobs.hold_writes = 0;
    memory_knobs.hold_aw = 0;
    stop_traffic();
    test_quads(quads);
    flush_and_compare("models");
    check_counters("models");
  endtask

  // A run may name several parts, separated by commas, which follow each other in one
  // simulation. Each part after the first starts from a core reset with fresh settings.
  string parts [$];

  function automatic void split_parts();
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        parts.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // stop a run that hangs
  initial begin
    #1;
    split_parts();
    cycle_limit = 0;
    foreach (parts[i]) begin
      case (parts[i])
        "workload": cycle_limit += 400000;
        "commands": cycle_limit += 150000;
        "second_read", "fabric_abandon": cycle_limit += 120000;
        default: cycle_limit += 60000;
      endcase
    end
    #(period_ns * cycle_limit);
    report_error(cycle, $sformatf("watchdog: run %s not finished after %0d core cycles", test_name, cycle_limit));
    $display("BENCH FAIL run %s: watchdog", test_name);
    $finish;
  end

  // start the next part from a core reset
  task automatic restart_run(string name);
    test_traffic = 0;
    update_every = 0;
    wait_drained(4000);
    wait_cycles(20);
    model.check_overdue(cycle, 0);
    ahb_wait_idle();
    $display("INFO cycle %0d: core reset before part %s", cycle, name);
    pulse_core_reset(4, 30);
    wait_core_active();
    memory_knobs = new();
    model.strict_enabled = 0;
    model.strict_delay = 200;
    model.clear_statistics();
    test_pattern = PATTERN_ROTATE;
    focus_bank = 0;
    update_bank_rotation = 0;
    absent_per_ten_thousand = 0;
    clear_pools();
    touched.delete();
    random_seed(seed * 7919 + name.len());
    wait_cycles(8);
  endtask

  task automatic run_part(string name);
    run_name = name;
    $display("INFO cycle %0d: run %s starts, core period %0.3f ns, fabric period %0.3f ns", cycle, name, period_ns, fabric_period_ns);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb_crossing": run_ahb_crossing();
      "same_set": run_same_set();
      "axi_order": run_axi_order();
      "merge": run_merge();
      "ports": run_ports();
      "tracker_full": run_tracker_full();
      "commands": run_commands();
      "models": run_models();
      "second_read": run_second_read();
      "fabric_abandon": run_fabric_abandon();
      default: report_error(cycle, $sformatf("unknown run %s", name));
    endcase
  endtask

  // select and start the run
  initial begin
    #2;
    wait_core_active();
    while (fabric_high_edges < 3) begin
      @(posedge fabric_clk);
    end
    wait_cycles(8);
    foreach (parts[i]) begin
      if (i > 0) begin
        restart_run(parts[i]);
      end
      run_part(parts[i]);
    end
    run_name = test_name;
    finish_run();
  end

endmodule
