package fma_slot_pkg;

  // operand and product widths
  localparam int SIG_BITS = 27;
  localparam int BOOTH_ROWS = 14;
  localparam int PP_BITS = 56;
  localparam int SEC_BITS = 41;
  localparam int SEC_COUNT_BITS = 6;

  // The product tree leaves every Booth sign-extension constant out, so each row is
  // non-negative and the carry-save pair sums exactly to a * b + BOOTH_K. Row i < 13 holds
  // its sign as an inverted top bit at weight 2^(28 + 2i), which stands for the missing
  // -2^(28 + 2i). Row 13 is never negative. BOOTH_K = 2^28 * (4^13 - 1) / 3.
  localparam logic [PP_BITS-1:0] BOOTH_K = 56'h15_5555_5000_0000;

endpackage
