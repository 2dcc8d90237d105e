module sbm_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         cg_open,
  input  logic         test_enable,

  // translation read and write snoop
  input  logic         pm_rd_en,
  input  logic [7:0]   pm_rd_process,
  output logic [127:0] pm_rd_data,
  output logic         pm_rd_proc_valid,
  output logic         pm_rd_pause,
  output logic         pm_wr_en,
  output logic [7:0]   pm_wr_process,
  output logic [127:0] pm_wr_data,
  output logic         pm_wr_proc_valid,

  // page map, planner
  input  logic         plan_map_req,
  input  logic         plan_map_write,
  input  logic [7:0]   plan_map_process,
  input  logic [127:0] plan_map_wdata,
  output logic         plan_map_gnt,

  // page map, allocator
  input  logic         alloc_map_req,
  input  logic         alloc_map_write,
  input  logic [7:0]   alloc_map_process,
  input  logic [127:0] alloc_map_wdata,
  input  logic         alloc_map_proc_valid,
  output logic         alloc_map_gnt,

  // owner table
  input  logic         plan_owner_write,
  input  logic [7:0]   plan_owner_row,
  input  logic [11:0]  plan_owner_wdata,
  input  logic         alloc_owner_req,
  input  logic [7:0]   alloc_owner_row,
  input  logic [11:0]  alloc_owner_wdata,
  output logic         alloc_owner_gnt,
  input  logic         scan_req,
  input  logic [7:0]   scan_row,
  output logic         scan_gnt,
  output logic [11:0]  owner_rdata,
  output logic         owner_wr_en,
  output logic [7:0]   owner_wr_row,

  // validity
  input  logic         page_set,
  input  logic [7:0]   page_set_row,
  input  logic         page_clear,
  input  logic [7:0]   page_clear_row,
  input  logic         clear_valid,
  output logic [255:0] page_valid,

  // memory BIST
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic         map_ce;
  logic         map_we;
  logic [7:0]   map_addr;
  logic [7:0]   map_addr_last;
  logic [1:0]   map_yield;
  logic [127:0] map_wdata;
  logic         owner_ce;
  logic [7:0]   owner_addr;
  logic [11:0]  owner_wdata;
  logic [31:0]  owner_word;
  logic         process_write;
  logic [15:0]  set_high;
  logic [15:0]  set_low;
  logic [15:0]  clear_high;
  logic [15:0]  clear_low;
  logic [15:0]  process_high;
  logic [15:0]  process_low;
  logic         page_update;
  logic [255:0] process_valid;
  logic         page_clk;
  logic         process_clk;

  // page-map port: translation read, then planner, then allocator
  assign plan_map_gnt = plan_map_req & ~pm_rd_en;
  assign alloc_map_gnt = alloc_map_req & ~pm_rd_en & ~plan_map_req;

  // A request refused for a translation read keeps translation off the port for the next two
  // cycles. The planner's switch needs two cycles in a row, and beats that change process on
  // every cycle would otherwise hold the planner and the allocator off for good.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_yield <= 2'd0;
    end else begin
      map_yield <= {map_yield[0], pm_rd_en & (plan_map_req | alloc_map_req)};
    end
  end

  assign pm_rd_pause = |map_yield;

  assign map_ce = pm_rd_en | plan_map_req | alloc_map_req;
  assign map_we = ~pm_rd_en & (plan_map_req ? plan_map_write : alloc_map_write);
  assign map_wdata = plan_map_req ? plan_map_wdata : alloc_map_wdata;

  always_comb begin
    if (pm_rd_en) begin
      map_addr = pm_rd_process;
    end else if (plan_map_req) begin
      map_addr = plan_map_process;
    end else begin
      map_addr = alloc_map_process;
    end
  end

  sbm_sram_256x128 u_page_map (
    .clk         (clk),
    .rst         (rst),
    .ce          (map_ce),
    .we          (map_we),
    .addr        (map_addr),
    .wdata       (map_wdata),
    .rdata       (pm_rd_data),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  // write snoop for the translation register
  assign pm_wr_en = map_we;
  assign pm_wr_process = map_addr;
  assign pm_wr_data = map_wdata;
  assign pm_wr_proc_valid = plan_map_req | alloc_map_proc_valid;

  // owner-table port: planner switch write, then allocator, then scan read
  assign alloc_owner_gnt = alloc_owner_req & ~plan_owner_write;
  assign scan_gnt = scan_req & ~plan_owner_write & ~alloc_owner_req;

  assign owner_ce = plan_owner_write | alloc_owner_req | scan_req;
  assign owner_wr_en = plan_owner_write | alloc_owner_req;
  assign owner_wdata = plan_owner_write ? plan_owner_wdata : alloc_owner_wdata;

  always_comb begin
    if (plan_owner_write) begin
      owner_addr = plan_owner_row;
    end else if (alloc_owner_req) begin
      owner_addr = alloc_owner_row;
    end else begin
      owner_addr = scan_row;
    end
  end

  assign owner_wr_row = owner_addr;

  sbm_sram_256x32 u_owner_table (
    .clk         (clk),
    .rst         (rst),
    .ce          (owner_ce),
    .we          (owner_wr_en),
    .addr        (owner_addr),
    .wdata       ({20'd0, owner_wdata}),
    .rdata       (owner_word),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  assign owner_rdata = owner_word[11:0];

  // page-valid vector
  assign page_update = page_set | page_clear | clear_valid;
  assign set_high = {15'd0, page_set} << page_set_row[7:4];
  assign set_low = 16'd1 << page_set_row[3:0];
  assign clear_high = {15'd0, page_clear} << page_clear_row[7:4];
  assign clear_low = 16'd1 << page_clear_row[3:0];

  sbm_clkgate u_page_gate (
    .clk         (clk),
    .enable      (page_update | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (page_clk)
  );

  for (genvar r = 0; r < 256; r++) begin : g_page
    always_ff @(posedge page_clk) begin
      if (rst | clear_valid) begin
        page_valid[r] <= 1'b0;
      end else begin
        page_valid[r] <= (page_valid[r] | (set_high[r / 16] & set_low[r % 16])) & ~(clear_high[r / 16] & clear_low[r % 16]);
      end
    end
  end

  // process-valid vector, written with the allocator's page-map write
  assign process_write = alloc_map_gnt & alloc_map_write;
  assign process_high = {15'd0, process_write} << alloc_map_process[7:4];
  assign process_low = 16'd1 << alloc_map_process[3:0];

  sbm_clkgate u_process_gate (
    .clk         (clk),
    .enable      (process_write | clear_valid | cg_open | rst),
    .test_enable (test_enable),
    .gated_clk   (process_clk)
  );

  for (genvar p = 0; p < 256; p++) begin : g_process
    always_ff @(posedge process_clk) begin
      if (rst | clear_valid) begin
        process_valid[p] <= 1'b0;
      end else if (process_high[p / 16] & process_low[p % 16]) begin
        process_valid[p] <= alloc_map_proc_valid;
      end
    end
  end

  // process-valid bit of every page-map read, looked up in the data cycle
  always_ff @(posedge clk) begin
    map_addr_last <= map_addr;
  end

  assign pm_rd_proc_valid = process_valid[map_addr_last];

endmodule
