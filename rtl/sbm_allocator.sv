module sbm_allocator
  import sbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ports,
  input  logic         cg_open,
  input  logic         test_enable,

  // command and response
  input  logic [63:0]  hc_cmd_data,
  input  logic         hc_cmd_valid,
  output logic         hc_cmd_ready,
  output logic [63:0]  hc_rsp_data,
  output logic         hc_rsp_valid,
  input  logic         hc_rsp_ready,
  input  logic         bist_hold,

  // regions and usage
  input  logic [127:0] region_base,
  input  logic [143:0] region_size,
  output logic [143:0] carrier_used,
  input  logic         clear_valid,

  output logic         grant_start,
  input  logic         grant_passed,
  output logic         grant_busy,
  output logic         grant_active,
  output logic [7:0]   grant_process,

  // page map
  output logic         map_req,
  output logic         map_write,
  output logic [127:0] map_wdata,
  output logic         map_proc_valid,
  input  logic         map_gnt,
  input  logic [123:0] map_rdata,
  input  logic         map_rdata_proc_valid,

  // owner table and rows
  output logic         owner_req,
  output logic [11:0]  owner_wdata,
  input  logic         owner_gnt,
  output logic         take,
  output logic         page_release,
  output logic [7:0]   page_release_row,
  input  logic         page_release_gnt,
  output logic         lock,
  output logic [7:0]   lock_base,
  output logic [8:0]   lock_limit,
  input  logic         finder_found,
  input  logic         finder_fresh,
  input  logic [7:0]   finder_row,
  output logic         count_enable,
  input  logic [8:0]   free_count,
  input  logic         count_last,

  // drain and open moves
  output logic         drain_take,
  input  logic         drain_done,
  input  logic         process_moving,

  // zero-fill
  output logic         zero_req,
  output logic [7:0]   zero_row,
  input  logic         zero_gnt,
  input  logic [15:0]  zero_written
);

  typedef enum logic [3:0] {
    IDLE,
    READ_COUNT,
    COUNT_DATA,
    CHECK,
    DECIDE,
    COUNT,
    SPACE,
    SNAPSHOT,
    QUIET,
    READ_WORD,
    WORD_DATA,
    TAKE,
    ZERO,
    WRITE,
    RELEASE,
    RESPOND
  } state_t;

  state_t       state;
  state_t       state_next;

  // command
  logic [7:0]   cmd_process;
  logic [3:0]   cmd_pages;
  logic         cmd_new_block;
  logic [15:0]  cmd_tag;
  logic         accept;
  logic         idle;

  // grant
  logic [3:0]   old_pages;
  logic [3:0]   index;
  logic [119:0] word;
  logic [7:0]   word_row;
  logic [3:0]   carrier;
  logic         grow;
  logic [3:0]   added;
  logic [3:0]   zero_start;
  logic [8:0]   used_now;
  logic [8:0]   used_held;
  logic [8:0]   size_held;
  logic [7:0]   base_held;
  logic [8:0]   used [16];
  logic [8:0]   used_next;
  logic         quota_fail;
  logic         nothing_to_do;
  logic         quota_fail_q;
  logic         nothing_to_do_q;
  logic         no_space;
  logic         last_take;
  logic         used_write;
  logic         word_load;
  logic         word_clk;
  logic         used_clk;

  // zero-fill progress
  logic [3:0]   zero_issued;
  logic [7:0]   zero_seen;
  logic [15:0]  zero_written_q;
  logic [4:0]   zero_pulses;

  // response
  logic         post;
  logic [2:0]   post_status;
  logic [3:0]   post_pages;
  logic [2:0]   rsp_status;
  logic [3:0]   rsp_pages;
  logic [8:0]   rsp_used;

  assign accept = hc_cmd_valid & hc_cmd_ready;
  assign grant_start = accept;

  // the state machine learns of the response transfer from hc_rsp_valid a cycle later, which keeps
  // hc_rsp_ready on the handshake flops only, and RESPOND with the response gone acts as IDLE
  assign idle = (state == IDLE) | ((state == RESPOND) & ~hc_rsp_valid);

  assign carrier = cmd_process[7:4];
  assign grow = cmd_pages > old_pages;
  assign added = cmd_pages - old_pages;
  assign zero_start = cmd_new_block ? 4'd0 : old_pages;
  assign used_now = used[carrier];
  assign quota_fail = grow & ({1'b0, used_held} + 10'(added) > {1'b0, size_held});
  assign nothing_to_do = (cmd_pages == old_pages) & ~cmd_new_block;
  assign no_space = free_count < 9'(added);
  assign word_row = word[8*index +: 8];
  assign last_take = take & (index == cmd_pages - 4'd1);

  // state machine
  always_comb begin
    state_next = state;
    post = 1'b0;
    post_status = STATUS_OK;
    post_pages = cmd_pages;

    case (state)
      IDLE: begin
        if (accept) begin
          state_next = READ_COUNT;
        end
      end

      READ_COUNT: begin
        if (map_gnt) begin
          state_next = COUNT_DATA;
        end
      end

      COUNT_DATA: begin
        state_next = CHECK;
      end

      CHECK: begin
        state_next = DECIDE;
      end

      DECIDE: begin
        if (quota_fail_q) begin
          state_next = RESPOND;
          post = 1'b1;
          post_status = STATUS_QUOTA;
          post_pages = old_pages;
        end else if (nothing_to_do_q) begin
          state_next = RESPOND;
          post = 1'b1;
        end else if (grow) begin
          state_next = COUNT;
        end else begin
          state_next = SNAPSHOT;
        end
      end

      COUNT: begin
        if (count_last) begin
          state_next = SPACE;
        end
      end

      SPACE: begin
        if (no_space) begin
          state_next = RESPOND;
          post = 1'b1;
          post_status = STATUS_NOSPACE;
          post_pages = old_pages;
        end else begin
          state_next = SNAPSHOT;
        end
      end

      SNAPSHOT: begin
        if (grant_passed) begin
          state_next = QUIET;
        end
      end

      QUIET: begin
        if (drain_done & ~process_moving) begin
          state_next = READ_WORD;
        end
      end

      READ_WORD: begin
        if (map_gnt) begin
          state_next = WORD_DATA;
        end
      end

      WORD_DATA: begin
        state_next = grow ? TAKE : ZERO;
      end

      TAKE: begin
        if (last_take) begin
          state_next = ZERO;
        end
      end

      ZERO: begin
        if ((index >= cmd_pages) & (zero_seen == {zero_issued, 4'd0})) begin
          state_next = WRITE;
        end
      end

      WRITE: begin
        if (map_gnt) begin
          state_next = RELEASE;
        end
      end

      RELEASE: begin
        if (index >= old_pages) begin
          state_next = RESPOND;
          post = 1'b1;
        end
      end

      RESPOND: begin
        if (accept) begin
          state_next = READ_COUNT;
        end else if (~hc_rsp_valid) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      grant_busy <= 1'b0;
      grant_active <= 1'b0;
      lock <= 1'b0;
    end else begin
      state <= state_next;
      grant_busy <= accept | (grant_busy & ~post);
      grant_active <= accept | (grant_active & ~((state == RESPOND) & hc_rsp_ready));
      if ((state == DECIDE) & ~quota_fail_q & ~nothing_to_do_q & grow) begin
        lock <= 1'b1;
      end else if (((state == SPACE) & no_space) | last_take) begin
        lock <= 1'b0;
      end
    end
  end

  // port handshakes
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      hc_cmd_ready <= 1'b0;
      hc_rsp_valid <= 1'b0;
    end else begin
      hc_cmd_ready <= ~bist_hold & ((idle & ~accept) | ((state == RESPOND) & hc_rsp_valid & hc_rsp_ready));
      if (post) begin
        hc_rsp_valid <= 1'b1;
      end else if (hc_rsp_ready) begin
        hc_rsp_valid <= 1'b0;
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_process <= hc_cmd_data[7:0];
      cmd_pages <= hc_cmd_data[11:8];
      cmd_new_block <= hc_cmd_data[12];
      cmd_tag <= hc_cmd_data[31:16];
    end
  end

  assign grant_process = cmd_process;

  // page count and carrier figures of the grant
  always_ff @(posedge clk) begin
    if (state == COUNT_DATA) begin
      old_pages <= map_rdata_proc_valid ? map_rdata[123:120] : 4'd0;
      used_held <= used_now;
      size_held <= region_size[9*carrier +: 9];
      base_held <= region_base[8*carrier +: 8];
    end
  end

  // page index loop, shared by take, zero-fill and release
  always_ff @(posedge clk) begin
    if (state == WORD_DATA) begin
      index <= grow ? old_pages : zero_start;
    end else if (last_take) begin
      index <= zero_start;
    end else if (take | zero_gnt | (page_release & page_release_gnt)) begin
      index <= index + 4'd1;
    end else if ((state == WRITE) & map_gnt) begin
      index <= cmd_pages;
    end
  end

  // quota test and region held for the count and the takes
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      quota_fail_q <= quota_fail;
      nothing_to_do_q <= nothing_to_do;
      lock_base <= base_held;
      lock_limit <= 9'(base_held) + size_held;
    end
  end

  assign count_enable = state == COUNT;
  assign drain_take = (state == SNAPSHOT) & grant_passed;

  // new rows, lowest first
  assign owner_req = (state == TAKE) & finder_fresh & finder_found;
  assign owner_wdata = {index, cmd_process};
  assign take = owner_req & owner_gnt;

  // page-map word
  assign word_load = state == WORD_DATA;

  sbm_clkgate u_word_gate (
    .clk         (clk),
    .enable      (word_load | take | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  for (genvar i = 0; i < 15; i++) begin : g_word
    always_ff @(posedge word_clk) begin
      if (word_load) begin
        word[8*i +: 8] <= map_rdata[8*i +: 8];
      end else if (take & (index == 4'(i))) begin
        word[8*i +: 8] <= finder_row;
      end
    end
  end

  assign map_req = (state == READ_COUNT) | (state == READ_WORD) | (state == WRITE);
  assign map_write = state == WRITE;
  assign map_wdata = {4'd0, cmd_pages, word};
  assign map_proc_valid = cmd_pages != 4'd0;

  // zero-fill of added pages, or of every page for a new block
  assign zero_req = (state == ZERO) & (index < cmd_pages);
  assign zero_row = word_row;

  // The completions are registered as they arrive and counted in the next cycle. The
  // slices' bits cross the die, and counting them before the register left 67 ps of
  // setup short at global route (run r20). The count reaches zero_seen in the same
  // cycle as before.
  always_comb begin
    zero_pulses = 5'd0;
    for (int b = 0; b < 16; b++) begin
      zero_pulses = zero_pulses + 5'(zero_written_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state == READ_COUNT)) begin
      zero_written_q <= 16'd0;
      zero_issued <= 4'd0;
      zero_seen <= 8'd0;
    end else begin
      zero_written_q <= zero_written;
      if (zero_gnt) begin
        zero_issued <= zero_issued + 4'd1;
      end
      zero_seen <= zero_seen + 8'(zero_pulses);
    end
  end

  // rows of a shrink, released after the map write
  assign page_release = (state == RELEASE) & (index < old_pages);
  assign page_release_row = word_row;

  // pages held by each carrier
  assign used_write = (state == WRITE) & map_gnt;
  assign used_next = used_held + 9'(cmd_pages) - 9'(old_pages);

  sbm_clkgate u_used_gate (
    .clk         (clk),
    .enable      (used_write | clear_valid | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (used_clk)
  );

  for (genvar c = 0; c < 16; c++) begin : g_used
    always_ff @(posedge used_clk) begin
      if (rst | clear_valid) begin
        used[c] <= 9'd0;
      end else if (used_write & (carrier == 4'(c))) begin
        used[c] <= used_next;
      end
    end

    assign carrier_used[9*c +: 9] = used[c];
  end

  // response
  always_ff @(posedge clk) begin
    if (post) begin
      rsp_status <= post_status;
      rsp_pages <= post_pages;
      rsp_used <= used_now;
    end
  end

  assign hc_rsp_data = {23'd0, rsp_used, cmd_tag, 1'b0, rsp_status, rsp_pages, cmd_process};

endmodule
