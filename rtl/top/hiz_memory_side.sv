// Memory side of the top level

module hiz_memory_side
  import hiz_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,

  input  logic [3:0]                       bank_miss_valid,
  input  logic [3:0][KEY_W-1:0]            bank_miss_key,
  output logic [3:0]                       bank_miss_credit,
  input  logic [3:0]                       bank_evict_valid,
  input  logic [3:0][BANK_EVICT_W-1:0]     bank_evict_data,
  output logic [3:0]                       bank_evict_credit,
  output logic [3:0]                       bank_fill_valid,
  output logic [3:0][BANK_FILL_W-1:0]      bank_fill_data,
  input  logic [3:0]                       bank_fill_credit,
  input  logic [3:0]                       bank_fill_done_valid,
  input  logic [3:0][FILL_ID_W-1:0]        bank_fill_done_id,

  input  logic [AXI_ADDR_W-1:12]           base_addr,
  output logic                             idle,
  output logic [3:0]                       fill_count,
  output logic                             evict_count,
  output logic                             rd_error,
  output logic                             wr_error,
  output logic [1:0]                       protocol_count,
  output logic [AXI_ADDR_W-1:0]            error_addr,

  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [AXI_ID_W-1:0]              axi_arid,
  output logic [AXI_ADDR_W-1:0]            axi_araddr,
  output logic [7:0]                       axi_arlen,
  output logic [2:0]                       axi_arsize,
  output logic [1:0]                       axi_arburst,
  output logic [3:0]                       axi_arcache,
  output logic [2:0]                       axi_arprot,
  input  logic                             axi_rvalid,
  output logic                             axi_rready,
  input  logic [AXI_ID_W-1:0]              axi_rid,
  input  logic [AXI_DATA_W-1:0]            axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,
  output logic                             axi_awvalid,
  input  logic                             axi_awready,
  output logic [AXI_ID_W-1:0]              axi_awid,
  output logic [AXI_ADDR_W-1:0]            axi_awaddr,
  output logic [7:0]                       axi_awlen,
  output logic [2:0]                       axi_awsize,
  output logic [1:0]                       axi_awburst,
  output logic [3:0]                       axi_awcache,
  output logic [2:0]                       axi_awprot,
  output logic                             axi_wvalid,
  input  logic                             axi_wready,
  output logic [AXI_DATA_W-1:0]            axi_wdata,
  output logic [AXI_DATA_W/8-1:0]          axi_wstrb,
  output logic                             axi_wlast,
  input  logic                             axi_bvalid,
  output logic                             axi_bready,
  input  logic [AXI_ID_W-1:0]              axi_bid,
  input  logic [1:0]                       axi_bresp
);

  // Bank queues
  logic [3:0]                    miss_head_valid;
  logic [3:0][KEY_W-1:0]         miss_head_key;
  logic [3:0]                    miss_pop;
  logic [3:0]                    miss_delete_valid;
  logic [3:0][KEY_W-1:0]         miss_delete_key;
  logic [3:0]                    miss_empty;
  logic [3:0]                    evict_head_valid;
  logic [3:0][1:0]               evict_head_select;
  logic [3:0][1:0][BANK_EVICT_W-1:0] evict_entry_data;
  logic [3:0]                    evict_pop;
  logic [3:0]                    evict_empty;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hiz_miss_top_queue u_miss_queue (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .push_valid   (bank_miss_valid[b]),
      .push_key     (bank_miss_key[b]),
      .head_valid   (miss_head_valid[b]),
      .head_key     (miss_head_key[b]),
      .pop          (miss_pop[b]),
      .delete_valid (miss_delete_valid[b]),
      .delete_key   (miss_delete_key[b]),
      .credit       (bank_miss_credit[b]),
      .empty        (miss_empty[b])
    );

    hiz_evict_queue u_evict_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .push_valid (bank_evict_valid[b]),
      .push_data  (bank_evict_data[b]),
      .head_valid (evict_head_valid[b]),
      .head_select(evict_head_select[b]),
      .entry_data (evict_entry_data[b]),
      .pop        (evict_pop[b]),
      .credit     (bank_evict_credit[b]),
      .empty      (evict_empty[b])
    );
  end

  // Miss tracker
  logic                          search_valid;
  logic [QUAD_ADDR_W-1:0]        search_quad;
  logic                          search_hit;
  logic [5:0]                    search_index;
  logic [5:0]                    evict_tail;
  logic                          tracker_tail_pinned;
  logic                          sender_tail_pinned;
  logic                          read_valid;
  logic [AXI_ID_W-1:0]           read_id;
  logic [QUAD_ADDR_W-1:0]        read_quad;
  logic                          read_ready;
  logic                          read_posted_valid;
  logic [AXI_ID_W-1:0]           read_posted_id;
  logic                          response_valid;
  logic [AXI_ID_W-1:0]           response_id;
  logic [AXI_DATA_W-1:0]         response_data;
  logic                          response_error;
  logic                          fill_write_valid;
  logic [FILL_ID_W-1:0]          fill_write_id;
  logic                          read_error_valid;
  logic [QUAD_ADDR_W-1:0]        read_error_quad;
  logic                          read_protocol_error;
  logic [3:0]                    credit_available;
  logic                          write_path_idle;
  logic                          evict_fill_waiting;
  logic                          send_valid;
  logic [FILL_ID_W-1:0]          send_id;
  logic                          send_from_evict;
  logic [5:0]                    send_evict_index;
  logic                          send_error;
  logic [QUAD_ADDR_W-1:0]        send_quad;
  logic                          tracker_empty;

  hiz_miss_tracker u_tracker (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .queue_valid           (miss_head_valid),
    .queue_key             (miss_head_key),
    .evict_queue_empty     (evict_empty),
    .queue_pop             (miss_pop),
    .delete_valid          (miss_delete_valid),
    .delete_key            (miss_delete_key),
    .fill_done_valid       (bank_fill_done_valid),
    .fill_done_id          (bank_fill_done_id),
    .search_valid          (search_valid),
    .search_quad           (search_quad),
    .search_hit            (search_hit),
    .search_index          (search_index),
    .evict_tail            (evict_tail),
    .tail_pinned           (tracker_tail_pinned),
    .read_valid            (read_valid),
    .read_id               (read_id),
    .read_quad             (read_quad),
    .read_ready            (read_ready),
    .read_posted_valid     (read_posted_valid),
    .read_posted_id        (read_posted_id),
    .response_valid        (response_valid),
    .response_id           (response_id),
    .response_error        (response_error),
    .fill_write_valid      (fill_write_valid),
    .fill_write_id         (fill_write_id),
    .read_error_valid      (read_error_valid),
    .read_error_quad       (read_error_quad),
    .read_protocol_error   (read_protocol_error),
    .fill_credit_available (credit_available),
    .evict_path_idle       (write_path_idle),
    .evict_fill_waiting    (evict_fill_waiting),
    .send_valid            (send_valid),
    .send_id               (send_id),
    .send_from_evict       (send_from_evict),
    .send_evict_index      (send_evict_index),
    .send_error            (send_error),
    .send_quad             (send_quad),
    .empty                 (tracker_empty)
  );

  // Fill buffer and sender
  logic                          fill_read_valid;
  logic [FILL_ID_W-1:0]          fill_read_id;
  logic [LINE_W-1:0]             fill_read_data;
  logic                          evict_read_valid;
  logic [5:0]                    evict_read_index;
  logic [LINE_W-1:0]             evict_read_data;
  logic [BANK_FILL_W-1:0]        fill_data;
  logic                          sender_empty;

  hiz_fill_buffer u_fill_buffer (
    .core_clk   (core_clk),
    .write_valid(fill_write_valid),
    .write_id   (fill_write_id),
    .write_data (response_data),
    .read_valid (fill_read_valid),
    .read_id    (fill_read_id),
    .read_data  (fill_read_data)
  );

  hiz_fill_sender u_fill_sender (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .select_valid       (send_valid),
    .select_id          (send_id),
    .select_from_evict  (send_from_evict),
    .select_evict_index (send_evict_index),
    .select_error       (send_error),
    .select_quad        (send_quad),
    .credit_available   (credit_available),
    .bank_fill_credit   (bank_fill_credit),
    .fill_read_valid    (fill_read_valid),
    .fill_read_id       (fill_read_id),
    .fill_read_data     (fill_read_data),
    .evict_read_valid   (evict_read_valid),
    .evict_read_index   (evict_read_index),
    .evict_read_data    (evict_read_data),
    .evict_tail         (evict_tail),
    .tail_pinned        (sender_tail_pinned),
    .bank_fill_valid    (bank_fill_valid),
    .bank_fill_data     (fill_data),
    .empty              (sender_empty)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_fill_data[b] = fill_data;
    end
  end

  assign fill_count = bank_fill_valid;

  // Eviction buffer
  logic                          write_valid;
  logic [QUAD_ADDR_W-1:0]        write_quad;
  logic                          write_accept;
  logic                          address_posted_valid;
  logic [AXI_ID_W-1:0]           address_posted_id;
  logic                          write_response_valid;
  logic [AXI_ID_W-1:0]           write_response_id;
  logic                          write_response_error;
  logic                          write_error_valid;
  logic [QUAD_ADDR_W-1:0]        write_error_quad;
  logic                          write_protocol_error;
  logic                          evict_buffer_empty;

  hiz_eviction_buffer u_evict_buffer (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .queue_valid          (evict_head_valid),
    .queue_head_select    (evict_head_select),
    .queue_data           (evict_entry_data),
    .queue_pop            (evict_pop),
    .search_valid         (search_valid),
    .search_quad          (search_quad),
    .search_hit           (search_hit),
    .search_index         (search_index),
    .tail                 (evict_tail),
    .tail_pinned          (tracker_tail_pinned || sender_tail_pinned),
    .fill_read_valid      (evict_read_valid),
    .fill_read_index      (evict_read_index),
    .read_data            (evict_read_data),
    .write_hold           (evict_fill_waiting),
    .write_path_idle      (write_path_idle),
    .write_valid          (write_valid),
    .write_quad           (write_quad),
    .write_accept         (write_accept),
    .address_posted_valid (address_posted_valid),
    .address_posted_id    (address_posted_id),
    .response_valid       (write_response_valid),
    .response_id          (write_response_id),
    .response_error       (write_response_error),
    .write_error_valid    (write_error_valid),
    .write_error_quad     (write_error_quad),
    .write_protocol_error (write_protocol_error),
    .empty                (evict_buffer_empty)
  );

  // AXI4 port
  logic axi_idle;

  hiz_axi_manager u_axi (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .base_addr            (base_addr),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_quad            (read_quad),
    .read_ready           (read_ready),
    .read_posted_valid    (read_posted_valid),
    .read_posted_id       (read_posted_id),
    .response_valid       (response_valid),
    .response_id          (response_id),
    .response_data        (response_data),
    .response_error       (response_error),
    .write_valid          (write_valid),
    .write_quad           (write_quad),
    .write_data           (evict_read_data),
    .write_accept         (write_accept),
    .address_posted_valid (address_posted_valid),
    .address_posted_id    (address_posted_id),
    .write_response_valid (write_response_valid),
    .write_response_id    (write_response_id),
    .write_response_error (write_response_error),
    .read_error_valid     (read_error_valid),
    .read_error_quad      (read_error_quad),
    .write_error_valid    (write_error_valid),
    .write_error_quad     (write_error_quad),
    .read_protocol_error  (read_protocol_error),
    .write_protocol_error (write_protocol_error),
    .rd_error             (rd_error),
    .wr_error             (wr_error),
    .protocol_count       (protocol_count),
    .error_addr           (error_addr),
    .evict_count          (evict_count),
    .idle                 (axi_idle),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp)
  );

  // Report idle once every queue, entry and transfer has drained
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= miss_empty == '1 && evict_empty == '1 && tracker_empty && sender_empty
              && evict_buffer_empty && axi_idle;
    end
  end

endmodule
