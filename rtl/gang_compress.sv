module gang_compress #(
  parameter logic [55:0] BOOTH_K = fma_slot_pkg::BOOTH_K
) (
  input  logic [3:0][55:0] pp_sum,
  input  logic [3:0][55:0] pp_carry,
  input  logic [163:0]     addend,
  output logic [163:0]     sum,
  output logic [163:0]     carry,
  output logic             top_parity
);

  localparam int WIDTH = 165;

  // Every quarter carries BOOTH_K once, at offsets 3, 30, 30 and 57 of the sum. The correction
  // also adds 2^164, so bit 164 of the whole sum reads as the sign of an effective subtraction.
  localparam logic [WIDTH-1:0] BOOTH_WIDE = {{(WIDTH - 56){1'b0}}, BOOTH_K};
  localparam logic [WIDTH-1:0] BOOTH_TOTAL = (BOOTH_WIDE << 3) + (BOOTH_WIDE << 31) + (BOOTH_WIDE << 57);
  localparam logic [WIDTH-1:0] TOP_BIT = {1'b1, {(WIDTH - 1){1'b0}}};
  localparam logic [WIDTH-1:0] CORRECTION = TOP_BIT - BOOTH_TOTAL;

  logic [WIDTH-1:0] quarter_sum [4];
  logic [WIDTH-1:0] quarter_carry [4];
  logic [WIDTH-1:0] addend_wide;
  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH-1:0] high_carry;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;

  // quarter products at their weights
  assign quarter_sum[0] = {106'd0, pp_sum[0], 3'd0};
  assign quarter_carry[0] = {106'd0, pp_carry[0], 3'd0};
  assign quarter_sum[1] = {79'd0, pp_sum[1], 30'd0};
  assign quarter_carry[1] = {79'd0, pp_carry[1], 30'd0};
  assign quarter_sum[2] = {79'd0, pp_sum[2], 30'd0};
  assign quarter_carry[2] = {79'd0, pp_carry[2], 30'd0};
  assign quarter_sum[3] = {52'd0, pp_sum[3], 57'd0};
  assign quarter_carry[3] = {52'd0, pp_carry[3], 57'd0};
  assign addend_wide = {1'b0, addend};

  // products, two levels
  gang_csa42 #(.WIDTH(WIDTH)) u_low (
    .in0   (quarter_sum[0]),
    .in1   (quarter_carry[0]),
    .in2   (quarter_sum[1]),
    .in3   (quarter_carry[1]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  gang_csa42 #(.WIDTH(WIDTH)) u_high (
    .in0   (quarter_sum[2]),
    .in1   (quarter_carry[2]),
    .in2   (quarter_sum[3]),
    .in3   (quarter_carry[3]),
    .sum   (high_sum),
    .carry (high_carry)
  );

  gang_csa42 #(.WIDTH(WIDTH)) u_product (
    .in0   (low_sum),
    .in1   (low_carry),
    .in2   (high_sum),
    .in3   (high_carry),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // addend and correction last, because they are ready early
  gang_csa42 #(.WIDTH(WIDTH)) u_total (
    .in0   (addend_wide),
    .in1   (CORRECTION),
    .in2   (product_sum),
    .in3   (product_carry),
    .sum   (total_sum),
    .carry (total_carry)
  );

  assign sum = total_sum[163:0];
  assign carry = total_carry[163:0];
  assign top_parity = total_sum[164] ^ total_carry[164];

endmodule
