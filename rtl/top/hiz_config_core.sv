// Configuration registers and counters

module hiz_config_core (
  input  logic core_clk,
  input  logic rst_n,

  // crossing from the fabric domain
  input  logic fabric_rst_n,
  input  logic request,
  input  logic [4:0] request_index,
  input  logic request_write,
  input  logic [31:0] request_wdata,
  output logic armed,
  output logic acknowledge,
  output logic [31:0] read_data,

  // writes applied at a quiet point
  output logic write_valid,
  output logic [4:0] write_index,
  output logic [31:0] write_data,
  input  logic write_ready,
  input  logic write_applied,
  output logic write_withdraw,
  input  logic busy,
  input  logic [1:0] depth_func,
  input  logic [hiz_pkg::AXI_ADDR_W-1:12] base_addr,

  // events
  input  logic [1:0] test_accepted,
  input  logic update_accepted,
  input  logic [3:0] result_valid,
  input  logic [3:0] result_hit,
  input  logic [3:0] fill_count,
  input  logic evict_count,
  input  logic rd_error,
  input  logic wr_error,
  input  logic [1:0] protocol_count,
  input  logic [hiz_pkg::AXI_ADDR_W-1:0] error_addr
);

  import hiz_pkg::*;

  // register map, word index
  localparam logic [4:0] REG_CTRL = 5'd0;
  localparam logic [4:0] REG_BASE_LO = 5'd1;
  localparam logic [4:0] REG_BASE_HI = 5'd2;
  localparam logic [4:0] REG_CMD = 5'd3;
  localparam logic [4:0] REG_STATUS = 5'd4;
  localparam logic [4:0] REG_ERR_ADDR_LO = 5'd5;
  localparam logic [4:0] REG_ERR_ADDR_HI = 5'd6;
  localparam logic [4:0] REG_TESTS = 5'd8;
  localparam int COUNTERS = 9;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    APPLY,
    ACKNOWLEDGE,
    DROP
  } state_t;

  state_t state;
  logic request_seen;
  logic fabric_running;
  logic [4:0] index;
  logic write;
  logic [31:0] wdata;
  logic quiet_write;
  logic rd_error_status;
  logic wr_error_status;
  logic [AXI_ADDR_W-1:0] error_address;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][2:0] event_count;
  logic [31:0] register_value;

  hiz_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(core_clk),
    .async_in({request, fabric_rst_n}),
    .sync_out({request_seen, fabric_running})
  );

  assign quiet_write = write && index <= REG_CMD;

  // handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!fabric_running && state != IDLE) begin
      acknowledge <= 1'b0;
      state <= DROP;
    end else begin
      case (state)
        IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end else if (armed && fabric_running) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!quiet_write) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (write_ready) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          if (write_applied) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE, DROP: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The request fields come straight from fabric flops. They have been stable since before the
  // request rose, and the request is seen here only after two synchronizer stages.
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen && armed && fabric_running) begin
      index <= request_index;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  assign write_valid = state == EXECUTE && quiet_write && fabric_running;

  // Withdraw a write that still waits for its quiet point when the fabric side is reset, because
  // the abandoned transfer must never be executed.
  assign write_withdraw = state == APPLY && !fabric_running;
  assign write_index = index;
  assign write_data = wdata;

  // select the register
  always_comb begin
    register_value = 32'd0;
    case (index)
      REG_CTRL: register_value[1:0] = depth_func;
      REG_BASE_LO: register_value[31:12] = base_addr[31:12];
      REG_BASE_HI: register_value[7:0] = base_addr[39:32];
      REG_STATUS: register_value[2:0] = {wr_error_status, rd_error_status, busy};
      REG_ERR_ADDR_LO: register_value = error_address[31:0];
      REG_ERR_ADDR_HI: register_value[7:0] = error_address[39:32];
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (index == REG_TESTS + 5'(c)) begin
            register_value = counter[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (state == EXECUTE && !write) begin
      read_data <= register_value;
    end
  end

  // error status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_error_status <= 1'b0;
      wr_error_status <= 1'b0;
      error_address <= '0;
    end else begin
      if (rd_error) begin
        rd_error_status <= 1'b1;
      end else if (state == EXECUTE && write && index == REG_STATUS && wdata[1]) begin
        rd_error_status <= 1'b0;
      end
      if (wr_error) begin
        wr_error_status <= 1'b1;
      end else if (state == EXECUTE && write && index == REG_STATUS && wdata[2]) begin
        wr_error_status <= 1'b0;
      end
      if (rd_error || wr_error) begin
        error_address <= error_addr;
      end
    end
  end

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Register the events first, so that no counter adder follows a port or a bank output directly.
  assign event_count[0] = 3'(test_accepted[0]) + 3'(test_accepted[1]);
  assign event_count[1] = ones(result_valid & result_hit);
  assign event_count[2] = ones(result_valid & ~result_hit);
  assign event_count[3] = 3'(update_accepted);
  assign event_count[4] = ones(fill_count);
  assign event_count[5] = 3'(evict_count);
  assign event_count[6] = 3'(rd_error);
  assign event_count[7] = 3'(wr_error);
  assign event_count[8] = 3'(protocol_count);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      increment <= '0;
      counter <= '0;
    end else begin
      increment <= event_count;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

endmodule
