module gang_round (
  input  logic [93:0]  coarse,
  input  logic [5:0]   fine,
  input  logic         negative,
  input  logic [7:0]   shift,
  input  logic [7:0]   trailing_zeros,
  input  logic [11:0]  shift_limit,
  input  logic         addend_sticky,
  input  logic         zero,
  input  logic         sign,
  output logic [63:0]  value,
  output logic [3:0]   flags
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [93:0] fine_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [53:0] window;
  logic [8:0]  low_position;
  logic        low_zero;
  logic [53:0] magnitude;
  logic        carry_in;
  logic        sticky;
  logic        increment;
  logic [53:0] significand_up;
  logic [53:0] rounded;
  logic [11:0] exponent_base;
  logic [12:0] exponent;
  logic        overflow;
  logic        tiny;
  logic        inexact;
  logic        underflow;

  // Fine shift of the normalization. It is done here, from local registers, to keep the stage
  // behind the section sums short; the bits below the window are dropped.
  assign fine_shifted = coarse << fine;
  assign window = fine_shifted[93:40];

  // The window holds the sum shifted left, so the bits below it are all zero exactly when the
  // trailing zeros of the sum reach the window.
  assign low_position = {1'b0, trailing_zeros} + {1'b0, shift};
  assign low_zero = low_position >= 9'd110;

  // A negative sum is normalized on its leading ones, so its magnitude is the inverted window plus
  // one at the bottom of the sum. That one reaches the window only when the bits below it are zero.
  assign magnitude = negative ? ~window : window;
  assign carry_in = negative & low_zero;
  assign sticky = ~low_zero | (addend_sticky & ~negative);

  // round to nearest even, carry-in included
  assign increment = carry_in ? (magnitude[0] | magnitude[1]) : (magnitude[0] & (sticky | magnitude[1]));
  assign significand_up = {1'b0, magnitude[53:1]} + 54'd1;
  assign rounded = increment ? significand_up : {1'b0, magnitude[53:1]};

  // exponent: the hidden bit and a rounding carry add to the field
  assign exponent_base = shift_limit - {4'd0, shift};
  assign exponent = {1'b0, exponent_base} + {11'd0, rounded[53:52]};
  assign overflow = exponent >= 13'd2047;

  // Tininess is taken before rounding. A carry-in that lifts an all-ones window to the smallest
  // normal leaves the result exact, so it needs no term here.
  assign tiny = ~magnitude[53];
  assign inexact = carry_in ? ~magnitude[0] : (magnitude[0] | sticky);
  assign underflow = tiny & inexact;

  always_comb begin
    if (zero) begin
      value = 64'd0;
      flags = 4'b0000;
    end else if (overflow) begin
      value = {sign, 11'h7FF, 52'd0};
      flags = 4'b0101;
    end else begin
      value = {sign, exponent[10:0], rounded[51:0]};
      flags = {2'b00, underflow, inexact};
    end
  end

endmodule
