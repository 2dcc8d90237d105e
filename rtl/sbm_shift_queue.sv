module sbm_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  // the head is always entry 0, so it leaves straight from flops
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH:0]              used;
  logic [DEPTH:0]              below;

  assign used[DEPTH] = 1'b0;
  assign below = {used[DEPTH-1:0], 1'b1};
  assign empty = ~used[0];
  assign head_data = entry[0];

  // occupancy, filled from entry 0 upwards
  always_ff @(posedge clk) begin
    if (rst) begin
      used[DEPTH-1:0] <= '0;
    end else if (push & ~pop) begin
      used[DEPTH-1:0] <= below[DEPTH-1:0];
    end else if (pop & ~push) begin
      used[DEPTH-1:0] <= used[DEPTH:1];
    end
  end

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (used[i+1]) begin
          entry[i] <= entry[i+1];
        end else if (push && used[i]) begin
          entry[i] <= push_data;
        end
      end else if (push && !used[i] && below[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  // synthesis translate_off
  // The checks start once rst has been high for four cycles. A random start state breaks
  // them before the first reset, and can also give the synchronized reset a pulse of one or
  // two cycles ahead of the real one, which lasts at least eight.
  logic [2:0] reset_cycles;
  logic reset_seen;

  initial begin
    reset_cycles = 3'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !pop && used[DEPTH-1])) else $error("queue overrun");
      assert (!(pop && !used[0])) else $error("pop of an empty queue");
    end
  end
  // synthesis translate_on

endmodule
