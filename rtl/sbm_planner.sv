module sbm_planner
  import sbm_pkg::*;
#(
  parameter int DRAIN_SLOTS = 4
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cg_open,
  input  logic                   test_enable,

  input  logic                   planner_en,
  input  logic [3:0]             move_interval,
  input  logic                   bist_hold,
  input  logic [127:0]           region_base,
  input  logic [143:0]           region_size,
  input  logic [255:0]           page_valid,

  // allocator
  input  logic                   grant_active,
  input  logic [7:0]             grant_process,
  output logic                   grant_process_moving,
  input  logic                   lock,
  input  logic                   alloc_map_req,

  // owner table
  output logic                   scan_req,
  output logic [7:0]             scan_row,
  input  logic                   scan_gnt,
  input  logic [11:0]            owner_rdata,
  output logic                   owner_write,
  output logic [7:0]             owner_write_row,
  output logic [11:0]            owner_wdata,
  input  logic                   owner_wr_en,
  input  logic [7:0]             owner_wr_row,
  input  logic                   row_free_en,
  input  logic [7:0]             row_free_row,

  // page map
  output logic                   map_req,
  output logic                   map_write,
  output logic [7:0]             map_process,
  output logic [127:0]           map_wdata,
  input  logic                   map_gnt,
  input  logic [127:0]           map_rdata,

  // destination row
  output logic [7:0]             head_base,
  output logic [8:0]             head_limit,
  input  logic                   finder_fresh,
  input  logic                   finder_found,
  input  logic [7:0]             finder_row,
  output logic                   issue,
  output logic                   page_clear,
  output logic [7:0]             page_clear_row,

  // maintenance bus
  output logic                   move_req,
  output logic [7:0]             move_src,
  output logic [7:0]             move_dst,
  output logic [2:0]             move_index,
  input  logic                   move_gnt,
  output logic                   close_req,
  output logic [2:0]             close_index,
  input  logic                   close_gnt,
  output logic                   close,
  input  logic [15:0]            move_written,

  // drain
  output logic [DRAIN_SLOTS-1:0] drain_take,
  input  logic [DRAIN_SLOTS-1:0] drain_done,

  output logic                   moves_open
);

  localparam int ENTRY_BITS = $clog2(MOVE_ENTRIES);
  localparam int SLOT_BITS = $clog2(DRAIN_SLOTS);
  localparam int WRITTEN_BITS = $clog2(MOVE_ENTRIES + 1);
  localparam int QUEUE_SLOTS = 3;

  typedef enum logic {
    SWITCH_READ,
    SWITCH_WRITE
  } switch_t;

  logic                   scanning;

  // scan and owner read
  logic [7:0]             scan_next;
  logic [15:0]            scan_bits;
  logic [3:0]             scan_low;
  logic                   cand_valid;
  logic                   cand_load;
  logic                   read_fire;
  logic                   room;
  logic [2:0]             in_flight;
  logic                   read_valid;
  logic [7:0]             read_row;
  logic                   owner_valid;
  logic [7:0]             owner_row;
  logic [11:0]            owner_data;
  logic                   owner_held;
  logic                   written_seen;
  logic [7:0]             written_row;
  logic                   freed_seen;
  logic [7:0]             freed_row;
  logic                   owner_changed;
  logic [3:0]             read_carrier;
  logic [7:0]             owner_base;
  logic [8:0]             owner_size;

  // outside-region test
  logic [8:0]             owner_limit;
  logic                   outside;
  logic                   push;

  // candidate queue, entry 0 is the head
  logic [1:0]             queue_count;
  logic [1:0]             queue_count_next;
  logic [7:0]             queue_src [QUEUE_SLOTS];
  logic [7:0]             queue_process [QUEUE_SLOTS];
  logic [3:0]             queue_page [QUEUE_SLOTS];
  logic [7:0]             queue_base [QUEUE_SLOTS];
  logic [8:0]             queue_limit [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] queue_stale;
  logic                   head_valid;
  logic                   head_change;
  logic                   head_settled;
  logic                   pop;
  logic                   drop;
  logic                   queue_clk;

  // issue checks
  logic [3:0]             gap;
  logic                   src_busy;
  logic                   head_reject;

  // open-move table
  logic [MOVE_ENTRIES-1:0] entry_valid;
  logic [7:0]             entry_src [MOVE_ENTRIES];
  logic [7:0]             entry_dst [MOVE_ENTRIES];
  logic [7:0]             entry_process [MOVE_ENTRIES];
  logic [3:0]             entry_page [MOVE_ENTRIES];
  logic [ENTRY_BITS-1:0]  head;
  logic [ENTRY_BITS-1:0]  switch_at;
  logic [ENTRY_BITS-1:0]  tail;
  logic                   entry_clk;

  // switch
  switch_t                switch_state;
  logic [7:0]             switch_dst;
  logic [7:0]             switch_process;
  logic [3:0]             switch_page;
  logic [WRITTEN_BITS-1:0] written [16];
  logic [15:0]            kept_if_switched;
  logic [15:0]            kept_if_not;
  logic                   written_all;
  logic                   switch_ready;
  logic                   switch_done;
  logic [DRAIN_SLOTS-1:0] slot_busy;
  logic [SLOT_BITS-1:0]   switch_slot;
  logic [SLOT_BITS-1:0]   head_slot;

  assign scanning = planner_en & ~bist_hold;

  // next valid row at or after the scan pointer, one group of sixteen per cycle
  assign scan_bits = page_valid[16*scan_next[7:4] +: 16] & (16'hffff << scan_next[3:0]);

  always_comb begin
    scan_low = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (scan_bits[i]) begin
        scan_low = 4'(i);
      end
    end
  end

  assign cand_load = ~cand_valid | read_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_next <= 8'd0;
      cand_valid <= 1'b0;
    end else if (~scanning) begin
      cand_valid <= 1'b0;
    end else if (cand_load) begin
      cand_valid <= |scan_bits;
      if (|scan_bits) begin
        scan_next <= {scan_next[7:4], scan_low} + 8'd1;
      end else begin
        scan_next <= {scan_next[7:4] + 4'd1, 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load & (|scan_bits)) begin
      scan_row <= {scan_next[7:4], scan_low};
    end
  end

  // Every owner read may become a candidate, so a read is only made while the queue has room for
  // all of them.
  assign in_flight = 3'(read_valid) + 3'(owner_valid) + 3'(queue_count);
  assign room = in_flight < 3'(QUEUE_SLOTS);
  assign scan_req = scanning & cand_valid & room;
  assign read_fire = scan_req & scan_gnt;

  always_ff @(posedge clk) begin
    if (rst | ~scanning) begin
      read_valid <= 1'b0;
      owner_valid <= 1'b0;
    end else begin
      read_valid <= read_fire;
      owner_valid <= read_valid;
    end
  end

  // Owner-table writes and freed rows are seen one cycle late, and any of them for a row after
  // its capture makes the candidate stale. Until the capture the page-valid vector shows a freed
  // row. An owner write is only possible to a row that was free before, which is seen the same way.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_seen <= 1'b0;
      freed_seen <= 1'b0;
    end else begin
      written_seen <= owner_wr_en;
      freed_seen <= row_free_en;
    end
  end

  always_ff @(posedge clk) begin
    written_row <= owner_wr_row;
    freed_row <= row_free_row;
  end

  // the owner's region is looked up as the data is captured
  assign read_carrier = owner_rdata[7:4];

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_row <= scan_row;
    end
    if (read_valid) begin
      owner_row <= read_row;
      owner_held <= page_valid[read_row];
      owner_data <= owner_rdata;
      owner_base <= region_base[8*read_carrier +: 8];
      owner_size <= region_size[9*read_carrier +: 9];
    end
  end

  // rows held outside their carrier's region
  assign owner_limit = 9'(owner_base) + owner_size;
  assign outside = (owner_row < owner_base) | (9'(owner_row) >= owner_limit);
  assign owner_changed = (written_seen & (written_row == owner_row)) | (freed_seen & (freed_row == owner_row));
  assign push = scanning & owner_valid & owner_held & outside & ~owner_changed;

  // candidate queue
  assign head_valid = queue_count != 2'd0;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);
  assign head_change = pop | (push & ~head_valid);

  always_ff @(posedge clk) begin
    if (rst | ~scanning) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  sbm_clkgate u_queue_gate (
    .clk         (clk),
    .enable      (push | pop | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  for (genvar i = 0; i < QUEUE_SLOTS; i++) begin : g_queue
    logic       shift;
    logic       fill;
    logic [7:0] next_src;
    logic [7:0] next_process;
    logic [3:0] next_page;
    logic [7:0] next_base;
    logic [8:0] next_limit;
    logic       next_stale;
    logic       stale_now;

    if (i < QUEUE_SLOTS - 1) begin : g_next
      assign next_src = queue_src[i + 1];
      assign next_process = queue_process[i + 1];
      assign next_page = queue_page[i + 1];
      assign next_base = queue_base[i + 1];
      assign next_limit = queue_limit[i + 1];
      assign next_stale = queue_stale[i + 1];
      assign shift = pop;
    end else begin : g_last
      assign next_src = queue_src[i];
      assign next_process = queue_process[i];
      assign next_page = queue_page[i];
      assign next_base = queue_base[i];
      assign next_limit = queue_limit[i];
      assign next_stale = queue_stale[i];
      assign shift = 1'b0;
    end

    assign fill = push & (2'(i) == queue_count - 2'(pop));

    always_ff @(posedge queue_clk) begin
      if (fill) begin
        queue_src[i] <= owner_row;
        queue_process[i] <= owner_data[7:0];
        queue_page[i] <= owner_data[11:8];
        queue_base[i] <= owner_base;
        queue_limit[i] <= owner_limit;
      end else if (shift) begin
        queue_src[i] <= next_src;
        queue_process[i] <= next_process;
        queue_page[i] <= next_page;
        queue_base[i] <= next_base;
        queue_limit[i] <= next_limit;
      end
    end

    logic [7:0] watched;

    assign watched = shift ? next_src : queue_src[i];
    assign stale_now = (shift ? next_stale : queue_stale[i]) | (written_seen & (written_row == watched)) | (freed_seen & (freed_row == watched));

    always_ff @(posedge clk) begin
      if (rst | fill) begin
        queue_stale[i] <= 1'b0;
      end else begin
        queue_stale[i] <= stale_now;
      end
    end
  end

  assign head_base = queue_base[0];
  assign head_limit = queue_limit[0];

  // issue checks on the head
  always_comb begin
    src_busy = 1'b0;
    for (int e = 0; e < MOVE_ENTRIES; e++) begin
      if (entry_valid[e] & ((entry_src[e] == queue_src[0]) | (entry_dst[e] == queue_src[0]))) begin
        src_busy = 1'b1;
      end
    end
  end

  // The open-move check is registered and only used once the head has stayed for a cycle, as the
  // finder result is. A move issued meanwhile is from this head, which leaves the queue with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_settled <= 1'b0;
      head_reject <= 1'b0;
    end else begin
      head_settled <= ~head_change;
      head_reject <= src_busy;
    end
  end

  // The finder serves the allocator while it holds the lock, so its result is only read without it.
  // No move is issued while any grant is in progress, as the rows it takes and releases change
  // owners under the scan.
  assign drop = head_valid & head_settled & (queue_stale[0] | head_reject | (~lock & finder_fresh & ~finder_found));
  assign move_req = scanning & head_valid & head_settled & ~drop & ~grant_active & finder_fresh & finder_found & (gap >= move_interval) & ~entry_valid[tail];
  assign issue = move_req & move_gnt;
  assign pop = issue | drop;

  assign move_src = queue_src[0];
  assign move_dst = finder_row;
  assign move_index = tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 4'hf;
    end else if (issue) begin
      gap <= 4'd1;
    end else if (gap != 4'hf) begin
      gap <= gap + 4'd1;
    end
  end

  // open-move table, filled and retired in order
  sbm_clkgate u_entry_gate (
    .clk         (clk),
    .enable      (issue | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  for (genvar e = 0; e < MOVE_ENTRIES; e++) begin : g_entry
    always_ff @(posedge entry_clk) begin
      if (issue & (tail == ENTRY_BITS'(e))) begin
        entry_src[e] <= queue_src[0];
        entry_dst[e] <= finder_row;
        entry_process[e] <= queue_process[0];
        entry_page[e] <= queue_page[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (issue & (tail == ENTRY_BITS'(e))) begin
        entry_valid[e] <= 1'b1;
      end else if (close & (head == ENTRY_BITS'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    grant_process_moving = 1'b0;
    for (int e = 0; e < MOVE_ENTRIES; e++) begin
      if (entry_valid[e] & (entry_process[e] == grant_process)) begin
        grant_process_moving = 1'b1;
      end
    end
  end

  assign moves_open = |entry_valid;

  // destination writes seen per bank, in move order
  for (genvar b = 0; b < 16; b++) begin : g_written
    assign kept_if_switched[b] = move_written[b] ? (written[b] != '0) : (written[b] > WRITTEN_BITS'(1));
    assign kept_if_not[b] = move_written[b] | (written[b] != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        written[b] <= '0;
      end else if (move_written[b] != switch_done) begin
        written[b] <= switch_done ? written[b] - 1'b1 : written[b] + 1'b1;
      end
    end
  end

  // the late switch decision only picks between two precomputed results
  always_ff @(posedge clk) begin
    if (rst) begin
      written_all <= 1'b0;
    end else begin
      written_all <= switch_done ? &kept_if_switched : &kept_if_not;
    end
  end

  // switch the page map and owner table once all 16 banks have written d
  assign switch_slot = switch_at[SLOT_BITS-1:0];
  assign head_slot = head[SLOT_BITS-1:0];
  assign switch_ready = written_all & ~slot_busy[switch_slot] & ~alloc_map_req;

  assign map_write = switch_state == SWITCH_WRITE;
  assign map_req = map_write | switch_ready;
  assign map_process = map_write ? switch_process : entry_process[switch_at];

  always_ff @(posedge clk) begin
    if (switch_state == SWITCH_READ) begin
      switch_dst <= entry_dst[switch_at];
      switch_process <= entry_process[switch_at];
      switch_page <= entry_page[switch_at];
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_patch
    assign map_wdata[8*i +: 8] = (switch_page == 4'(i)) ? switch_dst : map_rdata[8*i +: 8];
  end

  assign map_wdata[127:120] = map_rdata[127:120];

  // the owner write repeats harmlessly when the map write has to be read again
  assign owner_write = map_write;
  assign owner_write_row = switch_dst;
  assign owner_wdata = {switch_page, switch_process};

  assign switch_done = map_write & map_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_state <= SWITCH_READ;
      switch_at <= '0;
    end else begin
      case (switch_state)
        SWITCH_READ: begin
          if (map_req & map_gnt) begin
            switch_state <= SWITCH_WRITE;
          end
        end

        SWITCH_WRITE: begin
          switch_state <= SWITCH_READ;
          if (map_gnt) begin
            switch_at <= switch_at + 1'b1;
          end
        end

        default: begin
          switch_state <= SWITCH_READ;
        end
      endcase
    end
  end

  // drain of requests translated with the old row, then close
  assign close_req = entry_valid[head] & slot_busy[head_slot] & drain_done[head_slot];
  assign close = close_req & close_gnt;
  assign close_index = head;
  assign page_clear = close;
  assign page_clear_row = entry_src[head];

  for (genvar s = 0; s < DRAIN_SLOTS; s++) begin : g_slot
    assign drain_take[s] = switch_done & (switch_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
      end else if (drain_take[s]) begin
        slot_busy[s] <= 1'b1;
      end else if (close & (head_slot == SLOT_BITS'(s))) begin
        slot_busy[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (close) begin
        head <= head + 1'b1;
      end
      if (issue) begin
        tail <= tail + 1'b1;
      end
    end
  end

endmodule
