// Response crossbar

module hiz_response_crossbar (
  input  logic core_clk,
  input  logic rst_n,

  // bank result ports
  input  logic [3:0] bank_rsp_valid,
  input  logic [3:0][hiz_pkg::BANK_RSP_W-1:0] bank_rsp_data,

  // result queue heads, taken every cycle
  output logic [1:0] result_valid,
  output logic [1:0][hiz_pkg::TEST_RSP_W-1:0] result_data
);

  import hiz_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int LANES = 4;
  localparam int ROWS = QUEUE_DEPTH / LANES;
  localparam int PORT_BIT = TEST_RSP_W;

  logic [4-1:0][TEST_RSP_W-1:0] result_in;

  for (genvar i = 0; i < 4; i++) begin : g_result_in
    assign result_in[i] = bank_rsp_data[i][TEST_RSP_W-1:0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [QUEUE_DEPTH-1:0][TEST_RSP_W-1:0] queue;
    logic [4:0] read_ptr;
    logic [4:0] write_ptr;
    logic [3:0] arrive;
    logic [4-1:0][3:0] slot;
    logic [4-1:0][1:0] slot_row;
    logic [LANES-1:0] lane_write;
    logic [LANES-1:0][1:0] lane_row;
    logic [LANES-1:0][TEST_RSP_W-1:0] lane_data;
    logic [4:0] occupancy;

    for (genvar i = 0; i < 4; i++) begin : g_arrive
      assign arrive[i] = bank_rsp_valid[i] && bank_rsp_data[i][PORT_BIT] == 1'(p);
    end

    // pack the arrivals in bank order
    assign slot[0] = write_ptr[3:0];
    assign slot[1] = slot[0] + 4'(arrive[0]);
    assign slot[2] = slot[1] + 4'(arrive[1]);
    assign slot[3] = slot[2] + 4'(arrive[2]);

    for (genvar i = 0; i < 4; i++) begin : g_slot_row
      assign slot_row[i] = slot[i][3:2];
    end

    // Entry e sits in lane e mod 4. The arrivals of one cycle take consecutive entries, so each
    // lane has at most one writer and an entry needs only a write enable.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [3:0] select;

      for (genvar i = 0; i < 4; i++) begin : g_select
        assign select[i] = arrive[i] && slot[i][1:0] == 2'(l);
      end

      always_comb begin
        lane_row[l] = 2'd0;
        lane_data[l] = result_in[0];
        for (int i = 1; i < 4; i++) begin
          if (select[i]) begin
            lane_row[l] = slot_row[i];
            lane_data[l] = result_in[i];
          end
        end
        if (select[0]) begin
          lane_row[l] = slot_row[0];
        end
      end

      assign lane_write[l] = select != 4'd0;

      for (genvar r = 0; r < ROWS; r++) begin : g_row
        always_ff @(posedge core_clk) begin
          if (lane_write[l] && lane_row[l] == 2'(r)) begin
            queue[LANES * r + l] <= lane_data[l];
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_ptr <= 5'd0;
        write_ptr <= 5'd0;
      end else begin
        read_ptr <= read_ptr + 5'(result_valid[p]);
        write_ptr <= write_ptr + 5'(arrive[0]) + 5'(arrive[1]) + 5'(arrive[2]) + 5'(arrive[3]);
      end
    end

    assign result_valid[p] = read_ptr != write_ptr;
    assign result_data[p] = queue[read_ptr[3:0]];
    assign occupancy = write_ptr - read_ptr;

    // check for overflow
    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (occupancy <= 5'(QUEUE_DEPTH));
      end
    end
  end

endmodule
