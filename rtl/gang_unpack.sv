module gang_unpack (
  input  logic [1:0]  variant,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [52:0] addend_significand,
  output logic [7:0]  align_shift,
  output logic [5:0]  addend_trailing_zeros,
  output logic [11:0] shift_limit,
  output logic        effective_subtract,
  output logic        product_sign,
  output logic        special,
  output logic [1:0]  special_kind,
  output logic        special_sign,
  output logic        special_invalid,
  output logic        special_underflow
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
  logic        product_zero;
  logic        product_infinite;
  logic        zero_times_infinity;
  logic        infinity_difference;
  logic        result_nan;
  logic        result_infinite;
  logic        tiny_product;
  logic [12:0] exponent_sum;
  logic signed [13:0] shift_raw;
  logic [11:0] product_limit;
  logic [11:0] addend_limit;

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
  assign tiny_product = ~result_nan & ~result_infinite & c_zero & ~product_zero & shift_raw < 0;

  always_comb begin
    special = 1'b1;
    special_kind = SPECIAL_ZERO;
    special_sign = 1'b0;
    special_invalid = 1'b0;
    special_underflow = 1'b0;
    if (result_nan) begin
      special_kind = SPECIAL_NAN;
      special_invalid = signalling | zero_times_infinity | infinity_difference;
    end else if (result_infinite) begin
      special_kind = SPECIAL_INFINITY;
      special_sign = product_infinite ? product_sign : addend_sign;
    end else if (product_zero & c_zero) begin
      special_sign = product_sign & addend_sign;
    end else if (tiny_product) begin
      special_sign = product_sign;
      special_underflow = 1'b1;
    end else begin
      special = 1'b0;
    end
  end

  // exponents with subnormals at 1
  assign exponent_a = a[62:52] == 11'd0 ? 11'd1 : a[62:52];
  assign exponent_b = b[62:52] == 11'd0 ? 11'd1 : b[62:52];
  assign exponent_c = c[62:52] == 11'd0 ? 11'd1 : c[62:52];
  assign addend_significand = {c[62:52] != 11'd0, c[51:0]};

  // addend alignment
  assign exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b};
  assign shift_raw = $signed({1'b0, exponent_sum}) - $signed({3'b000, exponent_c}) - 14'sd967;

  // An addend far above the product is placed at the top of the sum, where the product can
  // only reach the sticky bits. A zero product takes the same place so that the addend is kept.
  always_comb begin
    if (product_zero || shift_raw < 0) begin
      align_shift = 8'd0;
    end else if (shift_raw > 14'sd164) begin
      align_shift = 8'd164;
    end else begin
      align_shift = shift_raw[7:0];
    end
  end

  // largest left shift before the result leaves the subnormal range
  assign product_limit = exponent_sum[11:0] - 12'd968;
  assign addend_limit = {1'b0, exponent_c} - 12'd1;
  assign shift_limit = (product_zero || shift_raw < 0) ? addend_limit : product_limit;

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
