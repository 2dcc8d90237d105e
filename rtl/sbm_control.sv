module sbm_control
  import sbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ports,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         cg_open,

  // translation
  input  logic         pm_rd_en,
  input  logic [7:0]   pm_rd_process,
  output logic [127:0] pm_rd_data,
  output logic         pm_rd_proc_valid,
  output logic         pm_rd_pause,
  output logic         pm_wr_pending,
  output logic [7:0]   pm_wr_target,
  output logic [127:0] pm_wr_data,
  output logic         pm_wr_proc_valid,
  output logic         tr_invalidate,
  input  logic [15:0]  issue,
  input  logic [15:0]  comb_done,
  output logic         grant_start,
  input  logic         grant_passed,
  output logic         grant_busy,
  output logic [7:0]   grant_busy_process,

  // grant commands
  input  logic [63:0]  hc_cmd_data,
  input  logic         hc_cmd_valid,
  output logic         hc_cmd_ready,
  output logic [63:0]  hc_rsp_data,
  output logic         hc_rsp_valid,
  input  logic         hc_rsp_ready,

  // maintenance bus
  output logic         maint_valid,
  output logic [1:0]   maint_op,
  output logic [7:0]   maint_src,
  output logic [7:0]   maint_dst,
  output logic [2:0]   maint_index,
  input  logic [15:0]  maint_credit,
  input  logic [15:0]  move_written,
  input  logic [15:0]  zero_written,

  // registers
  input  logic         planner_en,
  input  logic [3:0]   move_interval,
  input  logic [127:0] region_base,
  input  logic [143:0] region_size,
  output logic [143:0] carrier_used,
  output logic         move_done,
  output logic         planner_busy,
  output logic         grant_active,

  // memory BIST
  input  logic         bist_hold,
  output logic         control_idle,
  input  logic         bist_clear_valid,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_fail
);

  localparam int PLAN_SLOTS = 4;

  logic                  test_enable;

  // validity
  logic [255:0]          page_valid;
  logic                  page_set;
  logic                  page_clear;
  logic [7:0]            page_clear_row;

  // page map
  logic                  plan_map_req;
  logic                  plan_map_write;
  logic [7:0]            plan_map_process;
  logic [127:0]          plan_map_wdata;
  logic                  plan_map_gnt;
  logic                  alloc_map_req;
  logic                  alloc_map_write;
  logic [127:0]          alloc_map_wdata;
  logic                  alloc_map_proc_valid;
  logic                  alloc_map_gnt;

  // owner table
  logic                  plan_owner_write;
  logic [7:0]            plan_owner_row;
  logic [11:0]           plan_owner_wdata;
  logic                  alloc_owner_req;
  logic [11:0]           alloc_owner_wdata;
  logic                  alloc_owner_gnt;
  logic                  scan_req;
  logic [7:0]            scan_row;
  logic                  scan_gnt;
  logic [11:0]           owner_rdata;
  logic                  owner_wr_en;
  logic [7:0]            owner_wr_row;

  // allocator
  logic                  alloc_take;
  logic                  alloc_release;
  logic [7:0]            alloc_release_row;
  logic                  lock;
  logic [7:0]            lock_base;
  logic [8:0]            lock_limit;
  logic                  count_enable;
  logic [8:0]            free_count;
  logic                  count_last;
  logic                  alloc_drain_take;
  logic                  alloc_drain_done;
  logic                  process_moving;
  logic                  zero_req;
  logic [7:0]            zero_row;
  logic                  zero_gnt;

  // planner
  logic [7:0]            head_base;
  logic [8:0]            head_limit;
  logic                  plan_issue;
  logic                  plan_clear;
  logic [7:0]            plan_clear_row;
  logic                  move_req;
  logic [7:0]            move_src;
  logic [7:0]            move_dst;
  logic [2:0]            move_index;
  logic                  move_gnt;
  logic                  close_req;
  logic                  close_gnt;
  logic                  close;
  logic [2:0]            close_index;
  logic [PLAN_SLOTS-1:0] plan_drain_take;
  logic [PLAN_SLOTS-1:0] plan_drain_done;
  logic                  moves_open;

  // free-row finder
  logic [7:0]            finder_base;
  logic [8:0]            finder_limit;
  logic [7:0]            finder_row;
  logic                  finder_found;
  logic                  finder_hit;
  logic                  finder_fresh;
  logic                  lock_last;

  logic                  credits_full;

  assign test_enable = scan_en | test_mode;

  sbm_tables u_tables (
    .clk                  (clk),
    .rst                  (rst),
    .cg_open              (cg_open),
    .test_enable          (test_enable),
    .pm_rd_en             (pm_rd_en),
    .pm_rd_process        (pm_rd_process),
    .pm_rd_data           (pm_rd_data),
    .pm_rd_proc_valid     (pm_rd_proc_valid),
    .pm_rd_pause          (pm_rd_pause),
    .pm_wr_en             (),
    .pm_wr_process        (),
    .pm_wr_data           (pm_wr_data),
    .pm_wr_proc_valid     (pm_wr_proc_valid),
    .plan_map_req         (plan_map_req),
    .plan_map_write       (plan_map_write),
    .plan_map_process     (plan_map_process),
    .plan_map_wdata       (plan_map_wdata),
    .plan_map_gnt         (plan_map_gnt),
    .alloc_map_req        (alloc_map_req),
    .alloc_map_write      (alloc_map_write),
    .alloc_map_process    (grant_busy_process),
    .alloc_map_wdata      (alloc_map_wdata),
    .alloc_map_proc_valid (alloc_map_proc_valid),
    .alloc_map_gnt        (alloc_map_gnt),
    .plan_owner_write     (plan_owner_write),
    .plan_owner_row       (plan_owner_row),
    .plan_owner_wdata     (plan_owner_wdata),
    .alloc_owner_req      (alloc_owner_req),
    .alloc_owner_row      (finder_row),
    .alloc_owner_wdata    (alloc_owner_wdata),
    .alloc_owner_gnt      (alloc_owner_gnt),
    .scan_req             (scan_req),
    .scan_row             (scan_row),
    .scan_gnt             (scan_gnt),
    .owner_rdata          (owner_rdata),
    .owner_wr_en          (owner_wr_en),
    .owner_wr_row         (owner_wr_row),
    .page_set             (page_set),
    .page_set_row         (finder_row),
    .page_clear           (page_clear),
    .page_clear_row       (page_clear_row),
    .clear_valid          (bist_clear_valid),
    .page_valid           (page_valid),
    .bist_active          (bist_active),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail)
  );

  // page-map write ahead of the port select, which the translation read wins
  assign pm_wr_pending = plan_map_req ? plan_map_write : alloc_map_write;
  assign pm_wr_target = plan_map_req ? plan_map_process : grant_busy_process;

  sbm_allocator u_allocator (
    .clk                  (clk),
    .rst                  (rst),
    .rst_ports            (rst_ports),
    .cg_open              (cg_open),
    .test_enable          (test_enable),
    .hc_cmd_data          (hc_cmd_data),
    .hc_cmd_valid         (hc_cmd_valid),
    .hc_cmd_ready         (hc_cmd_ready),
    .hc_rsp_data          (hc_rsp_data),
    .hc_rsp_valid         (hc_rsp_valid),
    .hc_rsp_ready         (hc_rsp_ready),
    .bist_hold            (bist_hold),
    .region_base          (region_base),
    .region_size          (region_size),
    .carrier_used         (carrier_used),
    .clear_valid          (bist_clear_valid),
    .grant_start          (grant_start),
    .grant_passed         (grant_passed),
    .grant_busy           (grant_busy),
    .grant_active         (grant_active),
    .grant_process        (grant_busy_process),
    .map_req              (alloc_map_req),
    .map_write            (alloc_map_write),
    .map_wdata            (alloc_map_wdata),
    .map_proc_valid       (alloc_map_proc_valid),
    .map_gnt              (alloc_map_gnt),
    .map_rdata            (pm_rd_data[123:0]),
    .map_rdata_proc_valid (pm_rd_proc_valid),
    .owner_req            (alloc_owner_req),
    .owner_wdata          (alloc_owner_wdata),
    .owner_gnt            (alloc_owner_gnt),
    .take                 (alloc_take),
    .page_release         (alloc_release),
    .page_release_row     (alloc_release_row),
    .page_release_gnt     (~close_req),
    .lock                 (lock),
    .lock_base            (lock_base),
    .lock_limit           (lock_limit),
    .finder_found         (finder_found),
    .finder_fresh         (finder_fresh),
    .finder_row           (finder_row),
    .count_enable         (count_enable),
    .free_count           (free_count),
    .count_last           (count_last),
    .drain_take           (alloc_drain_take),
    .drain_done           (alloc_drain_done),
    .process_moving       (process_moving),
    .zero_req             (zero_req),
    .zero_row             (zero_row),
    .zero_gnt             (zero_gnt),
    .zero_written         (zero_written)
  );

  sbm_planner #(
    .DRAIN_SLOTS (PLAN_SLOTS)
  ) u_planner (
    .clk                  (clk),
    .rst                  (rst),
    .cg_open              (cg_open),
    .test_enable          (test_enable),
    .planner_en           (planner_en),
    .move_interval        (move_interval),
    .bist_hold            (bist_hold),
    .region_base          (region_base),
    .region_size          (region_size),
    .page_valid           (page_valid),
    .grant_active         (grant_active),
    .grant_process        (grant_busy_process),
    .grant_process_moving (process_moving),
    .lock                 (lock),
    .alloc_map_req        (alloc_map_req),
    .scan_req             (scan_req),
    .scan_row             (scan_row),
    .scan_gnt             (scan_gnt),
    .owner_rdata          (owner_rdata),
    .owner_write          (plan_owner_write),
    .owner_write_row      (plan_owner_row),
    .owner_wdata          (plan_owner_wdata),
    .owner_wr_en          (owner_wr_en),
    .owner_wr_row         (owner_wr_row),
    .row_free_en          (page_clear),
    .row_free_row         (page_clear_row),
    .map_req              (plan_map_req),
    .map_write            (plan_map_write),
    .map_process          (plan_map_process),
    .map_wdata            (plan_map_wdata),
    .map_gnt              (plan_map_gnt),
    .map_rdata            (pm_rd_data),
    .head_base            (head_base),
    .head_limit           (head_limit),
    .finder_fresh         (finder_fresh),
    .finder_found         (finder_found),
    .finder_row           (finder_row),
    .issue                (plan_issue),
    .page_clear           (plan_clear),
    .page_clear_row       (plan_clear_row),
    .move_req             (move_req),
    .move_src             (move_src),
    .move_dst             (move_dst),
    .move_index           (move_index),
    .move_gnt             (move_gnt),
    .close_req            (close_req),
    .close_index          (close_index),
    .close_gnt            (close_gnt),
    .close                (close),
    .move_written         (move_written),
    .drain_take           (plan_drain_take),
    .drain_done           (plan_drain_done),
    .moves_open           (moves_open)
  );

  // slot 0 is the allocator's
  sbm_drain #(
    .SLOT_COUNT (PLAN_SLOTS + 1)
  ) u_drain (
    .clk         (clk),
    .rst         (rst),
    .cg_open     (cg_open),
    .test_enable (test_enable),
    .issue       (issue),
    .comb_done   (comb_done),
    .take        ({plan_drain_take, alloc_drain_take}),
    .done        ({plan_drain_done, alloc_drain_done})
  );

  sbm_maint_arbiter u_maint (
    .clk          (clk),
    .rst          (rst),
    .close_req    (close_req),
    .close_index  (close_index),
    .close_gnt    (close_gnt),
    .zero_req     (zero_req),
    .zero_row     (zero_row),
    .zero_gnt     (zero_gnt),
    .move_req     (move_req),
    .move_src     (move_src),
    .move_dst     (move_dst),
    .move_index   (move_index),
    .move_gnt     (move_gnt),
    .maint_credit (maint_credit),
    .credits_full (credits_full),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_src    (maint_src),
    .maint_dst    (maint_dst),
    .maint_index  (maint_index)
  );

  // free rows, shared: the allocator's region while it holds the lock, else the planner's head
  assign finder_base = lock ? lock_base : head_base;
  assign finder_limit = lock ? lock_limit : head_limit;

  sbm_row_finder u_finder (
    .clk        (clk),
    .rst        (rst),
    .page_valid (page_valid),
    .base       (finder_base),
    .limit      (finder_limit),
    .take       (page_set),
    .row        (finder_row),
    .found      (finder_found),
    .fresh      (finder_hit)
  );

  // no result is used in the first cycle after the lock changes hands
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_last <= 1'b0;
    end else begin
      lock_last <= lock;
    end
  end

  assign finder_fresh = finder_hit & (lock == lock_last);

  assign page_set = alloc_take | plan_issue;

  // a close frees its row at once, and a release waits for a cycle without a close request
  assign page_clear = plan_clear | (alloc_release & ~close_req);
  assign page_clear_row = close_req ? plan_clear_row : alloc_release_row;

  sbm_row_counter u_counter (
    .clk        (clk),
    .rst        (rst),
    .enable     (count_enable),
    .page_valid (page_valid),
    .base       (lock_base),
    .limit      (lock_limit),
    .free_count (free_count),
    .last       (count_last)
  );

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      move_done <= 1'b0;
      planner_busy <= 1'b0;
      control_idle <= 1'b0;
      tr_invalidate <= 1'b0;
    end else begin
      move_done <= close;
      planner_busy <= moves_open;
      control_idle <= ~grant_active & ~hc_cmd_ready & ~moves_open & credits_full;
      tr_invalidate <= bist_clear_valid;
    end
  end

endmodule
