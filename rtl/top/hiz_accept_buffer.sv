// Two-entry accept buffer

module hiz_accept_buffer #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [1:0] valid,
  output logic [1:0][WIDTH-1:0] entry,
  output logic full_if_push,
  output logic full_if_hold
);

  logic [1:0] count;
  logic [1:0] count_next;

  assign valid[0] = count != 2'd0;
  assign valid[1] = count == 2'd2;

  // track occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Give the next fullness for both outcomes of this cycle's push, so a late push only selects
  assign full_if_push = (count == 2'd1 && !pop) || (count == 2'd2 && pop);
  assign full_if_hold = count == 2'd2 && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Shift toward the head and load each free entry
  // A free entry is loaded whether or not a push comes, so that the late push only moves the count and never
  // reaches a register enable or its clock gate. An entry beyond the count holds no data.
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      entry[0] <= entry[1];
    end else if (count == 2'd0 || (count == 2'd1 && pop)) begin
      entry[0] <= push_data;
    end
    if ((count == 2'd1 && !pop) || (count == 2'd2 && pop)) begin
      entry[1] <= push_data;
    end
  end

  // check handshake
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == 2'd0));
      assert (!(push && !pop && count == 2'd2));
    end
  end

endmodule
