module slot_round (
  input  logic [26:0]     window,
  input  logic            sticky_low,
  input  logic [2:0][7:0] exponent,
  input  logic [2:0]      tiny,
  input  logic [2:0]      huge,
  input  logic            sign,
  input  logic            zero_sign,
  input  logic            special,
  input  logic            special_nan,
  input  logic            special_sign,
  input  logic            invalid,
  output logic [31:0]     value,
  output logic [3:0]      flags
);

  logic        lead_high;
  logic        lead_middle;
  logic        zero;
  logic [22:0] fraction;
  logic [7:0]  exp_field;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        result_tiny;
  logic        result_huge;
  logic [30:0] packed_result;
  logic        overflow;
  logic        inexact;

  // final one-bit correction of the anticipated count
  assign lead_high = window[26];
  assign lead_middle = ~window[26] & window[25];
  assign zero = ~|window[26:24];
  assign fraction = lead_high ? window[25:3] : (lead_middle ? window[24:2] : window[23:1]);
  assign guard = lead_high ? window[2] : (lead_middle ? window[1] : window[0]);
  assign sticky = sticky_low | (lead_high & window[1]) | ((lead_high | lead_middle) & window[0]);
  assign exp_field = lead_high ? exponent[0] : (lead_middle ? exponent[1] : exponent[2]);
  assign result_tiny = lead_high ? tiny[0] : (lead_middle ? tiny[1] : tiny[2]);
  assign result_huge = lead_high ? huge[0] : (lead_middle ? huge[1] : huge[2]);

  // round to nearest even; a carry out of the fraction steps the exponent field
  assign round_up = guard & (sticky | fraction[0]);
  assign packed_result = {exp_field, fraction} + {30'd0, round_up};
  assign overflow = result_huge | (&packed_result[30:23]);
  assign inexact = guard | sticky;

  always_comb begin
    if (special) begin
      value = special_nan ? koper_pkg::QNAN32 : {special_sign, 8'hFF, 23'd0};
      flags = {invalid, 3'b000};
    end else if (zero) begin
      value = {zero_sign, 31'd0};
      flags = 4'b0000;
    end else if (result_tiny) begin
      value = {sign, 31'd0};
      flags = 4'b0011;
    end else if (overflow) begin
      value = {sign, 8'hFF, 23'd0};
      flags = 4'b0101;
    end else begin
      value = {sign, packed_result};
      flags = {3'b000, inexact};
    end
  end

endmodule
