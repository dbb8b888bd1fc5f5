module slot_lza #(
  parameter int WIDTH = 76,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH-1:0]      in0,
  input  logic [WIDTH-1:0]      in1,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] both;
  logic [WIDTH-1:0] neither;
  logic             top_both;
  logic             top_neither;
  logic [WIDTH-2:0] indicator;

  assign both = in0 & in1;
  assign neither = ~(in0 | in1);

  // The true sum is below 2^(WIDTH-2) in magnitude. A top digit pair of (0,2) or (2,0)
  // therefore means the carry-save pair wrapped, and the top digit is reread as the sign
  // of the wrapped sum so that the indicator sees a sign-extended pair.
  assign top_both = (both[WIDTH-1] & ~neither[WIDTH-2]) | (neither[WIDTH-1] & both[WIDTH-2]);
  assign top_neither = (neither[WIDTH-1] & ~both[WIDTH-2]) | (both[WIDTH-1] & neither[WIDTH-2]);

  // leading digit indicator
  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_indicator
    logic up_transfer;
    logic down_both;
    logic down_neither;
    if (i == WIDTH - 2) begin : g_top
      assign up_transfer = ~top_both & ~top_neither;
    end else begin : g_inner
      assign up_transfer = in0[i+1] ^ in1[i+1];
    end
    if (i == 0) begin : g_bottom
      assign down_both = 1'b0;
      assign down_neither = 1'b1;
    end else begin : g_above
      assign down_both = both[i-1];
      assign down_neither = neither[i-1];
    end
    assign indicator[i] = up_transfer ? ((both[i] & ~down_neither) | (neither[i] & ~down_both)) : ((neither[i] & ~down_neither) | (both[i] & ~down_both));
  end

  slot_lzc #(
    .WIDTH      (WIDTH - 1),
    .COUNT_BITS (COUNT_BITS)
  ) u_count (
    .value (indicator),
    .count (count)
  );

endmodule
