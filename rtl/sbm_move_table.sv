module sbm_move_table
  import sbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cg_open,
  input  logic                  test_enable,
  input  logic [7:0]            head_row,
  input  logic [7:0]            new_row,
  input  logic                  bypass,
  output logic                  read_wait,
  output logic                  read_redirect,
  output logic [7:0]            read_dst,
  input  logic [7:0]            wb_row_next,
  output logic                  wb_wait,
  output logic                  wb_replace,
  output logic                  wb_redirect,
  output logic [7:0]            wb_dst,
  output logic                  held_ready,
  output logic [7:0]            held_dst,
  output logic [LLRS*4-1:0]     held_data,
  input  logic                  open_ready,
  input  logic                  open,
  input  logic [$clog2(MOVE_ENTRIES)-1:0] open_index,
  input  logic [7:0]            open_src,
  input  logic [7:0]            open_dst,
  input  logic                  write,
  input  logic                  wb_pending,
  input  logic [LLRS*4-1:0]     replace_word,
  input  logic [LLRS*4-1:0]     rdata,
  input  logic                  close,
  input  logic [$clog2(MOVE_ENTRIES)-1:0] close_index,
  input  logic                  zero_fill
);

  logic [MOVE_ENTRIES-1:0]              reading;
  logic [MOVE_ENTRIES-1:0]              holding;
  logic [MOVE_ENTRIES-1:0]              written;
  logic [MOVE_ENTRIES-1:0]              newest;
  logic [MOVE_ENTRIES-1:0][7:0]         src;
  logic [MOVE_ENTRIES-1:0][7:0]         dst;
  logic [MOVE_ENTRIES-1:0][7:0]         src_next;
  logic [MOVE_ENTRIES-1:0]              word_slot;
  logic                                 next_slot;
  logic [1:0][LLRS*4-1:0]               words;
  logic [1:0]                           slot_load;
  logic                                 write_slot;
  logic [1:0][7:0]                      lookup_row;
  wire  [1:0]                           lookup_wait;
  wire  [1:0]                           lookup_redirect;
  wire  [1:0][7:0]                      lookup_dst;
  logic [MOVE_ENTRIES-1:0]              wb_hit;
  logic [MOVE_ENTRIES-1:0]              oldest;
  logic [MOVE_ENTRIES-1:0]              opening;
  logic [MOVE_ENTRIES-1:0]              preload;
  logic [MOVE_ENTRIES-1:0]              closing;
  logic                                 capture;
  logic [MOVE_ENTRIES-1:0]              replacing;
  logic [LLRS*4-1:0]                    load_word;

  // row compare
  // the queue head and the arriving request are both checked, and the empty queue picks
  // one at the end, to keep the bypass select off the compare inputs
  assign lookup_row = {new_row, head_row};

  // the write-back row is known a cycle ahead, so its compare is registered to keep it
  // off the replace path, which selects 128 data bits
  always_comb begin
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      src_next[i] = preload[i] ? open_src : src[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      wb_hit[i] <= (src_next[i] == wb_row_next);
    end
  end

  // combining read of s waits for the move write, then reads d
  // a read sent to d also waits while any move of this bank is between its read and its
  // write, which covers a d that another open move reads or writes
  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [MOVE_ENTRIES-1:0] src_hit;
    logic [MOVE_ENTRIES-1:0] dst_hit;
    logic [7:0]              redirect_dst;

    always_comb begin
      redirect_dst = '0;
      for (int i = 0; i < MOVE_ENTRIES; i++) begin
        src_hit[i] = (src[i] == lookup_row[k]);
        dst_hit[i] = (dst[i] == lookup_row[k]);
        redirect_dst = redirect_dst | ({8{written[i] & src_hit[i]}} & dst[i]);
      end
    end

    assign lookup_redirect[k] = |(written & src_hit);
    assign lookup_wait[k] = |((reading | holding) & (src_hit | dst_hit)) | (lookup_redirect[k] & |(reading | holding));
    assign lookup_dst[k] = redirect_dst;
  end

  assign read_wait = bypass ? lookup_wait[1] : lookup_wait[0];
  assign read_redirect = bypass ? lookup_redirect[1] : lookup_redirect[0];
  assign read_dst = bypass ? lookup_dst[1] : lookup_dst[0];

  // write-back to s replaces the held word, or goes to d once it is written
  assign capture = |reading;
  assign wb_wait = capture & |((reading | holding) & wb_hit);
  assign wb_replace = ~capture & |(holding & wb_hit);
  assign replacing = {MOVE_ENTRIES{wb_pending & ~capture}} & holding & wb_hit;
  assign wb_redirect = |(written & wb_hit);

  always_comb begin
    wb_dst = '0;
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      wb_dst = wb_dst | ({8{written[i] & wb_hit[i]}} & dst[i]);
    end
  end

  // oldest held move
  // at most two moves are reading or held, because a held move blocks the next move read,
  // so the older of two held entries is the one that was not opened last
  assign oldest = |(holding & ~newest) ? (holding & ~newest) : (holding & newest);
  assign held_ready = |holding;

  always_comb begin
    held_dst = '0;
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      held_dst = held_dst | ({8{oldest[i]}} & dst[i]);
    end
  end

  // The oldest held word is the one after the last written, so a register that turns at
  // every move write selects it, which keeps the phase compare off the SRAM data pins.
  // A zero-fill writes this bus while nothing is held, so it must be zero then.
  assign held_data = {LLRS*4{held_ready}} & words[write_slot];

  // phase
  always_comb begin
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      opening[i] = open && open_index == $clog2(MOVE_ENTRIES)'(i);
      preload[i] = open_ready && open_index == $clog2(MOVE_ENTRIES)'(i) && !(reading[i] || holding[i] || written[i]);
      closing[i] = close && close_index == $clog2(MOVE_ENTRIES)'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= '0;
      holding <= '0;
      written <= '0;
      newest <= '0;
    end else begin
      reading <= opening;
      holding <= (holding & ~(oldest & {MOVE_ENTRIES{write}})) | reading;
      written <= (written & ~closing) | (oldest & {MOVE_ENTRIES{write}});
      if (open) begin
        newest <= opening;
      end
    end
  end

  // rows of the next move are loaded while its entry is still free, so the late port
  // decision only sets the phase
  always_ff @(posedge clk) begin
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      src[i] <= src_next[i];
      if (preload[i]) begin
        dst[i] <= open_dst;
      end
    end
  end

  // move buffer
  // Only the entries in READ or HELD carry a word, and there are at most two of them,
  // because a held move blocks the next move read. They are written in the order they
  // were opened, so two words taken in turn at each open are enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
    end else if (open) begin
      next_slot <= ~next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else if (write) begin
      write_slot <= ~write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      if (opening[i]) begin
        word_slot[i] <= next_slot;
      end
    end
  end

  // cg_open clocks both words, so the load term also holds the data in the register
  assign load_word = capture ? rdata : replace_word;

  assign slot_load[0] = |((reading | replacing) & ~word_slot);
  assign slot_load[1] = |((reading | replacing) & word_slot);

  for (genvar s = 0; s < 2; s++) begin : g_word
    logic word_clk;

    sbm_clkgate u_gate (
      .clk         (clk),
      .enable      (slot_load[s] | cg_open | rst),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (slot_load[s]) begin
        words[s] <= load_word;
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
      assert (!close || written[close_index]) else $error("close of entry %0d that is not written", close_index);
      assert (!open || !(reading[open_index] || holding[open_index] || written[open_index])) else $error("move into open entry %0d", open_index);
      assert (!zero_fill || !(|((reading | holding | written) & source_match(open_src)))) else $error("zero-fill of row %0d, the source of an open move", open_src);
      assert ($countones(reading | holding) <= 2) else $error("more than two moves carry a word");
      assert (!held_ready || write_slot == |(oldest & word_slot)) else $error("move buffer word out of order");
    end
  end

  function automatic logic [MOVE_ENTRIES-1:0] source_match(input logic [7:0] row);
    for (int i = 0; i < MOVE_ENTRIES; i++) begin
      source_match[i] = (src[i] == row);
    end
  endfunction
  // synthesis translate_on

endmodule
