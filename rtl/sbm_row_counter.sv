module sbm_row_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [255:0] page_valid,
  input  logic [7:0]   base,
  input  logic [8:0]   limit,
  output logic [8:0]   free_count,
  output logic         last
);

  logic [3:0]  group;
  logic [15:0] above;
  logic [15:0] below;
  logic [15:0] free;
  logic [15:0] free_q;
  logic        free_valid;
  logic        free_last;
  logic        first;
  logic [4:0]  sum;
  logic [4:0]  sum_q;
  logic        sum_valid;
  logic        sum_first;

  // first stage, one group of sixteen rows per cycle
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      group <= 4'd0;
    end else begin
      group <= group + 4'd1;
    end
  end

  always_comb begin
    if (group > base[7:4]) begin
      above = '1;
    end else if (group == base[7:4]) begin
      above = 16'hffff << base[3:0];
    end else begin
      above = '0;
    end
  end

  always_comb begin
    if (limit[8] | (group < limit[7:4])) begin
      below = '1;
    end else if (group == limit[7:4]) begin
      below = ~(16'hffff << limit[3:0]);
    end else begin
      below = '0;
    end
  end

  assign free = ~page_valid[16*group +: 16] & above & below;

  always_ff @(posedge clk) begin
    if (enable) begin
      free_q <= free;
      first <= group == 4'd0;
    end
  end

  // second stage, count
  always_comb begin
    sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + 5'(free_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      sum_q <= sum;
      sum_first <= first;
    end
  end

  // third stage, add
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      free_count <= (sum_first ? 9'd0 : free_count) + 9'(sum_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_last <= 1'b0;
      sum_valid <= 1'b0;
      last <= 1'b0;
    end else begin
      free_valid <= enable;
      free_last <= enable & (group == 4'hf);
      sum_valid <= free_valid;
      last <= free_last;
    end
  end

endmodule
