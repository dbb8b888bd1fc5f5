module gang_network #(
  parameter logic [55:0] BOOTH_K = fma_slot_pkg::BOOTH_K
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              f64_valid,
  input  logic              f64_thread,
  input  logic [1:0]        f64_variant,
  input  logic [4:0]        f64_pair,
  input  logic [4:0]        f64_dst,
  input  logic [63:0]       f64_a,
  input  logic [63:0]       f64_b,
  input  logic [63:0]       f64_c,
  input  logic [3:0][55:0]  pp_sum,
  input  logic [3:0][55:0]  pp_carry,
  output logic [3:0][40:0]  sec_a,
  output logic [3:0][40:0]  sec_b,
  output logic              sec_cin,
  input  logic [3:0][40:0]  sec_sum,
  input  logic [3:0][5:0]   sec_lz,
  input  logic [3:0][5:0]   sec_lo,
  input  logic              sec_cout,
  output logic              res_valid,
  output logic              res_thread,
  output logic [4:0]        res_pair,
  output logic [4:0]        res_dst,
  output logic [63:0]       res_value,
  output logic [3:0]        res_flags,
  input  logic              stat_clear,
  output logic [31:0]       stat_ops,
  output logic [3:0]        stat_flags
);

  localparam logic [1:0] SPECIAL_ZERO = 2'd0;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd1;
  localparam logic [1:0] SPECIAL_NAN = 2'd2;

  typedef struct packed {
    logic       thread;
    logic [4:0] pair;
    logic [4:0] dst;
  } tag_t;

  typedef struct packed {
    logic       active;
    logic [1:0] kind;
    logic       sign;
    logic       invalid;
  } operand_special_t;

  typedef struct packed {
    logic       active;
    logic [1:0] kind;
    logic       sign;
    logic       invalid;
    logic       underflow;
  } special_t;

  // stage valids
  logic unpack_valid;
  logic align_valid;
  logic compress_valid;
  logic sum_valid;
  logic normal_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_valid <= 1'b0;
      align_valid <= 1'b0;
      compress_valid <= 1'b0;
      sum_valid <= 1'b0;
      normal_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      unpack_valid <= f64_valid;
      align_valid <= unpack_valid;
      compress_valid <= align_valid;
      sum_valid <= compress_valid;
      normal_valid <= sum_valid;
      res_valid <= normal_valid;
    end
  end

  // stage clocks
  logic unpack_clk;
  logic align_clk;
  logic compress_clk;
  logic sum_clk;
  logic normal_clk;
  logic result_clk;
  logic status_clk;
  logic status_enable;

  clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (f64_valid),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (unpack_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (compress_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (normal_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  assign status_enable = rst | stat_clear | normal_valid;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // unpack, exponent arithmetic and special values (edge c+4)
  logic [52:0]        unpacked_significand;
  logic signed [13:0] unpacked_shift;
  logic               unpacked_product_zero;
  logic [5:0]         unpacked_trailing;
  logic [11:0]        unpacked_product_limit;
  logic [10:0]        unpacked_addend_exponent;
  logic               unpacked_subtract;
  logic               unpacked_sign;
  logic               unpacked_tiny_candidate;
  operand_special_t   unpacked_special;

  gang_unpack u_unpack (
    .variant               (f64_variant),
    .a                     (f64_a),
    .b                     (f64_b),
    .c                     (f64_c),
    .addend_significand    (unpacked_significand),
    .align_shift           (unpacked_shift),
    .product_zero          (unpacked_product_zero),
    .addend_trailing_zeros (unpacked_trailing),
    .product_limit         (unpacked_product_limit),
    .addend_exponent       (unpacked_addend_exponent),
    .effective_subtract    (unpacked_subtract),
    .product_sign          (unpacked_sign),
    .special               (unpacked_special.active),
    .special_kind          (unpacked_special.kind),
    .special_sign          (unpacked_special.sign),
    .special_invalid       (unpacked_special.invalid),
    .tiny_candidate        (unpacked_tiny_candidate)
  );

  tag_t               unpack_tag;
  logic [52:0]        unpack_significand;
  logic signed [13:0] unpack_shift;
  logic               unpack_product_zero;
  logic [5:0]         unpack_trailing;
  logic [11:0]        unpack_product_limit;
  logic [10:0]        unpack_addend_exponent;
  logic               unpack_subtract;
  logic               unpack_sign;
  logic               unpack_tiny_candidate;
  operand_special_t   unpack_special;

  always_ff @(posedge unpack_clk) begin
    unpack_tag <= '{thread: f64_thread, pair: f64_pair, dst: f64_dst};
    unpack_significand <= unpacked_significand;
    unpack_shift <= unpacked_shift;
    unpack_product_zero <= unpacked_product_zero;
    unpack_trailing <= unpacked_trailing;
    unpack_product_limit <= unpacked_product_limit;
    unpack_addend_exponent <= unpacked_addend_exponent;
    unpack_subtract <= unpacked_subtract;
    unpack_sign <= unpacked_sign;
    unpack_tiny_candidate <= unpacked_tiny_candidate;
    unpack_special <= unpacked_special;
  end

  // addend alignment and subnormal limit (edge c+5)
  logic [163:0] aligned_addend;
  logic         aligned_sticky;
  logic         anchored_by_addend;
  logic [11:0]  limit;
  logic [4:0]   limit_section;
  logic [5:0]   limit_fine;
  special_t     aligned_special;

  gang_align u_align (
    .significand    (unpack_significand),
    .shift          (unpack_shift),
    .hold           (unpack_product_zero),
    .trailing_zeros (unpack_trailing),
    .invert         (unpack_subtract),
    .addend         (aligned_addend),
    .sticky         (aligned_sticky)
  );

  assign anchored_by_addend = unpack_product_zero | unpack_shift[13];

  gang_limit u_limit (
    .anchored_by_addend (anchored_by_addend),
    .product_limit      (unpack_product_limit),
    .addend_exponent    (unpack_addend_exponent),
    .limit              (limit),
    .limit_section      (limit_section),
    .limit_fine         (limit_fine)
  );

  // A product below the subnormal range with a zero addend would need a right shift, so it is
  // given as a signed zero. It lies below half the smallest subnormal, so it never rounds up.
  always_comb begin
    aligned_special = '{active: unpack_special.active, kind: unpack_special.kind, sign: unpack_special.sign,
                        invalid: unpack_special.invalid, underflow: 1'b0};
    if (unpack_tiny_candidate & unpack_shift[13]) begin
      aligned_special = '{active: 1'b1, kind: SPECIAL_ZERO, sign: unpack_sign, invalid: 1'b0, underflow: 1'b1};
    end
  end

  tag_t         align_tag;
  logic [163:0] align_addend;
  logic         align_sticky;
  logic         align_carry_in;
  logic [11:0]  align_limit;
  logic [4:0]   align_limit_section;
  logic [5:0]   align_limit_fine;
  logic         align_subtract;
  logic         align_sign;
  special_t     align_special;

  always_ff @(posedge align_clk) begin
    align_tag <= unpack_tag;
    align_addend <= aligned_addend;
    align_sticky <= aligned_sticky;
    align_carry_in <= unpack_subtract & ~aligned_sticky;
    align_limit <= limit;
    align_limit_section <= limit_section;
    align_limit_fine <= limit_fine;
    align_subtract <= unpack_subtract;
    align_sign <= unpack_sign;
    align_special <= aligned_special;
  end

  // compression of four products and the addend (edge c+6)
  logic [163:0] compressed_sum;
  logic [163:0] compressed_carry;
  logic         compressed_parity;

  gang_compress #(.BOOTH_K(BOOTH_K)) u_compress (
    .pp_sum     (pp_sum),
    .pp_carry   (pp_carry),
    .addend     (align_addend),
    .sum        (compressed_sum),
    .carry      (compressed_carry),
    .top_parity (compressed_parity)
  );

  tag_t        compress_tag;
  logic        compress_parity;
  logic        compress_sticky;
  logic [11:0] compress_limit;
  logic [4:0]  compress_limit_section;
  logic [5:0]  compress_limit_fine;
  logic        compress_subtract;
  logic        compress_sign;
  special_t    compress_special;

  always_ff @(posedge compress_clk) begin
    sec_a <= compressed_sum;
    sec_b <= compressed_carry;
    sec_cin <= align_carry_in;
    compress_tag <= align_tag;
    compress_parity <= compressed_parity;
    compress_sticky <= align_sticky;
    compress_limit <= align_limit;
    compress_limit_section <= align_limit_section;
    compress_limit_fine <= align_limit_fine;
    compress_subtract <= align_subtract;
    compress_sign <= align_sign;
    compress_special <= align_special;
  end

  // slot section adders (edge c+7); the carry out of the top slot is captured as it arrives
  tag_t        sum_tag;
  logic        sum_carry_out;
  logic        sum_parity;
  logic        sum_sticky;
  logic [11:0] sum_limit;
  logic [4:0]  sum_limit_section;
  logic [5:0]  sum_limit_fine;
  logic        sum_subtract;
  logic        sum_sign;
  special_t    sum_special;

  always_ff @(posedge sum_clk) begin
    sum_carry_out <= sec_cout;
    sum_tag <= compress_tag;
    sum_parity <= compress_parity;
    sum_sticky <= compress_sticky;
    sum_limit <= compress_limit;
    sum_limit_section <= compress_limit_section;
    sum_limit_fine <= compress_limit_fine;
    sum_subtract <= compress_subtract;
    sum_sign <= compress_sign;
    sum_special <= compress_special;
  end

  // leading digit and coarse shift by sections (edge c+8)
  logic        sum_negative;
  logic [93:0] normalized_coarse;
  logic [5:0]  normalized_fine;
  logic [7:0]  normalized_shift;
  logic [7:0]  normalized_trailing;
  logic        normalized_zero;

  // bit 164 of the full sum is the sign of an effective subtraction
  assign sum_negative = sum_subtract & (sum_parity ^ sum_carry_out);

  gang_normalize u_normalize (
    .section_sum    (sec_sum),
    .section_zeros  (sec_lz),
    .section_ones   (sec_lo),
    .negative       (sum_negative),
    .limit_section  (sum_limit_section),
    .limit_fine     (sum_limit_fine),
    .coarse         (normalized_coarse),
    .fine           (normalized_fine),
    .shift          (normalized_shift),
    .trailing_zeros (normalized_trailing),
    .zero           (normalized_zero)
  );

  tag_t        normal_tag;
  logic [93:0] normal_coarse;
  logic [5:0]  normal_fine;
  logic        normal_negative;
  logic [7:0]  normal_shift;
  logic [7:0]  normal_trailing;
  logic        normal_zero;
  logic        normal_sticky;
  logic [11:0] normal_limit;
  logic        normal_sign;
  special_t    normal_special;

  always_ff @(posedge normal_clk) begin
    normal_tag <= sum_tag;
    normal_coarse <= normalized_coarse;
    normal_fine <= normalized_fine;
    normal_negative <= sum_negative;
    normal_shift <= normalized_shift;
    normal_trailing <= normalized_trailing;
    normal_zero <= normalized_zero;
    normal_sticky <= sum_sticky;
    normal_limit <= sum_limit;
    normal_sign <= sum_sign ^ sum_negative;
    normal_special <= sum_special;
  end

  // fine shift, round and pack (edge c+9)
  logic [63:0] rounded_value;
  logic [3:0]  rounded_flags;
  logic [63:0] result_value;
  logic [3:0]  result_flags;

  gang_round u_round (
    .coarse         (normal_coarse),
    .fine           (normal_fine),
    .negative       (normal_negative),
    .shift          (normal_shift),
    .trailing_zeros (normal_trailing),
    .shift_limit    (normal_limit),
    .addend_sticky  (normal_sticky),
    .zero           (normal_zero),
    .sign           (normal_sign),
    .value          (rounded_value),
    .flags          (rounded_flags)
  );

  always_comb begin
    result_value = rounded_value;
    result_flags = rounded_flags;
    if (normal_special.active) begin
      result_flags = {normal_special.invalid, 1'b0, normal_special.underflow, normal_special.underflow};
      case (normal_special.kind)
        SPECIAL_NAN: result_value = 64'h7FF8_0000_0000_0000;
        SPECIAL_INFINITY: result_value = {normal_special.sign, 11'h7FF, 52'd0};
        default: result_value = {normal_special.sign, 63'd0};
      endcase
    end
  end

  always_ff @(posedge result_clk) begin
    res_thread <= normal_tag.thread;
    res_pair <= normal_tag.pair;
    res_dst <= normal_tag.dst;
    res_value <= result_value;
    res_flags <= result_flags;
  end

  // status: a result on the clearing edge is counted after the clear
  always_ff @(posedge status_clk) begin
    if (rst) begin
      stat_ops <= 32'd0;
      stat_flags <= 4'd0;
    end else begin
      stat_ops <= (stat_clear ? 32'd0 : stat_ops) + {31'd0, normal_valid};
      stat_flags <= (stat_clear ? 4'd0 : stat_flags) | (normal_valid ? result_flags : 4'd0);
    end
  end

endmodule
