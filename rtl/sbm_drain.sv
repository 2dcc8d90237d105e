module sbm_drain
  import sbm_pkg::*;
#(
  parameter int SLOT_COUNT = 5
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             cg_open,
  input  logic             test_enable,
  input  logic [15:0]      issue,
  input  logic [15:0]      comb_done,
  input  logic [SLOT_COUNT-1:0] take,
  output logic [SLOT_COUNT-1:0] done
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_BITS-1:0] outstanding [16];
  logic [COUNT_BITS-1:0] outstanding_next [16];

  // combining requests between stage 3 and their write-back, per bank
  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign outstanding_next[b] = outstanding[b] + COUNT_BITS'(issue[b]) - COUNT_BITS'(comb_done[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[b] <= '0;
      end else begin
        outstanding[b] <= outstanding_next[b];
      end
    end
  end

  // A slot copies the counts including this cycle's issue, then counts each bank down with its
  // completions. Completions are in issue order per bank, so zero in every bank means every
  // request issued up to the copy has written back.
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    logic [COUNT_BITS-1:0] left [16];
    logic [15:0]           waiting;
    logic                  slot_clk;

    for (genvar b = 0; b < 16; b++) begin : g_wait
      assign waiting[b] = left[b] != '0;
    end

    assign done[s] = ~|waiting;

    sbm_clkgate u_gate (
      .clk         (clk),
      .enable      (take[s] | ~done[s] | cg_open | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    for (genvar b = 0; b < 16; b++) begin : g_count
      always_ff @(posedge slot_clk) begin
        if (rst) begin
          left[b] <= '0;
        end else if (take[s]) begin
          left[b] <= outstanding_next[b];
        end else if (comb_done[b] & waiting[b]) begin
          left[b] <= left[b] - 1'b1;
        end
      end
    end
  end

endmodule
