module sbm_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ports,
  input  logic         cg_open,
  input  logic         test_enable,
  input  logic         hold,

  input  logic [255:0] dm_tdata,
  input  logic [16:0]  dm_tuser,
  input  logic         dm_tlast,
  input  logic         dm_tvalid,
  output logic         dm_tready,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_process,
  output logic [7:0]   out_word,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_llr,
  output logic         next_valid,
  output logic [7:0]   next_process,

  output logic         idle
);

  localparam int BEAT_BITS = 1 + 17 + 256;

  logic [BEAT_BITS-1:0] in_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 ready_q;
  logic                 accept;
  logic                 main_free;
  logic                 skid_load;
  logic                 skid_next;
  logic                 main_clk;
  logic                 skid_clk;

  assign in_beat = {dm_tlast, dm_tuser, dm_tdata};
  assign accept = dm_tvalid & ready_q;
  assign main_free = !main_valid | out_ready;
  assign skid_load = accept & !main_free;
  assign skid_next = skid_valid ? !main_free : skid_load;

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
    end
  end

  // ready is registered, so a beat that arrives while the pipeline stalls goes to the skid register
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !hold & !skid_next;
    end
  end

  // beat registers
  // The gates open on ready rather than on an accepted beat, so that dm_tvalid reaches no
  // gate enable. A register that is not marked valid may load anything.
  sbm_clkgate u_main_gate (
    .clk         (clk),
    .enable      ((main_free & (skid_valid | ready_q)) | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_free) begin
      main_beat <= skid_valid ? skid_beat : in_beat;
    end
  end

  sbm_clkgate u_skid_gate (
    .clk         (clk),
    .enable      ((ready_q & !main_free) | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!skid_valid) begin
      skid_beat <= in_beat;
    end
  end

  assign dm_tready = ready_q;
  assign out_valid = main_valid;
  assign out_llr = main_beat[255:0];
  assign out_process = main_beat[263:256];
  assign out_word = main_beat[271:264];
  assign out_first = main_beat[272];
  assign out_last = main_beat[273];
  assign next_valid = skid_valid;
  assign next_process = skid_beat[263:256];

  assign idle = !ready_q & !main_valid & !skid_valid;

endmodule
