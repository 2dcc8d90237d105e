module sbm_translate
  import sbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         cg_open,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_process,
  input  logic [7:0]   in_word,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_llr,
  input  logic         in_next_valid,
  input  logic [7:0]   in_next_process,

  output logic         pm_rd_en,
  output logic [7:0]   pm_rd_process,
  input  logic [127:0] pm_rd_data,
  input  logic         pm_rd_proc_valid,
  input  logic         pm_rd_pause,
  input  logic         pm_wr_pending,
  input  logic [7:0]   pm_wr_target,
  input  logic [127:0] pm_wr_data,
  input  logic         pm_wr_proc_valid,
  input  logic         tr_invalidate,

  input  logic         grant_start,
  input  logic [7:0]   grant_start_process,
  input  logic         grant_busy,
  input  logic [7:0]   grant_busy_process,
  output logic         grant_passed,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_process,
  output logic [7:0]   out_word,
  output logic         out_last,
  output logic [1:0]   out_kind,
  output logic [7:0]   out_row,
  output logic [255:0] out_llr,
  output logic         out_nopage,
  output logic [3:0]   next_bank,

  output logic [15:0]  issue,
  output logic         nopage_seen,
  output logic         idle
);

  // stage 2, page-map read
  logic         s2_valid;
  logic         s2_read;
  logic         s2_fresh;
  logic [7:0]   s2_process;
  logic [7:0]   s2_word;
  logic         s2_first;
  logic         s2_last;
  logic [255:0] s2_llr;

  // stage 3 and the translation register
  logic         s3_valid;
  logic [7:0]   s3_word;
  logic         s3_first;
  logic         s3_last;
  logic [255:0] s3_llr;
  logic         tr_valid;
  logic [7:0]   tr_process;
  logic [127:0] tr_word;
  logic         tr_proc_valid;

  logic         hold;
  logic [3:0]   of_grant;
  logic [2:0]   ahead_start;
  logic [2:0]   ahead_of_grant;
  logic         held_match;
  logic         busy_seen;
  logic         s3_exit;
  logic         s3_free;
  logic         s2_advance;
  logic         s2_load;
  logic         ahead_known;
  logic [7:0]   ahead_process;
  logic         in_read;
  logic         reread;
  logic         read_hit;
  logic         held_hit;
  logic         tr_load;
  logic [3:0]   index;
  logic         nopage;
  logic         s2_clk;
  logic         s3_clk;
  logic         tr_clk;

  // grant_busy_process only changes as grant_busy rises, so the first busy cycle holds every beat
  // and the compare, made a cycle ahead against the next held process, is exact after it
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= grant_busy;
    end
  end

  always_ff @(posedge clk) begin
    held_match <= grant_busy_process == (tr_load ? s2_process : tr_process);
  end

  // Beats of the process already in stage 3, stage 2 or the ingress as a grant starts were accepted
  // before it, so they pass with the old pages. The beats up to the last of them are counted as they
  // leave stage 3, and the allocator takes its drain snapshot once all have gone.
  assign of_grant[0] = s3_valid & (tr_process == grant_start_process);
  assign of_grant[1] = s2_valid & (s2_process == grant_start_process);
  assign of_grant[2] = in_valid & (in_process == grant_start_process);
  assign of_grant[3] = in_next_valid & (in_next_process == grant_start_process);

  always_comb begin
    if (of_grant[3]) begin
      ahead_start = 3'(s3_valid) + 3'(s2_valid) + 3'd2;
    end else if (of_grant[2]) begin
      ahead_start = 3'(s3_valid) + 3'(s2_valid) + 3'd1;
    end else if (of_grant[1]) begin
      ahead_start = 3'(s3_valid) + 3'd1;
    end else if (of_grant[0]) begin
      ahead_start = 3'd1;
    end else begin
      ahead_start = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_of_grant <= '0;
    end else if (grant_start) begin
      ahead_of_grant <= ahead_start - 3'(s3_exit & (|of_grant));
    end else if (s3_exit & (ahead_of_grant != '0)) begin
      ahead_of_grant <= ahead_of_grant - 3'd1;
    end
  end

  assign grant_passed = ahead_of_grant == '0;

  // handshakes
  assign hold = grant_busy & grant_passed & (held_match | !busy_seen);
  assign out_valid = s3_valid & !hold;
  assign s3_exit = out_valid & out_ready;
  assign s3_free = !s3_valid | s3_exit;
  assign s2_advance = s2_valid & s3_free & (!s2_read | s2_fresh);
  assign in_ready = !s2_valid | s2_advance;
  assign s2_load = in_valid & in_ready;
  assign next_bank = s2_advance ? s2_word[3:0] : s3_word[3:0];

  // page-map read on a change of process
  assign ahead_known = s2_valid | tr_valid;
  assign ahead_process = s2_valid ? s2_process : tr_process;
  assign in_read = !ahead_known | (in_process != ahead_process);

  // the read data lasts one cycle, so a stage 2 beat that could not move on reads again once stage 3 frees
  // a beat that arrives during a pause enters stage 2 unread and reads the same way
  assign reread = s2_valid & s2_read & !s2_fresh & s3_free;
  assign pm_rd_en = ((s2_load & in_read) | reread) & !pm_rd_pause;
  assign pm_rd_process = (s2_valid & s2_read & !s2_fresh) ? s2_process : in_process;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_read <= 1'b0;
      s2_fresh <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (in_ready) begin
        s2_valid <= in_valid;
      end
      if (in_ready) begin
        s2_read <= in_read;
      end
      s2_fresh <= pm_rd_en;
      if (s3_free) begin
        s3_valid <= s2_advance;
      end
    end
  end

  sbm_clkgate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  // an empty stage may load anything, which keeps the selects short
  always_ff @(posedge s2_clk) begin
    if (in_ready) begin
      s2_process <= in_process;
      s2_word <= in_word;
      s2_first <= in_first;
      s2_last <= in_last;
      s2_llr <= in_llr;
    end
  end

  sbm_clkgate u_s3_gate (
    .clk         (clk),
    .enable      (s2_advance | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (s3_free) begin
      s3_word <= s2_word;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_llr <= s2_llr;
    end
  end

  // translation register
  // a map write in the cycle of the read data is missing from that data, so it replaces the read word,
  // and a write to the held process updates the held word
  // the write goes ahead only without a translation read, and its target is compared before that select
  assign read_hit = pm_wr_pending & !pm_rd_en & (pm_wr_target == s2_process);
  assign held_hit = pm_wr_pending & !pm_rd_en & (pm_wr_target == tr_process);
  assign tr_load = s2_advance & s2_read;

  always_ff @(posedge clk) begin
    if (rst | tr_invalidate) begin
      tr_valid <= 1'b0;
    end else if (tr_load) begin
      tr_valid <= 1'b1;
    end
  end

  sbm_clkgate u_tr_gate (
    .clk         (clk),
    .enable      (tr_load | held_hit | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (tr_clk)
  );

  always_ff @(posedge tr_clk) begin
    if (tr_load) begin
      tr_process <= s2_process;
      tr_word <= read_hit ? pm_wr_data : pm_rd_data;
      tr_proc_valid <= read_hit ? pm_wr_proc_valid : pm_rd_proc_valid;
    end else if (held_hit) begin
      tr_word <= pm_wr_data;
      tr_proc_valid <= pm_wr_proc_valid;
    end
  end

  // translation at the stage 3 exit, so a held beat sees every map write made meanwhile
  assign index = s3_word[7:4];
  assign nopage = !tr_proc_valid | (index >= tr_word[123:120]);
  assign out_row = tr_word[index * 8 +: 8];
  assign out_kind = nopage ? KIND_NOPAGE : (s3_first ? KIND_FIRST : KIND_COMBINE);
  assign out_process = tr_process;
  assign out_word = s3_word;
  assign out_last = s3_last;
  assign out_llr = s3_llr;
  assign out_nopage = nopage;

  assign issue = s3_exit ? (16'd1 << s3_word[3:0]) : 16'd0;
  assign nopage_seen = s3_exit & nopage;
  assign idle = !s2_valid & !s3_valid;

endmodule
