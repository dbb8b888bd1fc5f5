module fma_slot
  import fma_slot_pkg::*;
#(
  parameter int BYPASS_DEPTH = koper_pkg::BYPASS_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        op_valid,
  input  logic        op_thread,
  input  logic        op_fp64,
  input  logic [1:0]  op_variant,
  input  logic [4:0]  op_pair,
  input  logic [4:0]  op_dst,
  input  logic [4:0]  op_src_a,
  input  logic [4:0]  op_src_b,
  input  logic [4:0]  op_src_c,
  input  logic [2:0]  op_r1,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic [31:0] op_c,

  output logic        res_valid,
  output logic        res_thread,
  output logic [4:0]  res_pair,
  output logic [4:0]  res_dst,
  output logic [31:0] res_value,
  output logic [3:0]  res_flags,

  output logic [55:0] gang_pp_sum,
  output logic [55:0] gang_pp_carry,
  input  logic [40:0] gang_sec_a,
  input  logic [40:0] gang_sec_b,
  output logic [40:0] gang_sec_sum,
  output logic [5:0]  gang_sec_lz,
  output logic [5:0]  gang_sec_lo,
  input  logic        cy_in,
  output logic        cy_out,

  input  logic        stat_clear,
  output logic [31:0] stat_ops,
  output logic [3:0]  stat_flags
);

  localparam int WINDOW_BITS = 76;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // stage valids
  logic in_valid;
  logic mul_valid32;
  logic mul_valid64;
  logic mrg_valid32;
  logic mrg_valid64;
  logic add_valid;
  logic nrm_valid;

  // input register
  logic        input_clk;
  logic        in_thread;
  logic        in_fp64;
  logic [1:0]  in_variant;
  logic [4:0]  in_pair;
  logic [4:0]  in_dst;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_thread <= op_thread;
    in_fp64 <= op_fp64;
    in_variant <= op_variant;
    in_pair <= op_pair;
    in_dst <= op_dst;
    in_a <= op_a;
    in_b <= op_b;
    in_c <= op_c;
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      mul_valid32 <= 1'b0;
      mul_valid64 <= 1'b0;
      mrg_valid32 <= 1'b0;
      mrg_valid64 <= 1'b0;
      add_valid <= 1'b0;
      nrm_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
      mul_valid32 <= in_valid & ~in_fp64;
      mul_valid64 <= in_valid & in_fp64;
      mrg_valid32 <= mul_valid32;
      mrg_valid64 <= mul_valid64;
      add_valid <= mrg_valid32;
      nrm_valid <= add_valid;
      res_valid <= nrm_valid;
    end
  end

  // forwarding of recent results
  logic        round_push;
  logic        round_fill;
  logic [31:0] round_value;
  logic [3:0]  round_flags;
  logic        nrm_thread;
  logic [4:0]  nrm_pair;
  logic [4:0]  nrm_dst;
  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;

  assign round_push = nrm_valid & ~nrm_thread;
  assign round_fill = nrm_valid & nrm_thread;

  slot_bypass #(
    .DEPTH (BYPASS_DEPTH)
  ) u_bypass (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (round_push),
    .push_dst   (nrm_dst),
    .push_pair  (nrm_pair),
    .push_value (round_value),
    .fill       (round_fill),
    .fill_value   (round_value),
    .lookup_valid  (op_valid),
    .lookup_thread (op_thread),
    .lookup_fp64   (op_fp64),
    .lookup_pair  (op_pair),
    .lookup_src_a (op_src_a),
    .lookup_src_b (op_src_b),
    .lookup_src_c (op_src_c),
    .lookup_r1    (op_r1),
    .bank_a     (in_a),
    .bank_b     (in_b),
    .bank_c     (in_c),
    .operand_a  (value_a),
    .operand_b  (value_b),
    .operand_c  (value_c)
  );

  // operand classes
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic sign_product;
  logic sign_addend;
  logic special;
  logic special_nan;
  logic special_sign;
  logic invalid;

  slot_special u_special (
    .value_a      (value_a),
    .value_b      (value_b),
    .value_c      (value_c),
    .variant      (in_variant),
    .zero_a       (zero_a),
    .zero_b       (zero_b),
    .zero_c       (zero_c),
    .sign_product (sign_product),
    .sign_addend  (sign_addend),
    .special      (special),
    .special_nan  (special_nan),
    .special_sign (special_sign),
    .invalid      (invalid)
  );

  // multiplier, fp32 significands or fp64 slices
  logic [SIG_BITS-1:0] multiplicand;
  logic [SIG_BITS-1:0] multiplier;
  logic [PP_BITS-1:0]  tree_sum;
  logic [PP_BITS-1:0]  tree_carry;

  // A zero or subnormal fp32 operand still feeds its fraction here; the merge stage drops
  // the product instead, which keeps the exponent decode out of the Booth select.
  assign multiplicand = {in_fp64 ? in_a[26:23] : 4'b0001, value_a[22:0]};
  assign multiplier = {in_fp64 ? in_b[26:23] : 4'b0001, value_b[22:0]};

  slot_booth_tree u_tree (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // addend alignment
  logic [73:0] aligned;
  logic        aligned_sticky;
  logic [9:0]  exp_base;

  slot_align u_align (
    .exp_a        (value_a[30:23]),
    .exp_b        (value_b[30:23]),
    .exp_c        (value_c[30:23]),
    .frac_c       (value_c[22:0]),
    .product_zero (zero_a | zero_b),
    .addend_zero  (zero_c),
    .addend       (aligned),
    .sticky       (aligned_sticky),
    .exp_base     (exp_base)
  );

  // multiply stage registers
  logic               multiply_clk;
  logic               align_clk;
  logic               mul_thread;
  logic [4:0]         mul_pair;
  logic [4:0]         mul_dst;
  logic [PP_BITS-1:0] mul_sum;
  logic [PP_BITS-1:0] mul_carry;
  logic [73:0]        mul_addend;
  logic               mul_sticky;
  logic               mul_product_zero;
  logic [9:0]         mul_exp;
  logic               mul_sign_product;
  logic               mul_sign_addend;
  logic               mul_special;
  logic               mul_special_nan;
  logic               mul_special_sign;
  logic               mul_invalid;

  clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    mul_sum <= tree_sum;
    mul_carry <= tree_carry;
  end

  clock_gate u_gate_align (
    .clk         (clk),
    .enable      (in_valid & ~in_fp64),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    mul_thread <= in_thread;
    mul_pair <= in_pair;
    mul_dst <= in_dst;
    mul_addend <= aligned;
    mul_sticky <= aligned_sticky;
    mul_product_zero <= zero_a | zero_b;
    mul_exp <= exp_base;
    mul_sign_product <= sign_product;
    mul_sign_addend <= sign_addend;
    mul_special <= special;
    mul_special_nan <= special_nan;
    mul_special_sign <= special_sign;
    mul_invalid <= invalid;
  end

  assign gang_pp_sum = mul_sum;
  assign gang_pp_carry = mul_carry;

  // addend merge, with the booth offset taken back out
  localparam logic [WINDOW_BITS-1:0] BOOTH_K_NEGATED = WINDOW_BITS'(0) - WINDOW_BITS'(BOOTH_K);

  logic                   effective_sub;
  logic [WINDOW_BITS-1:0] addend_window;
  logic [WINDOW_BITS-1:0] offset_sum;
  logic [WINDOW_BITS-1:0] offset_carry;
  logic [WINDOW_BITS-1:0] merge_sum;
  logic [WINDOW_BITS-1:0] merge_carry;

  assign effective_sub = mul_sign_product ^ mul_sign_addend;
  assign addend_window = {2'b00, mul_addend} ^ {WINDOW_BITS{effective_sub}};

  logic [WINDOW_BITS-1:0] product_sum;
  logic [WINDOW_BITS-1:0] product_carry;
  logic [WINDOW_BITS-1:0] product_offset;

  assign product_sum = WINDOW_BITS'(mul_sum) & {WINDOW_BITS{~mul_product_zero}};
  assign product_carry = WINDOW_BITS'(mul_carry) & {WINDOW_BITS{~mul_product_zero}};
  assign product_offset = BOOTH_K_NEGATED & {WINDOW_BITS{~mul_product_zero}};

  slot_csa32 #(.WIDTH(WINDOW_BITS)) u_merge_offset (
    .in0   (product_sum),
    .in1   (product_carry),
    .in2   (product_offset),
    .sum   (offset_sum),
    .carry (offset_carry)
  );

  slot_csa32 #(.WIDTH(WINDOW_BITS)) u_merge_addend (
    .in0   (offset_sum),
    .in1   (offset_carry),
    .in2   (addend_window),
    .sum   (merge_sum),
    .carry (merge_carry)
  );

  // merge stage registers
  logic                   merge_clk;
  logic                   mrg_thread;
  logic [4:0]             mrg_pair;
  logic [4:0]             mrg_dst;
  logic [WINDOW_BITS-1:0] mrg_sum;
  logic [WINDOW_BITS-1:0] mrg_carry;
  logic                   mrg_carry_in;
  logic                   mrg_sticky;
  logic [9:0]             mrg_exp;
  logic                   mrg_sign_product;
  logic                   mrg_sign_addend;
  logic                   mrg_special;
  logic                   mrg_special_nan;
  logic                   mrg_special_sign;
  logic                   mrg_invalid;

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (mul_valid32),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // A subtraction without lost addend bits needs the +1 of the two's complement. A
  // subtraction that lost bits keeps P - C - 1 and lets the sticky bit stand for the rest.
  always_ff @(posedge merge_clk) begin
    mrg_thread <= mul_thread;
    mrg_pair <= mul_pair;
    mrg_dst <= mul_dst;
    mrg_sum <= merge_sum;
    mrg_carry <= merge_carry;
    mrg_carry_in <= effective_sub & ~mul_sticky;
    mrg_sticky <= mul_sticky;
    mrg_exp <= mul_exp;
    mrg_sign_product <= mul_sign_product;
    mrg_sign_addend <= mul_sign_addend;
    mrg_special <= mul_special;
    mrg_special_nan <= mul_special_nan;
    mrg_special_sign <= mul_special_sign;
    mrg_invalid <= mul_invalid;
  end

  // fp32 adder
  logic [WINDOW_BITS-1:0] adder_sum;
  logic [WINDOW_BITS-1:0] adder_sum_plus_one;

  slot_prefix_adder #(.WIDTH(WINDOW_BITS)) u_adder (
    .in0             (mrg_sum),
    .in1             (mrg_carry),
    .sum             (adder_sum),
    .sum_plus_one    (adder_sum_plus_one),
    .group_generate  (),
    .group_propagate ()
  );

  // leading digit anticipation on the fp32 pair
  logic [6:0] anticipated;

  slot_lza #(
    .WIDTH      (WINDOW_BITS),
    .COUNT_BITS (7)
  ) u_lza (
    .in0   (mrg_sum),
    .in1   ({mrg_carry[WINDOW_BITS-1:1], mrg_carry_in}),
    .count (anticipated)
  );

  // trailing zeros of the sum, for the sticky bit after normalizing
  logic [6:0] trailing;

  slot_trailing #(
    .WIDTH      (WINDOW_BITS),
    .COUNT_BITS (7)
  ) u_trailing (
    .in0   (mrg_sum),
    .in1   ({mrg_carry[WINDOW_BITS-1:1], mrg_carry_in}),
    .count (trailing)
  );

  // magnitude and sign of the sum
  logic        sum_negative;
  logic [73:0] sum_magnitude;

  assign sum_negative = mrg_carry_in & adder_sum_plus_one[WINDOW_BITS-1];
  assign sum_magnitude = ~mrg_carry_in ? adder_sum[73:0] : (sum_negative ? ~adder_sum[73:0] : adder_sum_plus_one[73:0]);

  // add stage registers
  logic        add_clk;
  logic        add_thread;
  logic [4:0]  add_pair;
  logic [4:0]  add_dst;
  logic [73:0] add_magnitude;
  logic [6:0]  add_shift;
  logic [6:0]  add_exp_shift;
  logic [6:0]  add_trailing;
  logic        add_sticky;
  logic [9:0]  add_exp;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_special;
  logic        add_special_nan;
  logic        add_special_sign;
  logic        add_invalid;

  clock_gate u_gate_add (
    .clk         (clk),
    .enable      (mrg_valid32),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_thread <= mrg_thread;
    add_pair <= mrg_pair;
    add_dst <= mrg_dst;
    add_magnitude <= sum_magnitude;
    add_shift <= anticipated;
    add_exp_shift <= anticipated;
    add_trailing <= trailing;
    add_sticky <= mrg_sticky;
    add_exp <= mrg_exp;
    add_sign <= sum_negative ? mrg_sign_addend : mrg_sign_product;
    add_zero_sign <= mrg_sign_product & mrg_sign_addend;
    add_special <= mrg_special;
    add_special_nan <= mrg_special_nan;
    add_special_sign <= mrg_special_sign;
    add_invalid <= mrg_invalid;
  end

  // fp64 section sum, carry-select on cy_in
  logic [SEC_BITS-1:0]       section_sum0;
  logic [SEC_BITS-1:0]       section_sum1;
  logic [SEC_BITS-1:0]       section_generate;
  logic [SEC_BITS-1:0]       section_propagate;
  logic [SEC_COUNT_BITS-1:0] zeros_sum0;
  logic [SEC_COUNT_BITS-1:0] zeros_sum1;
  logic [SEC_COUNT_BITS-1:0] ones_sum0;
  logic [SEC_COUNT_BITS-1:0] ones_sum1;
  logic                      section_clk;

  slot_prefix_adder #(.WIDTH(SEC_BITS)) u_section_adder (
    .in0             (gang_sec_a),
    .in1             (gang_sec_b),
    .sum             (section_sum0),
    .sum_plus_one    (section_sum1),
    .group_generate  (section_generate),
    .group_propagate (section_propagate)
  );

  // carry-in to carry-out is one gate, because the carry ripples through four tiles
  assign cy_out = section_generate[SEC_BITS-1] | (section_propagate[SEC_BITS-1] & cy_in);

  slot_lzc #(.WIDTH(SEC_BITS), .COUNT_BITS(SEC_COUNT_BITS)) u_zeros_sum0 (
    .value (section_sum0),
    .count (zeros_sum0)
  );

  slot_lzc #(.WIDTH(SEC_BITS), .COUNT_BITS(SEC_COUNT_BITS)) u_zeros_sum1 (
    .value (section_sum1),
    .count (zeros_sum1)
  );

  slot_lzc #(.WIDTH(SEC_BITS), .COUNT_BITS(SEC_COUNT_BITS)) u_ones_sum0 (
    .value (~section_sum0),
    .count (ones_sum0)
  );

  slot_lzc #(.WIDTH(SEC_BITS), .COUNT_BITS(SEC_COUNT_BITS)) u_ones_sum1 (
    .value (~section_sum1),
    .count (ones_sum1)
  );

  clock_gate u_gate_section (
    .clk         (clk),
    .enable      (mrg_valid64),
    .test_enable (scan_en),
    .gated_clk   (section_clk)
  );

  always_ff @(posedge section_clk) begin
    gang_sec_sum <= cy_in ? section_sum1 : section_sum0;
    gang_sec_lz <= cy_in ? zeros_sum1 : zeros_sum0;
    gang_sec_lo <= cy_in ? ones_sum1 : ones_sum0;
  end

  // normalize
  logic [26:0]     window;
  logic            window_sticky;
  logic [2:0][7:0] exponent;
  logic [2:0]      exponent_tiny;
  logic [2:0]      exponent_huge;

  slot_normalize u_normalize (
    .magnitude (add_magnitude),
    .shift     (add_shift),
    .exp_shift (add_exp_shift),
    .trailing  (add_trailing),
    .sticky_in (add_sticky),
    .exp_base  (add_exp),
    .window    (window),
    .sticky    (window_sticky),
    .exponent  (exponent),
    .tiny      (exponent_tiny),
    .huge      (exponent_huge)
  );

  // normalize stage registers
  logic        normalize_clk;
  logic [26:0] nrm_window;
  logic        nrm_sticky;
  logic [2:0][7:0] nrm_exponent;
  logic [2:0]  nrm_tiny;
  logic [2:0]  nrm_huge;
  logic        nrm_sign;
  logic        nrm_zero_sign;
  logic        nrm_special;
  logic        nrm_special_nan;
  logic        nrm_special_sign;
  logic        nrm_invalid;

  clock_gate u_gate_normalize (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    nrm_thread <= add_thread;
    nrm_pair <= add_pair;
    nrm_dst <= add_dst;
    nrm_window <= window;
    nrm_sticky <= window_sticky;
    nrm_exponent <= exponent;
    nrm_tiny <= exponent_tiny;
    nrm_huge <= exponent_huge;
    nrm_sign <= add_sign;
    nrm_zero_sign <= add_zero_sign;
    nrm_special <= add_special;
    nrm_special_nan <= add_special_nan;
    nrm_special_sign <= add_special_sign;
    nrm_invalid <= add_invalid;
  end

  // round and pack
  slot_round u_round (
    .window       (nrm_window),
    .sticky_low   (nrm_sticky),
    .exponent     (nrm_exponent),
    .tiny         (nrm_tiny),
    .huge         (nrm_huge),
    .sign         (nrm_sign),
    .zero_sign    (nrm_zero_sign),
    .special      (nrm_special),
    .special_nan  (nrm_special_nan),
    .special_sign (nrm_special_sign),
    .invalid      (nrm_invalid),
    .value        (round_value),
    .flags        (round_flags)
  );

  // result registers
  logic result_clk;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (nrm_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_thread <= nrm_thread;
    res_pair <= nrm_pair;
    res_dst <= nrm_dst;
    res_value <= round_value;
    res_flags <= round_flags;
  end

  // status
  slot_status u_status (
    .clk          (clk),
    .rst          (rst),
    .result_valid (res_valid),
    .result_flags (res_flags),
    .clear        (stat_clear),
    .ops          (stat_ops),
    .flags        (stat_flags)
  );

endmodule
