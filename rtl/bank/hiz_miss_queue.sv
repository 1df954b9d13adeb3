// Bank miss queue

module hiz_miss_queue
  import hiz_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_miss_valid,
  input  logic [KEY_W-1:0] test_miss_key,
  input  logic             entry_miss_valid,
  input  logic [KEY_W-1:0] entry_miss_key,
  output logic             entry_miss_taken,
  input  logic             confirm_valid,
  input  logic [KEY_W-1:0] confirm_key,
  input  logic             credit_return,
  output logic             miss_valid,
  output logic [KEY_W-1:0] miss_key,
  output logic             empty
);

  localparam int SLOTS = 2;
  localparam int CREDIT_W = $clog2(TOP_MISS_DEPTH + 1);

  // A test loaded into the issue register before a fill's write reaches this queue up to three
  // cycles after the fill's confirmation.
  localparam int STALE_CYCLES = 3;

  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0][KEY_W-1:0]    slot_key;
  logic [SLOTS-1:0]    slot_ready;
  logic [SLOTS-1:0]    slot_send;
  logic [SLOTS-1:0]    slot_free;
  logic [SLOTS-1:0]    slot_fill;
  logic [SLOTS-1:0]    slot_same;
  logic [CREDIT_W-1:0] credits;
  logic                entry_ready;
  logic                send;
  logic [KEY_W-1:0]    send_key;
  logic [KEY_W-1:0]    confirmed_key;
  logic [1:0]          confirmed_age;
  logic                test_miss_stale;

  // Send nothing while a fill is confirmed, so no miss for its line can follow the confirmation
  assign entry_ready = entry_miss_valid && !confirm_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_ready[i] = slot_valid[i] && !confirm_valid;
    assign slot_same[i] = slot_valid[i] && slot_key[i] == test_miss_key;
  end

  // Send misses of waiting updates ahead of test misses
  assign send = credits != '0 && (entry_ready || slot_ready != '0);
  assign entry_miss_taken = credits != '0 && entry_ready;
  assign slot_send = entry_ready ? '0 : (slot_ready & (~slot_ready + 1'b1));
  assign send_key = entry_ready ? entry_miss_key : (slot_send[0] ? slot_key[0] : slot_key[1]);

  // Remember the last confirmed line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirmed_age <= '0;
    end else if (confirm_valid) begin
      confirmed_age <= 2'(STALE_CYCLES);
    end else if (confirmed_age != '0) begin
      confirmed_age <= confirmed_age - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm_valid) begin
      confirmed_key <= confirm_key;
    end
  end

  // Drop a test miss for a line just confirmed, which its fill has already written
  assign test_miss_stale = (confirm_valid && test_miss_key == confirm_key) || (confirmed_age != '0 && test_miss_key == confirmed_key);

  // Drop a test miss when both slots are taken
  assign slot_free = ~slot_valid;
  assign slot_fill = (test_miss_valid && !test_miss_stale && slot_same == '0) ? (slot_free & (~slot_free + 1'b1)) : '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_update
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
      end else if (slot_fill[i]) begin
        slot_valid[i] <= 1'b1;
      end else if ((send && slot_send[i]) || (confirm_valid && slot_key[i] == confirm_key)) begin
        slot_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_fill[i]) begin
        slot_key[i] <= test_miss_key;
      end
    end
  end

  // Count the top's miss queue places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(TOP_MISS_DEPTH);
      miss_valid <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_key <= send_key;
    end
  end

  assign empty = slot_valid == '0 && !miss_valid;

  // Check credit returns and miss order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_return && !send && credits == CREDIT_W'(TOP_MISS_DEPTH)));
    end
  end

endmodule
