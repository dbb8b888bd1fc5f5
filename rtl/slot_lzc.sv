module slot_lzc #(
  parameter int WIDTH = 75,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int SPAN = 1 << COUNT_BITS;

  // a one below the value makes an all-zero value count WIDTH
  logic [SPAN-1:0] padded;
  assign padded = {value, 1'b1, {(SPAN-WIDTH-1){1'b0}}};

  // node n of level l covers nodes 2n (upper) and 2n+1 (lower) of level l-1
  for (genvar level = 1; level <= COUNT_BITS; level++) begin : g_level
    localparam int NODES = SPAN >> level;
    logic [NODES-1:0] upper_found;
    logic [level-1:0] zeros [NODES];
    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (level == 1) begin : g_leaf
        assign upper_found[n] = padded[SPAN-1-2*n];
        assign zeros[n] = ~upper_found[n];
      end else begin : g_merge
        assign upper_found[n] = g_level[level-1].g_up.found[2*n];
        assign zeros[n] = {~upper_found[n], upper_found[n] ? g_level[level-1].zeros[2*n] : g_level[level-1].zeros[2*n+1]};
      end
    end
    if (level < COUNT_BITS) begin : g_up
      logic [NODES-1:0] found;
      for (genvar n = 0; n < NODES; n++) begin : g_node
        if (level == 1) begin : g_leaf
          assign found[n] = upper_found[n] | padded[SPAN-2-2*n];
        end else begin : g_merge
          assign found[n] = upper_found[n] | g_level[level-1].g_up.found[2*n+1];
        end
      end
    end
  end

  assign count = g_level[COUNT_BITS].zeros[0];

endmodule
