module sbm_maint_arbiter
  import sbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        close_req,
  input  logic [2:0]  close_index,
  output logic        close_gnt,
  input  logic        zero_req,
  input  logic [7:0]  zero_row,
  output logic        zero_gnt,
  input  logic        move_req,
  input  logic [7:0]  move_src,
  input  logic [7:0]  move_dst,
  input  logic [2:0]  move_index,
  output logic        move_gnt,

  input  logic [15:0] maint_credit,
  output logic        credits_full,

  output logic        maint_valid,
  output logic [1:0]  maint_op,
  output logic [7:0]  maint_src,
  output logic [7:0]  maint_dst,
  output logic [2:0]  maint_index
);

  localparam int CREDITS = MAINT_ENTRIES;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit [16];
  logic [15:0]            has_credit;
  logic [15:0]            all_back;
  logic                   spend;
  logic                   send;

  // A close needs no bank access and only frees a table entry, so it takes the bus last. A move
  // request always drops for a cycle after its issue, which bounds the wait.
  assign zero_gnt = zero_req & (&has_credit);
  assign move_gnt = move_req & ~zero_req & (&has_credit);
  assign close_gnt = close_req & ~zero_req & ~move_req;
  assign spend = zero_gnt | move_gnt;
  assign send = close_gnt | spend;

  // maintenance entries of every bank queue
  for (genvar b = 0; b < 16; b++) begin : g_credit
    assign has_credit[b] = credit[b] != '0;
    assign all_back[b] = credit[b] == CREDIT_BITS'(CREDITS);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= CREDIT_BITS'(CREDITS);
      end else if (spend != maint_credit[b]) begin
        credit[b] <= spend ? credit[b] - 1'b1 : credit[b] + 1'b1;
      end
    end
  end

  assign credits_full = &all_back;

  // bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      maint_valid <= 1'b0;
    end else begin
      maint_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (zero_req) begin
        maint_op <= MAINT_ZERO;
      end else if (move_req) begin
        maint_op <= MAINT_MOVE;
      end else begin
        maint_op <= MAINT_CLOSE;
      end
      maint_src <= zero_req ? zero_row : move_src;
      maint_dst <= move_dst;
      maint_index <= move_req ? move_index : close_index;
    end
  end

endmodule
