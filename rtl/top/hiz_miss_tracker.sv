// Miss tracker

module hiz_miss_tracker
  import hiz_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [3:0]                        queue_valid,
  input  logic [3:0][KEY_W-1:0]             queue_key,
  input  logic [3:0]                        evict_queue_empty,
  output logic [3:0]                        queue_pop,
  output logic [3:0]                        delete_valid,
  output logic [3:0][KEY_W-1:0]             delete_key,

  input  logic [3:0]                        fill_done_valid,
  input  logic [3:0][FILL_ID_W-1:0]         fill_done_id,

  output logic                              search_valid,
  output logic [QUAD_ADDR_W-1:0]            search_quad,
  input  logic                              search_hit,
  input  logic [5:0]                        search_index,
  input  logic [5:0]                        evict_tail,
  output logic                              tail_pinned,

  output logic                              read_valid,
  output logic [AXI_ID_W-1:0]               read_id,
  output logic [QUAD_ADDR_W-1:0]            read_quad,
  input  logic                              read_ready,
  input  logic                              read_posted_valid,
  input  logic [AXI_ID_W-1:0]               read_posted_id,

  input  logic                              response_valid,
  input  logic [AXI_ID_W-1:0]               response_id,
  input  logic                              response_error,
  output logic                              fill_write_valid,
  output logic [FILL_ID_W-1:0]              fill_write_id,
  output logic                              read_error_valid,
  output logic [QUAD_ADDR_W-1:0]            read_error_quad,
  output logic                              read_protocol_error,

  input  logic [3:0]                        fill_credit_available,
  input  logic                              evict_path_idle,
  output logic                              evict_fill_waiting,
  output logic                              send_valid,
  output logic [FILL_ID_W-1:0]              send_id,
  output logic                              send_from_evict,
  output logic [5:0]                        send_evict_index,
  output logic                              send_error,
  output logic [QUAD_ADDR_W-1:0]            send_quad,

  output logic                              empty
);

  localparam int ENTRIES = MISS_ENTRIES;

  typedef enum logic [2:0] {
    FREE,
    SEARCH,
    READ_WAIT,
    READ_ISSUED,
    READ_POSTED,
    READY,
    SENT,
    CLOSING
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]              state;
  logic [ENTRIES-1:0][QUAD_ADDR_W-1:0]     quad;
  logic [ENTRIES-1:0]                      from_evict;
  logic [ENTRIES-1:0][5:0]                 evict_index;
  logic [ENTRIES-1:0]                      read_failed;

  // Find the lowest set bit through a tree of two-way choices
  function automatic logic [3:0] lowest_set(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0]      found;
    logic [ENTRIES-1:0][3:0] index;
    for (int i = 0; i < ENTRIES; i++) begin
      found[i] = vector[i];
      index[i] = 4'(i);
    end
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Pick the first request at or after start, wrapping around
  function automatic logic [3:0] pick_from(input logic [ENTRIES-1:0] request, input logic [3:0] start);
    logic [ENTRIES-1:0] upper;
    for (int i = 0; i < ENTRIES; i++) begin
      upper[i] = request[i] && 4'(i) >= start;
    end
    return upper != '0 ? lowest_set(upper) : lowest_set(request);
  endfunction

  // Read one entry's line address through an AND-OR tree
  function automatic logic [QUAD_ADDR_W-1:0] quad_of(input logic [ENTRIES-1:0][QUAD_ADDR_W-1:0] table_quad,
                                                     input logic [3:0] id);
    logic [QUAD_ADDR_W-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result |= table_quad[i] & {QUAD_ADDR_W{id == 4'(i)}};
    end
    return result;
  endfunction

  // Lookup stage registers
  logic                   lookup_valid;
  logic [QUAD_ADDR_W-1:0] lookup_quad;
  logic [1:0]             bank_pointer;
  logic                   search_pending;
  logic [3:0]             search_id;

  logic [ENTRIES-1:0]     entry_free;
  logic [ENTRIES-1:0]     entry_match;
  logic                   free_exists;
  logic [3:0]             free_id;
  logic                   lookup_ready;
  logic                   merge;
  logic                   allocate;
  logic [3:0]             eligible;
  logic                   grant_valid;
  logic [1:0]             grant;

  // Find a free entry and a matching line
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = state[i] == FREE;
      entry_match[i] = state[i] != FREE && quad[i] == lookup_quad;
    end
    free_id = lowest_set(entry_free);
    free_exists = |entry_free;
    merge = lookup_valid && |entry_match;
    allocate = lookup_valid && !merge && free_exists;
  end

  // Hold a bank's misses while its eviction queue holds a victim. An eviction reaches the
  // search in one edge from its queue, so every victim sent before a miss is searchable
  // by the time that miss is looked up.
  assign eligible = queue_valid & evict_queue_empty;

  // Take a matching miss even when every entry is busy. Held until an entry frees, it
  // would no longer match once its line's entry had closed, and would read the line again.
  assign lookup_ready = !lookup_valid || merge || free_exists;

  always_comb begin
    grant_valid = 1'b0;
    grant = bank_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(bank_pointer + 2'(i))]) begin
        grant_valid = 1'b1;
        grant = 2'(bank_pointer + 2'(i));
      end
    end
    queue_pop = '0;
    queue_pop[grant] = grant_valid && lookup_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      bank_pointer <= '0;
      search_pending <= 1'b0;
    end else begin
      if (lookup_ready) begin
        lookup_valid <= grant_valid;
      end
      if (lookup_ready && grant_valid) begin
        bank_pointer <= grant + 2'd1;
      end
      search_pending <= allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_ready && grant_valid) begin
      lookup_quad <= addr_of(grant, queue_key[grant]);
    end
    if (allocate) begin
      search_id <= free_id;
    end
  end

  assign search_valid = allocate;
  assign search_quad = lookup_quad;

  // Register fill confirmations
  logic [3:0]                confirm_valid;
  logic [3:0][FILL_ID_W-1:0] confirm_id;
  logic [ENTRIES-1:0]        confirm;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      confirm_valid <= '0;
    end else begin
      confirm_valid <= fill_done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    confirm_id <= fill_done_id;
  end

  // Delete queued misses for a confirmed line. The entry stays matchable for one more
  // cycle, so a miss that leaves its queue in this cycle merges with it instead.
  always_comb begin
    confirm = '0;
    for (int b = 0; b < 4; b++) begin
      delete_valid[b] = confirm_valid[b];
      delete_key[b] = key_of(quad_of(quad, confirm_id[b]));
      if (confirm_valid[b]) begin
        confirm[confirm_id[b]] = 1'b1;
      end
    end
  end

  // Select a read for the address channel
  logic                   request_valid;
  logic [3:0]             request_id;
  logic [QUAD_ADDR_W-1:0] request_quad;
  logic                   request_taken;
  logic [3:0]             read_pointer;
  logic [ENTRIES-1:0]     read_waiting;
  logic                   read_select;
  logic [3:0]             read_select_id;
  logic                   response_accept;
  logic                   error_pending;
  logic [3:0]             error_id;

  assign read_valid = request_valid;
  assign request_taken = request_valid && read_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_waiting[i] = state[i] == READ_WAIT;
    end
    read_select = |read_waiting && !error_pending && (!request_valid || request_taken);
    read_select_id = pick_from(read_waiting, read_pointer);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (!request_valid || request_taken) begin
        request_valid <= read_select;
      end
      if (read_select) begin
        read_pointer <= read_select_id + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_select) begin
      request_id <= read_select_id;
      request_quad <= quad_of(quad, read_select_id);
    end
  end

  assign read_id = request_id;
  assign read_quad = request_quad;

  // Check read data against the outstanding reads
  assign response_accept = response_valid && state[response_id] == READ_POSTED;
  assign fill_write_valid = response_accept && !response_error;
  assign fill_write_id = response_id;
  assign read_protocol_error = response_valid && !response_accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= response_accept && response_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_accept) begin
      error_id <= response_id;
    end
  end

  assign read_error_valid = error_pending;
  // The error report has an address lookup of its own, so that the read selection's priority logic does not
  // reach the AXI manager's error register.
  assign read_error_quad = quad_of(quad, error_id);

  // Select a fill for a bank with a free place
  logic [3:0]         send_pointer;
  logic [ENTRIES-1:0] send_ready;
  logic [ENTRIES-1:0] send_candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      send_ready[i] = state[i] == READY && fill_credit_available[bank_of(quad[i])];
      send_candidate[i] = send_ready[i] && (!from_evict[i] || evict_path_idle);
    end
    evict_fill_waiting = |(send_ready & from_evict);
    send_valid = |send_candidate;
    send_id = pick_from(send_candidate, send_pointer);
    send_from_evict = '0;
    send_evict_index = '0;
    send_error = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_id == 4'(i)) begin
        send_from_evict |= from_evict[i];
        send_evict_index |= evict_index[i];
        send_error |= read_failed[i];
      end
    end
    send_quad = quad_of(quad, send_id);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_pointer <= '0;
    end else if (send_valid) begin
      send_pointer <= send_id + 4'd1;
    end
  end

  // Keep an eviction buffer slot while a fill still has to read it
  always_comb begin
    tail_pinned = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (state[i] == READY && from_evict[i] && evict_index[i] == evict_tail) begin
        tail_pinned = 1'b1;
      end
    end
  end

  // Update the entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= {ENTRIES{FREE}};
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (state[i] == CLOSING) begin
          state[i] <= FREE;
        end
        if (allocate && free_id == 4'(i)) begin
          state[i] <= SEARCH;
        end
        if (search_pending && search_id == 4'(i)) begin
          state[i] <= search_hit ? READY : READ_WAIT;
        end
        if (read_select && read_select_id == 4'(i)) begin
          state[i] <= READ_ISSUED;
        end
        if (read_posted_valid && read_posted_id == 4'(i)) begin
          state[i] <= READ_POSTED;
        end
        if (response_accept && response_id == 4'(i)) begin
          state[i] <= READY;
        end
        if (send_valid && send_id == 4'(i)) begin
          state[i] <= SENT;
        end
        if (confirm[i]) begin
          state[i] <= CLOSING;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && free_id == 4'(i)) begin
        quad[i] <= lookup_quad;
      end
      if (search_pending && search_id == 4'(i)) begin
        from_evict[i] <= search_hit;
        evict_index[i] <= search_index;
        read_failed[i] <= 1'b0;
      end
      if (response_accept && response_id == 4'(i)) begin
        from_evict[i] <= 1'b0;
        read_failed[i] <= response_error;
      end
    end
  end

  assign empty = entry_free == '1 && !lookup_valid && !search_pending && !request_valid && confirm_valid == '0;

  // Invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(confirm[i] && state[i] != SENT));
        assert (!(read_posted_valid && read_posted_id == 4'(i) && state[i] != READ_ISSUED));
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(state[i] != FREE && state[j] != FREE && quad[i] == quad[j]));
        end
      end
      a_search_target: assert (!(search_pending && state[search_id] != SEARCH));
    end
  end

endmodule
