module slot_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        result_valid,
  input  logic [3:0]  result_flags,
  input  logic        clear,
  output logic [31:0] ops,
  output logic [3:0]  flags
);

  // a result in the clearing cycle counts after the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      ops <= '0;
      flags <= '0;
    end else begin
      ops <= (clear ? 32'd0 : ops) + {31'd0, result_valid};
      flags <= (clear ? 4'd0 : flags) | (result_flags & {4{result_valid}});
    end
  end

endmodule
