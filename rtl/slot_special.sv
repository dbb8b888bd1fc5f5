module slot_special (
  input  logic [31:0] value_a,
  input  logic [31:0] value_b,
  input  logic [31:0] value_c,
  input  logic [1:0]  variant,
  output logic        zero_a,
  output logic        zero_b,
  output logic        zero_c,
  output logic        sign_product,
  output logic        sign_addend,
  output logic        special,
  output logic        special_nan,
  output logic        special_sign,
  output logic        invalid
);

  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic       frac_zero_a;
  logic       frac_zero_b;
  logic       frac_zero_c;
  logic       max_a;
  logic       max_b;
  logic       max_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_any;
  logic       signaling;
  logic       invalid_product;
  logic       infinite_product;
  logic       invalid_sum;

  assign exp_a = value_a[30:23];
  assign exp_b = value_b[30:23];
  assign exp_c = value_c[30:23];
  assign frac_zero_a = value_a[22:0] == '0;
  assign frac_zero_b = value_b[22:0] == '0;
  assign frac_zero_c = value_c[22:0] == '0;
  assign max_a = &exp_a;
  assign max_b = &exp_b;
  assign max_c = &exp_c;

  // subnormal inputs read as zero
  assign zero_a = exp_a == '0;
  assign zero_b = exp_b == '0;
  assign zero_c = exp_c == '0;
  assign inf_a = max_a & frac_zero_a;
  assign inf_b = max_b & frac_zero_b;
  assign inf_c = max_c & frac_zero_c;

  assign sign_product = value_a[31] ^ value_b[31] ^ variant[1];
  assign sign_addend = value_c[31] ^ variant[0];

  // invalid cases
  assign nan_any = (max_a & ~frac_zero_a) | (max_b & ~frac_zero_b) | (max_c & ~frac_zero_c);
  assign signaling = (max_a & ~frac_zero_a & ~value_a[22]) | (max_b & ~frac_zero_b & ~value_b[22]) | (max_c & ~frac_zero_c & ~value_c[22]);
  assign invalid_product = (inf_a & zero_b) | (inf_b & zero_a);
  assign infinite_product = inf_a | inf_b;
  assign invalid_sum = infinite_product & inf_c & (sign_product ^ sign_addend);

  // result forced by the operands
  assign special = max_a | max_b | max_c;
  assign special_nan = nan_any | invalid_product | invalid_sum;
  assign special_sign = infinite_product ? sign_product : sign_addend;
  assign invalid = signaling | invalid_product | (invalid_sum & ~nan_any);

endmodule
