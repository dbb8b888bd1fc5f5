module gang_align (
  input  logic [52:0]        significand,
  input  logic signed [13:0] shift,
  input  logic               hold,
  input  logic [5:0]         trailing_zeros,
  input  logic               invert,
  output logic [163:0]       addend,
  output logic               sticky
);

  logic         stay;
  logic         beyond;
  logic [7:0]   amount;
  logic [163:0] placed;
  logic [163:0] shifted;

  // An addend above the product, or beside a zero product, stays at the top and anchors the sum.
  // Shifts from 164 clear the shifter output by themselves; from 256 on the amount would wrap, so
  // the output is cleared beside the shifter rather than by a clamp ahead of it.
  assign stay = hold | shift[13];
  assign beyond = ~stay & (shift[12:8] != 5'd0);
  assign amount = stay ? 8'd0 : shift[7:0];

  // right shift from the top of the sum
  assign placed = {significand, 111'd0};
  assign shifted = placed >> amount;
  assign addend = (beyond ? 164'd0 : shifted) ^ {164{invert}};

  // bits shifted out below the sum; a zero addend counts 53 trailing zeros
  assign sticky = ~stay & (trailing_zeros != 6'd53) & ($signed({8'd0, trailing_zeros}) + 14'sd111 < shift);

endmodule
