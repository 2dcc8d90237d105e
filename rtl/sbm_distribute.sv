module sbm_distribute
  import sbm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          cg_open,
  input  logic          test_enable,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [3:0]    in_bank,
  input  logic [7:0]    in_row,
  input  logic [1:0]    in_kind,
  input  logic [255:0]  in_llr,
  input  logic [3:0]    next_bank,

  output logic          alloc,
  input  logic [3:0]    slot_free_next,
  input  logic [7:0]    slot_index,
  input  logic [15:0]   comb_done,

  output logic [3:0]    req_valid,
  output logic [7:0]    req_bank,
  output logic [31:0]   req_row,
  output logic [7:0]    req_kind,
  output logic [15:0]   req_tag,
  output logic [1023:0] req_llr,

  input  logic          maint_valid_in,
  input  logic [1:0]    maint_op_in,
  input  logic [7:0]    maint_src_in,
  input  logic [7:0]    maint_dst_in,
  input  logic [2:0]    maint_index_in,
  output logic          maint_valid,
  output logic [1:0]    maint_op,
  output logic [7:0]    maint_src,
  output logic [7:0]    maint_dst,
  output logic [2:0]    maint_index,

  input  logic          bist_active_in,
  input  logic          bist_write_in,
  input  logic          bist_read_in,
  input  logic [7:0]    bist_addr_in,
  input  logic          bist_data_in,
  input  logic          bist_expect_in,
  input  logic          bist_clear_in,
  output logic          bist_active,
  output logic          bist_write,
  output logic          bist_read,
  output logic [7:0]    bist_addr,
  output logic          bist_data,
  output logic          bist_expect,
  output logic          bist_clear,

  output logic          idle
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit [16];
  logic [CREDIT_BITS-1:0] credit_next [16];
  logic [15:0]            full_credit;
  logic [1:0]             slice;
  logic                   exit_ok;

  assign slice = in_bank[1:0];

  // credit and output slot are judged a cycle ahead for the beat that will stand in stage 3, so the
  // stall back to the ingress starts at a register
  always_ff @(posedge clk) begin
    if (rst) begin
      exit_ok <= 1'b0;
    end else begin
      exit_ok <= (credit_next[next_bank] != '0) & slot_free_next[next_bank[1:0]];
    end
  end

  assign in_ready = exit_ok;
  assign alloc = in_valid & exit_ok;

  // combining credits, one per queue entry of each bank
  for (genvar b = 0; b < 16; b++) begin : g_credit
    logic take;

    assign take = alloc & (in_bank == b);
    assign full_credit[b] = credit[b] == CREDIT_BITS'(QUEUE_DEPTH);

    always_comb begin
      credit_next[b] = credit[b];
      if (take & !comb_done[b]) begin
        credit_next[b] = credit[b] - 1'b1;
      end else if (!take & comb_done[b]) begin
        credit_next[b] = credit[b] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit[b] <= credit_next[b];
      end
    end
  end

  assign idle = &full_credit;

  // distribution registers, one per slice
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic         send;
    logic         slice_clk;
    logic [1:0]   bank_q;
    logic [7:0]   row_q;
    logic [1:0]   kind_q;
    logic [3:0]   tag_q;
    logic [255:0] llr_q;

    assign send = alloc & (slice == k);

    always_ff @(posedge clk) begin
      if (rst) begin
        req_valid[k] <= 1'b0;
      end else begin
        req_valid[k] <= send;
      end
    end

    sbm_clkgate u_gate (
      .clk         (clk),
      .enable      (send | cg_open | rst),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    // the payload only counts in the cycle req_valid is high, so it needs no hold
    always_ff @(posedge slice_clk) begin
      bank_q <= in_bank[3:2];
      row_q <= in_row;
      kind_q <= in_kind;
      tag_q <= {slot_index[2*k +: 2], 2'(k)};
      llr_q <= in_llr;
    end

    assign req_bank[2*k +: 2] = bank_q;
    assign req_row[8*k +: 8] = row_q;
    assign req_kind[2*k +: 2] = kind_q;
    assign req_tag[4*k +: 4] = tag_q;
    assign req_llr[256*k +: 256] = llr_q;
  end

  // maintenance and BIST buses to the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      maint_valid <= 1'b0;
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      maint_valid <= maint_valid_in;
      bist_active <= bist_active_in;
      bist_write <= bist_write_in;
      bist_read <= bist_read_in;
      bist_clear <= bist_clear_in;
    end
  end

  always_ff @(posedge clk) begin
    maint_op <= maint_op_in;
    maint_src <= maint_src_in;
    maint_dst <= maint_dst_in;
    maint_index <= maint_index_in;
    bist_addr <= bist_addr_in;
    bist_data <= bist_data_in;
    bist_expect <= bist_expect_in;
  end

endmodule
