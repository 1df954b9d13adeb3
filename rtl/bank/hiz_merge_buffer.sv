// Bank merge buffer

module hiz_merge_buffer
  import hiz_pkg::*;
#(
  localparam int COUNT_W = $clog2(MERGE_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         keep_lower,

  // Search beside the SRAMs
  input  logic                         search_valid,
  input  logic                         search_allocate,
  input  logic [KEY_W-1:0]             search_key,

  // Lookup stage after the search
  input  logic                         lookup_update,
  input  logic [TILES*2*BOUND_W-1:0]   lookup_bounds,
  input  logic [TILES-1:0]             lookup_mask,
  input  logic [LINE_W-1:0]            lookup_way_line,
  input  logic                         lookup_tag_hit,
  input  logic [1:0]                   lookup_tag_way,
  input  logic                         lookup_fill,
  input  logic [LINE_W-1:0]            fill_line,
  output logic                         lookup_match,
  output logic                         lookup_filled,
  output logic [LINE_W-1:0]            lookup_line,

  // Fill of a waiting entry
  input  logic                         fill_release,
  output logic                         fill_has_entry,

  // Write-back and fill read port
  input  logic                         read_fill,
  output logic [LINE_W-1:0]            read_line,
  output logic                         writeback_valid,
  output logic [KEY_W-1:0]             writeback_key,
  output logic [1:0]                   writeback_way,
  input  logic                         writeback_issue,

  // Misses of waiting entries
  output logic                         miss_valid,
  output logic [KEY_W-1:0]             miss_key,
  input  logic                         miss_taken,

  // Ways held by entries, for victim selection
  input  logic [SET_W-1:0]             query_set,
  output logic [WAYS-1:0]              busy_ways,

  output logic [COUNT_W-1:0]           free_count,
  output logic                         empty
);

  localparam int DEPTH = MERGE_DEPTH;

  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_filled;
  logic [DEPTH-1:0]  entry_dirty;
  logic [DEPTH-1:0]  entry_miss;
  logic [DEPTH-1:0]  entry_hold;
  logic [DEPTH-1:0][KEY_W-1:0]  entry_key;
  logic [DEPTH-1:0][1:0]        entry_way;
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;

  logic [DEPTH-1:0]   search_match;
  logic               search_hit;
  logic [DEPTH-1:0]   free_entries;
  logic [DEPTH-1:0]   allocate_select;
  logic [DEPTH-1:0]   lookup_select;
  logic [DEPTH-1:0]   fill_select;
  logic [DEPTH-1:0]   writeback_ready;
  logic [DEPTH-1:0]   writeback_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   miss_ready;
  logic [DEPTH-1:0]   miss_select;
  logic [DEPTH-1:0]   retire;
  logic [COUNT_W-1:0] free_now;

  logic [LINE_W-1:0]          update_base;
  logic [LINE_W-1:0]          update_line;
  logic [TILES*2*BOUND_W-1:0] fill_bounds;
  logic [TILES-1:0]           fill_mask;
  logic [LINE_W-1:0]          filled_line;

  // Search every entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_search
    assign search_match[i] = search_valid && entry_valid[i] && entry_key[i] == search_key;
  end

  assign search_hit = |search_match;
  assign free_entries = ~entry_valid;

  // Allocate at the search edge, so the next operation finds the entry
  assign allocate_select = (search_valid && search_allocate && !search_hit) ? (free_entries & (~free_entries + 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_select <= '0;
      lookup_match <= 1'b0;
    end else begin
      lookup_select <= search_hit ? search_match : allocate_select;
      lookup_match <= search_hit;
    end
  end

  // Read the referenced entry as it stands now, so a merge one cycle ahead is seen
  always_comb begin
    lookup_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (lookup_select[i]) begin
        lookup_line = lookup_line | entry_line[i];
      end
    end
  end

  assign lookup_filled = |(lookup_select & entry_filled);

  // Merge an update into the entry, or into the line it read. The way line is zero on a tag
  // miss, so a new waiting entry keeps every untouched tile unknown.
  assign update_base = lookup_match ? lookup_line : lookup_way_line;

  hiz_line_merge u_update_merge (
    .base       (update_base),
    .bounds     (lookup_bounds),
    .mask       (lookup_mask),
    .keep_lower (keep_lower),
    .line       (update_line)
  );

  // Merge a waiting entry's bounds into the line of its fill
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      fill_bounds[2*BOUND_W*i +: 2*BOUND_W] = lookup_line[TILE_W*i +: 2*BOUND_W];
      fill_mask[i] = lookup_line[TILE_W*i+2*BOUND_W +: 2] == STATE_VALID;
    end
  end

  hiz_line_merge u_fill_merge (
    .base       (fill_line),
    .bounds     (fill_bounds),
    .mask       (fill_mask),
    .keep_lower (keep_lower),
    .line       (filled_line)
  );


  // Keep the waiting entry of the fill being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= '0;
    end else if (fill_release) begin
      fill_select <= '0;
    end else if (lookup_fill) begin
      fill_select <= lookup_select;
    end
  end

  assign fill_has_entry = |fill_select;

  // Pick write-backs and misses, lowest entry first
  assign writeback_ready = entry_valid & entry_filled & entry_dirty;
  assign writeback_select = writeback_ready & (~writeback_ready + 1'b1);
  assign writeback_valid = |writeback_ready;
  assign miss_ready = entry_valid & entry_miss;
  assign miss_select = miss_ready & (~miss_ready + 1'b1);
  assign miss_valid = |miss_ready;
  assign read_select = read_fill ? fill_select : writeback_select;

  always_comb begin
    read_line = '0;
    writeback_key = '0;
    writeback_way = '0;
    miss_key = '0;
    busy_ways = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        read_line = read_line | entry_line[i];
      end
      if (writeback_select[i]) begin
        writeback_key = writeback_key | entry_key[i];
        writeback_way = writeback_way | entry_way[i];
      end
      if (miss_select[i]) begin
        miss_key = miss_key | entry_key[i];
      end
      if (entry_valid[i] && entry_filled[i] && SET_W'(entry_key[i]) == query_set) begin
        busy_ways[entry_way[i]] = 1'b1;
      end
    end
  end

  // Free an entry once no read issued before its write can still return. The hold flop covers the edge
  // after the write, and the search and lookup references cover reads still in flight.
  assign retire = entry_valid & entry_filled & ~entry_dirty & ~entry_hold & ~search_match & ~lookup_select;

  // Update entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_filled[i] <= 1'b0;
        entry_dirty[i] <= 1'b0;
        entry_miss[i] <= 1'b0;
        entry_hold[i] <= 1'b0;
      end else begin
        entry_hold[i] <= writeback_issue && writeback_select[i];
        if (allocate_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_filled[i] <= 1'b0;
          entry_dirty[i] <= 1'b0;
          entry_miss[i] <= 1'b0;
        end else begin
          if (retire[i] || (fill_release && fill_select[i])) begin
            entry_valid[i] <= 1'b0;
          end

          // Merge wins over a write-back issued at the same edge
          if (lookup_update && lookup_select[i]) begin
            entry_dirty[i] <= 1'b1;
          end else if (writeback_issue && writeback_select[i]) begin
            entry_dirty[i] <= 1'b0;
          end

          if (lookup_update && lookup_select[i] && !lookup_match) begin
            entry_filled[i] <= lookup_tag_hit;
            entry_miss[i] <= !lookup_tag_hit;
          end else if (miss_taken && miss_select[i]) begin
            entry_miss[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_select[i]) begin
        entry_key[i] <= search_key;
      end
      if (lookup_update && lookup_select[i] && !lookup_match) begin
        entry_way[i] <= lookup_tag_way;
      end
      if (lookup_update && lookup_select[i]) begin
        entry_line[i] <= update_line;
      end else if (lookup_fill && lookup_select[i]) begin
        entry_line[i] <= filled_line;
      end
    end
  end

  // Count free entries into a flop, so the scheduler starts from it
  always_comb begin
    free_now = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_now = free_now + COUNT_W'(free_entries[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(DEPTH);
    end else begin
      free_count <= free_now;
    end
  end

  assign empty = !(|entry_valid);

  // Check entry invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_key[i] == entry_key[j]));
        end
      end
      assert (!(search_valid && search_allocate && !search_hit && free_entries == '0));
      assert (!(lookup_match && lookup_filled != lookup_tag_hit));
      assert (!(lookup_update && lookup_select == '0));
      assert (!(miss_taken && !miss_valid));
    end
  end

endmodule
