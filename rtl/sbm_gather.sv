module sbm_gather
  import sbm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_ports,
  input  logic          cg_open,
  input  logic          test_enable,

  input  logic          alloc,
  input  logic [15:0]   alloc_user,
  input  logic          alloc_last,
  input  logic          alloc_nopage,
  output logic [3:0]    slot_free_next,
  output logic [7:0]    slot_index,

  input  logic [3:0]    res_valid,
  input  logic [15:0]   res_tag,
  input  logic [1023:0] res_llr,

  output logic [255:0]  dec_tdata,
  output logic [16:0]   dec_tuser,
  output logic          dec_tlast,
  output logic          dec_tvalid,
  input  logic          dec_tready,

  output logic          idle
);

  // each slice owns a quarter of the slots (tag = {index, slice}), so a slot is written from one slice bus only
  localparam int SLICE_SLOTS = SLOTS / 4;
  localparam int ORDER_BITS = $clog2(SLOTS);

  logic [1:0]             alloc_pointer [4];
  logic [1:0]             read_pointer [4];
  logic [SLICE_SLOTS-1:0] busy [4];
  logic [SLICE_SLOTS-1:0] present [4];
  logic [255:0]           slot_llr [4][SLICE_SLOTS];
  logic [255:0]           next_llr [4];
  logic [3:0]             next_present;
  logic [3:0]             slice_busy;

  logic [17:0]            order [SLOTS];
  logic [ORDER_BITS-1:0]  order_write;
  logic [ORDER_BITS-1:0]  order_read;
  logic [ORDER_BITS-1:0]  order_next;

  logic [17:0]            head;
  logic [1:0]             head_slice;
  logic                   open_output;
  logic                   take;
  logic                   dec_clk;
  logic                   skid_valid;
  logic [255:0]           skid_tdata;
  logic [16:0]            skid_tuser;
  logic                   skid_tlast;
  logic                   skid_clk;

  function automatic logic [1:0] slot_after(input logic [1:0] index);
    return (index == 2'(SLICE_SLOTS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [ORDER_BITS-1:0] order_after(input logic [ORDER_BITS-1:0] index);
    return (index == ORDER_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  assign head = order[order_read];
  assign order_next = order_after(order_read);
  assign open_output = !dec_tvalid | dec_tready;
  assign take = next_present[head_slice] & !skid_valid;

  // order queue, never more entries than busy slots
  always_ff @(posedge clk) begin
    if (alloc) begin
      order[order_write] <= {alloc_last, alloc_nopage, alloc_user};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (alloc) begin
        order_write <= order_after(order_write);
      end
      if (take) begin
        order_read <= order_next;
      end
    end
  end

  // slice of the head entry, kept in a register to shorten the path from dec_tready
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slice <= '0;
    end else if (take) begin
      head_slice <= (alloc & (order_write == order_next)) ? alloc_user[9:8] : order[order_next][9:8];
    end else if (alloc & (order_write == order_read)) begin
      head_slice <= alloc_user[9:8];
    end
  end

  // slots
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic give;
    logic drain;

    assign give = alloc & (alloc_user[9:8] == k);
    assign drain = take & (head_slice == k);

    // for the next cycle, not counting a slot freed in this one
    assign slot_free_next[k] = !busy[k][give ? slot_after(alloc_pointer[k]) : alloc_pointer[k]];
    assign slot_index[2*k +: 2] = alloc_pointer[k];
    assign slice_busy[k] = |busy[k];

    // oldest slot of each slice, selected from registers ahead of the head lookup
    assign next_llr[k] = slot_llr[k][read_pointer[k]];
    assign next_present[k] = present[k][read_pointer[k]];

    always_ff @(posedge clk) begin
      if (rst) begin
        alloc_pointer[k] <= '0;
        read_pointer[k] <= '0;
      end else begin
        if (give) begin
          alloc_pointer[k] <= slot_after(alloc_pointer[k]);
        end
        if (drain) begin
          read_pointer[k] <= slot_after(read_pointer[k]);
        end
      end
    end

    for (genvar i = 0; i < SLICE_SLOTS; i++) begin : g_slot
      logic         load;
      logic         slot_clk;
      logic [255:0] llr_q;

      assign load = res_valid[k] & (res_tag[4*k+2 +: 2] == i);

      always_ff @(posedge clk) begin
        if (rst) begin
          busy[k][i] <= 1'b0;
          present[k][i] <= 1'b0;
        end else begin
          if (give & (alloc_pointer[k] == i)) begin
            busy[k][i] <= 1'b1;
          end else if (drain & (read_pointer[k] == i)) begin
            busy[k][i] <= 1'b0;
          end
          if (load) begin
            present[k][i] <= 1'b1;
          end else if (drain & (read_pointer[k] == i)) begin
            present[k][i] <= 1'b0;
          end
        end
      end

      sbm_clkgate u_gate (
        .clk         (clk),
        .enable      (load | cg_open | rst),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      // a slot without its result may take whatever its slice sends, which keeps the tag decode off the select
      always_ff @(posedge slot_clk) begin
        if (!present[k][i]) begin
          llr_q <= res_llr[256*k +: 256];
        end
      end

      assign slot_llr[k][i] = llr_q;
    end
  end

  // output register and skid register
  // the window takes a beat whenever the skid register is empty, so dec_tready reaches only these registers
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      dec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (open_output) begin
      dec_tvalid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  sbm_clkgate u_skid_gate (
    .clk         (clk),
    .enable      (take | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // an empty skid register may load anything
  always_ff @(posedge skid_clk) begin
    if (!skid_valid) begin
      skid_tdata <= next_llr[head_slice];
      skid_tuser <= head[16:0];
      skid_tlast <= head[17];
    end
  end

  sbm_clkgate u_dec_gate (
    .clk         (clk),
    .enable      (take | skid_valid | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (dec_clk)
  );

  // an open output register may load anything, since dec_tvalid stays low unless take or skid_valid
  always_ff @(posedge dec_clk) begin
    if (open_output) begin
      if (skid_valid) begin
        dec_tdata <= skid_tdata;
        dec_tuser <= skid_tuser;
        dec_tlast <= skid_tlast;
      end else begin
        dec_tdata <= next_llr[head_slice];
        dec_tuser <= head[16:0];
        dec_tlast <= head[17];
      end
    end
  end

  assign idle = !(|slice_busy) & !skid_valid;

endmodule
