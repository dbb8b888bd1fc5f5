module slot_trailing #(
  parameter int WIDTH = 76,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH-1:0]      in0,
  input  logic [WIDTH-1:0]      in1,
  output logic [COUNT_BITS-1:0] count
);

  // While every lower sum bit is zero, the carry into bit i is in0[i-1] | in1[i-1], so bit i
  // of the sum is zero exactly when in0[i] ^ in1[i] equals that carry. The count is exact.
  logic [WIDTH-1:0] carry_if_zero;
  logic [WIDTH-1:0] bit_set;
  logic [WIDTH-1:0] bit_set_reversed;

  assign carry_if_zero = {in0[WIDTH-2:0] | in1[WIDTH-2:0], 1'b0};
  assign bit_set = in0 ^ in1 ^ carry_if_zero;

  for (genvar i = 0; i < WIDTH; i++) begin : g_reverse
    assign bit_set_reversed[i] = bit_set[WIDTH-1-i];
  end

  slot_lzc #(
    .WIDTH      (WIDTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_count (
    .value (bit_set_reversed),
    .count (count)
  );

endmodule
