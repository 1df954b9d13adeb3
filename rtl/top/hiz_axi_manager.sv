// AXI4 manager

module hiz_axi_manager
  import hiz_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [AXI_ADDR_W-1:12]       base_addr,

  input  logic                         read_valid,
  input  logic [AXI_ID_W-1:0]          read_id,
  input  logic [QUAD_ADDR_W-1:0]       read_quad,
  output logic                         read_ready,
  output logic                         read_posted_valid,
  output logic [AXI_ID_W-1:0]          read_posted_id,

  output logic                         response_valid,
  output logic [AXI_ID_W-1:0]          response_id,
  output logic [AXI_DATA_W-1:0]        response_data,
  output logic                         response_error,

  input  logic                         write_valid,
  input  logic [QUAD_ADDR_W-1:0]       write_quad,
  input  logic [AXI_DATA_W-1:0]        write_data,
  output logic                         write_accept,
  output logic                         address_posted_valid,
  output logic [AXI_ID_W-1:0]          address_posted_id,

  output logic                         write_response_valid,
  output logic [AXI_ID_W-1:0]          write_response_id,
  output logic                         write_response_error,

  input  logic                         read_error_valid,
  input  logic [QUAD_ADDR_W-1:0]       read_error_quad,
  input  logic                         write_error_valid,
  input  logic [QUAD_ADDR_W-1:0]       write_error_quad,
  input  logic                         read_protocol_error,
  input  logic                         write_protocol_error,
  output logic                         rd_error,
  output logic                         wr_error,
  output logic [1:0]                   protocol_count,
  output logic [AXI_ADDR_W-1:0]        error_addr,
  output logic                         evict_count,
  output logic                         idle,

  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [AXI_ID_W-1:0]          axi_arid,
  output logic [AXI_ADDR_W-1:0]        axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic [3:0]                   axi_arcache,
  output logic [2:0]                   axi_arprot,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [AXI_ID_W-1:0]          axi_rid,
  input  logic [AXI_DATA_W-1:0]        axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_ID_W-1:0]          axi_awid,
  output logic [AXI_ADDR_W-1:0]        axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic [3:0]                   axi_awcache,
  output logic [2:0]                   axi_awprot,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [AXI_DATA_W-1:0]        axi_wdata,
  output logic [AXI_DATA_W/8-1:0]      axi_wstrb,
  output logic                         axi_wlast,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [AXI_ID_W-1:0]          axi_bid,
  input  logic [1:0]                   axi_bresp
);

  // Fixed fields of a single 16-byte beat
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;

  // Form a line address from the base and a quad address. Only the low 12 bits of the base
  // take a real add, and the upper bits choose between the base and its registered
  // increment, which is current because the base changes only at a quiet point.
  logic [AXI_ADDR_W-1:24] base_high_next;

  always_ff @(posedge core_clk) begin
    base_high_next <= base_addr[AXI_ADDR_W-1:24] + 16'd1;
  end

  function automatic logic [AXI_ADDR_W-1:0] line_address(input logic [AXI_ADDR_W-1:12] base,
                                                         input logic [AXI_ADDR_W-1:24] base_next,
                                                         input logic [QUAD_ADDR_W-1:0] quad);
    logic [12:0] low;
    low = {1'b0, base[23:12]} + {1'b0, quad[19:8]};
    return {low[12] ? base_next : base[AXI_ADDR_W-1:24], low[11:0], quad[7:0], 4'b0000};
  endfunction

  // Raise the response readies one edge after reset ends
  always_ff @(posedge core_clk) begin
    axi_rready <= rst_n;
    axi_bready <= rst_n;
  end

  // Read address register
  assign read_ready = !axi_arvalid || axi_arready;
  assign read_posted_valid = axi_arvalid && axi_arready;
  assign read_posted_id = axi_arid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (read_ready) begin
      axi_arvalid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_ready && read_valid) begin
      axi_arid <= read_id;
      axi_araddr <= line_address(base_addr, base_high_next, read_quad);
    end
  end

  // Write address and data registers, loaded together
  logic write_load;

  assign write_accept = !axi_awvalid && !axi_wvalid;
  assign write_load = write_accept && write_valid;
  assign address_posted_valid = axi_awvalid && axi_awready;
  assign address_posted_id = axi_awid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      evict_count <= 1'b0;
    end else begin
      if (write_load) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (write_load) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      evict_count <= axi_awvalid && axi_awready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_load) begin
      axi_awid <= write_quad[AXI_ID_W-1:0];
      axi_awaddr <= line_address(base_addr, base_high_next, write_quad);
      axi_wdata <= write_data;
    end
  end

  // Response input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      response_valid <= axi_rvalid && axi_rready;
      write_response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (axi_rvalid) begin
      response_id <= axi_rid;
      response_data <= axi_rdata;
      response_error <= axi_rresp != 2'b00;
    end
    if (axi_bvalid) begin
      write_response_id <= axi_bid;
      write_response_error <= axi_bresp != 2'b00;
    end
  end

  // Report errors. A read error wins the address when both come in one cycle. The line
  // address is formed one cycle later to keep the adder off the lookup path.
  logic                   read_error_stage;
  logic                   write_error_stage;
  logic [QUAD_ADDR_W-1:0] error_quad;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_error_stage <= 1'b0;
      write_error_stage <= 1'b0;
      rd_error <= 1'b0;
      wr_error <= 1'b0;
    end else begin
      read_error_stage <= read_error_valid;
      write_error_stage <= write_error_valid;
      rd_error <= read_error_stage;
      wr_error <= write_error_stage;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_error_valid) begin
      error_quad <= read_error_quad;
    end else if (write_error_valid) begin
      error_quad <= write_error_quad;
    end
    if (read_error_stage || write_error_stage) begin
      error_addr <= line_address(base_addr, base_high_next, error_quad);
    end
  end

  // Count unknown-ID responses, up to one R and one B beat a cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      protocol_count <= '0;
    end else begin
      protocol_count <= 2'(read_protocol_error) + 2'(write_protocol_error);
    end
  end

  assign idle = !axi_arvalid && !axi_awvalid && !axi_wvalid && !response_valid && !write_response_valid
                && !read_error_stage && !write_error_stage;

  // Every read is a single beat
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      a_single_beat: assert (!(axi_rvalid && axi_rready && !axi_rlast));
    end
  end

endmodule
