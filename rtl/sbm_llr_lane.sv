module sbm_llr_lane (
  input  logic [3:0] stored,
  input  logic [7:0] new_llr,
  output logic [7:0] sum,
  input  logic [7:3] held_sum,
  output logic [3:0] requantized
);

  logic [4:0] high;
  logic       overflow;
  logic [7:0] limit;

  // combine
  // d = 16 * stored has a zero low nibble, so only the high nibbles are added
  assign high = {new_llr[7], new_llr[7:4]} + {stored[3], stored};
  assign overflow = high[4] ^ high[3];
  assign limit = high[4] ? 8'h80 : 8'h7f;
  assign sum = overflow ? limit : {high[3:0], new_llr[3:0]};

  // requantize
  // floor((s + 8) / 16) is the high nibble plus bit 3, and only s >= 120 can pass 7
  assign requantized = (held_sum[7:3] == 5'b01111) ? 4'd7 : held_sum[7:4] + {3'd0, held_sum[3]};

endmodule
