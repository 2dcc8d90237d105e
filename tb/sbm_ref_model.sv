package sbm_ref_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5342_4D01;

  localparam int STATUS_OK = 0;
  localparam int STATUS_QUOTA = 1;
  localparam int STATUS_NOSPACE = 2;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_MOVE_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h014;
  localparam logic [11:0] ADDR_NOPAGE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_MOVE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_REGION = 12'h040;
  localparam logic [11:0] ADDR_USED = 12'h080;

  // How much the model knows about the physical rows. Page moves are
  // invisible at the ports, so once the planner has moved pages only the
  // page counts are known, and NOSPACE can be predicted again only after
  // every page is back inside a region that holds no other carrier's row.
  typedef enum int {
    KNOW_EXACT,
    KNOW_SETTLED,
    KNOW_UNKNOWN
  } knowledge_t;

  class sbm_ref_model;

    // logical state
    bit process_valid [256];
    int pages [256];
    bit [127:0] stored [256][240];
    int used [16];
    int nopage_count;

    // registers
    bit cg_open;
    bit planner_en;
    int move_interval;
    int region_base [16];
    int region_size [16];

    // physical rows
    knowledge_t knowledge;
    int row_process [256];
    int page_row [256][15];
    bit [15:0] row_carriers [256];
    int unsettled;

    function new();
      core_reset();
    endfunction

    static function int carrier_of(int process);
      return process >> 4;
    endfunction

    static function int clamp(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    function void core_reset();
      end_allocations();
      nopage_count = 0;
      cg_open = 1'b0;
      planner_en = 1'b0;
      move_interval = 4;
      for (int c = 0; c < 16; c++) begin
        region_base[c] = 0;
        region_size[c] = 0;
      end
    endfunction

    // core reset and memory BIST
    function void end_allocations();
      for (int p = 0; p < 256; p++) begin
        process_valid[p] = 1'b0;
        pages[p] = 0;
      end
      for (int c = 0; c < 16; c++) begin
        used[c] = 0;
      end
      for (int r = 0; r < 256; r++) begin
        row_process[r] = -1;
        row_carriers[r] = '0;
      end
      knowledge = KNOW_EXACT;
    endfunction

    function int page_count(int process);
      return process_valid[process] ? pages[process] : 0;
    endfunction

    function bit in_region(int carrier, int row);
      return row >= region_base[carrier] && row < region_base[carrier] + region_size[carrier];
    endfunction

    function int free_rows_in_region(int carrier);
      int count = 0;
      for (int r = 0; r < 256; r++) begin
        if (in_region(carrier, r) && row_process[r] < 0) begin
          count++;
        end
      end
      return count;
    endfunction

    // held rows that lie outside their own carrier's region
    function int rows_outside();
      int count = 0;
      for (int r = 0; r < 256; r++) begin
        if (row_process[r] >= 0 && !in_region(carrier_of(row_process[r]), r)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int rows_outside_of(int carrier);
      int count = 0;
      for (int r = 0; r < 256; r++) begin
        if (row_process[r] >= 0 && carrier_of(row_process[r]) == carrier && !in_region(carrier, r)) begin
          count++;
        end
      end
      return count;
    endfunction

    function void mark_regions();
      for (int c = 0; c < 16; c++) begin
        for (int r = 0; r < 256; r++) begin
          if (in_region(c, r)) begin
            row_carriers[r][c] = 1'b1;
          end
        end
      end
    endfunction

    function void lose_rows();
      if (knowledge != KNOW_UNKNOWN) begin
        knowledge = KNOW_UNKNOWN;
        mark_regions();
      end
    endfunction

    function void check_planner();
      if (knowledge == KNOW_EXACT && planner_en && rows_outside() > 0) begin
        lose_rows();
      end
    endfunction

    // no other carrier that holds pages can hold a row of this region
    function bit region_clean(int carrier);
      bit [15:0] holders;
      holders = '0;
      for (int c = 0; c < 16; c++) begin
        holders[c] = used[c] > 0 && c != carrier;
      end
      for (int r = 0; r < 256; r++) begin
        if (in_region(carrier, r) && (row_carriers[r] & holders) != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // The planner is seen idle. Every page can then be inside its region,
    // provided each region has room for its carrier and no other carrier
    // can hold a row in it.
    function bit settle();
      if (knowledge != KNOW_UNKNOWN) begin
        return 1'b1;
      end
      if (!planner_en) begin
        return 1'b0;
      end
      for (int c = 0; c < 16; c++) begin
        if ((region_size[c] > 0 && !region_clean(c)) || used[c] > region_size[c]) begin
          unsettled = c;
          return 1'b0;
        end
      end
      for (int r = 0; r < 256; r++) begin
        row_carriers[r] = '0;
      end
      mark_regions();
      knowledge = KNOW_SETTLED;
      return 1'b1;
    endfunction

    // registers
    function void write_register(logic [11:0] addr, logic [31:0] data);
      logic [11:0] word_addr;
      word_addr = {addr[11:2], 2'b00};
      if (word_addr == ADDR_CTRL) begin
        cg_open = data[0];
        if (data[1] && !planner_en && knowledge == KNOW_UNKNOWN) begin
          mark_regions();
        end
        planner_en = data[1];
        check_planner();
      end else if (word_addr == ADDR_MOVE_INTERVAL) begin
        move_interval = data[3:0];
      end else if (word_addr == ADDR_NOPAGE_COUNT) begin
        nopage_count = 0;
      end else if (word_addr >= ADDR_REGION && word_addr < ADDR_REGION + 64) begin
        write_region(word_addr[5:2], data[7:0], data[16:8]);
      end
    endfunction

    function void write_region(int carrier, int base, int size);
      region_base[carrier] = base;
      region_size[carrier] = size;
      case (knowledge)
        KNOW_EXACT: begin
          check_planner();
        end
        KNOW_SETTLED: begin
          if (used[carrier] > 0 || !region_clean(carrier)) begin
            lose_rows();
          end
          mark_regions();
        end
        default: begin
          mark_regions();
        end
      endcase
    endfunction

    // value a read must return, where the model knows it
    function bit read_expect(logic [11:0] addr, output logic [31:0] value);
      logic [11:0] word_addr;
      word_addr = {addr[11:2], 2'b00};
      value = '0;
      if (word_addr == ADDR_ID) begin
        value = ID_VALUE;
      end else if (word_addr == ADDR_CTRL) begin
        value = {30'd0, planner_en, cg_open};
      end else if (word_addr == ADDR_MOVE_INTERVAL) begin
        value = move_interval;
      end else if (word_addr == ADDR_NOPAGE_COUNT) begin
        value = nopage_count;
      end else if (word_addr >= ADDR_REGION && word_addr < ADDR_REGION + 64) begin
        value = {15'd0, 9'(region_size[word_addr[5:2]]), 8'(region_base[word_addr[5:2]])};
      end else if (word_addr >= ADDR_USED && word_addr < ADDR_USED + 64) begin
        value = used[word_addr[5:2]];
      end else if (word_addr == ADDR_BIST_CTRL || word_addr == ADDR_BIST_STATUS || word_addr == ADDR_BIST_FAIL
                   || word_addr == ADDR_MOVE_COUNT || word_addr == ADDR_STATUS) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // combining
    function void combine(input int process, input int word, input bit first, input logic [255:0] llr,
                          output logic [255:0] result, output bit nopage);
      bit [127:0] stored_word;
      if ((word >> 4) >= page_count(process)) begin
        result = llr;
        nopage = 1'b1;
        if (nopage_count < 65535) begin
          nopage_count++;
        end
        return;
      end
      nopage = 1'b0;
      stored_word = stored[process][word];
      for (int i = 0; i < 32; i++) begin
        int x;
        int d;
        int s;
        int q;
        x = $signed(llr[8*i +: 8]);
        d = first ? 0 : 16 * $signed(stored_word[4*i +: 4]);
        s = clamp(d + x, -128, 127);
        q = clamp((s + 8) >>> 4, -8, 7);
        result[8*i +: 8] = s[7:0];
        stored_word[4*i +: 4] = q[3:0];
      end
      stored[process][word] = stored_word;
    endfunction

    // grants
    function int expected_status(logic [63:0] command, output bit either);
      int process;
      int carrier;
      int old_pages;
      int new_pages;
      int added;
      process = command[7:0];
      carrier = carrier_of(process);
      new_pages = command[11:8];
      old_pages = page_count(process);
      added = new_pages - old_pages;
      either = 1'b0;
      if (added > 0 && used[carrier] + added > region_size[carrier]) begin
        return STATUS_QUOTA;
      end
      if (added <= 0) begin
        return STATUS_OK;
      end
      case (knowledge)
        KNOW_EXACT: begin
          return (free_rows_in_region(carrier) < added) ? STATUS_NOSPACE : STATUS_OK;
        end
        KNOW_SETTLED: begin
          return STATUS_OK;
        end
        default: begin
          either = 1'b1;
          return STATUS_OK;
        end
      endcase
    endfunction

    function void apply_grant(logic [63:0] command);
      int process;
      int carrier;
      int old_pages;
      int new_pages;
      process = command[7:0];
      carrier = carrier_of(process);
      new_pages = command[11:8];
      old_pages = page_count(process);

      // zero-fill added pages, or every page of a new block
      for (int index = 0; index < new_pages; index++) begin
        if (index >= old_pages || command[12]) begin
          for (int w = 0; w < 16; w++) begin
            stored[process][16 * index + w] = '0;
          end
        end
      end

      // rows, lowest free row to the lowest added index
      if (knowledge == KNOW_EXACT) begin
        for (int index = old_pages; index < new_pages; index++) begin
          for (int r = 0; r < 256; r++) begin
            if (in_region(carrier, r) && row_process[r] < 0) begin
              row_process[r] = process;
              row_carriers[r] = 16'd1 << carrier;
              page_row[process][index] = r;
              break;
            end
          end
        end
        for (int index = new_pages; index < old_pages; index++) begin
          row_process[page_row[process][index]] = -1;
          row_carriers[page_row[process][index]] = '0;
        end
      end

      used[carrier] += new_pages - old_pages;
      pages[process] = new_pages;
      process_valid[process] = new_pages > 0;
    endfunction

    // Checks a response against its command and applies the command as the
    // response reports it. Returns an empty string when the response is right.
    function string grant_response(logic [63:0] command, logic [63:0] response);
      string problems;
      int status;
      int expected;
      int carrier;
      bit either;
      logic [63:0] wanted;
      problems = "";
      carrier = carrier_of(command[7:0]);
      status = response[14:12];
      expected = expected_status(command, either);
      if (either && (status == STATUS_OK || status == STATUS_NOSPACE)) begin
        expected = status;
      end
      if (status != expected) begin
        problems = $sformatf("status %0d, expected %0d%s; ", status, expected, either ? " or 2" : "");
      end
      if (expected == STATUS_OK) begin
        apply_grant(command);
      end
      wanted = '0;
      wanted[7:0] = command[7:0];
      wanted[11:8] = 4'(page_count(command[7:0]));
      wanted[14:12] = 3'(expected);
      wanted[31:16] = command[31:16];
      wanted[40:32] = 9'(used[carrier]);
      if (response != wanted) begin
        problems = {problems, $sformatf("response %h, expected %h", response, wanted)};
      end
      return problems;
    endfunction

  endclass

endpackage
