module slot_normalize (
  input  logic [73:0]     magnitude,
  input  logic [6:0]      shift,
  input  logic [6:0]      exp_shift,
  input  logic [6:0]      trailing,
  input  logic            sticky_in,
  input  logic [9:0]      exp_base,
  output logic [26:0]     window,
  output logic            sticky,
  output logic [2:0][7:0] exponent,
  output logic [2:0]      tiny,
  output logic [2:0]      huge
);

  logic [75:0] stage [8];

  // The anticipated count is within one of the true count either way, so the value gets a
  // spare bit on top and the leading one lands on bit 75, 74 or 73.
  assign stage[0] = {2'b00, magnitude};
  for (genvar k = 0; k < 7; k++) begin : g_shift
    assign stage[k+1] = shift[k] ? (stage[k] << (1 << k)) : stage[k];
  end

  assign window = stage[7][75:49];
  // a set bit ends below bit 49 when its trailing-zero count plus the shift is under 49
  assign sticky = sticky_in | (({1'b0, trailing} + {1'b0, shift}) < 8'd49);

  // exponent for each place of the leading one, with its range checks, from a second copy
  // of the count so that the shifter's select fan-out stays off this path
  for (genvar j = 0; j < 3; j++) begin : g_exponent
    logic [9:0] candidate;
    assign candidate = exp_base - {3'b000, exp_shift} - 10'(j);
    assign exponent[j] = candidate[7:0];
    assign tiny[j] = candidate[9] | (candidate == '0);
    assign huge[j] = ~candidate[9] & (candidate[8:0] >= 9'd255);
  end

endmodule
