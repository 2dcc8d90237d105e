`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 2,
  parameter int LIMIT = 8192
);

  localparam int CYCLES = 2 * LIMIT + 8;
  localparam int ONE_AT = LIMIT + 2;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES + 1];
  int length [CHAINS];
  int total = 0;
  int failures = 0;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #2.5 clk = ~clk;

  // 0011 repeated for LIMIT cycles fills every chain, then a single one in zeros
  // gives the length
  function automatic logic stimulus(int cycle, int chain);
    if (cycle < LIMIT) begin
      return 1'((cycle + chain) >> 1);
    end
    return cycle == ONE_AT;
  endfunction

  // scan_out after n edges carries what went in at edge n - length, inverted
  // once for every QN stage
  function automatic bit shifted_by(int chain, int delay);
    logic inverted;
    inverted = 1'(delay);
    for (int cycle = delay; cycle <= CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = stimulus(cycle, chain);
      end
      scan_in = sent[cycle];
      @(negedge clk);
    end
    seen[CYCLES] = scan_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= LIMIT && length[chain] == 0; delay++) begin
        if (shifted_by(chain, delay)) begin
          length[chain] = delay;
        end
      end
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: scan_out never carries the shifted pattern", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, output %0s", chain, length[chain],
          length[chain] % 2 ? "inverted" : "true");
        total += length[chain];
      end
    end
    $display("SCAN_FLOPS %0d", total);
    if (failures == 0) begin
      $display("SHIFT OK");
    end else begin
      $display("SHIFT MISMATCH");
    end
    $finish;
  end

endmodule
