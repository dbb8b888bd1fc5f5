package koper_model_pkg;

  localparam logic [3:0] FLAG_NV = 4'b1000;
  localparam logic [3:0] FLAG_OF = 4'b0100;
  localparam logic [3:0] FLAG_UF = 4'b0010;
  localparam logic [3:0] FLAG_NX = 4'b0001;

  localparam logic [31:0] QNAN32 = 32'h7FC0_0000;
  localparam logic [63:0] QNAN64 = 64'h7FF8_0000_0000_0000;

  localparam int WIDE = 256;

  typedef logic [WIDE-1:0] wide_t;

  typedef struct packed {
    logic [63:0] value;
    logic [3:0]  flags;
  } fma_result_t;

  typedef struct {
    bit    is_nan;
    bit    is_signalling;
    bit    is_inf;
    bit    sign;
    wide_t significand;
    int    exponent;
  } operand_t;

  function automatic int bit_length(wide_t value);
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (value[i]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  // fields of either format
  function automatic operand_t unpack(logic [63:0] bits, bit is64);
    operand_t result;
    int fraction_bits = is64 ? 52 : 23;
    int exponent_bits = is64 ? 11 : 8;
    int bias = is64 ? 1023 : 127;
    logic [63:0] fraction = bits & ((64'd1 << fraction_bits) - 1);
    int exponent_field = int'((bits >> fraction_bits) & ((64'd1 << exponent_bits) - 1));
    int exponent_top = (1 << exponent_bits) - 1;

    result.sign = bits[fraction_bits + exponent_bits];
    result.is_nan = 0;
    result.is_signalling = 0;
    result.is_inf = 0;
    result.significand = '0;
    result.exponent = 0;
    if (exponent_field == exponent_top) begin
      if (fraction != 0) begin
        result.is_nan = 1;
        result.is_signalling = !fraction[fraction_bits - 1];
      end else begin
        result.is_inf = 1;
      end
    end else if (exponent_field == 0) begin
      // FP32 flushes subnormal inputs to a signed zero
      if (is64) begin
        result.significand = wide_t'(fraction);
      end
      result.exponent = 1 - bias - fraction_bits;
    end else begin
      result.significand = wide_t'(fraction | (64'd1 << fraction_bits));
      result.exponent = exponent_field - bias - fraction_bits;
    end
    return result;
  endfunction

  function automatic logic [63:0] pack(bit is64, bit sign, int exponent_field, logic [63:0] fraction);
    if (is64) begin
      return {sign, exponent_field[10:0], fraction[51:0]};
    end
    return {32'd0, sign, exponent_field[7:0], fraction[22:0]};
  endfunction

  // single rounding of sign * magnitude * 2**lsb_exponent, nearest even
  function automatic fma_result_t round_pack(bit is64, bit sign, wide_t magnitude, int lsb_exponent);
    fma_result_t result;
    int precision = is64 ? 53 : 24;
    int bias = is64 ? 1023 : 127;
    int exponent_min = 1 - bias;
    int top = lsb_exponent + bit_length(magnitude) - 1;
    int exponent;
    int shift;
    bit tiny;
    bit inexact;
    wide_t significand;
    wide_t remainder;
    wide_t half;

    tiny = top < exponent_min;
    if (tiny && !is64) begin
      result.value = pack(is64, sign, 0, 0);
      result.flags = FLAG_UF | FLAG_NX;
      return result;
    end
    exponent = (top < exponent_min) ? exponent_min : top;
    shift = exponent - (precision - 1) - lsb_exponent;
    inexact = 0;
    if (shift <= 0) begin
      significand = magnitude << (-shift);
    end else if (shift > WIDE) begin
      significand = '0;
      inexact = magnitude != 0;
    end else begin
      significand = magnitude >> shift;
      remainder = magnitude & ((wide_t'(1) << shift) - 1);
      half = wide_t'(1) << (shift - 1);
      inexact = remainder != 0;
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 1;
      end
    end
    if (significand == (wide_t'(1) << precision)) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end

    result.flags = inexact ? FLAG_NX : 4'b0000;
    if (exponent > bias) begin
      result.value = pack(is64, sign, is64 ? 2047 : 255, 0);
      result.flags = FLAG_OF | FLAG_NX;
      return result;
    end
    if (tiny && inexact) begin
      result.flags |= FLAG_UF;
    end
    if (significand[precision - 1]) begin
      result.value = pack(is64, sign, exponent + bias, significand[63:0]);
    end else begin
      result.value = pack(is64, sign, 0, significand[63:0]);
    end
    return result;
  endfunction

  function automatic fma_result_t fma(bit is64, logic [63:0] a, logic [63:0] b, logic [63:0] c,
                                      logic [1:0] variant);
    fma_result_t result;
    operand_t x = unpack(a, is64);
    operand_t y = unpack(b, is64);
    operand_t z = unpack(c, is64);
    logic [63:0] quiet_nan = is64 ? QNAN64 : {32'd0, QNAN32};
    bit x_zero = !x.is_nan && !x.is_inf && x.significand == 0;
    bit y_zero = !y.is_nan && !y.is_inf && y.significand == 0;
    bit product_invalid = (x.is_inf && y_zero) || (x_zero && y.is_inf);
    bit product_sign = x.sign ^ y.sign ^ variant[1];
    bit addend_sign = z.sign ^ variant[0];
    wide_t product;
    int product_exponent;
    wide_t larger;
    wide_t smaller;
    int larger_exponent;
    int smaller_exponent;
    bit larger_sign;
    bit smaller_sign;
    int larger_top;
    int smaller_top;
    int base;
    wide_t sum;
    bit sum_sign;

    // special operands
    if (x.is_nan || y.is_nan || z.is_nan) begin
      result.value = quiet_nan;
      result.flags = (x.is_signalling || y.is_signalling || z.is_signalling || product_invalid) ? FLAG_NV : 4'b0000;
      return result;
    end
    if (product_invalid) begin
      result.value = quiet_nan;
      result.flags = FLAG_NV;
      return result;
    end
    if (x.is_inf || y.is_inf) begin
      if (z.is_inf && addend_sign != product_sign) begin
        result.value = quiet_nan;
        result.flags = FLAG_NV;
      end else begin
        result.value = pack(is64, product_sign, is64 ? 2047 : 255, 0);
        result.flags = 4'b0000;
      end
      return result;
    end
    if (z.is_inf) begin
      result.value = pack(is64, addend_sign, is64 ? 2047 : 255, 0);
      result.flags = 4'b0000;
      return result;
    end

    // exact product
    product = x.significand * y.significand;
    product_exponent = x.exponent + y.exponent;
    if (product == 0 && z.significand == 0) begin
      result.value = pack(is64, product_sign & addend_sign, 0, 0);
      result.flags = 4'b0000;
      return result;
    end
    if (product == 0) begin
      return round_pack(is64, addend_sign, z.significand, z.exponent);
    end
    if (z.significand == 0) begin
      return round_pack(is64, product_sign, product, product_exponent);
    end

    // order by leading bit
    if (product_exponent + bit_length(product) >= z.exponent + bit_length(z.significand)) begin
      larger = product;
      larger_exponent = product_exponent;
      larger_sign = product_sign;
      smaller = z.significand;
      smaller_exponent = z.exponent;
      smaller_sign = addend_sign;
    end else begin
      larger = z.significand;
      larger_exponent = z.exponent;
      larger_sign = addend_sign;
      smaller = product;
      smaller_exponent = product_exponent;
      smaller_sign = product_sign;
    end
    larger_top = larger_exponent + bit_length(larger) - 1;
    smaller_top = smaller_exponent + bit_length(smaller) - 1;

    // A term lying wholly below the larger term's lowest bit, with three
    // bits to spare, moves no rounding decision: it stands in as one bit.
    if (smaller_top < larger_exponent - 3) begin
      smaller = 1;
      smaller_exponent = larger_exponent - 4;
    end
    base = (larger_exponent < smaller_exponent) ? larger_exponent : smaller_exponent;
    larger = larger << (larger_exponent - base);
    smaller = smaller << (smaller_exponent - base);

    // signed sum
    if (larger_sign == smaller_sign) begin
      sum = larger + smaller;
      sum_sign = larger_sign;
    end else if (larger >= smaller) begin
      sum = larger - smaller;
      sum_sign = larger_sign;
    end else begin
      sum = smaller - larger;
      sum_sign = smaller_sign;
    end
    if (sum == 0) begin
      result.value = pack(is64, 0, 0, 0);
      result.flags = 4'b0000;
      return result;
    end
    return round_pack(is64, sum_sign, sum, base);
  endfunction

  function automatic fma_result_t fma32(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [1:0] variant);
    return fma(0, {32'd0, a}, {32'd0, b}, {32'd0, c}, variant);
  endfunction

  function automatic fma_result_t fma64(logic [63:0] a, logic [63:0] b, logic [63:0] c, logic [1:0] variant);
    return fma(1, a, b, c, variant);
  endfunction

endpackage
