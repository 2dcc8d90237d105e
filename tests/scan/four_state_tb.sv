`timescale 1ns / 100fs

module four_state_tb;

  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;
  logic [255:0] dm_tdata = '0;
  logic [16:0] dm_tuser = '0;
  logic dm_tlast = 1'b0;
  logic dm_tvalid = 1'b0;
  logic dm_tready;
  logic [255:0] dec_tdata;
  logic [16:0] dec_tuser;
  logic dec_tlast;
  logic dec_tvalid;
  logic dec_tready = 1'b1;
  logic [63:0] hc_cmd_data = '0;
  logic hc_cmd_valid = 1'b0;
  logic hc_cmd_ready;
  logic [63:0] hc_rsp_data;
  logic hc_rsp_valid;
  logic hc_rsp_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int failures = 0;

  sbm_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dm_tdata     (dm_tdata),
    .dm_tuser     (dm_tuser),
    .dm_tlast     (dm_tlast),
    .dm_tvalid    (dm_tvalid),
    .dm_tready    (dm_tready),
    .dec_tdata    (dec_tdata),
    .dec_tuser    (dec_tuser),
    .dec_tlast    (dec_tlast),
    .dec_tvalid   (dec_tvalid),
    .dec_tready   (dec_tready),
    .hc_cmd_data  (hc_cmd_data),
    .hc_cmd_valid (hc_cmd_valid),
    .hc_cmd_ready (hc_cmd_ready),
    .hc_rsp_data  (hc_rsp_data),
    .hc_rsp_valid (hc_rsp_valid),
    .hc_rsp_ready (hc_rsp_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  always #0.4715 clk = ~clk;
  always #5 pclk = ~pclk;

  // each reset held for exactly its minimum length
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
    end else begin
      repeat (8) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  end

  initial begin
    if ($test$plusargs("no_reset")) begin
      presetn = 1'b1;
    end else begin
      repeat (4) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
    end
  end

  task automatic check(string name, logic [10:0] value);
    if ((^value) === 1'bx) begin
      if (failures < 10) begin
        $display("FAIL %0s is %b at %0.3f ns", name, value, $realtime);
      end
      failures++;
    end
  endtask

  initial begin
    wait (rst_n && presetn);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check("dm_tready", dm_tready);
      check("dec_tvalid", dec_tvalid);
      // dec_tlast is read only with dec_tvalid, so it is payload and may be unknown here
      check("hc_cmd_ready", hc_cmd_ready);
      check("hc_rsp_valid", hc_rsp_valid);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("scan_out", scan_out);
    end
    $display("%0d unknown control outputs in %0d cycles after reset", failures, WATCH_CYCLES);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
