// Periclase-HIZ bank partition

module hiz_bank
  import hiz_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        req_valid,
  input  logic [BANK_REQ_W-1:0]       req_data,
  output logic                        req_credit,
  output logic                        rsp_valid,
  output logic [BANK_RSP_W-1:0]       rsp_data,
  input  logic                        upd_valid,
  input  logic [BANK_UPD_W-1:0]       upd_data,
  output logic                        upd_credit,
  input  logic                        fill_valid,
  input  logic [BANK_FILL_W-1:0]      fill_data,
  output logic                        fill_credit,
  output logic                        fill_done_valid,
  output logic [FILL_ID_W-1:0]        fill_done_id,
  output logic                        miss_valid,
  output logic [KEY_W-1:0]            miss_key,
  input  logic                        miss_credit,
  output logic                        evict_valid,
  output logic [BANK_EVICT_W-1:0]     evict_data,
  input  logic                        evict_credit,
  input  logic [1:0]                  cfg_depth_func,
  input  logic                        cfg_cmd_valid,
  input  logic [1:0]                  cfg_cmd,
  output logic                        cfg_done,
  output logic                        cfg_idle
);

  localparam logic [2:0] OP_TEST = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_FILL_READ = 3'd2;
  localparam logic [2:0] OP_FILL_WRITE = 3'd3;
  localparam logic [2:0] OP_WRITEBACK = 3'd4;
  localparam logic [2:0] OP_FLUSH_READ = 3'd5;

  localparam int TEST_PAYLOAD_W = BANK_REQ_W - KEY_W;
  localparam int UPDATE_PAYLOAD_W = BANK_UPD_W - KEY_W;
  localparam int TAG_ENTRY_W = 16;
  localparam int MERGE_COUNT_W = $clog2(MERGE_DEPTH + 1);
  localparam int EVICT_CREDIT_W = $clog2(TOP_EVICT_DEPTH + 1);

  // Test payload fields above the key
  localparam int TEST_MASK_LSB = 0;
  localparam int TEST_PZMIN_LSB = TILES;
  localparam int TEST_PZMAX_LSB = TEST_PZMIN_LSB + DEPTH_W;
  localparam int TEST_TAG_LSB = TEST_PZMAX_LSB + DEPTH_W;
  localparam int TEST_PORT_BIT = TEST_TAG_LSB + TEST_TAG_W;

  // Input port registers
  logic                   req_valid_in;
  logic [BANK_REQ_W-1:0]  req_data_in;
  logic                   upd_valid_in;
  logic [BANK_UPD_W-1:0]  upd_data_in;
  logic                   fill_valid_in;
  logic [BANK_FILL_W-1:0] fill_data_in;
  logic                   miss_credit_in;
  logic                   evict_credit_in;
  logic [1:0]             depth_func;
  logic                   cmd_valid_in;
  logic [1:0]             cmd_in;

  // Queue heads
  logic                   test_head_valid;
  logic [BANK_REQ_W-1:0]  test_head;
  logic                   test_queue_empty;
  logic                   update_head_valid;
  logic [BANK_UPD_W-1:0]  update_head;
  logic                   update_queue_empty;
  logic                   update_queued_for_test;
  logic                   fill_head_valid;
  logic [BANK_FILL_W-1:0] fill_head;
  logic                   fill_queue_empty;
  logic [KEY_W-1:0]       fill_key;
  logic [SET_W-1:0]       fill_set;
  logic [LINE_W-1:0]      fill_line;
  logic [FILL_ID_W-1:0]   fill_id;

  // Scheduler
  logic                        update_blocked;
  logic [1:0]                  updates_in_flight;
  logic                        merge_room;
  logic                        update_ready;
  logic                        test_ready;
  logic                        writeback_urgent;
  logic                        next_valid;
  logic [2:0]                  next_op;
  logic [KEY_W-1:0]            next_key;
  logic [1:0]                  next_way;
  logic [UPDATE_PAYLOAD_W-1:0] next_payload;
  logic [LINE_W-1:0]           next_write_data;
  logic                        next_tag_enable;
  logic                        next_tag_write;
  logic [WAYS-1:0]             next_data_enable;
  logic [WAYS-1:0]             next_data_write;
  logic [WAYS-1:0]             next_way_select;
  logic                        issue_test;
  logic                        issue_update;
  logic                        issue_fill_read;
  logic                        issue_fill_write;
  logic                        issue_writeback;
  logic                        issue_flush;
  logic [WAYS*TAG_ENTRY_W-1:0] fill_tag_word;

  // Issue stage, edge 3
  logic                        issue_valid;
  logic [2:0]                  issue_op;
  logic [KEY_W-1:0]            issue_key;
  logic [1:0]                  issue_way;
  logic [UPDATE_PAYLOAD_W-1:0] issue_payload;
  logic [LINE_W-1:0]           issue_write_data;
  logic                        issue_tag_enable;
  logic                        issue_tag_write;
  logic [WAYS*TAG_ENTRY_W-1:0] issue_tag_data;
  logic [WAYS-1:0]             issue_data_enable;
  logic [WAYS-1:0]             issue_data_write;
  logic                        issue_dirty;

  // SRAM outputs
  logic [WAYS*TAG_ENTRY_W-1:0] tag_read_data;
  logic [WAYS-1:0][LINE_W-1:0]           data_read_data;

  // Access stage, edge 4
  logic                        access_valid;
  logic [2:0]                  access_op;
  logic [KEY_W-1:0]            access_key;
  logic [1:0]                  access_way;
  logic [UPDATE_PAYLOAD_W-1:0] access_payload;
  logic [WAYS-1:0]             access_line_valid;
  logic                        access_reads;

  // Compare stage, edge 5
  logic                        compare_valid;
  logic [KEY_W-1:0]            compare_key;
  logic [1:0]                  compare_way;
  logic [UPDATE_PAYLOAD_W-1:0] compare_payload;
  logic [WAYS-1:0]             compare_hit;
  logic [WAYS-1:0][LINE_W-1:0]           compare_data;
  logic [WAYS*TAG_ENTRY_W-1:0] compare_tag_word;
  logic                        compare_test;
  logic                        compare_update;
  logic                        compare_fill_read;
  logic                        compare_flush;
  logic                        compare_tag_hit;
  logic [1:0]                  compare_tag_way;
  logic [WAYS-1:0]             compare_pick;
  logic [WAYS-1:0]             tag_match;
  logic [LINE_W-1:0]           way_line;

  // Select stage, edge 6
  logic                      select_valid;
  logic                      select_busy;
  logic [SET_W-1:0]          select_set;
  logic [KEY_W-1:0]          select_key;
  logic                      select_hit;
  logic [LINE_W-1:0]         select_line;
  logic [TEST_PAYLOAD_W-1:0] select_test;
  logic [VERDICT_W-1:0]      verdict;

  // Line state
  logic [WAYS-1:0]  lookup_valid;
  logic [SET_W-1:0] scan_set;
  logic [WAYS-1:0]  scan_valid;
  logic [WAYS-1:0]  scan_dirty;
  logic             state_write;

  // Merge buffer
  logic                     merge_lookup_match;
  logic                     merge_lookup_filled;
  logic [LINE_W-1:0]        merge_lookup_line;
  logic                     merge_fill_has_entry;
  logic [LINE_W-1:0]        merge_read_line;
  logic                     merge_writeback_valid;
  logic [KEY_W-1:0]         merge_writeback_key;
  logic [1:0]               merge_writeback_way;
  logic                     merge_miss_valid;
  logic [KEY_W-1:0]         merge_miss_key;
  logic                     merge_miss_taken;
  logic [WAYS-1:0]          merge_busy_ways;
  logic [MERGE_COUNT_W-1:0] merge_free_count;
  logic                     merge_empty;

  // Fill control
  logic             set_in_flight;
  logic             fill_waiting;
  logic             fill_active;
  logic [SET_W-1:0] lock_set;
  logic             fill_read_request;
  logic             fill_write_request;
  logic [1:0]       fill_way;
  logic             fill_evict_send;
  logic             fill_confirm;

  // Commands and outputs
  logic                      command_active;
  logic                      flush_request;
  logic [SET_W-1:0]          flush_set;
  logic [1:0]                flush_way;
  logic                      invalidate;
  logic                      command_done;
  logic                      miss_empty;
  logic [EVICT_CREDIT_W-1:0] evict_credits;
  logic                      evict_credit_ok;
  logic                      evict_load;
  logic                      busy;

  // Register input ports
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid_in <= 1'b0;
      upd_valid_in <= 1'b0;
      fill_valid_in <= 1'b0;
      miss_credit_in <= 1'b0;
      evict_credit_in <= 1'b0;
      cmd_valid_in <= 1'b0;
    end else begin
      req_valid_in <= req_valid;
      upd_valid_in <= upd_valid;
      fill_valid_in <= fill_valid;
      miss_credit_in <= miss_credit;
      evict_credit_in <= evict_credit;
      cmd_valid_in <= cfg_cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      req_data_in <= req_data;
    end
    if (upd_valid) begin
      upd_data_in <= upd_data;
    end
    if (fill_valid) begin
      fill_data_in <= fill_data;
    end
    if (cfg_cmd_valid) begin
      cmd_in <= cfg_cmd;
    end
    depth_func <= cfg_depth_func;
  end

  // Queue inputs
  hiz_bank_queue #(
    .WIDTH   (BANK_REQ_W),
    .DEPTH   (BANK_REQ_DEPTH),
    .BYPASS  (1'b1),
    .MATCH_W (1)
  ) u_test_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push_valid (req_valid_in),
    .push_data  (req_data_in),
    .head_valid (test_head_valid),
    .head_data  (test_head),
    .pop        (issue_test),
    .match_key  (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .match      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty      (test_queue_empty)
  );

  hiz_bank_queue #(
    .WIDTH   (BANK_UPD_W),
    .DEPTH   (BANK_UPD_DEPTH),
    .BYPASS  (1'b1),
    .MATCH_W (KEY_W)
  ) u_update_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push_valid (upd_valid_in),
    .push_data  (upd_data_in),
    .head_valid (update_head_valid),
    .head_data  (update_head),
    .pop        (issue_update),
    .match_key  (test_head[KEY_W-1:0]),
    .match      (update_queued_for_test),
    .empty      (update_queue_empty)
  );

  hiz_bank_queue #(
    .WIDTH   (BANK_FILL_W),
    .DEPTH   (BANK_FILL_DEPTH),
    .BYPASS  (1'b0),
    .MATCH_W (1)
  ) u_fill_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push_valid (fill_valid_in),
    .push_data  (fill_data_in),
    .head_valid (fill_head_valid),
    .head_data  (fill_head),
    .pop        (fill_confirm),
    .match_key  (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .match      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty      (fill_queue_empty)
  );

  assign fill_key = fill_head[KEY_W-1:0];
  assign fill_set = fill_key[SET_W-1:0];
  assign fill_line = fill_head[KEY_W +: LINE_W];
  assign fill_id = fill_head[KEY_W+LINE_W +: FILL_ID_W];

  // Hold back updates to the set of a waiting fill
  assign update_blocked = fill_active && update_head[SET_W-1:0] == lock_set;

  // Count updates that may still take a merge entry, because the free count lags by one edge
  assign updates_in_flight = 2'(issue_valid && issue_op == OP_UPDATE) + 2'(access_valid && access_op == OP_UPDATE)
                           + 2'(compare_update);
  assign merge_room = merge_free_count > MERGE_COUNT_W'(updates_in_flight);

  // Hold a test while an update to its quad is queued, so it never passes an earlier update
  assign update_ready = update_head_valid && !command_active && !update_blocked && merge_room;
  assign test_ready = test_head_valid && !command_active && !update_queued_for_test;
  assign writeback_urgent = merge_writeback_valid && (merge_free_count <= MERGE_COUNT_W'(2) || fill_waiting);

  // Pick one operation a cycle
  always_comb begin
    next_valid = 1'b1;
    if (fill_write_request) begin
      next_op = OP_FILL_WRITE;
    end else if (fill_read_request) begin
      next_op = OP_FILL_READ;
    end else if (writeback_urgent) begin
      next_op = OP_WRITEBACK;
    end else if (update_ready) begin
      next_op = OP_UPDATE;
    end else if (test_ready) begin
      next_op = OP_TEST;
    end else if (merge_writeback_valid) begin
      next_op = OP_WRITEBACK;
    end else if (flush_request) begin
      next_op = OP_FLUSH_READ;
    end else begin
      next_op = OP_TEST;
      next_valid = 1'b0;
    end
  end

  assign issue_test = next_valid && next_op == OP_TEST;
  assign issue_update = next_valid && next_op == OP_UPDATE;
  assign issue_fill_read = next_valid && next_op == OP_FILL_READ;
  assign issue_fill_write = next_valid && next_op == OP_FILL_WRITE;
  assign issue_writeback = next_valid && next_op == OP_WRITEBACK;
  assign issue_flush = next_valid && next_op == OP_FLUSH_READ;

  // Rewrite the victim's tag in the word read by the fill
  for (genvar w = 0; w < WAYS; w++) begin : g_fill_tag
    assign fill_tag_word[TAG_ENTRY_W*w +: TAG_ENTRY_W] = fill_way == 2'(w) ? TAG_ENTRY_W'(fill_key[KEY_W-1:SET_W]) : compare_tag_word[TAG_ENTRY_W*w +: TAG_ENTRY_W];
  end

  // Form the issue register contents
  always_comb begin
    next_key = test_head[KEY_W-1:0];
    next_way = '0;
    case (next_op)
      OP_UPDATE: begin
        next_key = update_head[KEY_W-1:0];
      end
      OP_FILL_READ: begin
        next_key = fill_key;
        next_way = fill_way;
      end
      OP_FILL_WRITE: begin
        next_key = fill_key;
        next_way = fill_way;
      end
      OP_WRITEBACK: begin
        next_key = merge_writeback_key;
        next_way = merge_writeback_way;
      end
      OP_FLUSH_READ: begin
        next_key = KEY_W'(flush_set);
        next_way = flush_way;
      end
      default: begin
      end
    endcase
  end

  // Choose payload and write data from early signals, so the wide registers stay off the priority chain.
  // A payload or write word that is loaded but not issued is never used.
  assign next_payload = update_ready ? update_head[BANK_UPD_W-1:KEY_W] : UPDATE_PAYLOAD_W'(test_head[BANK_REQ_W-1:KEY_W]);
  assign next_write_data = (fill_write_request && !merge_fill_has_entry) ? fill_line : merge_read_line;

  // Enable every way for lookups and only the chosen way otherwise
  always_comb begin
    next_way_select = WAYS'(1) << next_way;
    next_tag_enable = 1'b0;
    next_tag_write = 1'b0;
    next_data_enable = '0;
    next_data_write = '0;
    if (next_valid) begin
      case (next_op)
        OP_TEST, OP_UPDATE: begin
          next_tag_enable = 1'b1;
          next_data_enable = '1;
        end
        OP_FILL_READ, OP_FLUSH_READ: begin
          next_tag_enable = 1'b1;
          next_data_enable = next_way_select;
        end
        OP_FILL_WRITE: begin
          next_tag_enable = 1'b1;
          next_tag_write = 1'b1;
          next_data_enable = next_way_select;
          next_data_write = next_way_select;
        end
        default: begin
          next_data_enable = next_way_select;
          next_data_write = next_way_select;
        end
      endcase
    end
  end

  // Load the issue register, which drives the SRAM pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_tag_enable <= 1'b0;
      issue_tag_write <= 1'b0;
      issue_data_enable <= '0;
      issue_data_write <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_tag_enable <= next_tag_enable;
      issue_tag_write <= next_tag_write;
      issue_data_enable <= next_data_enable;
      issue_data_write <= next_data_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_valid) begin
      issue_op <= next_op;
      issue_key <= next_key;
      issue_way <= next_way;
    end
    if (update_ready || test_ready) begin
      issue_payload <= next_payload;
    end
    if (fill_write_request || merge_writeback_valid) begin
      issue_write_data <= next_write_data;
    end
    if (issue_fill_write) begin
      issue_tag_data <= fill_tag_word;
    end
    if (next_valid) begin
      issue_dirty <= issue_writeback || (issue_fill_write && merge_fill_has_entry);
    end
  end

  // Instantiate the SRAMs
  hiz_tag_sram u_tag_sram (
    .clk        (core_clk),
    .enable     (issue_tag_enable),
    .write      (issue_tag_write),
    .address    (issue_key[SET_W-1:0]),
    .write_data (issue_tag_data),
    .read_data  (tag_read_data)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    hiz_data_sram u_data_sram (
      .clk        (core_clk),
      .enable     (issue_data_enable[w]),
      .write      (issue_data_write[w]),
      .address    (issue_key[SET_W-1:0]),
      .write_data (issue_write_data),
      .read_data  (data_read_data[w])
    );
  end

  // Write line state from the issue register. The write lands one edge after the decision, which keeps the
  // scheduler out of the enables of 2,048 flops.
  assign scan_set = command_active ? flush_set : fill_set;
  assign state_write = issue_valid && (issue_op == OP_FILL_WRITE || issue_op == OP_WRITEBACK || issue_op == OP_FLUSH_READ);

  hiz_line_state u_line_state (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lookup_set   (issue_key[SET_W-1:0]),
    .lookup_valid (lookup_valid),
    .scan_set     (scan_set),
    .scan_valid   (scan_valid),
    .scan_dirty   (scan_dirty),
    .write        (state_write),
    .write_set    (issue_key[SET_W-1:0]),
    .write_way    (issue_way),
    .write_dirty  (issue_dirty),
    .clear_all    (invalidate)
  );

  // Access stage
  // Carry the operation beside the SRAMs and read the valid flops of its set.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      access_op <= issue_op;
      access_key <= issue_key;
      access_way <= issue_way;
      access_line_valid <= lookup_valid;
    end
    if (issue_valid && (issue_op == OP_TEST || issue_op == OP_UPDATE)) begin
      access_payload <= issue_payload;
    end
  end

  assign access_reads = access_valid && (access_op == OP_TEST || access_op == OP_UPDATE || access_op == OP_FILL_READ || access_op == OP_FLUSH_READ);

  // Compare stage
  // Only the tag compare sits between the SRAM outputs and these flops, because the outputs arrive late.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      compare_valid <= 1'b0;
      compare_test <= 1'b0;
      compare_update <= 1'b0;
      compare_fill_read <= 1'b0;
      compare_flush <= 1'b0;
    end else begin
      compare_valid <= access_valid;
      compare_test <= access_valid && access_op == OP_TEST;
      compare_update <= access_valid && access_op == OP_UPDATE;
      compare_fill_read <= access_valid && access_op == OP_FILL_READ;
      compare_flush <= access_valid && access_op == OP_FLUSH_READ;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_match
    assign tag_match[w] = access_line_valid[w] && tag_read_data[TAG_ENTRY_W*w +: TAG_W] == access_key[KEY_W-1:SET_W];
  end

  // Pick the way by tag for lookups and by victim for fill and flush reads
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      compare_key <= access_key;
      compare_way <= access_way;
      compare_hit <= tag_match;
      compare_pick <= (access_op == OP_FILL_READ || access_op == OP_FLUSH_READ) ? (WAYS'(1) << access_way) : tag_match;
    end
    if (access_valid && (access_op == OP_TEST || access_op == OP_UPDATE)) begin
      compare_payload <= access_payload;
    end
    if (access_reads) begin
      for (int w = 0; w < WAYS; w++) begin
        compare_data[w] <= data_read_data[w];
      end
    end
    if (access_valid && (access_op == OP_FILL_READ || access_op == OP_FLUSH_READ)) begin
      compare_tag_word <= tag_read_data;
    end
  end

  assign compare_tag_hit = compare_hit != '0;

  always_comb begin
    compare_tag_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (compare_hit[w]) begin
        compare_tag_way = 2'(w);
      end
    end
  end

  // Select the way
  always_comb begin
    way_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (compare_pick[w]) begin
        way_line = way_line | compare_data[w];
      end
    end
  end

  // Search and merge
  hiz_merge_buffer u_merge_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .keep_lower      (!depth_func[1]),
    .search_valid    (access_valid && (access_op == OP_TEST || access_op == OP_UPDATE || access_op == OP_FILL_READ)),
    .search_allocate (access_op == OP_UPDATE),
    .search_key      (access_key),
    .lookup_update   (compare_update),
    .lookup_bounds   (compare_payload[UPDATE_PAYLOAD_W-1:TILES]),
    .lookup_mask     (compare_payload[TILES-1:0]),
    .lookup_way_line (way_line),
    .lookup_tag_hit  (compare_tag_hit),
    .lookup_tag_way  (compare_tag_way),
    .lookup_fill     (compare_fill_read && !compare_tag_hit),
    .fill_line       (fill_line),
    .lookup_match    (merge_lookup_match),
    .lookup_filled   (merge_lookup_filled),
    .lookup_line     (merge_lookup_line),
    .fill_release    (issue_fill_write),
    .fill_has_entry  (merge_fill_has_entry),
    .read_fill       (fill_write_request),
    .read_line       (merge_read_line),
    .writeback_valid (merge_writeback_valid),
    .writeback_key   (merge_writeback_key),
    .writeback_way   (merge_writeback_way),
    .writeback_issue (issue_writeback),
    .miss_valid      (merge_miss_valid),
    .miss_key        (merge_miss_key),
    .miss_taken      (merge_miss_taken),
    .query_set       (fill_set),
    .busy_ways       (merge_busy_ways),
    .free_count      (merge_free_count),
    .empty           (merge_empty)
  );

  // Select stage
  // The merge entry wins over SRAM data, because its write may not have reached the SRAM yet.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_busy <= 1'b0;
    end else begin
      select_valid <= compare_test;
      select_busy <= compare_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (compare_valid) begin
      select_set <= compare_key[SET_W-1:0];
    end
    if (compare_test) begin
      select_key <= compare_key;
      select_hit <= compare_tag_hit;
      select_line <= (merge_lookup_match && merge_lookup_filled) ? merge_lookup_line : way_line;
      select_test <= compare_payload[TEST_PAYLOAD_W-1:0];
    end
  end

  // Compare depths and register the result
  hiz_depth_test u_depth_test (
    .line          (select_line),
    .hit           (select_hit),
    .primitive_min (select_test[TEST_PZMIN_LSB +: DEPTH_W]),
    .primitive_max (select_test[TEST_PZMAX_LSB +: DEPTH_W]),
    .mask          (select_test[TEST_MASK_LSB +: TILES]),
    .depth_func    (depth_func),
    .verdict       (verdict)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      rsp_data <= {select_hit, select_test[TEST_PORT_BIT], verdict, select_test[TEST_TAG_LSB +: TEST_TAG_W]};
    end
  end

  // Control fills
  // Wait for updates, write-backs and fills of the set, but not for tests, which change nothing and
  // would otherwise hold a fill back for as long as they keep coming.
  assign set_in_flight = (issue_valid && issue_op != OP_TEST && issue_key[SET_W-1:0] == fill_set)
                      || (access_valid && access_op != OP_TEST && access_key[SET_W-1:0] == fill_set)
                      || (compare_valid && !compare_test && compare_key[SET_W-1:0] == fill_set)
                      || (select_busy && !select_valid && select_set == fill_set);

  hiz_fill_control u_fill_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .head_valid      (fill_head_valid),
    .head_set        (fill_set),
    .issue_valid     (issue_valid && issue_op != OP_TEST),
    .issue_set       (issue_key[SET_W-1:0]),
    .set_valid       (scan_valid),
    .set_dirty       (scan_dirty),
    .busy_ways       (merge_busy_ways),
    .set_in_flight   (set_in_flight),
    .evict_credit_ok (evict_credit_ok),
    .read_issue      (issue_fill_read),
    .write_issue     (issue_fill_write),
    .lookup_read     (compare_fill_read),
    .lookup_hit      (compare_tag_hit),
    .waiting         (fill_waiting),
    .active          (fill_active),
    .lock_set        (lock_set),
    .read_request    (fill_read_request),
    .write_request   (fill_write_request),
    .way             (fill_way),
    .evict_send      (fill_evict_send),
    .confirm         (fill_confirm)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_done_valid <= 1'b0;
      fill_credit <= 1'b0;
      req_credit <= 1'b0;
      upd_credit <= 1'b0;
    end else begin
      fill_done_valid <= fill_confirm;
      fill_credit <= fill_confirm;
      req_credit <= issue_test;
      upd_credit <= issue_update;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_confirm) begin
      fill_done_id <= fill_id;
    end
  end

  // Queue misses
  hiz_miss_queue u_miss_queue (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_miss_valid  (select_valid && !select_hit),
    .test_miss_key    (select_key),
    .entry_miss_valid (merge_miss_valid),
    .entry_miss_key   (merge_miss_key),
    .entry_miss_taken (merge_miss_taken),
    .confirm_valid    (fill_confirm),
    .confirm_key      (fill_key),
    .credit_return    (miss_credit_in),
    .miss_valid       (miss_valid),
    .miss_key         (miss_key),
    .empty            (miss_empty)
  );

  // Send evictions
  // A fill or flush read that needs an eviction issues only with a credit in hand, so the load never waits.
  assign evict_load = fill_evict_send || compare_flush;
  assign evict_credit_ok = evict_credits != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evict_valid <= 1'b0;
      evict_credits <= EVICT_CREDIT_W'(TOP_EVICT_DEPTH);
    end else begin
      evict_valid <= evict_load;
      evict_credits <= evict_credits - EVICT_CREDIT_W'(evict_load) + EVICT_CREDIT_W'(evict_credit_in);
    end
  end

  always_ff @(posedge core_clk) begin
    if (evict_load) begin
      evict_data <= {way_line, compare_tag_word[TAG_ENTRY_W*compare_way +: TAG_W], compare_key[SET_W-1:0]};
    end
  end

  // Run commands
  hiz_bank_command u_command (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .command_valid   (cmd_valid_in),
    .command         (cmd_in),
    .set_dirty       (scan_dirty),
    .evict_credit_ok (evict_credit_ok),
    .flush_issue     (issue_flush),
    .lookup_flush    (compare_flush),
    .active          (command_active),
    .flush_request   (flush_request),
    .flush_set       (flush_set),
    .flush_way       (flush_way),
    .invalidate      (invalidate),
    .done            (command_done)
  );

  assign busy = req_valid_in || upd_valid_in || fill_valid_in || cmd_valid_in
             || !test_queue_empty || !update_queue_empty || !fill_queue_empty
             || issue_valid || access_valid || compare_valid || select_busy || rsp_valid
             || !merge_empty || fill_active || !miss_empty || evict_valid || command_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_done <= 1'b0;
      cfg_idle <= 1'b1;
    end else begin
      cfg_done <= command_done;
      cfg_idle <= !busy;
    end
  end

  // Tie scan outputs low until the chains are stitched after synthesis
  assign scan_out = '0;

  // Check lookup and credit invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!((compare_test || compare_update || compare_fill_read) && (compare_hit & (compare_hit - 1'b1)) != '0));
      assert (!(evict_load && !evict_credit_ok));
      assert (!(evict_credit_in && !evict_load && evict_credits == EVICT_CREDIT_W'(TOP_EVICT_DEPTH)));
      assert (!(cmd_valid_in && (fill_head_valid || !merge_empty)));
      assert (!(compare_fill_read && compare_tag_hit && merge_lookup_match));
    end
  end

endmodule
