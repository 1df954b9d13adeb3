// Bank input queue

module hiz_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit BYPASS = 1'b0,
  parameter int MATCH_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push_valid,
  input  logic [WIDTH-1:0]   push_data,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  input  logic               pop,
  input  logic [MATCH_W-1:0] match_key,
  output logic               match,
  output logic               empty
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0]     entries;
  logic [DEPTH-1:0]     occupied;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic                 stored;

  assign stored = occupied != '0;
  assign empty = !stored;

  // Pass a new entry straight to the head when nothing is stored
  if (BYPASS) begin : g_bypass
    assign head_valid = stored || push_valid;
    assign head_data = stored ? entries[read_pointer] : push_data;
  end else begin : g_plain
    assign head_valid = stored;
    assign head_data = entries[read_pointer];
  end

  // Compare the low bits of every queued entry, the one in the input register included
  always_comb begin
    match = push_valid && push_data[MATCH_W-1:0] == match_key;
    for (int i = 0; i < DEPTH; i++) begin
      if (occupied[i] && MATCH_W'(entries[i]) == match_key) begin
        match = 1'b1;
      end
    end
  end

  // Store every new entry, so the write enable never waits for the scheduler
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      occupied <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        occupied[write_pointer] <= 1'b1;
      end

      // Clear after the set above, because a bypassed entry is stored and taken at one edge
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        occupied[read_pointer] <= 1'b0;
      end
    end
  end

  // Check credit use by the sender
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && occupied[write_pointer] && !(pop && read_pointer == write_pointer)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
