module sbm_sram_256x32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [31:0]  macro_wdata;
  logic         check;
  logic         expect_bit;
  logic         mismatch;

  // port select
  assign macro_ce = bist_active ? (bist_write | bist_read) : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= bist_active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= bist_expect;
  end

  assign mismatch = check & (|(rdata ^ {32{expect_bit}}));

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
