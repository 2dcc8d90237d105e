module sbm_bank_port
  import sbm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            cg_open,
  input  logic                            test_enable,
  input  logic                            req_valid,
  input  logic [7:0]                      req_row,
  input  logic [1:0]                      req_kind,
  input  logic [3:0]                      req_tag,
  input  logic [LLRS*8-1:0]               req_llr,
  output logic                            issue_request,
  input  logic                            issue_grant,
  output logic                            issue_taken,
  output logic [7:0]                      issue_row,
  output logic [1:0]                      issue_kind,
  output logic [3:0]                      issue_tag,
  output logic [LLRS*8-1:0]               issued_llr,
  input  logic                            wb_load,
  input  logic [7:0]                      wb_row,
  input  logic [LLRS*4-1:0]               wb_word,
  input  logic                            maint_valid,
  input  logic [1:0]                      maint_op,
  input  logic [7:0]                      maint_src,
  input  logic [7:0]                      maint_dst,
  input  logic [$clog2(MOVE_ENTRIES)-1:0] maint_index,
  input  logic                            bist_active,
  input  logic                            bist_write,
  input  logic                            bist_read,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_data,
  input  logic                            bist_expect,
  input  logic                            bist_clear,
  output logic                            bist_fail,
  output logic [LLRS*4-1:0]               rdata,
  output logic                            comb_done,
  output logic                            maint_credit,
  output logic                            move_written,
  output logic                            zero_written
);

  localparam int HEAD_BITS = 8 + 2 + 4;
  localparam int INDEX_BITS = $clog2(MOVE_ENTRIES);
  localparam int MAINT_BITS = 1 + 8 + 8 + INDEX_BITS;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  logic                     queue_empty;
  logic [HEAD_BITS-1:0]     queue_head;
  logic                     comb_push;
  logic                     comb_pop;
  logic                     candidate_valid;
  logic                     read_blocked;
  logic                     issue;
  logic                     comb_slot;
  logic                     comb_read;
  logic                     nopage_issue;

  logic [1:0]               slot_state;
  logic [7:0]               slot_row;
  logic [7:0]               slot_row_next;
  logic [LLRS*4-1:0]        slot_word;
  logic                     slot_clk;
  logic                     slot_full;
  logic                     wb_done;
  logic                     wb_write;

  logic                     maint_push;
  logic                     maint_pop;
  logic                     maint_zero;
  logic                     maint_close;
  logic                     maint_empty;
  logic [MAINT_BITS-1:0]    maint_head;
  logic                     head_zero;
  logic [7:0]               head_src;
  logic [7:0]               head_dst;
  logic [INDEX_BITS-1:0]    head_index;
  logic                     maint_slot;
  logic                     move_read;
  logic                     move_write;
  logic                     zero_write;

  logic                     read_wait;
  logic                     read_redirect;
  logic [7:0]               read_dst;
  logic                     wb_wait;
  logic                     wb_replace;
  logic                     wb_redirect;
  logic [7:0]               wb_dst;
  logic                     held_ready;
  logic [7:0]               held_dst;
  logic [LLRS*4-1:0]        held_data;

  logic                     sram_ce;
  logic                     sram_we;
  logic [7:0]               sram_addr;
  logic [7:0]               other_addr;
  logic [7:0]               read_addr;
  logic [LLRS*4-1:0]        sram_wdata;

  // combining queue
  // row, kind and tag sit in a shift queue so the head row reaches the move check from
  // flops. the llrs stay in gated storage and are read out by the combining stage
  sbm_shift_queue #(
    .WIDTH (HEAD_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_comb_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (comb_push),
    .push_data ({req_row, req_kind, req_tag}),
    .pop       (comb_pop),
    .empty     (queue_empty),
    .head_data (queue_head)
  );

  sbm_bank_queue #(
    .WIDTH (LLRS * 8),
    .DEPTH (QUEUE_DEPTH)
  ) u_llr_queue (
    .clk         (clk),
    .rst         (rst),
    .cg_open     (cg_open),
    .test_enable (test_enable),
    .load        (req_valid),
    .push        (comb_push),
    .push_data   (req_llr),
    .pop         (comb_pop),
    .empty       (queue_empty),
    .grant       (issue_grant),
    .issued_data (issued_llr)
  );

  assign comb_push = req_valid & ~(queue_empty & issue);
  assign comb_pop = ~queue_empty & issue;

  // an empty queue is bypassed
  assign candidate_valid = req_valid | ~queue_empty;
  assign {issue_row, issue_kind, issue_tag} = queue_empty ? {req_row, req_kind, req_tag} : queue_head;

  // combining issue
  // the slot is granted without the move check, and a read that must wait for a move write
  // gives up the slot for this cycle. nopage also waits for a free write-back slot, which
  // keeps the completions of a bank in issue order
  assign issue_request = candidate_valid & (slot_state == SLOT_FREE) & ~(held_ready & issue_kind == KIND_COMBINE);
  assign read_blocked = read_wait & (issue_kind == KIND_COMBINE);
  assign issue = issue_grant & ~read_blocked;
  assign issue_taken = issue;
  assign comb_slot = issue_grant & (issue_kind == KIND_COMBINE);
  assign comb_read = issue & (issue_kind == KIND_COMBINE);
  assign nopage_issue = issue & (issue_kind == KIND_NOPAGE);

  // write-back slot
  assign slot_full = (slot_state == SLOT_FULL);
  assign wb_done = slot_full & ~wb_wait;
  assign wb_write = wb_done & ~wb_replace;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= SLOT_FREE;
    end else if (issue & ~nopage_issue) begin
      slot_state <= SLOT_RESERVED;
    end else if (wb_load) begin
      slot_state <= SLOT_FULL;
    end else if (wb_done) begin
      slot_state <= SLOT_FREE;
    end
  end

  sbm_clkgate u_slot_gate (
    .clk         (clk),
    .enable      (wb_load | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  assign slot_row_next = wb_load ? wb_row : slot_row;

  always_ff @(posedge clk) begin
    slot_row <= slot_row_next;
  end

  // the word must survive cg_open until it is written
  always_ff @(posedge slot_clk) begin
    if (wb_load) begin
      slot_word <= wb_word;
    end
  end

  // maintenance queue
  assign maint_zero = (maint_op == MAINT_ZERO);
  assign maint_close = maint_valid & (maint_op == MAINT_CLOSE);
  assign maint_push = maint_valid & (maint_zero | maint_op == MAINT_MOVE);

  sbm_shift_queue #(
    .WIDTH (MAINT_BITS),
    .DEPTH (MAINT_ENTRIES)
  ) u_maint_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (maint_push),
    .push_data ({maint_zero, maint_src, maint_dst, maint_index}),
    .pop       (maint_pop),
    .empty     (maint_empty),
    .head_data (maint_head)
  );

  assign {head_zero, head_src, head_dst, head_index} = maint_head;

  // a held move write goes ahead of combining reads, and the queue head yields to a combining
  // read that holds the slot even if the move check cancels it, to keep the check off this path
  assign move_write = held_ready & ~slot_full;
  assign maint_slot = ~held_ready & ~slot_full & ~comb_slot;
  assign move_read = maint_slot & ~maint_empty & ~head_zero;
  assign zero_write = maint_slot & ~maint_empty & head_zero;
  assign maint_pop = move_read | zero_write;

  // open moves
  sbm_move_table u_move_table (
    .clk           (clk),
    .rst           (rst),
    .cg_open       (cg_open),
    .test_enable   (test_enable),
    .head_row      (queue_head[HEAD_BITS-1-:8]),
    .new_row       (req_row),
    .bypass        (queue_empty),
    .read_wait     (read_wait),
    .read_redirect (read_redirect),
    .read_dst      (read_dst),
    .wb_row_next   (slot_row_next),
    .wb_wait       (wb_wait),
    .wb_replace    (wb_replace),
    .wb_redirect   (wb_redirect),
    .wb_dst        (wb_dst),
    .held_ready    (held_ready),
    .held_dst      (held_dst),
    .held_data     (held_data),
    .open_ready    (~maint_empty & ~head_zero),
    .open          (move_read),
    .open_index    (head_index),
    .open_src      (head_src),
    .open_dst      (head_dst),
    .write         (move_write),
    .wb_pending    (slot_full),
    .replace_word  (slot_word),
    .rdata         (rdata),
    .close         (maint_close),
    .close_index   (maint_index),
    .zero_fill     (zero_write)
  );

  // port access
  // the collar takes the pins while bist_active, and memory test starts only with every queue
  // empty, so nothing here waits for it. only ce waits for the move check
  assign read_addr = read_redirect ? read_dst : issue_row;

  always_comb begin
    if (slot_full) begin
      other_addr = wb_redirect ? wb_dst : slot_row;
    end else if (held_ready) begin
      other_addr = held_dst;
    end else begin
      other_addr = head_src;
    end
  end

  assign sram_addr = comb_slot ? read_addr : other_addr;
  assign sram_ce = comb_read | wb_write | move_write | move_read | zero_write;
  assign sram_we = wb_write | move_write | zero_write;
  assign sram_wdata = slot_full ? slot_word : held_data;

  sbm_sram_256x128 u_sram (
    .clk         (clk),
    .rst         (rst),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (rdata),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // completions
  assign comb_done = wb_done | nopage_issue;
  assign maint_credit = move_read | zero_write;
  assign move_written = move_write;
  assign zero_written = zero_write;

endmodule
