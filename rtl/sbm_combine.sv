module sbm_combine
  import sbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cg_open,
  input  logic                   test_enable,
  input  logic                   issue_valid,
  input  logic [1:0]             issue_bank,
  input  logic [7:0]             issue_row,
  input  logic [1:0]             issue_kind,
  input  logic [3:0]             issue_tag,
  input  logic [3:0][LLRS*8-1:0] bank_llr,
  input  logic [3:0][LLRS*4-1:0] bank_rdata,
  output logic                   sum_valid,
  output logic [1:0]             sum_bank,
  output logic [7:0]             sum_row,
  output logic [1:0]             sum_kind,
  output logic [3:0]             sum_tag,
  output logic [LLRS*8-1:0]      sum_llr,
  output logic [LLRS*4-1:0]      stored_word
);

  logic                 read_valid;
  logic [3:0]           stored_select;
  logic [1:0]           read_bank;
  logic [7:0]           read_row;
  logic [1:0]           read_kind;
  logic [3:0]           read_tag;
  logic [LLRS*8-1:0]    new_llr;
  logic [LLRS*4-1:0]    stored;
  logic [LLRS*8-1:0]    next_sum;
  logic                 sum_clk;

  // read stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // the stored select stays all zero unless the word is read, which dequantizes the others to 0
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      stored_select[b] <= issue_bank == 2'(b) && issue_kind == KIND_COMBINE;
    end
    read_bank <= issue_bank;
    read_row <= issue_row;
    read_kind <= issue_kind;
    read_tag <= issue_tag;
  end

  // bank select
  // only the granted bank drives its llrs, the others are zero
  always_comb begin
    new_llr = '0;
    stored = '0;
    for (int b = 0; b < 4; b++) begin
      new_llr = new_llr | bank_llr[b];
      stored = stored | (bank_rdata[b] & {LLRS*4{stored_select[b]}});
    end
  end

  // lanes
  for (genvar i = 0; i < LLRS; i++) begin : g_lane
    sbm_llr_lane u_lane (
      .stored      (stored[4*i+:4]),
      .new_llr     (new_llr[8*i+:8]),
      .sum         (next_sum[8*i+:8]),
      .held_sum    (sum_llr[8*i+3+:5]),
      .requantized (stored_word[4*i+:4])
    );
  end

  // sum register
  sbm_clkgate u_sum_gate (
    .clk         (clk),
    .enable      (read_valid | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_bank <= read_bank;
    sum_row <= read_row;
    sum_kind <= read_kind;
    sum_tag <= read_tag;
    sum_llr <= next_sum;
  end

endmodule
