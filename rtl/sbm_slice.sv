module sbm_slice
  import sbm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,
  input  logic                cg_open,
  input  logic                req_valid,
  input  logic [1:0]          req_bank,
  input  logic [7:0]          req_row,
  input  logic [1:0]          req_kind,
  input  logic [3:0]          req_tag,
  input  logic [LLRS*8-1:0]   req_llr,
  input  logic                maint_valid,
  input  logic [1:0]          maint_op,
  input  logic [7:0]          maint_src,
  input  logic [7:0]          maint_dst,
  input  logic [2:0]          maint_index,
  input  logic                bist_active,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_expect,
  input  logic                bist_clear,
  output logic                res_valid,
  output logic [3:0]          res_tag,
  output logic [LLRS*8-1:0]   res_llr,
  output logic [3:0]          comb_done,
  output logic [3:0]          maint_credit,
  output logic [3:0]          move_written,
  output logic [3:0]          zero_written,
  output logic [3:0]          bist_fail
);

  logic                     rst_q;
  logic                     cg_open_q;
  logic                     test_enable;

  logic                     req_valid_q;
  logic [1:0]               req_bank_q;
  logic [7:0]               req_row_q;
  logic [1:0]               req_kind_q;
  logic [3:0]               req_tag_q;
  logic [LLRS*8-1:0]        req_llr_q;
  logic                     req_clk;

  logic                     maint_valid_q;
  logic [1:0]               maint_op_q;
  logic [7:0]               maint_src_q;
  logic [7:0]               maint_dst_q;
  logic [2:0]               maint_index_q;

  logic                     bist_active_q;
  logic                     bist_write_q;
  logic                     bist_read_q;
  logic [7:0]               bist_addr_q;
  logic                     bist_data_q;
  logic                     bist_expect_q;
  logic                     bist_clear_q;

  logic [3:0]               port_req_valid;
  logic [3:0]               port_wb_load;
  wire  [3:0]               issue_request;
  logic [3:0]               issue_grant;
  wire  [3:0]               issue_taken;
  logic [1:0]               priority_bank;
  wire  [3:0][7:0]          port_row;
  wire  [3:0][1:0]          port_kind;
  wire  [3:0][3:0]          port_tag;
  wire  [3:0][LLRS*8-1:0]   port_llr;
  logic                     issue_valid;
  logic [1:0]               issue_bank;
  logic [7:0]               issue_row;
  logic [1:0]               issue_kind;
  logic [3:0]               issue_tag;

  wire  [3:0][LLRS*4-1:0]   bank_rdata;
  logic                     sum_valid;
  logic [1:0]               sum_bank;
  logic [7:0]               sum_row;
  logic [1:0]               sum_kind;
  logic [3:0]               sum_tag;
  logic [LLRS*8-1:0]        sum_llr;
  logic [LLRS*4-1:0]        stored_word;
  logic                     result_clk;

  wire  [3:0]               port_comb_done;
  wire  [3:0]               port_maint_credit;
  wire  [3:0]               port_move_written;
  wire  [3:0]               port_zero_written;

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign test_enable = scan_en | test_mode;

  // reset and controls
  always_ff @(posedge clk) begin
    rst_q <= rst;
    cg_open_q <= cg_open;
  end

  // input register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_valid_q <= 1'b0;
      maint_valid_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      maint_valid_q <= maint_valid;
      bist_active_q <= bist_active;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    req_bank_q <= req_bank;
    req_row_q <= req_row;
    req_kind_q <= req_kind;
    req_tag_q <= req_tag;
    maint_op_q <= maint_op;
    maint_src_q <= maint_src;
    maint_dst_q <= maint_dst;
    maint_index_q <= maint_index;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  sbm_clkgate u_req_gate (
    .clk         (clk),
    .enable      (req_valid | cg_open_q | rst_q),
    .test_enable (test_enable),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_llr_q <= req_llr;
  end

  // bank ports
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_req_valid[j] = req_valid_q && req_bank_q == 2'(j);
      port_wb_load[j] = sum_valid && sum_bank == 2'(j) && sum_kind != KIND_NOPAGE;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    sbm_bank_port u_port (
      .clk           (clk),
      .rst           (rst_q),
      .cg_open       (cg_open_q),
      .test_enable   (test_enable),
      .req_valid     (port_req_valid[port]),
      .req_row       (req_row_q),
      .req_kind      (req_kind_q),
      .req_tag       (req_tag_q),
      .req_llr       (req_llr_q),
      .issue_request (issue_request[port]),
      .issue_grant   (issue_grant[port]),
      .issue_taken   (issue_taken[port]),
      .issue_row     (port_row[port]),
      .issue_kind    (port_kind[port]),
      .issue_tag     (port_tag[port]),
      .issued_llr    (port_llr[port]),
      .wb_load       (port_wb_load[port]),
      .wb_row        (sum_row),
      .wb_word       (stored_word),
      .maint_valid   (maint_valid_q),
      .maint_op      (maint_op_q),
      .maint_src     (maint_src_q),
      .maint_dst     (maint_dst_q),
      .maint_index   (maint_index_q),
      .bist_active   (bist_active_q),
      .bist_write    (bist_write_q),
      .bist_read     (bist_read_q),
      .bist_addr     (bist_addr_q),
      .bist_data     (bist_data_q),
      .bist_expect   (bist_expect_q),
      .bist_clear    (bist_clear_q),
      .bist_fail     (bist_fail[port]),
      .rdata         (bank_rdata[port]),
      .comb_done     (port_comb_done[port]),
      .maint_credit  (port_maint_credit[port]),
      .move_written  (port_move_written[port]),
      .zero_written  (port_zero_written[port])
    );
  end

  // datapath slot, round robin over the banks
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      issue_grant[j] = issue_request[j];
      for (int m = 0; m < 4; m++) begin
        if (2'(m - priority_bank) < 2'(j - priority_bank)) begin
          issue_grant[j] = issue_grant[j] & ~issue_request[m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      priority_bank <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (issue_grant[j]) begin
          priority_bank <= 2'(j + 1);
        end
      end
    end
  end

  always_comb begin
    issue_valid = |issue_taken;
    issue_bank = '0;
    issue_row = '0;
    issue_kind = '0;
    issue_tag = '0;
    for (int j = 0; j < 4; j++) begin
      issue_bank = issue_bank | ({2{issue_grant[j]}} & 2'(j));
      issue_row = issue_row | ({8{issue_grant[j]}} & port_row[j]);
      issue_kind = issue_kind | ({2{issue_grant[j]}} & port_kind[j]);
      issue_tag = issue_tag | ({4{issue_grant[j]}} & port_tag[j]);
    end
  end

  sbm_combine u_combine (
    .clk         (clk),
    .rst         (rst_q),
    .cg_open     (cg_open_q),
    .test_enable (test_enable),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
    .issue_row   (issue_row),
    .issue_kind  (issue_kind),
    .issue_tag   (issue_tag),
    .bank_llr    (port_llr),
    .bank_rdata  (bank_rdata),
    .sum_valid   (sum_valid),
    .sum_bank    (sum_bank),
    .sum_row     (sum_row),
    .sum_kind    (sum_kind),
    .sum_tag     (sum_tag),
    .sum_llr     (sum_llr),
    .stored_word (stored_word)
  );

  // output registers
  sbm_clkgate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid | cg_open_q | rst_q),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tag <= sum_tag;
    res_llr <= sum_llr;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      res_valid <= 1'b0;
      comb_done <= '0;
      maint_credit <= '0;
      move_written <= '0;
      zero_written <= '0;
    end else begin
      res_valid <= sum_valid;
      comb_done <= port_comb_done;
      maint_credit <= port_maint_credit;
      move_written <= port_move_written;
      zero_written <= port_zero_written;
    end
  end

endmodule
