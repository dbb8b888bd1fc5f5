module slot_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        result_valid,
  input  logic [3:0]  result_flags,
  input  logic        clear,
  output logic [31:0] ops,
  output logic [3:0]  flags
);

  logic [31:0] ops_counted;
  logic [3:0]  flags_seen;

  assign ops_counted = ops + {31'd0, result_valid};
  assign flags_seen = result_flags & {4{result_valid}};

  // a result in the clearing cycle counts after the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      ops <= '0;
      flags <= '0;
    end else if (clear) begin
      ops <= {31'd0, result_valid};
      flags <= flags_seen;
    end else begin
      ops <= ops_counted;
      flags <= flags | flags_seen;
    end
  end

endmodule
