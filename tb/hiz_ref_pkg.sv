// Periclase-HIZ reference model

package hiz_ref_pkg;

  typedef bit [127:0] line_t;
  typedef bit [19:0] quad_t;

  // verdict codes
  localparam bit [1:0] AMBIGUOUS = 2'd0;
  localparam bit [1:0] CULL = 2'd1;
  localparam bit [1:0] ACCEPT = 2'd2;
  localparam bit [1:0] NOT_TESTED = 2'd3;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_BASE_LO = 12'h004;
  localparam bit [11:0] REG_BASE_HI = 12'h008;
  localparam bit [11:0] REG_CMD = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_ERR_ADDR_LO = 12'h014;
  localparam bit [11:0] REG_ERR_ADDR_HI = 12'h018;
  localparam bit [11:0] REG_TESTS = 12'h020;
  localparam bit [11:0] REG_HITS = 12'h024;
  localparam bit [11:0] REG_MISSES = 12'h028;
  localparam bit [11:0] REG_UPDATES = 12'h02C;
  localparam bit [11:0] REG_FILLS = 12'h030;
  localparam bit [11:0] REG_EVICTIONS = 12'h034;
  localparam bit [11:0] REG_RD_ERRORS = 12'h038;
  localparam bit [11:0] REG_WR_ERRORS = 12'h03C;
  localparam bit [11:0] REG_PROTOCOL_ERRORS = 12'h040;

  // AXI responses
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // shared error count and run name
  int error_count = 0;
  string run_name = "";

  function automatic void report_error(longint cycle, string message);
    error_count++;
    if (error_count <= 200) begin
      $display("ERROR run %s cycle %0d: %s", run_name, cycle, message);
    end
  endfunction

  // pseudo-random numbers, kept apart from $urandom so that a run repeats exactly
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void random_seed(int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // address mapping
  function automatic bit [1:0] bank_of(quad_t quad);
    bit [9:0] qx;
    bit [9:0] qy;
    qx = quad[9:0];
    qy = quad[19:10];
    return {qy[0] ^ qx[1], qx[0] ^ qy[1]};
  endfunction

  function automatic bit [7:0] set_of(quad_t quad);
    bit [9:0] qx;
    bit [9:0] qy;
    qx = quad[9:0];
    qy = quad[19:10];
    return {qy[4:1], qx[4:1]} ^ {qy[8:5], qx[8:5]};
  endfunction

  function automatic bit [9:0] tag_of(quad_t quad);
    return {quad[19:15], quad[9:5]};
  endfunction

  function automatic quad_t quad_of(bit [1:0] bank, bit [9:0] tag, bit [7:0] set);
    bit [9:0] qx;
    bit [9:0] qy;
    qy[9:5] = tag[9:5];
    qx[9:5] = tag[4:0];
    qy[4:1] = set[7:4] ^ qy[8:5];
    qx[4:1] = set[3:0] ^ qx[8:5];
    qy[0] = bank[1] ^ qx[1];
    qx[0] = bank[0] ^ qy[1];
    return {qy, qx};
  endfunction

  function automatic quad_t quad_at(int qx, int qy);
    return {qy[9:0], qx[9:0]};
  endfunction

  // tile fields
  function automatic bit [31:0] make_tile(bit [1:0] state, bit [14:0] zmin, bit [14:0] zmax);
    return {state, zmax, zmin};
  endfunction

  function automatic bit [31:0] tile_of(line_t line, int index);
    return line[32*index +: 32];
  endfunction

  function automatic bit [1:0] tile_verdict(bit [31:0] tile, bit [15:0] pmin, bit [15:0] pmax, bit [1:0] func);
    bit [15:0] low;
    bit [15:0] high;
    if (tile[31:30] != 2'b01) begin
      return AMBIGUOUS;
    end
    low = {tile[14:0], 1'b0};
    high = {tile[29:15], 1'b1};
    case (func)
      2'd0: begin
        if (pmin >= high) return CULL;
        if (pmax < low) return ACCEPT;
      end
      2'd1: begin
        if (pmin > high) return CULL;
        if (pmax <= low) return ACCEPT;
      end
      2'd2: begin
        if (pmax <= low) return CULL;
        if (pmin > high) return ACCEPT;
      end
      default: begin
        if (pmax < low) return CULL;
        if (pmin >= high) return ACCEPT;
      end
    endcase
    return AMBIGUOUS;
  endfunction

  function automatic bit [31:0] merge_tile(bit [31:0] tile, bit [14:0] umin, bit [14:0] umax, bit [1:0] func);
    bit [14:0] zmin;
    bit [14:0] zmax;
    zmin = tile[14:0];
    zmax = tile[29:15];
    if (tile[31:30] != 2'b01) begin
      zmin = umin;
      zmax = umax;
    end else if (func < 2) begin
      zmin = (umin < zmin) ? umin : zmin;
      zmax = (umax < zmax) ? umax : zmax;
    end else begin
      zmin = (umin > zmin) ? umin : zmin;
      zmax = (umax > zmax) ? umax : zmax;
    end
    return make_tile(2'b01, zmin, zmax);
  endfunction

  function automatic line_t merge_line(line_t line, bit [143:0] update, bit [1:0] func);
    line_t result;
    result = line;
    for (int i = 0; i < 4; i++) begin
      if (update[20 + i]) begin
        result[32*i +: 32] = merge_tile(line[32*i +: 32], update[24 + 30*i +: 15], update[39 + 30*i +: 15], func);
      end
    end
    return result;
  endfunction

  // request formats
  function automatic bit [63:0] make_test(quad_t quad, bit [3:0] mask, bit [15:0] pmin, bit [15:0] pmax, bit [7:0] tag);
    return {tag, pmax, pmin, mask, quad};
  endfunction

  function automatic bit [143:0] make_update(quad_t quad, bit [3:0] mask, bit [14:0] umin [4], bit [14:0] umax [4]);
    bit [143:0] update;
    update = '0;
    update[19:0] = quad;
    update[23:20] = mask;
    for (int i = 0; i < 4; i++) begin
      update[24 + 30*i +: 15] = umin[i];
      update[39 + 30*i +: 15] = umax[i];
    end
    return update;
  endfunction

  // line that was cached but whose fill failed
  function automatic line_t unknown_line();
    line_t line;
    for (int i = 0; i < 4; i++) begin
      line[32*i +: 32] = make_tile(2'b00, 15'h0000, 15'h7FFF);
    end
    return line;
  endfunction

  // initial memory content, a fixed function of the line address
  function automatic line_t initial_line(longint unsigned line_address);
    line_t line;
    bit [63:0] hash;
    bit [14:0] zmin;
    bit [14:0] span;
    bit [1:0] state;
    hash = line_address * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 4; i++) begin
      hash ^= hash >> 29;
      hash *= 64'hBF58_476D_1CE4_E5B9;
      hash ^= hash >> 32;
      state = 2'b01;
      if (hash[3:0] == 4'h0) begin
        state = hash[5:4] == 2'b01 ? 2'b00 : hash[5:4];
      end
      zmin = 15'h0800 + 15'(hash[20:8] % 15'h3000);
      span = 15'(hash[40:30] % 15'h0600);
      line[32*i +: 32] = make_tile(state, zmin, zmin + span);
    end
    return line;
  endfunction

  // test in flight
  class test_record;
    int port;
    bit [7:0] tag;
    quad_t quad;
    bit [3:0] mask;
    bit [15:0] pmin;
    bit [15:0] pmax;
    bit [3:0] funcs;
    longint accept_cycle;
    bit [3:0] allowed [4];
    bit strict;
    bit loose;
    bit must_miss;
  endclass

  // summary buffer, memory image and scoreboard
  class summary_model;

    // memory image by line address
    line_t memory [longint unsigned];
    bit [39:0] base;
    bit [1:0] func;
    bit [3:0] test_funcs;

    // lines changed since the last resynchronization
    line_t overlay [int];
    line_t updates_only [int];
    bit loose_lines [int];
    longint fill_cycle [int];

    // tests in flight by port and tag
    test_record pending [2][int];
    bit strict_enabled;
    int strict_delay;

    // statistics
    longint tests_accepted;
    longint updates_accepted;
    longint results;
    int latency_min;
    int latency_max;
    int bank_latency_min [4];
    int bank_latency_max [4];
    longint verdict_count [4];
    longint strict_checks;
    longint must_miss_tests;
    quad_t last_quad;
    bit [7:0] last_verdicts;

    function new();
      base = '0;
      func = 2'd0;
      test_funcs = 4'b0001;
      strict_enabled = 0;
      strict_delay = 200;
      tests_accepted = 0;
      updates_accepted = 0;
      results = 0;
      must_miss_tests = 0;
      last_quad = '0;
      last_verdicts = '0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      latency_min = 1 << 30;
      latency_max = 0;
      for (int i = 0; i < 4; i++) begin
        bank_latency_min[i] = 1 << 30;
        bank_latency_max[i] = 0;
        verdict_count[i] = 0;
      end
      strict_checks = 0;
    endfunction

    function void clear_counts();
      must_miss_tests = 0;
    endfunction

    // memory access
    function line_t memory_read(longint unsigned line_address);
      if (memory.exists(line_address)) begin
        return memory[line_address];
      end
      return initial_line(line_address);
    endfunction

    function void memory_write(longint unsigned line_address, line_t data);
      memory[line_address] = data;
    endfunction

    function longint unsigned line_address_of(quad_t quad);
      bit [39:0] address;
      address = base + {16'h0, quad, 4'h0};
      return longint'(address >> 4);
    endfunction

    function bit quad_of_address(bit [39:0] address, output quad_t quad);
      bit [39:0] offset;
      offset = address - base;
      quad = offset[23:4];
      return offset[39:24] == 0 && offset[3:0] == 0;
    endfunction

    // summary as the cache must present it
    function line_t line_value(quad_t quad);
      if (overlay.exists(quad)) begin
        return overlay[quad];
      end
      return memory_read(line_address_of(quad));
    endfunction

    function void preload(quad_t quad, line_t data);
      memory_write(line_address_of(quad), data);
    endfunction

    // forget cached updates after a reset or an invalidate
    function void resynchronize();
      overlay.delete();
      updates_only.delete();
      loose_lines.delete();
      fill_cycle.delete();
    endfunction

    function void drop_tests();
      pending[0].delete();
      pending[1].delete();
    endfunction

    function int outstanding();
      return pending[0].size() + pending[1].size();
    endfunction

    function bit tag_busy(int port, bit [7:0] tag);
      return pending[port].exists(int'(tag));
    endfunction

    // allowed verdicts of one state
    function void add_state(test_record record, line_t line);
      for (int i = 0; i < 4; i++) begin
        for (int f = 0; f < 4; f++) begin
          if (record.funcs[f]) begin
            record.allowed[i][tile_verdict(tile_of(line, i), record.pmin, record.pmax, 2'(f))] = 1'b1;
          end
        end
      end
    endfunction

    function bit is_strict(quad_t quad, longint cycle);
      if (!strict_enabled || !fill_cycle.exists(quad)) begin
        return 0;
      end
      return cycle >= fill_cycle[quad] + strict_delay;
    endfunction

    function void accept_test(int port, bit [63:0] request, longint cycle);
      test_record record;
      record = new();
      record.port = port;
      record.quad = request[19:0];
      record.mask = request[23:20];
      record.pmin = request[39:24];
      record.pmax = request[55:40];
      record.tag = request[63:56];
      record.funcs = test_funcs;
      record.accept_cycle = cycle;
      record.strict = is_strict(record.quad, cycle);
      record.loose = loose_lines.exists(record.quad);
      for (int i = 0; i < 4; i++) begin
        record.allowed[i] = 4'b0000;
      end
      add_state(record, line_value(record.quad));
      if (pending[port].exists(int'(record.tag))) begin
        report_error(cycle, $sformatf("bench reused tag %0d on port %0d", record.tag, port));
      end
      pending[port][int'(record.tag)] = record;
      tests_accepted++;
      if (pending[port].size() > 16) begin
        report_error(cycle, $sformatf("port %0d took a test with %0d results outstanding, more than its 16 result places", port, pending[port].size() - 1));
      end
    endfunction

    function void accept_update(bit [143:0] update, longint cycle);
      quad_t quad;
      line_t merged;
      quad = update[19:0];
      merged = merge_line(line_value(quad), update, func);
      overlay[quad] = merged;
      if (!updates_only.exists(quad)) begin
        updates_only[quad] = unknown_line();
      end
      updates_only[quad] = merge_line(updates_only[quad], update, func);
      for (int port = 0; port < 2; port++) begin
        foreach (pending[port][tag]) begin
          if (pending[port][tag].quad == quad) begin
            add_state(pending[port][tag], merged);
          end
        end
      end
      updates_accepted++;
    endfunction

    // a fill that ended with an error response installs unknown tiles
    function void fill_failed(quad_t quad);
      if (updates_only.exists(quad)) begin
        overlay[quad] = updates_only[quad];
      end else begin
        overlay[quad] = unknown_line();
      end
    endfunction

    function void check_result(int port, bit [15:0] result, longint cycle);
      test_record record;
      int latency;
      bit [1:0] verdict;
      int bank;
      if (!pending[port].exists(int'(result[7:0]))) begin
        report_error(cycle, $sformatf("port %0d returned tag %0d, which has no test in flight on this port", port, result[7:0]));
        return;
      end
      record = pending[port][int'(result[7:0])];
      pending[port].delete(int'(result[7:0]));
      results++;

      // A line with no read beat before the result cannot have been cached for this test.
      record.must_miss = !fill_cycle.exists(record.quad);
      if (record.must_miss) begin
        must_miss_tests++;
      end

      // check latency
      latency = int'(cycle - 1 - record.accept_cycle);
      bank = bank_of(record.quad);
      if (latency < 9) begin
        report_error(cycle, $sformatf("port %0d tag %0d launched %0d edges after acceptance, earlier than 9", port, record.tag, latency));
      end
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency < bank_latency_min[bank]) bank_latency_min[bank] = latency;
      if (latency > bank_latency_max[bank]) bank_latency_max[bank] = latency;

      // check every tile
      for (int i = 0; i < 4; i++) begin
        bit pass;
        verdict = result[8 + 2*i +: 2];
        verdict_count[verdict]++;
        if (!record.mask[i]) begin
          pass = verdict == NOT_TESTED;
        end else if (record.must_miss) begin
          pass = verdict == AMBIGUOUS;
        end else if (record.loose) begin
          pass = verdict != NOT_TESTED;
        end else if (verdict == AMBIGUOUS) begin
          pass = !record.strict || record.allowed[i][AMBIGUOUS];
        end else begin
          pass = record.allowed[i][verdict];
        end
        if (!pass) begin
          string note;
          note = "";
          if (record.strict) note = ", line cached";
          if (record.must_miss) note = ", line never filled";
          report_error(cycle, $sformatf("port %0d tag %0d quad %05h (bank %0d) tile %0d mask %b range %04h..%04h funcs %b%s: verdict %0d, allowed %b (bit per code), summary now %08h",
                                        port, record.tag, record.quad, bank, i, record.mask, record.pmin, record.pmax, record.funcs,
                                        note, verdict, record.allowed[i], tile_of(line_value(record.quad), i)));
        end
        if (record.strict && record.mask[i]) begin
          strict_checks++;
        end
      end
      last_quad = record.quad;
      last_verdicts = result[15:8];
    endfunction

    // tests without a result after the given number of cycles
    function void check_overdue(longint cycle, int limit);
      for (int port = 0; port < 2; port++) begin
        foreach (pending[port][tag]) begin
          if (cycle - pending[port][tag].accept_cycle > limit) begin
            report_error(cycle, $sformatf("port %0d tag %0d quad %05h accepted at %0d has no result after %0d cycles",
                                          port, tag, pending[port][tag].quad, pending[port][tag].accept_cycle, limit));
            pending[port].delete(tag);
          end
        end
      end
    endfunction

    // memory after a flush must hold every accepted update
    function int compare_memory(longint cycle, string where);
      int mismatches;
      line_t expected;
      line_t actual;
      mismatches = 0;
      foreach (updates_only[quad]) begin
        if (loose_lines.exists(quad)) begin
          continue;
        end
        expected = overlay[quad];
        actual = memory_read(line_address_of(quad));
        if (actual != expected) begin
          mismatches++;
          if (mismatches <= 8) begin
            report_error(cycle, $sformatf("%s: memory line of quad %05h (bank %0d set %02h) is %032h, model %032h",
                                          where, quad, bank_of(quad), set_of(quad), actual, expected));
          end
        end
      end
      if (mismatches > 8) begin
        report_error(cycle, $sformatf("%s: %0d lines differ from the model", where, mismatches));
      end
      return updates_only.size();
    endfunction

  endclass

  // AXI memory settings and statistics shared with the bench
  class memory_settings;
    int ar_ready_percent = 70;
    int aw_ready_percent = 70;
    int w_ready_percent = 70;
    int read_latency_min = 8;
    int read_latency_max = 40;
    int write_latency_min = 4;
    int write_latency_max = 40;
    bit hold_reads = 0;
    bit hold_writes = 0;
    bit hold_w = 0;
    bit hold_aw = 0;
    int read_send_percent = 80;
    int write_send_percent = 80;
    int read_gap_min = 0;
    int read_gap_max = 0;
    bit read_data_at_address = 0;
    bit hold_later_reads [longint unsigned];
    longint read_release [longint unsigned];
    bit [1:0] read_error [longint unsigned];
    bit [1:0] write_error [longint unsigned];
    int spurious_r_id = -1;
    int spurious_b_id = -1;

    // counts since the last core reset
    longint reads;
    longint read_beats;
    longint read_errors;
    longint writes;
    longint write_responses;
    longint write_errors;
    int reads_outstanding;
    int writes_outstanding;
    int max_reads_outstanding;
    int max_writes_outstanding;
    longint writes_of_quad [int];
    longint reads_of_quad [int];
    longint last_read_cycle [int];
    bit [39:0] last_error_address;

    function new();
      clear_counts();
      max_reads_outstanding = 0;
      max_writes_outstanding = 0;
      last_error_address = '0;
    endfunction

    function void clear_counts();
      reads = 0;
      read_beats = 0;
      read_errors = 0;
      writes = 0;
      write_responses = 0;
      write_errors = 0;
      reads_outstanding = 0;
      writes_outstanding = 0;
      writes_of_quad.delete();
      reads_of_quad.delete();
      last_read_cycle.delete();
    endfunction
  endclass

  summary_model model = new();
  memory_settings memory_knobs = new();

endpackage
