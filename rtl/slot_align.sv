module slot_align (
  input  logic [7:0]  exp_a,
  input  logic [7:0]  exp_b,
  input  logic [7:0]  exp_c,
  input  logic [22:0] frac_c,
  input  logic        product_zero,
  input  logic        addend_zero,
  output logic [73:0] addend,
  output logic        sticky,
  output logic [9:0]  exp_base
);

  localparam int FIELD_BITS = 98;

  logic [23:0]           sig_c;
  logic [10:0]           shift_raw;
  logic                  addend_reference;
  logic                  shift_out;
  logic [6:0]            shift_amount;
  logic [FIELD_BITS-1:0] stage [8];
  logic [23:0]           sig_reversed;
  logic [4:0]            trailing;
  logic                  bits_lost;

  assign sig_c = {1'b1, frac_c};

  // The addend starts with its lsb at window bit 50, two bits above the product's msb, and
  // moves right by ea + eb - ec - 100. When that is negative or the product is zero, the
  // product only adds sticky weight, so the addend stays at the top and sets the scale.
  assign shift_raw = {3'b000, exp_a} + {3'b000, exp_b} - {3'b000, exp_c} - 11'd100;
  assign addend_reference = ~addend_zero & (product_zero | shift_raw[10]);
  assign shift_out = addend_zero | (~addend_reference & ~shift_raw[10] & (shift_raw[9:0] >= 10'(FIELD_BITS)));
  assign shift_amount = addend_reference ? 7'd0 : shift_raw[6:0];

  // right shifter, small steps first
  assign stage[0] = {sig_c, {(FIELD_BITS-24){1'b0}}};
  for (genvar k = 0; k < 7; k++) begin : g_shift
    assign stage[k+1] = shift_amount[k] ? (stage[k] >> (1 << k)) : stage[k];
  end

  assign addend = shift_out ? '0 : stage[7][FIELD_BITS-1:FIELD_BITS-74];

  // Bits below the window are lost when the shift exceeds 50 plus the trailing zeros of
  // the significand, which is known before the shift amount settles.
  for (genvar i = 0; i < 24; i++) begin : g_reverse
    assign sig_reversed[i] = sig_c[23-i];
  end

  slot_lzc #(
    .WIDTH      (24),
    .COUNT_BITS (5)
  ) u_trailing (
    .value (sig_reversed),
    .count (trailing)
  );

  assign bits_lost = $signed(shift_raw) >= $signed({6'd0, trailing} + 11'd51);
  assign sticky = ~addend_zero & ~addend_reference & bits_lost;

  // exponent of window bit 75, biased
  assign exp_base = addend_reference ? ({2'b00, exp_c} + 10'd2) : ({2'b00, exp_a} + {2'b00, exp_b} - 10'd98);

endmodule
