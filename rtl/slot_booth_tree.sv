module slot_booth_tree
  import fma_slot_pkg::*;
(
  input  logic [SIG_BITS-1:0] multiplicand,
  input  logic [SIG_BITS-1:0] multiplier,
  output logic [PP_BITS-1:0]  sum,
  output logic [PP_BITS-1:0]  carry
);

  localparam int ROW_BITS = SIG_BITS + 1;

  logic [SIG_BITS+1:0]   multiplier_ext;
  logic [BOOTH_ROWS-1:0] negative;
  logic [BOOTH_ROWS-1:0] single;
  logic [BOOTH_ROWS-1:0] double;
  logic [ROW_BITS-1:0]   magnitude [BOOTH_ROWS];
  logic [ROW_BITS-1:0]   selected [BOOTH_ROWS];
  logic [PP_BITS-1:0]    row [BOOTH_ROWS];

  assign multiplier_ext = {1'b0, multiplier, 1'b0};

  // booth digits and row selection
  for (genvar i = 0; i < BOOTH_ROWS; i++) begin : g_digit
    logic [2:0] triplet;
    assign triplet = multiplier_ext[2*i+2:2*i];
    assign negative[i] = triplet[2];
    assign single[i] = triplet[1] ^ triplet[0];
    assign double[i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign magnitude[i] = ({1'b0, multiplicand} & {ROW_BITS{single[i]}}) | ({multiplicand, 1'b0} & {ROW_BITS{double[i]}});
    assign selected[i] = magnitude[i] ^ {ROW_BITS{negative[i]}};
  end

  // Each row keeps its sign as an inverted top bit and leaves the -2^(28+2i) term out, so
  // every row is non-negative and the tree output exceeds the product by BOOTH_K. The
  // increment of a negated row sits in the free low bits of the next row.
  assign row[0] = PP_BITS'({~negative[0], selected[0]});
  for (genvar i = 1; i < BOOTH_ROWS - 1; i++) begin : g_row
    assign row[i] = (PP_BITS'({~negative[i], selected[i]}) << (2 * i)) | (PP_BITS'(negative[i-1]) << (2 * i - 2));
  end
  assign row[BOOTH_ROWS-1] = (PP_BITS'(selected[BOOTH_ROWS-1]) << (2 * BOOTH_ROWS - 2)) | (PP_BITS'(negative[BOOTH_ROWS-2]) << (2 * BOOTH_ROWS - 4));

  // first level of 4:2 compressors
  logic [PP_BITS-1:0] level1_sum [3];
  logic [PP_BITS-1:0] level1_carry [3];
  for (genvar k = 0; k < 3; k++) begin : g_level1
    slot_csa42 #(.WIDTH(PP_BITS)) u_csa (
      .in0   (row[4*k]),
      .in1   (row[4*k+1]),
      .in2   (row[4*k+2]),
      .in3   (row[4*k+3]),
      .sum   (level1_sum[k]),
      .carry (level1_carry[k])
    );
  end

  // second level
  logic [PP_BITS-1:0] level2_sum [2];
  logic [PP_BITS-1:0] level2_carry [2];
  slot_csa42 #(.WIDTH(PP_BITS)) u_level2_low (
    .in0   (level1_sum[0]),
    .in1   (level1_carry[0]),
    .in2   (level1_sum[1]),
    .in3   (level1_carry[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );
  slot_csa42 #(.WIDTH(PP_BITS)) u_level2_high (
    .in0   (level1_sum[2]),
    .in1   (level1_carry[2]),
    .in2   (row[12]),
    .in3   (row[13]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  // final level
  slot_csa42 #(.WIDTH(PP_BITS)) u_level3 (
    .in0   (level2_sum[0]),
    .in1   (level2_carry[0]),
    .in2   (level2_sum[1]),
    .in3   (level2_carry[1]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
