// Eviction buffer

module hiz_eviction_buffer
  import hiz_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic [3:0]                     queue_valid,
  input  logic [7:0]                     queue_head_select,
  input  logic [7:0][BANK_EVICT_W-1:0]   queue_data,
  output logic [3:0]                     queue_pop,

  input  logic                           search_valid,
  input  logic [QUAD_ADDR_W-1:0]         search_quad,
  output logic                           search_hit,
  output logic [5:0]                     search_index,
  output logic [5:0]                     tail,
  input  logic                           tail_pinned,

  input  logic                           fill_read_valid,
  input  logic [5:0]                     fill_read_index,
  output logic [LINE_W-1:0]              read_data,

  input  logic                           write_hold,
  output logic                           write_path_idle,
  output logic                           write_valid,
  output logic [QUAD_ADDR_W-1:0]         write_quad,
  input  logic                           write_accept,
  input  logic                           address_posted_valid,
  input  logic [AXI_ID_W-1:0]            address_posted_id,

  input  logic                           response_valid,
  input  logic [AXI_ID_W-1:0]            response_id,
  input  logic                           response_error,
  output logic                           write_error_valid,
  output logic [QUAD_ADDR_W-1:0]         write_error_quad,
  output logic                           write_protocol_error,

  output logic                           empty
);

  localparam int SLOTS = 64;
  localparam int IDS = 1 << AXI_ID_W;

  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_issued;
  logic [SLOTS-1:0][QUAD_ADDR_W-1:0] slot_quad;
  logic [IDS-1:0]                    id_busy;
  logic [IDS-1:0]                    id_posted;
  logic [IDS-1:0][5:0]               id_slot;

  // Find the highest set bit through a tree of two-way choices
  function automatic logic [5:0] highest_set(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0]      found;
    logic [SLOTS-1:0][5:0] index;
    for (int i = 0; i < SLOTS; i++) begin
      found[i] = vector[i];
      index[i] = 6'(i);
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2*i+1] ? index[2*i+1] : index[2*i];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Slots below the tail, in allocation order
  logic [SLOTS-1:0] below_tail;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      below_tail[i] = 6'(i) < tail;
    end
  end

  // Take one victim a cycle from the bank queues, through one AND-OR tree over the eight
  // queue entries (entry k of bank b at 2b + k)
  logic       tail_free;
  logic       allocate;
  logic       skip;
  logic [1:0] bank_pointer;
  logic [1:0] grant;
  logic       grant_valid;
  logic [BANK_EVICT_W-1:0] victim;

  always_comb begin
    grant_valid = 1'b0;
    grant = bank_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (queue_valid[2'(bank_pointer + 2'(i))]) begin
        grant_valid = 1'b1;
        grant = 2'(bank_pointer + 2'(i));
      end
    end
    victim = '0;
    for (int e = 0; e < 8; e++) begin
      if (queue_head_select[e] && grant == 2'(e / 2)) begin
        victim |= queue_data[e];
      end
    end
  end

  // Step over a free slot that a fill still reads, to avoid a stall behind it
  assign tail_free = !slot_valid[tail];
  assign skip = tail_free && tail_pinned;
  assign allocate = tail_free && !tail_pinned && grant_valid;

  always_comb begin
    queue_pop = '0;
    queue_pop[grant] = allocate;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail <= '0;
      bank_pointer <= '0;
    end else begin
      if (allocate || skip) begin
        tail <= tail + 6'd1;
      end
      if (allocate) begin
        bank_pointer <= grant + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      slot_quad[tail] <= addr_of(grant, victim[KEY_W-1:0]);
    end
  end

  // Search for the newest copy of a line
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] match_live;
  logic [SLOTS-1:0] match_below;

  always_ff @(posedge core_clk) begin
    if (search_valid) begin
      for (int i = 0; i < SLOTS; i++) begin
        match[i] <= slot_valid[i] && slot_quad[i] == search_quad;
      end
    end
  end

  // Drop slots freed since the compare. A freed slot's write is complete, so a read of
  // the line from memory returns it.
  always_comb begin
    match_live = match & slot_valid;
    match_below = match_live & below_tail;
    search_hit = |match_live;
    search_index = match_below != '0 ? highest_set(match_below) : highest_set(match_live);
  end

  // Issue writes in allocation order, so that two writes of one line keep their order
  logic [5:0]             issue_pointer;
  logic                   error_pending;
  logic [5:0]             error_slot;
  logic [5:0]             lookup_slot;
  logic [QUAD_ADDR_W-1:0] lookup_quad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUAD_ADDR_W-1:0] issue_quad;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [AXI_ID_W-1:0]    issue_id;
  logic                   head_ready;
  logic                   head_skip;
  logic                   select;
  logic                   stage_valid;
  logic [5:0]             stage_slot;
  logic [QUAD_ADDR_W-1:0] stage_quad;
  logic                   stage_advance;
  logic                   data_valid;
  logic [QUAD_ADDR_W-1:0] data_quad;
  logic                   data_consume;

  // Share the address lookup between the issue pointer and the error report
  assign lookup_slot = error_pending ? error_slot : issue_pointer;
  always_comb begin
    lookup_quad = '0;
    for (int i = 0; i < SLOTS; i++) begin
      lookup_quad |= slot_quad[i] & {QUAD_ADDR_W{lookup_slot == 6'(i)}};
    end
  end

  // Look up the head's ID on the issue pointer alone
  // The select then waits for neither the error slot nor the shared lookup, whose multiplexer put the error
  // register on the path to a clock gate's enable. While an error is pending the select is low, so both lookups
  // agree whenever the ID is used.
  always_comb begin
    issue_quad = '0;
    for (int i = 0; i < SLOTS; i++) begin
      issue_quad |= slot_quad[i] & {QUAD_ADDR_W{issue_pointer == 6'(i)}};
    end
  end
  assign issue_id = issue_quad[AXI_ID_W-1:0];

  // Step over slots that the tail skipped
  assign head_ready = slot_valid[issue_pointer] && !slot_issued[issue_pointer];
  assign head_skip = !slot_valid[issue_pointer] && issue_pointer != tail;

  assign data_consume = data_valid && write_accept;
  assign stage_advance = stage_valid && (!data_valid || data_consume);
  assign select = head_ready && !id_busy[issue_id] && !error_pending && !write_hold
                  && (!stage_valid || stage_advance);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      stage_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (select || head_skip) begin
        issue_pointer <= issue_pointer + 6'd1;
      end
      if (select) begin
        stage_valid <= 1'b1;
      end else if (stage_advance) begin
        stage_valid <= 1'b0;
      end
      if (stage_advance) begin
        data_valid <= 1'b1;
      end else if (data_consume) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (select) begin
      stage_slot <= issue_pointer;
      stage_quad <= lookup_quad;
    end
    if (stage_advance) begin
      data_quad <= stage_quad;
    end
  end

  assign write_path_idle = !stage_valid && !data_valid;
  assign write_valid = data_valid;
  assign write_quad = data_quad;

  // Retire writes on their responses
  logic response_accept;
  logic [5:0] response_slot;

  assign response_slot = id_slot[response_id];
  assign response_accept = response_valid && id_posted[response_id];
  assign write_protocol_error = response_valid && !response_accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      id_busy <= '0;
      id_posted <= '0;
      error_pending <= 1'b0;
    end else begin
      if (allocate) begin
        slot_valid[tail] <= 1'b1;
      end
      if (select) begin
        id_busy[issue_id] <= 1'b1;
      end
      if (address_posted_valid) begin
        id_posted[address_posted_id] <= 1'b1;
      end
      if (response_accept) begin
        slot_valid[response_slot] <= 1'b0;
        id_busy[response_id] <= 1'b0;
        id_posted[response_id] <= 1'b0;
      end
      error_pending <= response_accept && response_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      slot_issued[tail] <= 1'b0;
    end
    if (select) begin
      slot_issued[issue_pointer] <= 1'b1;
      id_slot[issue_id] <= issue_pointer;
    end
    if (response_accept) begin
      error_slot <= response_slot;
    end
  end

  // The freed slot keeps its address until the tail reuses it, at the earliest one edge
  // after this lookup
  assign write_error_valid = error_pending;
  assign write_error_quad = lookup_quad;

  // Line storage, low and high halves
  logic       read_enable;
  logic [5:0] read_address;

  assign read_enable = fill_read_valid || stage_advance;
  assign read_address = fill_read_valid ? fill_read_index : stage_slot;

  hiz_regfile_64x64 u_low (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (allocate),
    .write_address (tail),
    .write_data    (victim[KEY_W +: 64])
  );

  hiz_regfile_64x64 u_high (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (allocate),
    .write_address (tail),
    .write_data    (victim[KEY_W + 64 +: 64])
  );

  assign empty = slot_valid == '0 && !error_pending;

  // Invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      a_fill_read_alone: assert (!(fill_read_valid && (stage_valid || data_valid)));
      a_pointer_on_unissued: assert (!(slot_valid[issue_pointer] && slot_issued[issue_pointer] && issue_pointer != tail));
      a_posted_busy: assert (!(address_posted_valid && !id_busy[address_posted_id]));
    end
  end

endmodule
