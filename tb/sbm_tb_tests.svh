  // region flips that keep the planner moving pages
  int flip_base_a [16];
  int flip_base_b [16];
  int flip_size [16];
  bit flip_enable [16];
  bit flips_on = 1'b0;
  bit flips_running = 1'b0;
  bit flip_side = 1'b0;
  int flip_period = 150;

  task run_flips();
    flips_running = 1'b1;
    while (flips_on) begin
      flip_side = !flip_side;
      for (int c = 0; c < 16; c++) begin
        if (flip_enable[c]) begin
          set_region(c, flip_side ? flip_base_b[c] : flip_base_a[c], flip_size[c], 1'b0);
        end
      end
      wait_cycles(flip_period);
    end
    flips_running = 1'b0;
  endtask

  task plan_flip(int carrier, int base_a, int base_b, int size);
    flip_base_a[carrier] = base_a;
    flip_base_b[carrier] = base_b;
    flip_size[carrier] = size;
    flip_enable[carrier] = 1'b1;
    set_region(carrier, base_a, size);
  endtask

  task start_flips();
    flips_on = 1'b1;
    flip_side = 1'b0;
    fork
      run_flips();
    join_none
    wait_cycles(1);
  endtask

  task stop_flips();
    flips_on = 1'b0;
    while (flips_running) begin
      @(posedge clk);
    end
  endtask

  // streaming source: blocks of 16 consecutive words, a new process every block
  bit producer_on = 1'b0;
  bit producer_running = 1'b0;
  bit producer_virus = 1'b0;
  int producer_processes [$];
  int producer_next_block [256];
  int producer_blocks [256];
  bit virus_phase = 1'b0;

  task run_producer();
    int index;
    index = 0;
    producer_running = 1'b1;
    while (producer_on) begin
      while (beat_queue.size() < 48) begin
        int process;
        int block;
        process = producer_processes[index % producer_processes.size()];
        index++;
        block = producer_next_block[process];
        producer_next_block[process] = (block + 1) % producer_blocks[process];
        for (int w = 0; w < 16; w++) begin
          logic [255:0] llr;
          if (producer_virus) begin
            virus_phase = !virus_phase;
            llr = {256{virus_phase}};
          end else begin
            llr = random_llrs();
          end
          queue_beat(process, 16 * block + w, 1'b0, llr);
        end
      end
      @(posedge clk);
    end
    producer_running = 1'b0;
  endtask

  task start_producer(bit virus);
    producer_virus = virus;
    producer_on = 1'b1;
    fork
      run_producer();
    join_none
    wait_cycles(1);
  endtask

  task stop_producer();
    producer_on = 1'b0;
    while (producer_running) begin
      @(posedge clk);
    end
  endtask

  task produce(int process, int blocks);
    producer_processes.push_back(process);
    producer_blocks[process] = blocks;
    producer_next_block[process] = 0;
  endtask

  // release every process that holds pages
  task release_all();
    int id;
    for (int p = 0; p < 256; p++) begin
      if (model.page_count(p) > 0) begin
        id = queue_grant(p, 0, 1'b0);
      end
    end
    wait_commands();
  endtask

  task check_reset_values();
    check_value(ADDR_ID, ID_VALUE);
    check_value(ADDR_CTRL, 32'd0);
    check_value(ADDR_MOVE_INTERVAL, 32'd4);
    check_value(ADDR_BIST_STATUS, 32'd0);
    check_value(ADDR_BIST_FAIL, 32'd0);
    check_value(ADDR_NOPAGE_COUNT, 32'd0);
    check_value(ADDR_MOVE_COUNT, 32'd0);
    check_value(ADDR_STATUS, 32'd0);
    for (int c = 0; c < 16; c++) begin
      check_value(ADDR_REGION + 12'(4 * c), 32'd0);
      check_value(ADDR_USED + 12'(4 * c), 32'd0);
    end
    check_value(12'h024, 32'd0);
    check_value(12'h03C, 32'd0);
    check_value(12'h0C0, 32'd0);
    check_value(12'hFFC, 32'd0);
  endtask

  // latency without contention, registers and the combining arithmetic
  task test_latency();
    check_reset_values();

    // register access
    set_control(1'b1, 1'b0);
    check_register(ADDR_CTRL);
    set_control(1'b0, 1'b1);
    check_register(ADDR_CTRL);
    set_control(1'b0, 1'b0);
    write_register(ADDR_MOVE_INTERVAL, 32'd9);
    check_register(ADDR_MOVE_INTERVAL);
    write_register(ADDR_MOVE_INTERVAL, 32'd4);
    set_region(3, 8'h21, 9'h0D5);
    check_register(ADDR_REGION + 12'h00C);
    set_region(3, 0, 0);
    write_register(12'h024, 32'hFFFF_FFFF);
    check_value(12'h024, 32'd0);
    write_register(ADDR_ID, 32'h0);
    check_value(ADDR_ID, ID_VALUE);
    write_register(ADDR_USED, 32'h1FF);
    check_value(ADDR_USED, 32'd0);
    write_register(ADDR_STATUS, 32'h3);
    check_value(ADDR_STATUS, 32'd0);

    set_region(0, 0, 64);
    grant_expect(8'h05, 8, 1'b0, STATUS_OK);
    grant_expect(8'h06, 2, 1'b1, STATUS_OK);

    // isolated beats
    for (int i = 0; i < 40; i++) begin
      int process;
      process = (i % 5 == 0) ? 8'h31 : ((i % 7 == 0) ? 8'h06 : 8'h05);
      queue_beat(process, random_below(160), chance(30), random_llrs(), 16, 1'b1);
    end
    wait_quiet();

    // back-to-back consecutive words
    for (int w = 0; w < 32; w++) begin
      queue_beat(8'h05, 32 + w, 1'b0, random_llrs(), 0, 1'b1);
    end
    wait_quiet();

    // arithmetic over every stored value
    for (int i = 0; i < 600; i++) begin
      int process;
      process = chance(80) ? 8'h05 : 8'h06;
      queue_beat(process, random_below(process == 8'h05 ? 136 : 40), chance(15), random_llrs(), chance(70) ? 0 : random_below(3));
    end
    wait_quiet();
    check_nopage_count();
    write_register(ADDR_NOPAGE_COUNT, 32'd0);
    check_register(ADDR_NOPAGE_COUNT);
    check_usage();

    if (latency_count == 0) begin
      fail("no latency was measured");
    end
    $display("FIGURE combine_latency %0d", latency_max);
  endtask

  // power virus: full rate, all-zero and all-one words, moves at MOVE_INTERVAL 2, gates open
  task test_workload();
    logic [31:0] moves_start;
    logic [31:0] moves_end;
    longint edge_start;
    longint edge_end;
    longint beats_start;
    longint beats_end;
    int moves;
    real llr_per_cycle;
    real cycles_per_move;

    set_control(1'b1, 1'b0);
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    plan_flip(0, 0, 128, 64);
    plan_flip(1, 64, 192, 64);
    for (int k = 0; k < 4; k++) begin
      grant_expect(k, 15, 1'b1, STATUS_OK);
      grant_expect(16 + k, 15, 1'b1, STATUS_OK);
    end
    for (int k = 0; k < 4; k++) begin
      produce(k, 15);
      produce(16 + k, 15);
    end

    start_producer(1'b1);
    set_control(1'b1, 1'b1);
    start_flips();
    wait_cycles(400);

    // steady window
    read_register(ADDR_MOVE_COUNT, moves_start);
    edge_start = edge_count;
    beats_start = beats_accepted;
    wait_cycles(2500);
    read_register(ADDR_MOVE_COUNT, moves_end);
    edge_end = edge_count;
    beats_end = beats_accepted;

    stop_flips();
    stop_producer();
    wait_quiet();

    moves = int'(16'(moves_end - moves_start));
    if (moves == 0) begin
      fail("MOVE_COUNT did not move during the workload");
      moves = 1;
    end
    llr_per_cycle = 32.0 * real'(beats_end - beats_start) / real'(edge_end - edge_start);
    cycles_per_move = real'(edge_end - edge_start) / real'(moves);
    $display("window of %0d cycles: %0d beats, %0d moves", edge_end - edge_start, beats_end - beats_start, moves);
    $display("FIGURE llr_per_cycle %0.2f", llr_per_cycle);
    $display("FIGURE cycles_per_move %0.2f", cycles_per_move);
    if (cycles_per_move > 4.0) begin
      fail($sformatf("%0.2f cycles per move, required 4 or fewer", cycles_per_move));
    end

    settle();
    check_usage();
    check_nopage_count();
    check_value(ADDR_STATUS, 32'd0);
  endtask

  // full rate with compaction, and a process that streams while it is moved and resized
  task test_moves();
    int stages [8] = '{10, 4, 12, 12, 0, 7, 15, 3};
    int process;
    int pages;

    write_register(ADDR_MOVE_INTERVAL, 32'd4);
    plan_flip(0, 0, 128, 48);
    plan_flip(1, 48, 176, 48);
    plan_flip(2, 96, 224, 32);
    for (int k = 0; k < 3; k++) begin
      grant_expect(k, 15, 1'b1, STATUS_OK);
      grant_expect(16 + k, 15, 1'b1, STATUS_OK);
    end
    grant_expect(8'h23, 6, 1'b1, STATUS_OK);
    set_control(1'b0, 1'b1);

    // a new process every 16 beats, compaction at MOVE_INTERVAL 4: no beat may wait
    for (int k = 0; k < 3; k++) begin
      produce(k, 15);
      produce(16 + k, 15);
    end
    start_producer(1'b0);
    start_flips();
    wait_cycles(100);
    stall_edges = 0;
    count_stalls = 1'b1;
    wait_cycles(1500);
    count_stalls = 1'b0;
    stop_producer();
    if (stall_edges > 0) begin
      fail($sformatf("dm_tready low in %0d cycles of full-rate streaming", stall_edges));
    end
    wait_quiet();

    // process 23 streams while its pages move and its grant changes
    process = 8'h23;
    pages = 6;
    foreach (stages[i]) begin
      int id;
      for (int pass = 0; pass < 2; pass++) begin
        for (int w = 0; w < 16 * pages + 16 && w < 240; w++) begin
          queue_beat(process, w, 1'b0, random_llrs());
          if (w % 5 == 0) begin
            queue_beat(i % 2 ? 8'h01 : 8'h11, random_below(240), 1'b0, random_llrs());
          end
        end
      end
      // beats still in flight during the grant go to pages that it keeps
      for (int w = 0; w < 24; w++) begin
        queue_beat(process, w, 1'b0, random_llrs());
      end
      id = queue_grant(process, stages[i], i == 3);
      pages = stages[i];
      for (int w = 0; w < 24; w++) begin
        queue_beat(process, w, 1'b0, random_llrs());
      end
      wait_beats_sent();
    end
    wait_quiet();

    // map updates close behind translation reads of another process
    stop_flips();
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    flip_enable[0] = 1'b0;
    flip_enable[2] = 1'b0;
    start_flips();
    for (int i = 0; i < 600; i++) begin
      int choice;
      choice = random_below(4);
      process = (choice == 0) ? 8'h00 : (choice == 1) ? 8'h01 : (choice == 2) ? 8'h10 : 8'h11;
      for (int k = random_below(3); k >= 0; k--) begin
        queue_beat(process, chance(50) ? 16 * random_below(15) + 5 : random_below(240), 1'b0, random_llrs());
      end
      if (beat_queue.size() > 64) begin
        wait_cycles(32);
      end
    end
    wait_quiet();

    // A change of process on every beat keeps the page-map port busy with
    // reads ahead of each long run of the moving process, so that map writes
    // of its moves meet its own reads.
    grant_expect(8'h11, 0, 1'b0, STATUS_OK);
    grant_expect(8'h12, 0, 1'b0, STATUS_OK);
    grant_expect(8'h10, 4, 1'b0, STATUS_OK);
    for (int run = 0; run < 48; run++) begin
      int start;
      for (int k = 4 + random_below(9); k > 0; k--) begin
        queue_beat(chance(50) ? 8'h00 : 8'h01, random_below(240), 1'b0, random_llrs());
        queue_beat(8'h10, random_below(64), 1'b0, random_llrs());
      end
      start = random_below(64);
      for (int k = 24 + random_below(25); k > 0; k--) begin
        queue_beat(8'h10, start % 64, 1'b0, random_llrs());
        start++;
      end
      if (beat_queue.size() > 64) begin
        wait_cycles(40);
      end
    end
    wait_quiet();
    stop_flips();
    settle();
    check_usage();

    // rows left behind by the moves go to another carrier
    set_region(3, flip_side ? flip_base_a[1] : flip_base_b[1], 48);
    for (int k = 0; k < 3; k++) begin
      grant_expect(8'h30 + k, 15, 1'b0, STATUS_OK);
    end
    for (int i = 0; i < 900; i++) begin
      int choice;
      choice = random_below(4);
      process = (choice == 0) ? 8'h30 : (choice == 1) ? 8'h31 : (choice == 2) ? 8'h10 : 8'h11;
      queue_beat(process, random_below(240), 1'b0, random_llrs());
    end
    wait_quiet();
    check_usage();
    release_all();
    for (int c = 0; c < 4; c++) begin
      set_region(c, 0, 0);
    end

    // a shrink while moves of the same process are open, the grant racing the region change
    write_register(ADDR_MOVE_INTERVAL, 32'd6);
    for (int i = 0; i < 8; i++) begin
      int base_from;
      int base_to;
      int status;
      base_from = (i % 2) ? 32 : 0;
      base_to = (i % 2) ? 0 : 32;
      set_region(4, base_from, 16);
      grant_expect(8'h40, 5, 1'b1, STATUS_OK);
      queue_block(8'h40, 80, 1'b1);
      wait_quiet();
      fork
        set_region(4, base_to, 16, 1'b0);
        begin
          wait_cycles(8 * i);
          grant(8'h40, 1 + i % 3, 1'b0, status);
        end
      join
      queue_block(8'h40, 80, 1'b0);
      wait_quiet();
      settle(3);

      // no row may be lost: the region takes exactly its quota
      grant_expect(8'h40, 15, 1'b0, STATUS_OK);
      grant_expect(8'h41, 1, 1'b0, STATUS_OK);
      grant_expect(8'h42, 1, 1'b0, STATUS_QUOTA);
      queue_block(8'h40, 240, 1'b0);
      queue_block(8'h41, 16, 1'b0);
      wait_quiet();
      check_register(ADDR_USED + 12'h010);
      release_all();
    end
    check_nopage_count();
  endtask

  // beats to one word of process 20
  bit hammer_on = 1'b0;
  bit hammer_stop = 1'b0;
  int hammer_word = 0;

  task run_hammer();
    while (!hammer_stop) begin
      if (hammer_on && beat_queue.size() < 2) begin
        queue_beat(8'h20, hammer_word, 1'b0, random_llrs());
      end
      @(posedge clk);
    end
  endtask

  // Beats of process 30 to local bank 0 of each slice, a round of four every
  // seven cycles, two pages further on each round. Seven cycles is the pace of
  // a port whose write-back meets one of the two moves it has just read, and
  // the start page decides whether the beats line up with the moves.
  bit bank_stream_on = 1'b0;
  bit bank_stream_running = 1'b0;
  int bank_stream_start = 0;

  task run_bank_stream();
    int round;
    round = 0;
    bank_stream_running = 1'b1;
    while (bank_stream_on) begin
      if (beat_queue.size() == 0) begin
        for (int slice = 0; slice < 4; slice++) begin
          queue_beat(8'h30, 16 * ((bank_stream_start + 3 * slice + 2 * round) % 15) + slice, 1'b0, random_llrs(), (slice == 0) ? 3 : 0);
        end
        round++;
      end
      @(posedge clk);
    end
    bank_stream_running = 1'b0;
  endtask

  // one bank at a time: stride-16 words during moves at MOVE_INTERVAL 2
  task test_contention();
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    plan_flip(0, 0, 64, 64);
    plan_flip(1, 128, 192, 64);
    for (int k = 0; k < 4; k++) begin
      grant_expect(k, 15, 1'b1, STATUS_OK);
      grant_expect(16 + k, 15, 1'b1, STATUS_OK);
    end
    set_control(1'b0, 1'b1);
    start_flips();

    // every beat to one bank of one process, bank by bank, decoder ready toggling
    dec_ready_mode = 2;
    for (int i = 0; i < 512; i++) begin
      queue_beat(8'h00, 16 * (i % 15) + i / 32, 1'b0, random_llrs());
    end
    wait_beats_sent();
    dec_ready_mode = 1;
    dec_ready_percent = 30;
    for (int i = 0; i < 320; i++) begin
      queue_beat(8'h10, 16 * (i % 15) + i / 20, chance(5), random_llrs());
    end
    wait_beats_sent();

    // stride 16 over every process, with repeated words
    dec_ready_mode = 0;
    for (int i = 0; i < 900; i++) begin
      int process;
      int bank;
      process = ((i / 15) % 2) ? 16 + (i / 30) % 4 : (i / 30) % 4;
      bank = (i / 15) % 16;
      queue_beat(process, 16 * (i % 15) + bank, 1'b0, random_llrs());
      if (chance(10)) begin
        queue_beat(process, 16 * (i % 15) + bank, 1'b0, random_llrs());
      end
      if (beat_queue.size() > 64) begin
        wait_cycles(48);
      end
    end
    wait_quiet();
    stop_flips();
    settle();
    check_usage();
    check_nopage_count();
    check_value(ADDR_STATUS, 32'd0);

    // A single page moves between rows 0 and 1 while one word of it is hit
    // every few cycles, so that its write-backs meet the open move. Each bank
    // is hit in turn, and a move without beats after every sixteenth one
    // shifts the table entry, so every bank meets the move in every entry.
    // MOVE_INTERVAL 0 must act as 2.
    release_all();
    write_register(ADDR_MOVE_INTERVAL, 32'd0);
    set_region(0, 0, 0);
    set_region(1, 0, 0);
    set_region(2, 0, 1);
    grant_expect(8'h20, 1, 1'b1, STATUS_OK);
    queue_block(8'h20, 16, 1'b1);
    wait_quiet();
    fork
      run_hammer();
    join_none
    for (int i = 0; i < 8 * 17; i++) begin
      hammer_on = (i % 17) != 16;
      hammer_word = i % 17;
      set_region(2, (i + 1) % 2, 1, 1'b0);
      wait_cycles(60);
    end
    hammer_stop = 1'b1;
    wait_quiet();
    settle();
    check_usage();
    check_nopage_count();

    // All 15 pages of process 30 move at MOVE_INTERVAL 2 while its beats hold
    // the port of local bank 0 in every slice to seven cycles a beat, so that
    // those four banks fall behind the other twelve. Each pass starts the
    // beats one page further on, and every move must complete.
    release_all();
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    set_region(2, 0, 0);
    set_region(3, 32, 16);
    grant_expect(8'h30, 15, 1'b1, STATUS_OK);
    queue_block(8'h30, 240, 1'b1);
    wait_quiet();
    for (int i = 0; i < 15; i++) begin
      logic [31:0] moves_before;
      logic [31:0] moves_after;
      int moves;
      read_register(ADDR_MOVE_COUNT, moves_before);
      bank_stream_start = i;
      bank_stream_on = 1'b1;
      fork
        run_bank_stream();
      join_none
      wait_cycles(20 + i);
      set_region(3, (i % 2) ? 32 : 48, 16, 1'b0);
      wait_cycles(150);
      bank_stream_on = 1'b0;
      while (bank_stream_running) begin
        @(posedge clk);
      end
      wait_quiet();
      for (int k = 0; k < 20; k++) begin
        read_register(ADDR_MOVE_COUNT, moves_after);
        moves = int'(16'(moves_after - moves_before));
        if (moves >= 15) begin
          break;
        end
      end
      if (moves != 15) begin
        fail($sformatf("%0d moves for 15 pages outside their region", moves));
      end
    end
    queue_block(8'h30, 240, 1'b0);
    wait_quiet();
    settle(3);
    check_usage();
    check_nopage_count();
  endtask

  // allocation outcomes: zero-fill of added pages, new blocks and refusals
  task test_grants();
    int id_nospace;
    int id_shrink;
    int status;
    longint wait_edges;

    set_region(0, 0, 64);

    // an added page that held another process's data reads as zero
    grant_expect(8'h01, 8, 1'b0, STATUS_OK);
    grant_expect(8'h02, 2, 1'b0, STATUS_OK);
    queue_block(8'h01, 128, 1'b1);
    queue_block(8'h01, 128, 1'b0);
    queue_block(8'h02, 32, 1'b1);
    wait_quiet();
    grant_expect(8'h01, 7, 1'b0, STATUS_OK);
    grant_expect(8'h02, 3, 1'b0, STATUS_OK);
    queue_block(8'h02, 48, 1'b0);
    wait_quiet();

    // growing in mid-block while beats to the kept pages are in flight
    for (int w = 0; w < 32; w++) begin
      queue_beat(8'h02, w, 1'b0, random_llrs());
    end
    void'(queue_grant(8'h02, 5, 1'b0));
    queue_block(8'h02, 80, 1'b0);
    wait_quiet();

    // RV0 then RV2 over a new block on the same pages
    grant_expect(8'h02, 3, 1'b0, STATUS_OK);
    queue_block(8'h02, 48, 1'b1);
    queue_block(8'h02, 48, 1'b0);
    grant_expect(8'h02, 3, 1'b1, STATUS_OK);
    queue_block(8'h02, 20, 1'b1);
    queue_block(8'h02, 48, 1'b0);
    wait_quiet();

    // and over pages that another process used in between
    grant_expect(8'h02, 0, 1'b0, STATUS_OK);
    grant_expect(8'h03, 3, 1'b0, STATUS_OK);
    queue_block(8'h03, 48, 1'b1);
    queue_block(8'h03, 48, 1'b0);
    grant_expect(8'h03, 0, 1'b0, STATUS_OK);
    grant_expect(8'h02, 3, 1'b1, STATUS_OK);
    queue_block(8'h02, 16, 1'b1);
    queue_block(8'h02, 48, 1'b0);
    wait_quiet();
    release_all();

    // full memory, then a region change, a grant without room and a shrink behind it
    rsp_ready_percent = 40;
    set_region(0, 0, 128);
    set_region(1, 128, 128);
    for (int k = 0; k < 9; k++) begin
      id_nospace = queue_grant(k, k < 8 ? 15 : 8, 1'b1);
      id_shrink = queue_grant(16 + k, k < 8 ? 15 : 8, 1'b1);
    end
    wait_commands();
    check_usage();
    queue_block(8'h10, 240, 1'b1);
    queue_block(8'h00, 240, 1'b1);
    wait_quiet();
    set_region(0, 0, 192);
    set_region(1, 192, 64);
    id_nospace = queue_grant(8'h09, 1, 1'b0);
    id_shrink = queue_grant(8'h10, 5, 1'b0);
    wait_response(id_nospace, status);
    if (status != STATUS_NOSPACE) begin
      fail($sformatf("grant into a full region answered %0d, expected NOSPACE", status));
    end
    wait_edges = response_edge[id_nospace] - command_accept_edge[id_nospace];
    if (wait_edges > 64) begin
      fail($sformatf("a refusal took %0d cycles to answer", wait_edges));
    end
    wait_response(id_shrink, status);
    rsp_ready_percent = 100;
    grant_expect(8'h09, 3, 1'b0, STATUS_OK);
    grant_expect(8'h19, 1, 1'b0, STATUS_QUOTA);
    grant_expect(8'h18, 2, 1'b0, STATUS_OK);
    grant_expect(8'h11, 15, 1'b1, STATUS_OK);
    grant_expect(8'h09, 15, 1'b0, STATUS_NOSPACE);
    set_region(0, 0, 130);
    grant_expect(8'h09, 4, 1'b0, STATUS_QUOTA);
    queue_block(8'h10, 96, 1'b0);
    queue_block(8'h09, 64, 1'b0);
    queue_block(8'h00, 240, 1'b0);
    wait_quiet();
    check_usage();
    release_all();
    check_usage();

    // responses held back while later commands finish behind them
    rsp_ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      void'(queue_grant(8'h40 + k, 0, 1'b0));
    end
    wait_cycles(80);
    rsp_ready_percent = 100;
    wait_commands();

    // every region register, written in both orders, and two pages in each carrier
    for (int c = 0; c < 16; c++) begin
      set_region(c, 255 - 16 * c, 1);
    end
    for (int c = 0; c < 16; c++) begin
      check_register(ADDR_REGION + 12'(4 * c));
    end
    for (int c = 15; c >= 0; c--) begin
      set_region(c, 16 * c, 2);
    end
    for (int c = 0; c < 16; c++) begin
      check_register(ADDR_REGION + 12'(4 * c));
    end
    for (int c = 0; c < 16; c++) begin
      grant_expect(16 * c + c, 1, 1'b0, STATUS_OK);
      grant_expect(16 * c + 15 - c, 1, 1'b1, STATUS_OK);
      grant_expect(16 * c + (c + 8) % 16, 1, 1'b0, STATUS_QUOTA);
      queue_block(16 * c + c, 16, 1'b0);
    end
    wait_quiet();
    check_usage();
    release_all();
    check_usage();
    check_nopage_count();
  endtask

  // Process 3 holds four pages in which every stored LLR is 5.
  task fill_process_three();
    grant_expect(8'h03, 4, 1'b1, STATUS_OK);
    for (int w = 0; w < 64; w++) begin
      queue_beat(8'h03, w, 1'b1, {32{8'd80}});
    end
    wait_quiet();
  endtask

  // every word with zero LLRs, so that each output shows what is stored
  task read_back(int process, int words);
    for (int w = 0; w < words; w++) begin
      queue_beat(process, w, 1'b0, '0);
    end
    wait_quiet();
  endtask

  task grant_behind(int process, int pages, bit new_block, int distance);
    int id;
    int status;
    id = queue_grant(process, pages, new_block, 0, 1'b0, distance);
    wait_response(id, status);
    if (command_beat_distance[id] != distance || command_beats_in_flight[id] == 0) begin
      fail($sformatf("bench: grant accepted %0d cycles after the last beat, with %0d beats of its process in flight; expected %0d cycles",
                     command_beat_distance[id], command_beats_in_flight[id], distance));
    end
  endtask

  // beats accepted before a grant of their process, combined with the pages they were sent to
  task test_early_beats();
    int distances [3] = '{4, 10, 16};

    set_region(0, 0, 64);

    // one beat a cycle ahead of a new block: 16 * 5 + 1 in every lane, and the block zero after it
    fill_process_three();
    queue_beat(8'h03, 20, 1'b0, {32{8'd1}});
    grant_behind(8'h03, 4, 1'b1, 1);
    read_back(8'h03, 64);

    // the same beat ahead of a shrink to one page still has its page
    fill_process_three();
    queue_beat(8'h03, 20, 1'b0, {32{8'd1}});
    grant_behind(8'h03, 1, 1'b0, 1);
    read_back(8'h03, 64);

    // beats waiting behind beats to one bank, the last one accepted well before the grant
    foreach (distances[i]) begin
      fill_process_three();
      for (int k = 0; k < 20; k++) begin
        queue_beat(8'h03, 16 * (k % 4), 1'b0, random_llrs());
      end
      queue_beat(8'h03, 20 + i, 1'b0, {32{8'd80}});
      grant_behind(8'h03, 4, 1'b1, distances[i]);
      read_back(8'h03, 64);
    end
    check_usage();
    check_nopage_count();
  endtask

  // one beat a cycle to consecutive words, the process going round 0 to 3 every run_length beats
  bit rotation_on = 1'b0;
  bit rotation_running = 1'b0;

  task run_rotation(int run_length);
    int beat;
    beat = 0;
    rotation_running = 1'b1;
    while (rotation_on) begin
      if (beat_queue.size() < 2) begin
        queue_beat((beat / run_length) % 4, beat % 240, 1'b0, random_llrs());
        beat++;
      end
      @(posedge clk);
    end
    rotation_running = 1'b0;
  endtask

  task start_rotation(int run_length);
    rotation_on = 1'b1;
    fork
      run_rotation(run_length);
    join_none
    wait_cycles(1);
  endtask

  task stop_rotation();
    rotation_on = 1'b0;
    while (rotation_running) begin
      @(posedge clk);
    end
  endtask

  // A change of process on every beat makes a translation read on every
  // cycle, and the allocator and the planner must still get the page-map port.
  task test_map_port();
    int response_limit;
    int move_limit;
    int run_lengths [2] = '{1, 2};
    int id;
    longint beats_before;

    // Five new pages are answered in 56 cycles without beats. 400 allow for a
    // lower beat rate, but not for a grant that waits until the beats stop.
    response_limit = 400;

    // Ten times the 240 cycles that 60 moves take at the required rate.
    move_limit = 2400;

    set_region(0, 0, 64);
    set_region(6, 64, 64);
    for (int k = 0; k < 4; k++) begin
      grant_expect(k, 15, 1'b1, STATUS_OK);
    end

    // grant at cycle 100 of the beats
    start_rotation(1);
    wait_cycles(98);
    id = queue_grant(8'h60, 5, 1'b1);
    while (!command_accept_edge.exists(id)) begin
      @(posedge clk);
    end
    beats_before = beats_accepted;
    while (!response_status.exists(id) && edge_count - command_accept_edge[id] < response_limit) begin
      @(posedge clk);
    end
    if (response_status.exists(id)) begin
      $display("grant answered %0d cycles after its acceptance, %0d beats accepted meanwhile",
               response_edge[id] - command_accept_edge[id], beats_accepted - beats_before);
    end else begin
      fail($sformatf("no response to the grant of process 60 within %0d cycles, while %0d beats were accepted with a change of process on every beat",
                     response_limit, beats_accepted - beats_before));
    end
    stop_rotation();
    wait_quiet();
    read_back(8'h60, 80);

    // 60 moves owed while the process changes every beat, then every second beat
    grant_expect(8'h60, 15, 1'b0, STATUS_OK);
    for (int k = 1; k < 4; k++) begin
      grant_expect(8'h60 + k, 15, 1'b1, STATUS_OK);
    end
    for (int k = 0; k < 4; k++) begin
      queue_block(8'h60 + k, 240, 1'b1);
    end
    wait_quiet();
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    set_control(1'b0, 1'b1);
    foreach (run_lengths[i]) begin
      logic [31:0] moves_before;
      logic [31:0] moves_now;
      longint start;
      int moves;
      string pattern;
      pattern = (run_lengths[i] == 1) ? "on every beat" : "every second beat";
      read_register(ADDR_MOVE_COUNT, moves_before);
      start_rotation(run_lengths[i]);
      wait_cycles(100);
      beats_before = beats_accepted;
      set_region(6, (i % 2) ? 64 : 128, 64, 1'b0);
      start = edge_count;
      moves = 0;
      while (moves < 60 && edge_count - start < move_limit) begin
        read_register(ADDR_MOVE_COUNT, moves_now);
        moves = int'(16'(moves_now - moves_before));
      end
      if (moves < 60) begin
        fail($sformatf("%0d of 60 moves closed in %0d cycles, while %0d beats were accepted with a change of process %s",
                       moves, edge_count - start, beats_accepted - beats_before, pattern));
      end else begin
        $display("60 moves closed within %0d cycles, with a change of process %s", edge_count - start, pattern);
      end
      stop_rotation();
      wait_quiet();
      settle(3);
      read_register(ADDR_MOVE_COUNT, moves_now);
      moves = int'(16'(moves_now - moves_before));
      if (moves != 60) begin
        fail($sformatf("%0d moves for 60 pages outside their region", moves));
      end
      for (int k = 0; k < 4; k++) begin
        queue_block(8'h60 + k, 240, 1'b0);
      end
      wait_quiet();
    end
    check_usage();
    check_nopage_count();
  endtask

  // requests that meet on one row, found by the protocol models
  task test_races();
    logic [31:0] moves_before;
    logic [31:0] moves_after;
    int moves;
    int status;
    int id;

    write_register(ADDR_MOVE_INTERVAL, 32'd2);

    // a beat without a page must not overtake the write-back ahead of it
    set_region(5, 40, 8);
    for (int gap = 0; gap < 4; gap++) begin
      grant_expect(8'h50, 1, 1'b1, STATUS_OK);
      queue_beat(8'h50, 0, 1'b1, random_llrs());
      id = queue_grant(8'h50, 0, 1'b0, gap, 1'b1);
      queue_beat(8'h51, 0, 1'b0, random_llrs(), gap % 2);
      queue_beat(8'h51, 16 * gap, 1'b0, random_llrs());
      wait_quiet();
      grant_expect(8'h52, 1, 1'b1, STATUS_OK);
      queue_block(8'h52, 16, 1'b0);
      wait_quiet();
      grant_expect(8'h52, 0, 1'b0, STATUS_OK);
    end

    // the same with a move in place of the shrink
    set_control(1'b0, 1'b1);
    grant_expect(8'h50, 1, 1'b1, STATUS_OK);
    queue_block(8'h50, 16, 1'b1);
    wait_quiet();
    for (int i = 0; i < 60; i++) begin
      queue_beat(8'h50, i % 16, 1'b0, random_llrs());
      queue_beat(8'h51, i % 16, 1'b0, random_llrs());
    end
    set_region(5, 48, 8);
    wait_quiet();
    settle(3);
    set_region(6, 40, 8);
    grant_expect(8'h60, 1, 1'b1, STATUS_OK);
    queue_block(8'h60, 16, 1'b0);
    queue_block(8'h50, 16, 1'b0);
    wait_quiet();
    release_all();
    set_region(5, 0, 0);
    set_region(6, 0, 0);

    // a grant's map write right after a translation read of its process,
    // with the beat ahead of the grant stalled behind beats to one bank
    set_control(1'b0, 1'b0);
    set_region(10, 100, 32);
    grant_expect(8'hA0, 12, 1'b1, STATUS_OK);
    grant_expect(8'hA1, 4, 1'b1, STATUS_OK);
    for (int k = 0; k < 48; k++) begin
      for (int j = 0; j < k / 3 + 4; j++) begin
        queue_beat(8'hA1, 16 * (j % 4), 1'b0, random_llrs());
      end
      queue_beat(8'hA0, 16 * random_below(4) + 1, 1'b0, random_llrs());
      id = queue_grant(8'hA0, 13, 1'b0, k % 3);
      for (int w = 0; w < 208; w += 7) begin
        queue_beat(8'hA0, w, 1'b0, random_llrs());
      end
      queue_beat(8'hA1, 16 * (k % 4), 1'b0, random_llrs());
      queue_beat(8'hA0, 3, 1'b0, random_llrs());
      id = queue_grant(8'hA0, 12, 1'b0);
      wait_quiet();
    end
    release_all();
    set_region(10, 0, 0);

    // a row that is the source of an open move is not moved again
    set_control(1'b0, 1'b0);
    set_region(7, 0, 4);
    grant_expect(8'h70, 1, 1'b1, STATUS_OK);
    queue_block(8'h70, 16, 1'b1);
    wait_quiet();
    set_control(1'b0, 1'b1);
    read_register(ADDR_MOVE_COUNT, moves_before);
    for (int i = 0; i < 150; i++) begin
      queue_beat(8'h70, 0, 1'b0, random_llrs());
    end
    set_region(7, 8, 4);
    wait_quiet();
    settle(3);
    read_register(ADDR_MOVE_COUNT, moves_after);
    moves = int'(16'(moves_after - moves_before));
    if (moves != 1) begin
      fail($sformatf("%0d moves for one page outside its region", moves));
    end
    grant_expect(8'h70, 4, 1'b0, STATUS_OK);
    grant_expect(8'h71, 1, 1'b0, STATUS_QUOTA);
    queue_block(8'h70, 64, 1'b0);
    wait_quiet();
    release_all();
    set_region(7, 0, 0);

    // a row that is the destination of an open move waits for its close
    for (int i = 0; i < 5; i++) begin
      int delays [5] = '{0, 6, 14, 24, 40};
      set_control(1'b0, 1'b0);
      set_region(8, 0, 2);
      grant_expect(8'h81, 1, 1'b1, STATUS_OK);
      grant_expect(8'h80, 1, 1'b1, STATUS_OK);
      grant_expect(8'h81, 0, 1'b0, STATUS_OK);
      queue_block(8'h80, 16, 1'b1);
      wait_quiet();
      set_control(1'b0, 1'b1);
      read_register(ADDR_MOVE_COUNT, moves_before);
      for (int k = 0; k < 200; k++) begin
        queue_beat(8'h80, (k % 2) ? 0 : k % 16, 1'b0, random_llrs());
      end
      set_region(8, 0, 1);
      wait_cycles(delays[i]);
      set_region(8, 1, 1);
      wait_quiet();
      settle(3);
      read_register(ADDR_MOVE_COUNT, moves_after);
      moves = int'(16'(moves_after - moves_before));
      if (moves != 0 && moves != 2) begin
        fail($sformatf("%0d moves for a page sent out of its region and back", moves));
      end
      queue_block(8'h80, 16, 1'b0);
      wait_quiet();
      grant_expect(8'h82, 1, 1'b0, STATUS_QUOTA);
      release_all();
    end
    set_region(8, 0, 0);

    // a region change while a grant is taking its row
    set_control(1'b0, 1'b0);
    set_region(9, 0, 4);
    grant_expect(8'h91, 1, 1'b1, STATUS_OK);
    queue_block(8'h91, 16, 1'b1);
    wait_quiet();
    set_control(1'b0, 1'b1);
    for (int i = 0; i < 10; i++) begin
      fork
        set_region(9, (i % 2) ? 0 : 4, 4, 1'b0);
        begin
          wait_cycles(6 * i);
          grant(8'h90, 1, 1'b0, status);
        end
      join
      queue_block(8'h90, 16, 1'b0);
      queue_block(8'h91, 16, 1'b0);
      wait_quiet();
      wait_cycles(100);
      queue_block(8'h90, 16, 1'b0);
      queue_block(8'h91, 16, 1'b0);
      grant_expect(8'h90, 0, 1'b0, STATUS_OK);
      wait_quiet();
    end
    settle(3);
    grant_expect(8'h90, 3, 1'b1, STATUS_OK);
    grant_expect(8'h92, 1, 1'b0, STATUS_QUOTA);
    queue_block(8'h91, 16, 1'b0);
    queue_block(8'h90, 48, 1'b0);
    wait_quiet();
    release_all();
    set_region(9, 0, 0);

    // move destinations whose owner entries name a released process
    // Rows 0 and 1 keep the owner entries of B0 after its release, and carrier 11's region then
    // lies elsewhere. With the sources at rows 64 and 65 the scan reads row 0 in the cycle
    // before the switch writes its owner, and with rows 48 and 49 it reads row 1 there. The
    // planner must not take either row for one of B0's.
    for (int i = 0; i < 2; i++) begin
      set_region(11, 0, 8);
      grant_expect(8'hB0, 2, 1'b0, STATUS_OK);
      grant_expect(8'hB0, 0, 1'b0, STATUS_OK);
      set_region(11, 128, 8);
      set_region(12, 64 - 16 * i, 8);
      grant_expect(8'hC0, 2, 1'b1, STATUS_OK);
      queue_block(8'hC0, 32, 1'b1);
      wait_quiet();
      set_region(12, 0, 8);
      wait_cycles(150);
      grant_expect(8'hC1, 1, 1'b1, STATUS_OK);
      read_back(8'hC0, 32);
      release_all();
    end
    set_region(11, 0, 0);
    set_region(12, 0, 0);
    check_usage();
    check_nopage_count();
  endtask

  // memory BIST ends every allocation
  task run_bist(input bit with_traffic, input bit faulty, output logic [31:0] flags);
    logic [31:0] status;
    longint busy_read_edge;
    longint read_edge;
    int id;
    int reads;
    busy_read_edge = -1;
    bist_accepts.delete();
    if (with_traffic) begin
      for (int i = 0; i < 24; i++) begin
        queue_beat(chance(50) ? 8'h00 : 8'h10, random_below(240), 1'b0, random_llrs());
      end
      id = queue_grant(8'h13, 3, 1'b0);
    end
    write_register(ADDR_BIST_CTRL, 32'd1);
    bist_clear_pending = 1'b1;
    bist_watch = 1'b1;
    reads = 0;
    forever begin
      read_edge = edge_count;
      read_register(ADDR_BIST_STATUS, status);
      if (status[1]) begin
        break;
      end
      if (status[0]) begin
        busy_read_edge = read_edge;
      end
      reads++;
      if (reads > 200) begin
        fail("memory BIST did not finish");
        break;
      end
    end
    bist_watch = 1'b0;
    apply_bist_clear();
    if (status[2:0] != {faulty, 2'b10}) begin
      fail($sformatf("BIST_STATUS %h at the end, expected done %s fail", status, faulty ? "with" : "without"));
    end
    if (busy_read_edge < 0) begin
      fail("BIST_STATUS never showed busy");
    end
    foreach (bist_accepts[i]) begin
      if (bist_accepts[i] <= busy_read_edge) begin
        fail($sformatf("transfer accepted at edge %0d while BIST was running", bist_accepts[i]));
      end
    end
    read_register(ADDR_BIST_FAIL, flags);
    if (!faulty && flags != 0) begin
      fail($sformatf("BIST_FAIL reads %h with no fault", flags));
    end
  endtask

  // Five runs fault every macro whose number plus one has bit j set, so each
  // BIST_FAIL bit collects the code of the macro that it reports. The codes
  // must be 1 to 17 once each for the wide macros and 18 for the owner table.
  task check_bist_faults();
    logic [31:0] flags;
    int code [18];
    bit seen [19];
    if (wide_macros != 17 || narrow_macros != 1) begin
      fail($sformatf("%0d wide and %0d narrow SRAM models, expected 17 and 1", wide_macros, narrow_macros));
    end
    for (int i = 0; i < 18; i++) begin
      code[i] = 0;
    end
    for (int j = 0; j < 5; j++) begin
      for (int k = 0; k < 17; k++) begin
        fault_wide[k] = ((k + 1) >> j) & 1;
      end
      fault_narrow = (18 >> j) & 1;
      fault_row = (j == 0) ? 8'd255 : (j == 1) ? 8'd0 : 8'(random_below(256));
      fault_bit = random_below(32);
      fault_value = j % 2;
      run_bist(1'b0, 1'b1, flags);
      fault_wide = '0;
      fault_narrow = 1'b0;
      if (flags[31:18] != 0) begin
        fail($sformatf("BIST_FAIL reads %h, bits above 17 set", flags));
      end
      for (int i = 0; i < 18; i++) begin
        code[i] |= int'(flags[i]) << j;
      end
    end
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < 18; i++) begin
      if (code[i] < 1 || code[i] > 18 || seen[code[i]] || (i == 17) != (code[i] == 18)) begin
        fail($sformatf("BIST_FAIL bit %0d reported the faults of macro code %0d", i, code[i]));
      end else begin
        seen[code[i]] = 1'b1;
      end
    end
  endtask

  task test_bist();
    logic [31:0] moves_before;
    logic [31:0] moves_after;
    logic [31:0] flags;

    set_region(0, 0, 128);
    set_region(1, 128, 128);
    grant_expect(8'h00, 15, 1'b1, STATUS_OK);
    grant_expect(8'h01, 10, 1'b1, STATUS_OK);
    grant_expect(8'h10, 15, 1'b1, STATUS_OK);
    grant_expect(8'h12, 7, 1'b1, STATUS_OK);
    queue_block(8'h00, 240, 1'b1);
    queue_block(8'h10, 240, 1'b1);
    queue_block(8'h12, 112, 1'b1);
    wait_quiet();

    // with beats and a command waiting at the ports
    run_bist(1'b1, 1'b0, flags);
    wait_quiet();
    check_usage();
    check_register(ADDR_REGION);
    check_register(ADDR_REGION + 12'h004);
    check_register(ADDR_CTRL);
    for (int i = 0; i < 32; i++) begin
      queue_beat(chance(50) ? 8'h01 : 8'h12, random_below(160), 1'b0, random_llrs());
    end
    wait_quiet();

    // every row is free again
    release_all();
    for (int k = 0; k < 9; k++) begin
      grant_expect(k, k < 8 ? 15 : 8, 1'b0, STATUS_OK);
      grant_expect(16 + k, k < 8 ? 15 : 8, 1'b0, STATUS_OK);
    end
    grant_expect(8'h0A, 1, 1'b0, STATUS_QUOTA);
    queue_block(8'h00, 240, 1'b1);
    queue_block(8'h18, 128, 1'b0);
    wait_quiet();
    check_usage();

    // single-bit read faults, then a clean run that must clear their flags
    check_bist_faults();

    // rows held before BIST must not come back through the planner
    run_bist(1'b0, 1'b0, flags);
    check_usage();
    grant_expect(8'h00, 4, 1'b0, STATUS_OK);
    queue_block(8'h00, 64, 1'b1);
    wait_quiet();
    read_register(ADDR_MOVE_COUNT, moves_before);
    write_register(ADDR_MOVE_INTERVAL, 32'd2);
    set_control(1'b0, 1'b1);
    set_region(1, 200, 56);
    wait_cycles(800);
    read_register(ADDR_MOVE_COUNT, moves_after);
    if (moves_after != moves_before) begin
      fail($sformatf("%0d pages moved after BIST, with none allocated outside its region", moves_after - moves_before));
    end
    check_value(ADDR_STATUS, 32'd0);
    queue_block(8'h00, 64, 1'b0);
    for (int k = 0; k < 4; k++) begin
      grant_expect(16 + k, k < 3 ? 15 : 11, 1'b1, STATUS_OK);
    end
    for (int k = 1; k < 9; k++) begin
      grant_expect(k, k < 8 ? 15 : 4, 1'b0, STATUS_OK);
    end
    grant_expect(8'h14, 1, 1'b0, STATUS_QUOTA);
    queue_block(8'h13, 176, 1'b0);
    queue_block(8'h08, 64, 1'b0);
    wait_quiet();
    check_usage();
    check_nopage_count();
  endtask

  // background traffic for the reset runs
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  bit apb_background_on = 1'b0;
  bit apb_background_running = 1'b0;
  realtime core_reset_rise_time = -1000.0;

  task run_background();
    int pool [6] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h25};
    background_running = 1'b1;
    while (background_on) begin
      if (beat_queue.size() < 6) begin
        queue_beat(pool[random_below(6)], random_below(240), chance(20), random_llrs(), chance(70) ? 0 : random_below(3));
      end
      if (command_queue.size() == 0 && chance(3)) begin
        void'(queue_grant(pool[random_below(6)], random_below(16), chance(30)));
      end
      @(posedge clk);
    end
    background_running = 1'b0;
  endtask

  task start_background();
    background_on = 1'b1;
    fork
      run_background();
    join_none
  endtask

  task stop_background();
    background_on = 1'b0;
    while (background_running) begin
      @(posedge clk);
    end
  endtask

  // APB accesses that a core reset may cut into
  task run_apb_background();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int choice;
    int resets_before;
    apb_background_running = 1'b1;
    while (apb_background_on) begin
      choice = random_below(3);
      resets_before = core_resets;
      case (choice)
        0: apb_access(1'b0, ADDR_ID, '0, data, error, abandoned);
        1: apb_access(1'b1, ADDR_REGION + 12'h03C, random32() & 32'h1_FFFF, data, error, abandoned);
        default: apb_access(1'b0, ADDR_USED, '0, data, error, abandoned);
      endcase
      if (abandoned) begin
        fail("an APB access was abandoned without an APB reset");
      end else if (error && resets_before == core_resets && rst_n && $realtime - core_reset_rise_time > 4.0 * pclk_period) begin
        fail("PSLVERR with the core out of reset");
      end else if (!error && choice == 0 && data != ID_VALUE) begin
        fail($sformatf("ID reads %h", data));
      end
      wait_pclk(random_below(4));
    end
    apb_background_running = 1'b0;
  endtask

  task start_apb_background();
    apb_background_on = 1'b1;
    fork
      run_apb_background();
    join_none
  endtask

  task stop_apb_background();
    apb_background_on = 1'b0;
    while (apb_background_running) begin
      @(posedge pclk);
    end
  endtask

  task core_reset_at(real cycles);
    pulse_core_reset(cycles);
    core_reset_rise_time = $realtime;
  endtask

  task setup_after_reset();
    int status;
    set_region(0, 0, 128);
    set_region(1, 128, 128);
    grant(8'h00, 8, 1'b1, status);
    grant(8'h10, 6, 1'b1, status);
    grant(8'h11, 15, 1'b1, status);
  endtask

  // rst_n alone during beats, grants and APB, a long reset and resets in mid-grant
  task test_reset_core();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int id;

    dec_ready_mode = 1;
    dec_ready_percent = 80;
    rsp_ready_percent = 70;
    setup_after_reset();
    start_background();
    start_apb_background();
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200 + random_below(300));
      align_clk(0.02 + 0.96 * real'(random_below(1000)) / 1000.0);
      core_reset_at(8.0 + real'(random_below(20)) + 0.5);
      wait_ready(40);
      setup_after_reset();
    end
    stop_apb_background();

    // APB while the core stays in reset
    align_clk(0.3);
    core_reset_cycles = 600.0;
    core_resets++;
    -> core_reset_request;
    wait_pclk(4);
    apb_access(1'b0, ADDR_ID, '0, data, error, abandoned);
    if (!error) begin
      fail("read of ID during core reset completed without PSLVERR");
    end
    apb_access(1'b1, ADDR_REGION + 12'h008, 32'h0_1010, data, error, abandoned);
    if (!error) begin
      fail("write during core reset completed without PSLVERR");
    end
    apb_access(1'b0, ADDR_REGION + 12'h008, '0, data, error, abandoned);
    if (!error) begin
      fail("read of REGION[2] during core reset completed without PSLVERR");
    end
    wait (rst_n);
    core_reset_rise_time = $realtime;
    wait_pclk(3);
    check_value(ADDR_ID, ID_VALUE);
    check_value(ADDR_REGION + 12'h008, 32'd0);
    wait_ready(40);
    setup_after_reset();
    wait_cycles(300);
    stop_background();
    wait_quiet();
    check_usage();
    check_nopage_count();

    // a core reset in the middle of a grant leaves every row of the region free
    for (int offset = 1; offset <= 12; offset++) begin
      set_region(0, 0, 32);
      id = queue_grant(8'h07, 15, 1'b1);
      void'(queue_grant(8'h08, 15, 1'b0));
      while (!command_accept_edge.exists(id)) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      align_clk(0.1 * real'(offset % 10));
      core_reset_at(8.0);
      command_queue.delete();
      wait_ready(40);
      set_region(0, 0, 32);
      grant_expect(8'h00, 15, 1'b0, STATUS_OK);
      grant_expect(8'h01, 15, 1'b1, STATUS_OK);
      grant_expect(8'h02, 2, 1'b0, STATUS_OK);
      grant_expect(8'h03, 1, 1'b0, STATUS_QUOTA);
      queue_block(8'h02, 32, 1'b0);
      queue_block(8'h00, 48, 1'b0);
      wait_quiet();
    end
    check_usage();

    // every register returns to its reset value, moves and counts included
    set_control(1'b1, 1'b1);
    write_register(ADDR_MOVE_INTERVAL, 32'd11);
    set_region(5, 100, 60);
    set_region(0, 64, 32);
    for (int i = 0; i < 20; i++) begin
      queue_beat(8'h55, i, 1'b0, random_llrs());
    end
    wait_cycles(400);
    check_register(ADDR_CTRL);
    align_clk(0.6);
    core_reset_at(8.0);
    wait_ready(40);
    wait_pclk(3);
    check_reset_values();
  endtask

  // minimum-length resets, alone and together, in every cycle of an APB write
  task test_reset_both();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous;
    bit error;
    bit abandoned;
    realtime start;
    real length;
    int clk_steps;
    int half_steps;
    real fractions [3] = '{0.1, 0.5, 0.98};

    dec_ready_mode = 1;
    dec_ready_percent = 85;
    set_region(0, 0, 256);
    start_background();

    start = $realtime;
    write_register(ADDR_REGION + 12'h03C, 32'h1_0203);
    length = ($realtime - start) / 1.0;
    clk_steps = int'(length / clk_period) + 8;
    half_steps = 2 * int'(length / pclk_period) + 4;
    $display("an APB write takes %0.1f ns: %0d clk offsets, %0d half pclk offsets", length, clk_steps, half_steps);

    // rst_n alone
    for (int i = 0; i < clk_steps; i++) begin
      written = random32() & 32'h1_FFFF;
      fork
        apb_access(1'b1, ADDR_REGION + 12'h03C, written, data, error, abandoned);
        begin
          @(apb_setup);
          repeat (i) @(posedge clk);
          #(fractions[i % 3] * clk_period);
          core_reset_at(8.0);
        end
      join
      if (abandoned) begin
        fail("an APB write was abandoned by a core reset");
      end
      wait_pclk(3);
      read_register(ADDR_REGION + 12'h03C, data);
      if (data != 0 && (error || data != written)) begin
        fail($sformatf("REGION[15] reads %h after a core reset during its write of %h (PSLVERR %b)", data, written, error));
      end
      set_region(0, 0, 256);
    end

    // presetn alone
    for (int i = 0; i < half_steps; i++) begin
      void'(model.read_expect(ADDR_REGION + 12'h038, previous));
      written = random32() & 32'h1_FFFF;
      fork
        apb_access(1'b1, ADDR_REGION + 12'h038, written, data, error, abandoned);
        begin
          @(apb_setup);
          #(real'(i) * pclk_period / 2.0 + 0.2);
          pulse_apb_reset(4.0);
        end
      join
      apb_access(1'b0, ADDR_ID, '0, data, error, abandoned);
      if (error || abandoned || data != ID_VALUE) begin
        fail($sformatf("first APB access after presetn: ID %h, PSLVERR %b, abandoned %b", data, error, abandoned));
      end
      read_register(ADDR_REGION + 12'h038, data);
      if (data != previous && data != written) begin
        fail($sformatf("REGION[14] reads %h after an APB reset during its write of %h over %h", data, written, previous));
      end
      model.write_register(ADDR_REGION + 12'h038, data);
      if (i % 4 == 0) begin
        check_register(ADDR_REGION);
        check_register(ADDR_CTRL);
      end
    end

    // both together
    for (int i = 0; i < clk_steps; i += 2) begin
      written = random32() & 32'h1_FFFF;
      fork
        apb_access(1'b1, ADDR_REGION + 12'h03C, written, data, error, abandoned);
        begin
          @(apb_setup);
          repeat (i) @(posedge clk);
          #(fractions[(i / 2) % 3] * clk_period);
          fork
            core_reset_at(8.0);
            pulse_apb_reset(4.0);
          join
        end
      join
      apb_access(1'b0, ADDR_ID, '0, data, error, abandoned);
      if (error || abandoned || data != ID_VALUE) begin
        fail($sformatf("first APB access after both resets: ID %h, PSLVERR %b, abandoned %b", data, error, abandoned));
      end
      read_register(ADDR_REGION + 12'h03C, data);
      if (data != 0 && data != written) begin
        fail($sformatf("REGION[15] reads %h after both resets during its write of %h", data, written));
      end
      set_region(0, 0, 256);
    end

    stop_background();
    wait_quiet();
    check_usage();
    check_nopage_count();
  endtask

  // random traffic with backpressure on both outputs
  task test_random();
    int pool [18];
    bit planner;
    planner = (seed % 2) == 0;
    dec_ready_mode = 1;
    dec_ready_percent = 50 + random_below(45);
    rsp_ready_percent = 40 + random_below(60);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        pool[4 * c + k] = 16 * c + random_below(16);
      end
    end
    pool[16] = 8'h77;
    pool[17] = 8'h5A;
    if (planner) begin
      write_register(ADDR_MOVE_INTERVAL, 32'(random_below(16)));
      for (int c = 0; c < 4; c++) begin
        plan_flip(c, 32 * c, 128 + 32 * c, 32);
      end
      set_control(chance(50), 1'b1);
      flip_period = 400;
      start_flips();
    end else begin
      set_region(0, 0, 60);
      set_region(1, 60, 70);
      set_region(2, 130, 70);
      set_region(3, 200, 56);
    end

    for (int step = 0; step < 4000; step++) begin
      int process;
      int pages;
      if (command_queue.size() < 2 && chance(3)) begin
        void'(queue_grant(pool[random_below(18)], chance(15) ? 0 : random_below(16), chance(30)));
      end
      process = pool[random_below(18)];
      pages = model.page_count(process);
      queue_beat(process, (pages > 0 && chance(85)) ? random_below(16 * pages) : random_below(240), chance(20),
                 random_llrs(), chance(75) ? 0 : random_below(4));
      if (beat_queue.size() > 24) begin
        wait_cycles(4 + random_below(8));
      end
      if (step % 1000 == 999) begin
        wait_quiet();
        check_usage();
        check_nopage_count();
        dec_ready_percent = 30 + random_below(71);
      end
    end
    wait_quiet();
    if (planner) begin
      stop_flips();
      settle();
      for (int c = 0; c < 4; c++) begin
        grant_expect(16 * c + 15, 0, 1'b0, STATUS_OK);
      end
    end
    check_usage();
    check_nopage_count();
  endtask
