module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  // contents start unknown, as after power-up
  reg [31:0] memory [0:255];

  // an unknown enable leaves the read data unknown
  always @(posedge clk)
    if (ce_in !== 1'b0 && ce_in !== 1'b1)
      rd_out <= {32{1'bx}};
    else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end

endmodule
