module sbm_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_in_reset,
  input  logic         test_enable,

  input  logic         req,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_write,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,

  output logic         cg_open,
  output logic         planner_en,
  output logic [3:0]   move_interval,
  output logic         bist_start,
  output logic [127:0] region_base,
  output logic [143:0] region_size,

  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [17:0]  bist_fail,
  input  logic         nopage_seen,
  input  logic         move_done,
  input  logic         planner_busy,
  input  logic         grant_active,
  input  logic [143:0] carrier_used
);

  localparam logic [31:0] BLOCK_ID = 32'h5342_4D01;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_MOVE_INTERVAL = 10'h002;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h003;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h004;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h005;
  localparam logic [9:0] ADDR_NOPAGE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_MOVE_COUNT = 10'h007;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [5:0] ADDR_REGION = 6'h01;
  localparam logic [5:0] ADDR_USED = 6'h02;

  logic        req_sync;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic        rdata_clk;
  logic [3:0]  interval_q;
  logic [15:0] nopage_count;
  logic [15:0] move_count;
  logic [16:0] region_word [16];
  logic [8:0]  used_word [16];

  sbm_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ack follows req in every state, also in reset, where the access is answered as an error
  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  // a request flop that presetn has not cleared yet holds no access, so writes wait for the
  // APB side to leave reset
  assign access = req_sync & !ack;
  assign write = access & req_write & !rst & !apb_in_reset;

  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= rst;
    end
  end

  sbm_clkgate u_rdata_gate (
    .clk         (clk),
    .enable      (access | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (access) begin
      ack_rdata <= read_value;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cg_open <= 1'b0;
      planner_en <= 1'b0;
      interval_q <= 4'd4;
    end else begin
      if (write & (req_addr == ADDR_CTRL)) begin
        cg_open <= req_wdata[0];
        planner_en <= req_wdata[1];
      end
      if (write & (req_addr == ADDR_MOVE_INTERVAL)) begin
        interval_q <= req_wdata[3:0];
      end
    end
  end

  assign move_interval = (interval_q < 4'd2) ? 4'd2 : interval_q;
  assign bist_start = write & (req_addr == ADDR_BIST_CTRL) & req_wdata[0];

  for (genvar c = 0; c < 16; c++) begin : g_region
    assign region_word[c] = {region_size[9*c +: 9], region_base[8*c +: 8]};
    assign used_word[c] = carrier_used[9*c +: 9];

    always_ff @(posedge clk) begin
      if (rst) begin
        region_base[8*c +: 8] <= '0;
        region_size[9*c +: 9] <= '0;
      end else if (write & (req_addr == {ADDR_REGION, 4'(c)})) begin
        region_base[8*c +: 8] <= req_wdata[7:0];
        region_size[9*c +: 9] <= req_wdata[16:8];
      end
    end
  end

  // event counters, cleared by any write
  always_ff @(posedge clk) begin
    if (rst | (write & (req_addr == ADDR_NOPAGE_COUNT))) begin
      nopage_count <= '0;
    end else if (nopage_seen & (nopage_count != 16'hFFFF)) begin
      nopage_count <= nopage_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (write & (req_addr == ADDR_MOVE_COUNT))) begin
      move_count <= '0;
    end else if (move_done) begin
      move_count <= move_count + 1'b1;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (req_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value[1:0] = {planner_en, cg_open};
      ADDR_MOVE_INTERVAL: read_value[3:0] = interval_q;
      ADDR_BIST_STATUS: read_value[2:0] = {|bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL: read_value[17:0] = bist_fail;
      ADDR_NOPAGE_COUNT: read_value[15:0] = nopage_count;
      ADDR_MOVE_COUNT: read_value[15:0] = move_count;
      ADDR_STATUS: read_value[1:0] = {grant_active, planner_busy};
      default: begin
        if (req_addr[9:4] == ADDR_REGION) begin
          read_value[16:0] = region_word[req_addr[3:0]];
        end else if (req_addr[9:4] == ADDR_USED) begin
          read_value[8:0] = used_word[req_addr[3:0]];
        end
      end
    endcase
  end

endmodule
