module sbm_apb_bridge (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic ack_sync;
  logic start;

  sbm_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // request and acknowledge are levels, not toggles, so a reset on one side cannot leave a mismatch
  // that the other side takes for a new request
  assign start = apb_psel & apb_penable & !apb_pready & !req & !ack_sync;

  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      if (start & core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        req <= 1'b1;
      end else if (req & ack_sync) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= ack_error;
      end
    end
  end

  // held for the whole request, read by the core only while req is high
  always_ff @(posedge pclk) begin
    if (start & !core_in_reset) begin
      req_addr <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    if (start & core_in_reset) begin
      apb_prdata <= '0;
    end else if (req & ack_sync) begin
      apb_prdata <= ack_error ? 32'd0 : ack_rdata;
    end
  end

endmodule
