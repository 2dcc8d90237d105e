module sbm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // both edges of rst_n pass through the flops, so assertion is synchronous too
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_n};
  end

  assign rst = stage[STAGES-1];

endmodule
