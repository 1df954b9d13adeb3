// Quiet point and command control

module hiz_config_quiet (
  input  logic core_clk,
  input  logic rst_n,

  // register writes
  input  logic write_valid,
  input  logic [4:0] write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic write_ready,
  output logic write_applied,
  input  logic write_withdraw,

  // activity
  input  logic ports_idle,
  input  logic crossbar_idle,
  input  logic memory_idle,
  input  logic [3:0] bank_idle,
  input  logic [3:0] bank_done,
  input  logic bank_traffic,

  // control
  output logic stop,
  output logic busy,
  output logic [1:0] depth_func,
  output logic [hiz_pkg::AXI_ADDR_W-1:12] base_addr,
  output logic cmd_valid,
  output logic [1:0] cmd
);

  import hiz_pkg::*;

  localparam logic [4:0] REG_CTRL = 5'd0;
  localparam logic [4:0] REG_BASE_LO = 5'd1;
  localparam logic [4:0] REG_BASE_HI = 5'd2;
  localparam logic [4:0] REG_CMD = 5'd3;

  // The bank idle flags are registered inside the partition and the memory side takes a miss or an
  // eviction one cycle after the bank sends it, so quiet must hold for several cycles in a row.
  localparam logic [2:0] QUIET_HOLD = 3'd4;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    COMMAND,
    SETTLE
  } state_t;

  state_t state;
  logic quiet;
  logic [2:0] quiet_cycles;
  logic settled;
  logic [4:0] pending_index;
  logic [31:12] pending_high;
  logic [7:0] pending_low;
  logic [3:0] done_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= ports_idle && crossbar_idle && memory_idle && bank_idle == 4'hf && !bank_traffic;
    end
  end

  assign settled = quiet && quiet_cycles == QUIET_HOLD;
  assign write_ready = state == RUN;
  assign cmd = pending_low[1:0];

  always_ff @(posedge core_clk) begin
    if (write_valid && state == RUN) begin
      pending_index <= write_index;
      pending_high <= write_data[31:12];
      pending_low <= write_data[7:0];
    end
  end

  // sequence the quiet point
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= RUN;
      quiet_cycles <= 3'd0;
      stop <= 1'b0;
      busy <= 1'b0;
      write_applied <= 1'b0;
      cmd_valid <= 1'b0;
      done_seen <= 4'd0;
      depth_func <= DEPTH_LESS;
      base_addr <= '0;
    end else begin
      write_applied <= 1'b0;
      cmd_valid <= 1'b0;
      if (!quiet || state == RUN) begin
        quiet_cycles <= 3'd0;
      end else if (!settled) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
      case (state)
        RUN: begin
          if (write_valid) begin
            stop <= 1'b1;
            busy <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (write_withdraw) begin
            stop <= 1'b0;
            busy <= 1'b0;
            state <= RUN;
          end else if (settled) begin
            write_applied <= 1'b1;
            case (pending_index)
              REG_CTRL: depth_func <= pending_low[1:0];
              REG_BASE_LO: base_addr[31:12] <= pending_high;
              REG_BASE_HI: base_addr[39:32] <= pending_low;
              default: begin
              end
            endcase
            if (pending_index == REG_CMD && pending_low[1:0] != 2'd0) begin
              cmd_valid <= 1'b1;
              done_seen <= 4'd0;
              state <= COMMAND;
            end else begin
              stop <= 1'b0;
              busy <= 1'b0;
              state <= RUN;
            end
          end
        end
        COMMAND: begin
          quiet_cycles <= 3'd0;
          done_seen <= done_seen | bank_done;
          if ((done_seen | bank_done) == 4'hf) begin
            state <= SETTLE;
          end
        end
        default: begin
          if (settled) begin
            stop <= 1'b0;
            busy <= 1'b0;
            state <= RUN;
          end
        end
      endcase
    end
  end

endmodule
