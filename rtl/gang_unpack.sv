module gang_unpack (
  input  logic [1:0]  variant,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [52:0] addend_significand,
  output logic signed [13:0] align_shift,
  output logic        product_zero,
  output logic [5:0]  addend_trailing_zeros,
  output logic [11:0] product_limit,
  output logic [10:0] addend_exponent,
  output logic        effective_subtract,
  output logic        product_sign,
  output logic        special,
  output logic [1:0]  special_kind,
  output logic        special_sign,
  output logic        special_invalid,
  output logic        tiny_candidate
);

  localparam logic [1:0] SPECIAL_ZERO = 2'd0;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd1;
  localparam logic [1:0] SPECIAL_NAN = 2'd2;

  logic [10:0] exponent_a;
  logic [10:0] exponent_b;
  logic [10:0] exponent_c;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        c_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        signalling;
  logic        addend_sign;
  logic        product_infinite;
  logic        zero_times_infinity;
  logic        infinity_difference;
  logic        result_nan;
  logic        result_infinite;
  logic [11:0] exponent_sum;

  // operand classes
  assign a_zero = a[62:52] == 11'd0 && a[51:0] == 52'd0;
  assign b_zero = b[62:52] == 11'd0 && b[51:0] == 52'd0;
  assign c_zero = c[62:52] == 11'd0 && c[51:0] == 52'd0;
  assign a_infinite = a[62:52] == 11'h7FF && a[51:0] == 52'd0;
  assign b_infinite = b[62:52] == 11'h7FF && b[51:0] == 52'd0;
  assign c_infinite = c[62:52] == 11'h7FF && c[51:0] == 52'd0;
  assign a_nan = a[62:52] == 11'h7FF && a[51:0] != 52'd0;
  assign b_nan = b[62:52] == 11'h7FF && b[51:0] != 52'd0;
  assign c_nan = c[62:52] == 11'h7FF && c[51:0] != 52'd0;
  assign signalling = (a_nan & ~a[51]) | (b_nan & ~b[51]) | (c_nan & ~c[51]);

  // signs after the variant
  assign product_sign = a[63] ^ b[63] ^ variant[1];
  assign addend_sign = c[63] ^ variant[0];
  assign effective_subtract = product_sign ^ addend_sign;

  // special results
  assign product_zero = a_zero | b_zero;
  assign zero_times_infinity = (a_zero & b_infinite) | (a_infinite & b_zero);
  assign product_infinite = (a_infinite & ~b_zero & ~b_nan) | (b_infinite & ~a_zero & ~a_nan);
  assign infinity_difference = product_infinite & c_infinite & effective_subtract;
  assign result_nan = a_nan | b_nan | c_nan | zero_times_infinity | infinity_difference;
  assign result_infinite = ~result_nan & (product_infinite | c_infinite);

  // a finite product with a zero addend, which rounds to zero when it lies below the subnormal range
  assign tiny_candidate = ~result_nan & ~result_infinite & c_zero & ~product_zero;

  always_comb begin
    special = 1'b1;
    special_kind = SPECIAL_ZERO;
    special_sign = 1'b0;
    special_invalid = 1'b0;
    if (result_nan) begin
      special_kind = SPECIAL_NAN;
      special_invalid = signalling | zero_times_infinity | infinity_difference;
    end else if (result_infinite) begin
      special_kind = SPECIAL_INFINITY;
      special_sign = product_infinite ? product_sign : addend_sign;
    end else if (product_zero & c_zero) begin
      special_sign = product_sign & addend_sign;
    end else begin
      special = 1'b0;
    end
  end

  // exponents with subnormals at 1
  assign exponent_a = {a[62:53], a[52] | (a[62:52] == 11'd0)};
  assign exponent_b = {b[62:53], b[52] | (b[62:52] == 11'd0)};
  assign exponent_c = {c[62:53], c[52] | (c[62:52] == 11'd0)};
  assign addend_significand = {c[62:52] != 11'd0, c[51:0]};
  assign addend_exponent = exponent_c;

  // Right shift of the addend from the top of the sum. The next stage clamps it: an addend far
  // above the product is placed at the top, where the product can only reach the sticky bits.
  assign align_shift = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b}) - $signed({3'b000, exponent_c})
                       - 14'sd967;

  // largest normalizing shift that keeps the exponent in range, for a sum anchored by the product
  assign exponent_sum = {1'b0, exponent_a} + {1'b0, exponent_b};
  assign product_limit = exponent_sum - 12'd968;

  // addend trailing zeros for the sticky bit
  always_comb begin
    addend_trailing_zeros = 6'd53;
    for (int i = 52; i >= 0; i--) begin
      if (addend_significand[i]) begin
        addend_trailing_zeros = 6'(i);
      end
    end
  end

endmodule
