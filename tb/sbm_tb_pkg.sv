package sbm_tb_pkg;

  // SRAM read faults for memory BIST. Every model takes a number at time 0,
  // and a read of fault_row in a model whose bit is set in fault_wide or
  // fault_narrow returns fault_bit stuck at fault_value.
  int wide_macros = 0;
  int narrow_macros = 0;
  logic [31:0] fault_wide = '0;
  logic fault_narrow = 1'b0;
  logic [7:0] fault_row = '0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  // xorshift source for the stimulus, so that a run repeats from its seed
  class sbm_random;

    int unsigned state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
      for (int i = 0; i < 8; i++) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // whole words of extremes, small values or rounding edges, or a mix
    function logic [255:0] llrs();
      logic [255:0] llr;
      int style;
      style = below(4);
      for (int i = 0; i < 32; i++) begin
        case (style)
          0: llr[8*i +: 8] = 8'(next());
          1: llr[8*i +: 8] = chance(50) ? 8'h7F : 8'h80;
          2: llr[8*i +: 8] = 8'(below(49) - 24);
          default: begin
            case (below(8))
              0: llr[8*i +: 8] = 8'h7F;
              1: llr[8*i +: 8] = 8'h80;
              2: llr[8*i +: 8] = 8'hF7;
              3: llr[8*i +: 8] = 8'hF8;
              4: llr[8*i +: 8] = 8'h07;
              5: llr[8*i +: 8] = 8'h08;
              6: llr[8*i +: 8] = 8'hE8;
              default: llr[8*i +: 8] = 8'(next());
            endcase
          end
        endcase
      end
      return llr;
    endfunction

  endclass

endpackage
