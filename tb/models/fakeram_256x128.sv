module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int number;
  logic [127:0] word;

  // random contents, so that nothing can rely on the array after reset
  initial begin
    number = sbm_tb_pkg::wide_macros;
    sbm_tb_pkg::wide_macros++;
    for (int row = 0; row < 256; row++) begin
      memory[row] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // reads take one cycle, a write replaces the word and shows the old one,
  // and the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      word = memory[addr_in];
      if (sbm_tb_pkg::fault_wide[number] && addr_in == sbm_tb_pkg::fault_row) begin
        word[sbm_tb_pkg::fault_bit] = sbm_tb_pkg::fault_value;
      end
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
