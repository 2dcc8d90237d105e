module sbm_row_finder (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] page_valid,
  input  logic [7:0]   base,
  input  logic [8:0]   limit,
  input  logic         take,
  output logic [7:0]   row,
  output logic         found,
  output logic         fresh
);

  logic [7:0]  base_q;
  logic [8:0]  limit_q;
  logic [15:0] base_low_q;
  logic [15:0] limit_low_q;
  logic [15:0] group_above;
  logic [15:0] group_base;
  logic [15:0] group_below;
  logic [15:0] group_limit;
  logic [15:0] free [16];
  logic [15:0] group_any;
  logic [3:0]  group_low [16];
  logic [15:0] row_group;
  logic [3:0]  row_low;

  // first stage
  logic [15:0] first_any;
  logic [3:0]  first_low [16];
  logic        first_other_any;
  logic [3:0]  first_other_low;
  logic [3:0]  first_row_group;
  logic        first_take;
  logic [7:0]  first_base;
  logic [8:0]  first_limit;
  logic        same;

  // second stage
  logic [15:0] second_any;
  logic [3:0]  second_low [16];
  logic [3:0]  winner;
  logic        take_last;

  // region register, with the row masks of the first and last group decoded ahead
  always_ff @(posedge clk) begin
    base_q <= base;
    limit_q <= limit;
    base_low_q <= 16'hffff << base[3:0];
    limit_low_q <= ~(16'hffff << limit[3:0]);
  end

  // free rows of the region, by groups of sixteen
  assign group_above = 16'hfffe << base_q[7:4];
  assign group_base = 16'h0001 << base_q[7:4];
  assign group_below = limit_q[8] ? 16'hffff : ~(16'hffff << limit_q[7:4]);
  assign group_limit = limit_q[8] ? 16'h0000 : 16'h0001 << limit_q[7:4];

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] above;
    logic [15:0] below;

    always_comb begin
      if (group_above[g]) begin
        above = '1;
      end else if (group_base[g]) begin
        above = base_low_q;
      end else begin
        above = '0;
      end
    end

    always_comb begin
      if (group_below[g]) begin
        below = '1;
      end else if (group_limit[g]) begin
        below = limit_low_q;
      end else begin
        below = '0;
      end
    end

    assign free[g] = ~page_valid[16*g +: 16] & above & below;
    assign group_any[g] = |free[g];

    always_comb begin
      group_low[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free[g][i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
  end

  // The row on the output may be taken this cycle, which the page-valid vector shows only next
  // cycle. Its group is therefore also searched without it, and the second stage uses that
  // result when the take happened.
  assign row_group = free[row[7:4]] & ~(16'd1 << row[3:0]);

  always_comb begin
    row_low = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (row_group[i]) begin
        row_low = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_any <= group_any;
    first_low <= group_low;
    first_other_any <= |row_group;
    first_other_low <= row_low;
    first_row_group <= row[7:4];
    first_base <= base_q;
    first_limit <= limit_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_take <= 1'b0;
      take_last <= 1'b0;
    end else begin
      first_take <= take;
      take_last <= take;
    end
  end

  // second stage, lowest group that has one
  always_comb begin
    second_any = first_any;
    second_low = first_low;
    if (first_take) begin
      second_any[first_row_group] = first_other_any;
      second_low[first_row_group] = first_other_low;
    end
  end

  always_comb begin
    winner = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (second_any[g]) begin
        winner = 4'(g);
      end
    end
  end

  // A result holds for the region it was searched in, with no take since its first stage. The
  // region is compared one cycle early, so the client must keep its region for one more cycle.
  always_ff @(posedge clk) begin
    row <= {winner, second_low[winner]};
    found <= |second_any;
    same <= (base == first_base) & (limit == first_limit);
  end

  assign fresh = same & ~take_last;

endmodule
