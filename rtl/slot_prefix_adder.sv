module slot_prefix_adder #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic [WIDTH-1:0] group_generate,
  output logic [WIDTH-1:0] group_propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign half_sum = in0 ^ in1;
  assign generate_level[0] = in0 & in1;
  assign propagate_level[0] = half_sum;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][i-SPAN]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i-SPAN];
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  assign group_generate = generate_level[LEVELS];
  assign group_propagate = propagate_level[LEVELS];

  // both carry-in values from one tree
  assign carry_zero = {group_generate[WIDTH-2:0], 1'b0};
  assign carry_one = {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
