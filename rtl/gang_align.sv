module gang_align (
  input  logic [52:0]  significand,
  input  logic [7:0]   shift,
  input  logic [5:0]   trailing_zeros,
  input  logic         invert,
  output logic [163:0] addend,
  output logic         sticky
);

  logic [163:0] placed;
  logic [163:0] shifted;

  // right shift from the top of the sum
  assign placed = {significand, 111'd0};
  assign shifted = placed >> shift;
  assign addend = invert ? ~shifted : shifted;

  // bits shifted out below the sum
  assign sticky = ({2'b00, trailing_zeros} + 8'd111) < shift;

endmodule
