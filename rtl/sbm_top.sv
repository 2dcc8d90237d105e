module sbm_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,

  input  logic [255:0] dm_tdata,
  input  logic [16:0]  dm_tuser,
  input  logic         dm_tlast,
  input  logic         dm_tvalid,
  output logic         dm_tready,

  output logic [255:0] dec_tdata,
  output logic [16:0]  dec_tuser,
  output logic         dec_tlast,
  output logic         dec_tvalid,
  input  logic         dec_tready,

  input  logic [63:0]  hc_cmd_data,
  input  logic         hc_cmd_valid,
  output logic         hc_cmd_ready,
  output logic [63:0]  hc_rsp_data,
  output logic         hc_rsp_valid,
  input  logic         hc_rsp_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets and test
  logic rst_ports;
  logic rst_core;
  logic rst_apb;
  logic rst_apb_core;
  logic core_in_reset_p;
  logic test_enable;

  // registers
  logic         cg_open;
  logic         planner_en;
  logic [3:0]   move_interval;
  logic         bist_start;
  logic [127:0] region_base;
  logic [143:0] region_size;
  logic         apb_req;
  logic [9:0]   apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic         apb_req_write;
  logic         apb_ack;
  logic [31:0]  apb_ack_rdata;
  logic         apb_ack_error;

  // combining path
  logic         ingress_valid;
  logic         ingress_ready;
  logic [7:0]   ingress_process;
  logic [7:0]   ingress_word;
  logic         ingress_first;
  logic         ingress_last;
  logic [255:0] ingress_llr;
  logic         ingress_next_valid;
  logic [7:0]   ingress_next_process;
  logic         ingress_idle;
  logic         translate_valid;
  logic         translate_ready;
  logic [7:0]   translate_process;
  logic [7:0]   translate_word;
  logic         translate_last;
  logic [1:0]   translate_kind;
  logic [7:0]   translate_row;
  logic [255:0] translate_llr;
  logic         translate_nopage;
  logic         translate_idle;
  logic [15:0]  issue;
  logic         nopage_seen;
  logic         alloc;
  logic [3:0]   slot_free_next;
  logic [3:0]   next_bank;
  logic [7:0]   slot_index;
  logic         distribute_idle;
  logic         gather_idle;

  // page map port of the control block
  logic         pm_rd_en;
  logic [7:0]   pm_rd_process;
  logic [127:0] pm_rd_data;
  logic         pm_rd_proc_valid;
  logic         pm_rd_pause;
  logic         pm_wr_pending;
  logic [7:0]   pm_wr_target;
  logic [127:0] pm_wr_data;
  logic         pm_wr_proc_valid;
  logic         tr_invalidate;
  logic         grant_start;
  logic         grant_passed;
  logic         grant_busy;
  logic [7:0]   grant_busy_process;

  // control block status
  logic [143:0] carrier_used;
  logic         move_done;
  logic         planner_busy;
  logic         grant_active;
  logic         control_idle;

  // grant port, between the port stage and the control block
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  rsp_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic         hc_port_idle;

  // maintenance bus, before and after the hub register
  logic         ctl_maint_valid;
  logic [1:0]   ctl_maint_op;
  logic [7:0]   ctl_maint_src;
  logic [7:0]   ctl_maint_dst;
  logic [2:0]   ctl_maint_index;
  logic         maint_valid;
  logic [1:0]   maint_op;
  logic [7:0]   maint_src;
  logic [7:0]   maint_dst;
  logic [2:0]   maint_index;

  // BIST bus, from the controller and after the hub register
  logic         bist_busy;
  logic         bist_done;
  logic [17:0]  bist_fail_flags;
  logic         bist_clear_valid;
  logic         mb_active;
  logic         mb_write;
  logic         mb_read;
  logic [7:0]   mb_addr;
  logic         mb_data;
  logic         mb_expect;
  logic         mb_clear;
  logic         bist_active;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_expect;
  logic         bist_clear;
  logic [1:0]   ctl_bist_fail;

  // slice buses
  logic [3:0]    req_valid;
  logic [7:0]    req_bank;
  logic [31:0]   req_row;
  logic [7:0]    req_kind;
  logic [15:0]   req_tag;
  logic [1023:0] req_llr;
  logic [3:0]    res_valid;
  logic [15:0]   res_tag;
  logic [1023:0] res_llr;
  logic [15:0]   slice_comb_done;
  logic [15:0]   slice_maint_credit;
  logic [15:0]   slice_move_written;
  logic [15:0]   slice_zero_written;
  logic [15:0]   slice_bist_fail;
  logic [15:0]   comb_done;
  logic [15:0]   maint_credit;
  logic [15:0]   move_written;
  logic [15:0]   zero_written;
  logic [15:0]   bank_bist_fail;

  // core reset: the port readies drop one cycle before the logic behind them
  sbm_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_ports)
  );

  always_ff @(posedge clk) begin
    rst_core <= rst_ports;
  end

  sbm_reset_sync u_core_reset_p (
    .clk   (pclk),
    .rst_n (rst_n),
    .rst   (core_in_reset_p)
  );

  sbm_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (rst_apb)
  );

  sbm_reset_sync u_apb_reset_core (
    .clk   (clk),
    .rst_n (presetn),
    .rst   (rst_apb_core)
  );

  assign test_enable = scan_en | test_mode;

  // registers
  sbm_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .rst           (rst_apb),
    .core_in_reset (core_in_reset_p),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (apb_req),
    .req_addr      (apb_req_addr),
    .req_wdata     (apb_req_wdata),
    .req_write     (apb_req_write),
    .ack           (apb_ack),
    .ack_rdata     (apb_ack_rdata),
    .ack_error     (apb_ack_error)
  );

  sbm_regs u_regs (
    .clk           (clk),
    .rst           (rst_core),
    .apb_in_reset  (rst_apb_core),
    .test_enable   (test_enable),
    .req           (apb_req),
    .req_addr      (apb_req_addr),
    .req_wdata     (apb_req_wdata),
    .req_write     (apb_req_write),
    .ack           (apb_ack),
    .ack_rdata     (apb_ack_rdata),
    .ack_error     (apb_ack_error),
    .cg_open       (cg_open),
    .planner_en    (planner_en),
    .move_interval (move_interval),
    .bist_start    (bist_start),
    .region_base   (region_base),
    .region_size   (region_size),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail_flags),
    .nopage_seen   (nopage_seen),
    .move_done     (move_done),
    .planner_busy  (planner_busy),
    .grant_active  (grant_active),
    .carrier_used  (carrier_used)
  );

  // combining path
  sbm_ingress u_ingress (
    .clk          (clk),
    .rst          (rst_core),
    .rst_ports    (rst_ports),
    .cg_open      (cg_open),
    .test_enable  (test_enable),
    .hold         (bist_busy),
    .dm_tdata     (dm_tdata),
    .dm_tuser     (dm_tuser),
    .dm_tlast     (dm_tlast),
    .dm_tvalid    (dm_tvalid),
    .dm_tready    (dm_tready),
    .out_valid    (ingress_valid),
    .out_ready    (ingress_ready),
    .out_process  (ingress_process),
    .out_word     (ingress_word),
    .out_first    (ingress_first),
    .out_last     (ingress_last),
    .out_llr      (ingress_llr),
    .next_valid   (ingress_next_valid),
    .next_process (ingress_next_process),
    .idle         (ingress_idle)
  );

  sbm_translate u_translate (
    .clk                 (clk),
    .rst                 (rst_core),
    .cg_open             (cg_open),
    .test_enable         (test_enable),
    .in_valid            (ingress_valid),
    .in_ready            (ingress_ready),
    .in_process          (ingress_process),
    .in_word             (ingress_word),
    .in_first            (ingress_first),
    .in_last             (ingress_last),
    .in_llr              (ingress_llr),
    .in_next_valid       (ingress_next_valid),
    .in_next_process     (ingress_next_process),
    .pm_rd_en            (pm_rd_en),
    .pm_rd_process       (pm_rd_process),
    .pm_rd_data          (pm_rd_data),
    .pm_rd_proc_valid    (pm_rd_proc_valid),
    .pm_rd_pause         (pm_rd_pause),
    .pm_wr_pending       (pm_wr_pending),
    .pm_wr_target        (pm_wr_target),
    .pm_wr_data          (pm_wr_data),
    .pm_wr_proc_valid    (pm_wr_proc_valid),
    .tr_invalidate       (tr_invalidate),
    .grant_start         (grant_start),
    .grant_start_process (cmd_data[7:0]),
    .grant_passed        (grant_passed),
    .grant_busy          (grant_busy),
    .grant_busy_process  (grant_busy_process),
    .out_valid           (translate_valid),
    .out_ready           (translate_ready),
    .out_process         (translate_process),
    .out_word            (translate_word),
    .out_last            (translate_last),
    .out_kind            (translate_kind),
    .out_row             (translate_row),
    .out_llr             (translate_llr),
    .out_nopage          (translate_nopage),
    .next_bank           (next_bank),
    .issue               (issue),
    .nopage_seen         (nopage_seen),
    .idle                (translate_idle)
  );

  sbm_distribute u_distribute (
    .clk            (clk),
    .rst            (rst_core),
    .cg_open        (cg_open),
    .test_enable    (test_enable),
    .in_valid       (translate_valid),
    .in_ready       (translate_ready),
    .in_bank        (translate_word[3:0]),
    .in_row         (translate_row),
    .in_kind        (translate_kind),
    .in_llr         (translate_llr),
    .next_bank      (next_bank),
    .alloc          (alloc),
    .slot_free_next (slot_free_next),
    .slot_index     (slot_index),
    .comb_done      (comb_done),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_kind       (req_kind),
    .req_tag        (req_tag),
    .req_llr        (req_llr),
    .maint_valid_in (ctl_maint_valid),
    .maint_op_in    (ctl_maint_op),
    .maint_src_in   (ctl_maint_src),
    .maint_dst_in   (ctl_maint_dst),
    .maint_index_in (ctl_maint_index),
    .maint_valid    (maint_valid),
    .maint_op       (maint_op),
    .maint_src      (maint_src),
    .maint_dst      (maint_dst),
    .maint_index    (maint_index),
    .bist_active_in (mb_active),
    .bist_write_in  (mb_write),
    .bist_read_in   (mb_read),
    .bist_addr_in   (mb_addr),
    .bist_data_in   (mb_data),
    .bist_expect_in (mb_expect),
    .bist_clear_in  (mb_clear),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .idle           (distribute_idle)
  );

  sbm_gather u_gather (
    .clk            (clk),
    .rst            (rst_core),
    .rst_ports      (rst_ports),
    .cg_open        (cg_open),
    .test_enable    (test_enable),
    .alloc          (alloc),
    .alloc_user     ({translate_word, translate_process}),
    .alloc_last     (translate_last),
    .alloc_nopage   (translate_nopage),
    .slot_free_next (slot_free_next),
    .slot_index     (slot_index),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_llr        (res_llr),
    .dec_tdata      (dec_tdata),
    .dec_tuser      (dec_tuser),
    .dec_tlast      (dec_tlast),
    .dec_tvalid     (dec_tvalid),
    .dec_tready     (dec_tready),
    .idle           (gather_idle)
  );

  // memory BIST
  sbm_mbist u_mbist (
    .clk          (clk),
    .rst          (rst_core),
    .start        (bist_start),
    .traffic_idle (ingress_idle & translate_idle & distribute_idle & gather_idle),
    .control_idle (control_idle & hc_port_idle),
    .fail_in      ({ctl_bist_fail, bank_bist_fail}),
    .clear_valid  (bist_clear_valid),
    .bist_active  (mb_active),
    .bist_write   (mb_write),
    .bist_read    (mb_read),
    .bist_addr    (mb_addr),
    .bist_data    (mb_data),
    .bist_expect  (mb_expect),
    .bist_clear   (mb_clear),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail_flags)
  );

  // grant port stage
  sbm_hc_port u_hc_port (
    .clk          (clk),
    .rst_ports    (rst_ports),
    .hold         (bist_busy),
    .hc_cmd_data  (hc_cmd_data),
    .hc_cmd_valid (hc_cmd_valid),
    .hc_cmd_ready (hc_cmd_ready),
    .hc_rsp_data  (hc_rsp_data),
    .hc_rsp_valid (hc_rsp_valid),
    .hc_rsp_ready (hc_rsp_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .rsp_data     (rsp_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .idle         (hc_port_idle)
  );

  // allocator, planner and tables
  sbm_control u_control (
    .clk                (clk),
    .rst                (rst_core),
    .rst_ports          (rst_ports),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .cg_open            (cg_open),
    .pm_rd_en           (pm_rd_en),
    .pm_rd_process      (pm_rd_process),
    .pm_rd_data         (pm_rd_data),
    .pm_rd_proc_valid   (pm_rd_proc_valid),
    .pm_rd_pause        (pm_rd_pause),
    .pm_wr_pending      (pm_wr_pending),
    .pm_wr_target       (pm_wr_target),
    .pm_wr_data         (pm_wr_data),
    .pm_wr_proc_valid   (pm_wr_proc_valid),
    .tr_invalidate      (tr_invalidate),
    .issue              (issue),
    .comb_done          (comb_done),
    .grant_start        (grant_start),
    .grant_passed       (grant_passed),
    .grant_busy         (grant_busy),
    .grant_busy_process (grant_busy_process),
    .hc_cmd_data        (cmd_data),
    .hc_cmd_valid       (cmd_valid),
    .hc_cmd_ready       (cmd_ready),
    .hc_rsp_data        (rsp_data),
    .hc_rsp_valid       (rsp_valid),
    .hc_rsp_ready       (rsp_ready),
    .maint_valid        (ctl_maint_valid),
    .maint_op           (ctl_maint_op),
    .maint_src          (ctl_maint_src),
    .maint_dst          (ctl_maint_dst),
    .maint_index        (ctl_maint_index),
    .maint_credit       (maint_credit),
    .move_written       (move_written),
    .zero_written       (zero_written),
    .planner_en         (planner_en),
    .move_interval      (move_interval),
    .region_base        (region_base),
    .region_size        (region_size),
    .carrier_used       (carrier_used),
    .move_done          (move_done),
    .planner_busy       (planner_busy),
    .grant_active       (grant_active),
    .bist_hold          (bist_busy & ~cmd_valid),
    .control_idle       (control_idle),
    .bist_clear_valid   (bist_clear_valid),
    .bist_active        (mb_active),
    .bist_write         (mb_write),
    .bist_read          (mb_read),
    .bist_data          (mb_data),
    .bist_expect        (mb_expect),
    .bist_clear         (mb_clear),
    .bist_addr          (mb_addr),
    .bist_fail          (ctl_bist_fail)
  );

  // slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    for (genvar j = 0; j < 4; j++) begin : g_bank
      assign comb_done[4*j+k] = slice_comb_done[4*k+j];
      assign maint_credit[4*j+k] = slice_maint_credit[4*k+j];
      assign move_written[4*j+k] = slice_move_written[4*k+j];
      assign zero_written[4*j+k] = slice_zero_written[4*k+j];
      assign bank_bist_fail[4*j+k] = slice_bist_fail[4*k+j];
    end
  end

  sbm_slice u_slice0 (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[4:3]),
    .scan_out     (scan_out[4:3]),
    .cg_open      (cg_open),
    .req_valid    (req_valid[0]),
    .req_bank     (req_bank[1:0]),
    .req_row      (req_row[7:0]),
    .req_kind     (req_kind[1:0]),
    .req_tag      (req_tag[3:0]),
    .req_llr      (req_llr[255:0]),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_src    (maint_src),
    .maint_dst    (maint_dst),
    .maint_index  (maint_index),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .res_valid    (res_valid[0]),
    .res_tag      (res_tag[3:0]),
    .res_llr      (res_llr[255:0]),
    .comb_done    (slice_comb_done[3:0]),
    .maint_credit (slice_maint_credit[3:0]),
    .move_written (slice_move_written[3:0]),
    .zero_written (slice_zero_written[3:0]),
    .bist_fail    (slice_bist_fail[3:0])
  );

  sbm_slice u_slice1 (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[6:5]),
    .scan_out     (scan_out[6:5]),
    .cg_open      (cg_open),
    .req_valid    (req_valid[1]),
    .req_bank     (req_bank[3:2]),
    .req_row      (req_row[15:8]),
    .req_kind     (req_kind[3:2]),
    .req_tag      (req_tag[7:4]),
    .req_llr      (req_llr[511:256]),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_src    (maint_src),
    .maint_dst    (maint_dst),
    .maint_index  (maint_index),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .res_valid    (res_valid[1]),
    .res_tag      (res_tag[7:4]),
    .res_llr      (res_llr[511:256]),
    .comb_done    (slice_comb_done[7:4]),
    .maint_credit (slice_maint_credit[7:4]),
    .move_written (slice_move_written[7:4]),
    .zero_written (slice_zero_written[7:4]),
    .bist_fail    (slice_bist_fail[7:4])
  );

  sbm_slice u_slice2 (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[8:7]),
    .scan_out     (scan_out[8:7]),
    .cg_open      (cg_open),
    .req_valid    (req_valid[2]),
    .req_bank     (req_bank[5:4]),
    .req_row      (req_row[23:16]),
    .req_kind     (req_kind[5:4]),
    .req_tag      (req_tag[11:8]),
    .req_llr      (req_llr[767:512]),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_src    (maint_src),
    .maint_dst    (maint_dst),
    .maint_index  (maint_index),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .res_valid    (res_valid[2]),
    .res_tag      (res_tag[11:8]),
    .res_llr      (res_llr[767:512]),
    .comb_done    (slice_comb_done[11:8]),
    .maint_credit (slice_maint_credit[11:8]),
    .move_written (slice_move_written[11:8]),
    .zero_written (slice_zero_written[11:8]),
    .bist_fail    (slice_bist_fail[11:8])
  );

  sbm_slice u_slice3 (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[10:9]),
    .scan_out     (scan_out[10:9]),
    .cg_open      (cg_open),
    .req_valid    (req_valid[3]),
    .req_bank     (req_bank[7:6]),
    .req_row      (req_row[31:24]),
    .req_kind     (req_kind[7:6]),
    .req_tag      (req_tag[15:12]),
    .req_llr      (req_llr[1023:768]),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_src    (maint_src),
    .maint_dst    (maint_dst),
    .maint_index  (maint_index),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .res_valid    (res_valid[3]),
    .res_tag      (res_tag[15:12]),
    .res_llr      (res_llr[1023:768]),
    .comb_done    (slice_comb_done[15:12]),
    .maint_credit (slice_maint_credit[15:12]),
    .move_written (slice_move_written[15:12]),
    .zero_written (slice_zero_written[15:12]),
    .bist_fail    (slice_bist_fail[15:12])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[2:0] = 3'b000;

endmodule
