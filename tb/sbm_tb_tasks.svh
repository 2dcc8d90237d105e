  task wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // both resets from power-up, at their minimum lengths
  task power_up();
    #(0.2);
    pulse_core_reset(8.3);
    wait_pclk(1);
    pulse_apb_reset(4.06);
    wait_ready(40);
  endtask

  task wait_ready(int limit);
    int count;
    count = 0;
    while (!(dm_tready && hc_cmd_ready)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("dm_tready and hc_cmd_ready did not rise after reset");
        break;
      end
    end
  endtask

  // APB master, reset by presetn
  bit apb_lock = 1'b0;
  event apb_setup;

  task drive_apb(logic psel, logic penable, logic pwrite, logic [11:0] paddr, logic [31:0] pwdata);
    apb_next_psel = psel;
    apb_next_penable = penable;
    apb_next_pwrite = pwrite;
    apb_next_paddr = paddr;
    apb_next_pwdata = pwdata;
    -> apb_drive_request;
  endtask

  task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int waits;
    while (apb_lock) begin
      @(posedge pclk);
    end
    apb_lock = 1'b1;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    @(posedge pclk);
    while (!presetn) begin
      @(posedge pclk);
    end
    drive_apb(1'b1, 1'b0, write, addr, write ? wdata : random32());
    -> apb_setup;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      drive_apb(1'b1, 1'b1, write, addr, apb_next_pwdata);
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %h never completed", addr));
          abandoned = 1'b1;
          break;
        end
      end
    end
    drive_apb(1'b0, 1'b0, apb_next_pwrite, apb_next_paddr, apb_next_pwdata);
    if (error && !write && rdata != '0) begin
      fail($sformatf("APB read of %h with PSLVERR returned %h, expected 0", addr, rdata));
    end
    apb_lock = 1'b0;
  endtask

  task write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(1'b1, addr, data, rdata, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("APB write of %h to %h: PSLVERR %b, abandoned %b", data, addr, error, abandoned));
    end else begin
      model.write_register(addr, data);
    end
  endtask

  task read_register(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, addr, '0, data, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("APB read of %h: PSLVERR %b, abandoned %b", addr, error, abandoned));
    end
  endtask

  // read a register that the model knows
  task check_register(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(addr, data);
    if (model.read_expect(addr, expected) && data != expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  task check_value(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data != expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  // A grant checks the quota and the free rows of its region, so a region
  // only changes between commands unless the caller accepts either outcome.
  task set_region(int carrier, int base, int size, bit between_commands = 1'b1);
    bit held;
    held = hold_commands;
    if (between_commands) begin
      hold_commands = 1'b1;
      while (hc_cmd_valid || command_pending.size() > 0) begin
        @(posedge clk);
      end
    end
    write_register(ADDR_REGION + 12'(4 * carrier), {15'd0, 9'(size), 8'(base)});
    hold_commands = held;
  endtask

  task set_control(bit cg_open, bit planner);
    write_register(ADDR_CTRL, {30'd0, planner, cg_open});
  endtask

  task check_usage();
    for (int c = 0; c < 16; c++) begin
      check_register(ADDR_USED + 12'(4 * c));
    end
  endtask

  // traffic
  task queue_beat(int process, int word, bit first, logic [255:0] llr, int gap = 0, bit isolated = 1'b0);
    beat_t beat;
    beat.process = 8'(process);
    beat.word = 8'(word);
    beat.first = first;
    beat.last = chance(10);
    beat.llr = llr;
    beat.gap = gap;
    beat.isolated = isolated;
    beat.order = queue_order;
    queue_order++;
    beat_queue.push_back(beat);
  endtask

  // every word of a process, in order
  task queue_block(int process, int words, bit first, int gap = 0);
    for (int w = 0; w < words; w++) begin
      queue_beat(process, w, first, random_llrs(), (w == 0) ? gap : 0);
    end
  endtask

  function int queue_grant(int process, int pages, bit new_block, int gap = 0, bit race = 1'b0, int behind = 0);
    command_t command;
    command.data = {32'(random32()), 16'(random32()), 3'(random32()), new_block, 4'(pages), 8'(process)};
    command.gap = gap;
    command.race = race;
    command.behind = behind;
    command.id = next_command_id;
    command.order = queue_order;
    next_command_id++;
    queue_order++;
    command_queue.push_back(command);
    return command.id;
  endfunction

  task wait_response(int id, output int status, input int limit = 20000);
    int count;
    count = 0;
    while (!response_status.exists(id)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("no response to command %0d", id));
        status = -1;
        return;
      end
    end
    status = response_status[id];
  endtask

  task grant(int process, int pages, bit new_block, output int status);
    int id;
    id = queue_grant(process, pages, new_block);
    wait_response(id, status);
  endtask

  task grant_expect(int process, int pages, bit new_block, int expected);
    int status;
    grant(process, pages, new_block, status);
    if (status != expected) begin
      fail($sformatf("grant of %0d pages to process %h answered %0d, expected %0d", pages, process, status, expected));
    end
  endtask

  task wait_beats_sent(int limit = 50000);
    int count;
    count = 0;
    while (beat_queue.size() > 0 || dm_tvalid) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("beats were not accepted");
        break;
      end
    end
  endtask

  task wait_commands(int limit = 50000);
    int count;
    count = 0;
    while (command_queue.size() > 0 || hc_cmd_valid || command_pending.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("commands were not answered");
        break;
      end
    end
  endtask

  // everything queued has been accepted and answered
  task wait_quiet(int limit = 50000);
    int count;
    count = 0;
    while (beat_queue.size() > 0 || dm_tvalid || output_queue.size() > 0
           || command_queue.size() > 0 || hc_cmd_valid || command_pending.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("traffic did not drain: %0d beats queued, %0d outputs and %0d responses due",
                       beat_queue.size(), output_queue.size(), command_pending.size()));
        break;
      end
    end
    wait_cycles(2);
  endtask

  task check_nopage_count();
    logic [31:0] data;
    wait_quiet();
    read_register(ADDR_NOPAGE_COUNT, data);
    if (data < model.nopage_count || data > model.nopage_count + nopage_slack) begin
      fail($sformatf("NOPAGE_COUNT reads %0d, expected %0d%s", data, model.nopage_count,
                     nopage_slack > 0 ? $sformatf(" to %0d", model.nopage_count + nopage_slack) : ""));
    end
  endtask

  // The planner is idle once STATUS shows no open move and MOVE_COUNT
  // stands still over several reads, because it may pause between moves
  // while it scans for the next row.
  task settle(int quiet_reads = 5);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] last_count;
    int quiet;
    int reads;
    quiet = 0;
    reads = 0;
    read_register(ADDR_MOVE_COUNT, last_count);
    while (quiet < quiet_reads) begin
      read_register(ADDR_STATUS, status);
      read_register(ADDR_MOVE_COUNT, count);
      quiet = (status[0] == 1'b0 && count == last_count) ? quiet + 1 : 0;
      last_count = count;
      reads++;
      if (reads > 400) begin
        fail("the planner did not go idle");
        break;
      end
    end
    if (!model.settle()) begin
      $display("note: planner idle, but the rows of carrier %0d are not known to be inside its region", model.unsettled);
    end
  endtask

  // asynchronous resets, from the current time
  task pulse_core_reset(real cycles);
    core_reset_cycles = cycles;
    core_resets++;
    -> core_reset_request;
    #(cycles * clk_period);
    wait (rst_n);
  endtask

  task pulse_apb_reset(real cycles);
    apb_reset_cycles = cycles;
    apb_resets++;
    -> apb_reset_request;
    #(cycles * pclk_period);
    wait (presetn);
  endtask

  // move to a point a fraction of a period after the next clk edge
  task align_clk(real fraction);
    @(posedge clk);
    #(fraction * clk_period);
  endtask
