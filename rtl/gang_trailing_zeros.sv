module gang_trailing_zeros (
  input  logic [163:0] value,
  output logic [7:0]   count
);

  // Binary tree over 256 leaves. A one above the value caps the count at 164, and each node takes
  // its low half when that holds a one.
  logic [255:0] padded;

  assign padded = {91'd0, 1'b1, value};

  for (genvar level = 0; level <= 8; level++) begin : g_level
    /* verilator lint_off UNUSEDSIGNAL */
    logic [(256 >> level) - 1:0]       found;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [(256 >> level) - 1:0][7:0]  position;
    if (level == 0) begin : g_leaf
      assign found = padded;
      assign position = '0;
    end else begin : g_node
      for (genvar n = 0; n < (256 >> level); n++) begin : g_pair
        assign found[n] = g_level[level - 1].found[2 * n] | g_level[level - 1].found[2 * n + 1];
        assign position[n] = g_level[level - 1].found[2 * n] ? g_level[level - 1].position[2 * n]
                                                              : g_level[level - 1].position[2 * n + 1] | 8'(1 << (level - 1));
      end
    end
  end

  assign count = g_level[8].position[0];

endmodule
