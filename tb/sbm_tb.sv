`timescale 1ns/1ps

module sbm_tb;

  import sbm_ref_pkg::*;
  import sbm_tb_pkg::*;

  typedef struct {
    logic [7:0]   process;
    logic [7:0]   word;
    bit           first;
    bit           last;
    logic [255:0] llr;
    int           gap;
    bit           isolated;
    longint       order;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic [16:0]  user;
    bit           last;
    longint       accept_edge;
    bit           isolated;
    bit           first;
    bit           nopage_either;
  } output_t;

  typedef struct {
    logic [63:0] data;
    int          gap;
    int          id;
    longint      order;
    bit          race;
    int          behind;
  } command_t;

  // run settings
  string test_name;
  int unsigned seed;
  real clk_period;
  real pclk_period;
  real watchdog_us;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  logic [255:0] dm_tdata = '0;
  logic [16:0]  dm_tuser = '0;
  logic         dm_tlast = 1'b0;
  logic         dm_tvalid = 1'b0;
  logic         dm_tready;

  logic [255:0] dec_tdata;
  logic [16:0]  dec_tuser;
  logic         dec_tlast;
  logic         dec_tvalid;
  logic         dec_tready = 1'b1;

  logic [63:0]  hc_cmd_data = '0;
  logic         hc_cmd_valid = 1'b0;
  logic         hc_cmd_ready;
  logic [63:0]  hc_rsp_data;
  logic         hc_rsp_valid;
  logic         hc_rsp_ready = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  sbm_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dm_tdata     (dm_tdata),
    .dm_tuser     (dm_tuser),
    .dm_tlast     (dm_tlast),
    .dm_tvalid    (dm_tvalid),
    .dm_tready    (dm_tready),
    .dec_tdata    (dec_tdata),
    .dec_tuser    (dec_tuser),
    .dec_tlast    (dec_tlast),
    .dec_tvalid   (dec_tvalid),
    .dec_tready   (dec_tready),
    .hc_cmd_data  (hc_cmd_data),
    .hc_cmd_valid (hc_cmd_valid),
    .hc_cmd_ready (hc_cmd_ready),
    .hc_rsp_data  (hc_rsp_data),
    .hc_rsp_valid (hc_rsp_valid),
    .hc_rsp_ready (hc_rsp_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  sbm_ref_model model;

  // Clocks, resets and APB pins are driven here, outside the test class,
  // because Verilator does not re-evaluate logic such as a clock-gate latch
  // when a class task writes its inputs.
  bit settings_ready = 1'b0;
  event core_reset_request;
  event apb_reset_request;
  event apb_drive_request;
  real core_reset_cycles = 8.0;
  real apb_reset_cycles = 4.0;
  logic apb_next_psel = 1'b0;
  logic apb_next_penable = 1'b0;
  logic apb_next_pwrite = 1'b0;
  logic [11:0] apb_next_paddr = '0;
  logic [31:0] apb_next_pwdata = '0;

  initial begin
    realtime high;
    realtime low;
    wait (settings_ready);
    high = $rtoi(clk_period * 500.0) / 1000.0;
    low = clk_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(0.37);
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
    end
  end

  always @(core_reset_request) begin
    rst_n = 1'b0;
    #(core_reset_cycles * clk_period);
    rst_n = 1'b1;
  end

  always @(apb_reset_request) begin
    presetn = 1'b0;
    #(apb_reset_cycles * pclk_period);
    presetn = 1'b1;
  end

  // APB inputs move just after the pclk edge
  always @(apb_drive_request) begin
    #(0.01);
    apb_psel = apb_next_psel;
    apb_penable = apb_next_penable;
    apb_pwrite = apb_next_pwrite;
    apb_paddr = apb_next_paddr;
    apb_pwdata = apb_next_pwdata;
  end

  initial begin
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test still running after %0.1f us", watchdog_us));
    finish_bench();
  end

  int errors = 0;
  longint edge_count = -1;
  realtime last_clk_edge = 0.0;
  realtime last_pclk_edge = 0.0;

  // stimulus and scoreboard
  beat_t beat_queue [$];
  output_t output_queue [$];
  command_t command_queue [$];
  command_t command_pending [$];
  int grant_busy [256];
  int response_status [int];
  longint command_accept_edge [int];
  longint response_edge [int];
  longint command_beat_distance [int];
  int command_beats_in_flight [int];
  longint last_beat_edge = -1;
  longint queue_order = 0;
  int next_command_id = 0;
  bit hold_beats = 1'b0;
  bit hold_commands = 1'b0;
  int dec_ready_mode = 0;
  int dec_ready_percent = 100;
  int rsp_ready_percent = 100;
  longint beats_accepted = 0;
  longint beats_delivered = 0;
  longint stall_edges = 0;
  bit count_stalls = 1'b0;
  int latency_max = 0;
  int latency_count = 0;
  command_t command_shown;
  bit dm_isolated = 1'b0;
  int nopage_slack = 0;

  // reset tracking
  bit powerup = 1'b1;
  bit core_reset_low = 1'b1;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -100;
  int core_resets = 0;
  int apb_resets = 0;

  // memory BIST acceptance watch
  bit bist_watch = 1'b0;
  bit bist_clear_pending = 1'b0;
  longint bist_accepts [$];

  // output stability
  bit dec_waiting = 1'b0;
  logic [255:0] dec_held_data;
  logic [16:0] dec_held_user;
  logic dec_held_last;
  bit rsp_waiting = 1'b0;
  logic [63:0] rsp_held_data;

  // random numbers
  sbm_random source;

  function automatic int unsigned random32();
    return source.next();
  endfunction

  function automatic int random_below(int limit);
    return source.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return source.chance(percent);
  endfunction

  function automatic logic [255:0] random_llrs();
    return source.llrs();
  endfunction

  // reporting
  function automatic void finish_bench();
    if (output_queue.size() > 0) begin
      $display("note: %0d output beats still expected at the end", output_queue.size());
    end
    $display("beats accepted %0d, delivered %0d, core resets %0d, apb resets %0d",
             beats_accepted, beats_delivered, core_resets, apb_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, text);
    if (errors >= 20) begin
      finish_bench();
    end
  endfunction

  // outputs move only on their own clock edge
  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    last_pclk_edge = $realtime;
  end

  always @(dm_tready or hc_cmd_ready or dec_tvalid or hc_rsp_valid or dec_tdata or dec_tuser or dec_tlast or hc_rsp_data) begin
    if (!powerup && $realtime != last_clk_edge) begin
      fail("a core output changed between clk edges");
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (!powerup && $realtime != last_pclk_edge) begin
      fail("an APB output changed between pclk edges");
    end
  end

  // command rules of the HARQ controller
  function automatic bit beat_unaffected(int process, int word, logic [63:0] command);
    int index;
    index = word >> 4;
    return !command[12] && index < model.page_count(process) && index < int'(command[11:8]);
  endfunction

  function automatic bit command_may_start(logic [63:0] command, longint order, bit race, int behind, bit beat_taken);
    int process;
    process = command[7:0];
    if (grant_busy[process] > 0) begin
      return 1'b0;
    end
    if (beat_queue.size() > 0 && beat_queue[0].order < order) begin
      return 1'b0;
    end
    if (dm_tvalid && !beat_taken && dm_tuser[7:0] == command[7:0]) begin
      return 1'b0;
    end
    if (race) begin
      return 1'b1;
    end

    // A grant sent behind beats of its process is accepted a set number of
    // cycles after the last of them, however far they have got.
    if (behind > 0) begin
      return edge_count + 1 >= last_beat_edge + behind;
    end
    foreach (output_queue[i]) begin
      if (output_queue[i].user[7:0] == command[7:0]
          && !beat_unaffected(process, output_queue[i].user[15:8], command)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A shrink may be sent on purpose while first transmissions to the pages
  // it releases are in flight. Each such beat gives the same LLRs whether it
  // meets the old or the new page count, and only its nopage bit is open.
  function automatic void allow_race(logic [63:0] command);
    int process;
    process = command[7:0];
    foreach (output_queue[i]) begin
      if (output_queue[i].user[7:0] == command[7:0]
          && !beat_unaffected(process, output_queue[i].user[15:8], command)) begin
        if (!output_queue[i].first || command[12] || int'(command[11:8]) > model.page_count(process)) begin
          fail("bench: a racing grant may only shrink under first transmissions");
        end
        if (!output_queue[i].user[16]) begin
          output_queue[i].nopage_either = 1'b1;
          nopage_slack++;
        end
      end
    end
  endfunction

  // a beat waits for every earlier command of its process
  function automatic bit beat_may_start(beat_t beat);
    if (grant_busy[beat.process] > 0) begin
      return 1'b0;
    end
    foreach (command_queue[i]) begin
      if (command_queue[i].order < beat.order && command_queue[i].data[7:0] == beat.process) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void end_of_core_reset();
    output_queue.delete();
    command_pending.delete();
    for (int p = 0; p < 256; p++) begin
      grant_busy[p] = 0;
    end
    if (hc_cmd_valid) begin
      grant_busy[hc_cmd_data[7:0]] = 1;
    end
    model.core_reset();
    nopage_slack = 0;
    bist_clear_pending = 1'b0;
    dec_waiting = 1'b0;
    rsp_waiting = 1'b0;
  endfunction

  function automatic void apply_bist_clear();
    if (bist_clear_pending) begin
      bist_clear_pending = 1'b0;
      model.end_allocations();
    end
  endfunction

  // core clock engine: monitors, scoreboard and drivers
  always @(posedge clk) begin
    bit beat_taken;
    bit command_taken;
    bit output_taken;
    bit response_taken;
    bit forbidden;
    edge_count++;

    // reset window
    if (!rst_n) begin
      if (!core_reset_low) begin
        core_reset_low = 1'b1;
        reset_fall_edge = edge_count;
      end
    end else if (core_reset_low) begin
      core_reset_low = 1'b0;
      reset_rise_edge = edge_count;
      powerup = 1'b0;
      end_of_core_reset();
    end
    forbidden = core_reset_low ? (edge_count >= reset_fall_edge + 3) : (edge_count <= reset_rise_edge + 2);

    beat_taken = dm_tvalid && dm_tready && !powerup;
    command_taken = hc_cmd_valid && hc_cmd_ready && !powerup;
    output_taken = dec_tvalid && dec_tready && !powerup;
    response_taken = hc_rsp_valid && hc_rsp_ready && !powerup;

    if (forbidden && !powerup) begin
      if (dm_tready || hc_cmd_ready) begin
        fail($sformatf("ready high while the core is in reset (dm_tready %b, hc_cmd_ready %b)", dm_tready, hc_cmd_ready));
      end
      if (dec_tvalid || hc_rsp_valid) begin
        fail($sformatf("valid high while the core is in reset (dec_tvalid %b, hc_rsp_valid %b)", dec_tvalid, hc_rsp_valid));
      end
    end

    // held outputs
    if (!core_reset_low && !forbidden) begin
      if (dec_waiting && (!dec_tvalid || dec_tdata != dec_held_data || dec_tuser != dec_held_user || dec_tlast != dec_held_last)) begin
        fail("dec_ beat changed or withdrawn before the decoder took it");
      end
      if (rsp_waiting && (!hc_rsp_valid || hc_rsp_data != rsp_held_data)) begin
        fail("hc_rsp_ response changed or withdrawn before it was taken");
      end
    end
    dec_waiting = dec_tvalid && !dec_tready && !powerup;
    dec_held_data = dec_tdata;
    dec_held_user = dec_tuser;
    dec_held_last = dec_tlast;
    rsp_waiting = hc_rsp_valid && !hc_rsp_ready && !powerup;
    rsp_held_data = hc_rsp_data;

    // output beats, in order
    if (output_taken) begin
      if (output_queue.size() == 0) begin
        fail($sformatf("dec_ beat with none expected: user %h", dec_tuser));
      end else begin
        output_t expected;
        expected = output_queue.pop_front();
        beats_delivered++;
        if (expected.nopage_either) begin
          expected.user[16] = dec_tuser[16];
        end
        if (dec_tdata != expected.data || dec_tuser != expected.user || dec_tlast != expected.last) begin
          fail($sformatf("dec_ beat mismatch: user %h last %b data %h, expected user %h last %b data %h",
                         dec_tuser, dec_tlast, dec_tdata, expected.user, expected.last, expected.data));
        end
        if (expected.isolated) begin
          int latency;
          latency = int'(edge_count - expected.accept_edge);
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency != 10) begin
            fail($sformatf("latency without contention %0d cycles, expected 10", latency));
          end
        end
      end
    end

    // responses, in order
    if (response_taken) begin
      if (command_pending.size() == 0) begin
        fail($sformatf("hc_rsp_ response with no command pending: %h", hc_rsp_data));
      end else begin
        command_t command;
        string problem;
        command = command_pending.pop_front();
        problem = model.grant_response(command.data, hc_rsp_data);
        if (problem != "") begin
          fail($sformatf("grant %h: %s", command.data, problem));
        end
        response_status[command.id] = hc_rsp_data[14:12];
        response_edge[command.id] = edge_count;
        if (grant_busy[command.data[7:0]] > 0) begin
          grant_busy[command.data[7:0]]--;
        end
      end
    end

    // accepted transfers
    if ((beat_taken || command_taken) && forbidden) begin
      fail($sformatf("transfer accepted while the core is in reset (beat %b, command %b)", beat_taken, command_taken));
    end
    if ((beat_taken || command_taken) && bist_watch) begin
      bist_accepts.push_back(edge_count);
      apply_bist_clear();
    end
    if (beat_taken) begin
      output_t result;
      bit nopage;
      model.combine(dm_tuser[7:0], dm_tuser[15:8], dm_tuser[16], dm_tdata, result.data, nopage);
      result.user = {nopage, dm_tuser[15:0]};
      result.last = dm_tlast;
      result.accept_edge = edge_count;
      result.isolated = dm_isolated;
      result.first = dm_tuser[16];
      result.nopage_either = 1'b0;
      output_queue.push_back(result);
      beats_accepted++;
      last_beat_edge = edge_count;
    end
    if (command_taken) begin
      int in_flight;
      in_flight = 0;
      foreach (output_queue[i]) begin
        if (output_queue[i].user[7:0] == command_shown.data[7:0]) begin
          in_flight++;
        end
      end
      command_pending.push_back(command_shown);
      command_accept_edge[command_shown.id] = edge_count;
      command_beat_distance[command_shown.id] = edge_count - last_beat_edge;
      command_beats_in_flight[command_shown.id] = in_flight;
    end
    if (count_stalls && dm_tvalid && !dm_tready) begin
      stall_edges++;
    end

    // command driver
    if (!hc_cmd_valid || command_taken) begin
      hc_cmd_valid <= 1'b0;
      if (command_queue.size() > 0 && !hold_commands) begin
        if (command_queue[0].gap > 0) begin
          command_queue[0].gap--;
        end else if (command_may_start(command_queue[0].data, command_queue[0].order, command_queue[0].race,
                                       command_queue[0].behind, beat_taken)) begin
          command_shown = command_queue.pop_front();
          grant_busy[command_shown.data[7:0]]++;
          if (command_shown.race) begin
            allow_race(command_shown.data);
          end
          hc_cmd_data <= command_shown.data;
          hc_cmd_valid <= 1'b1;
        end
      end
    end

    // beat driver
    if (!dm_tvalid || beat_taken) begin
      dm_tvalid <= 1'b0;
      if (beat_queue.size() > 0 && !hold_beats) begin
        if (beat_queue[0].gap > 0) begin
          beat_queue[0].gap--;
        end else if (beat_may_start(beat_queue[0])) begin
          beat_t beat;
          beat = beat_queue.pop_front();
          dm_tdata <= beat.llr;
          dm_tuser <= {beat.first, beat.word, beat.process};
          dm_tlast <= beat.last;
          dm_tvalid <= 1'b1;
          dm_isolated = beat.isolated;
        end
      end
    end

    // decoder and controller readiness
    case (dec_ready_mode)
      0: dec_tready <= 1'b1;
      1: dec_tready <= chance(dec_ready_percent);
      default: dec_tready <= !dec_tready;
    endcase
    hc_rsp_ready <= chance(rsp_ready_percent);
  end

  // Tests live in a class so that Verilator compiles each task once
  // instead of inlining it at every call.
  class sbm_bench;
`include "sbm_tb_tasks.svh"
`include "sbm_tb_tests.svh"
  endclass

  sbm_bench bench;

  // run
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    if (!$value$plusargs("pclk_ns=%f", pclk_period)) begin
      pclk_period = 10.0;
    end
    watchdog_us = 60.0;
    source = new(seed);
    for (int p = 0; p < 256; p++) begin
      grant_busy[p] = 0;
    end
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    bench = new();
    settings_ready = 1'b1;

    // +test takes a list separated by commas, with a core reset between tests
    bench.power_up();
    begin
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          bench.wait_quiet();
          bench.pulse_core_reset(8.3);
          bench.wait_ready(40);
        end
        case (names[i])
          "workload": bench.test_workload();
          "latency": bench.test_latency();
          "moves": bench.test_moves();
          "contention": bench.test_contention();
          "grants": bench.test_grants();
          "races": bench.test_races();
          "bist": bench.test_bist();
          "reset_core": bench.test_reset_core();
          "reset_both": bench.test_reset_both();
          "random": bench.test_random();
          "early_beats": bench.test_early_beats();
          "map_port": bench.test_map_port();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    end
    finish_bench();
  end

endmodule
