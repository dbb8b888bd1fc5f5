module slot_round (
  input  logic [26:0] window,
  input  logic        sticky_low,
  input  logic [9:0]  exp_norm,
  input  logic        sign,
  input  logic        zero_sign,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_sign,
  input  logic        invalid,
  output logic [31:0] value,
  output logic [3:0]  flags
);

  logic        lead_high;
  logic        lead_middle;
  logic        zero;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        tiny;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exp_rounded;
  logic        overflow;
  logic        inexact;

  // final one-bit correction of the anticipated count
  assign lead_high = window[26];
  assign lead_middle = ~window[26] & window[25];
  assign zero = ~|window[26:24];
  assign significand = lead_high ? window[26:3] : (lead_middle ? window[25:2] : window[24:1]);
  assign guard = lead_high ? window[2] : (lead_middle ? window[1] : window[0]);
  assign sticky = sticky_low | (lead_high & window[1]) | ((lead_high | lead_middle) & window[0]);
  assign exponent = lead_high ? exp_norm : (lead_middle ? (exp_norm - 10'd1) : (exp_norm - 10'd2));

  // tininess before rounding
  assign tiny = exponent[9] | (exponent == '0);

  // round to nearest even
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign exp_rounded = exponent + {9'd0, rounded[24]};
  assign overflow = ~exp_rounded[9] & (exp_rounded[8:0] >= 9'd255);
  assign inexact = guard | sticky;

  always_comb begin
    if (special) begin
      value = special_nan ? koper_pkg::QNAN32 : {special_sign, 8'hFF, 23'd0};
      flags = {invalid, 3'b000};
    end else if (zero) begin
      value = {zero_sign, 31'd0};
      flags = 4'b0000;
    end else if (tiny) begin
      value = {sign, 31'd0};
      flags = 4'b0011;
    end else if (overflow) begin
      value = {sign, 8'hFF, 23'd0};
      flags = 4'b0101;
    end else begin
      value = {sign, exp_rounded[7:0], rounded[22:0]};
      flags = {3'b000, inexact};
    end
  end

endmodule
