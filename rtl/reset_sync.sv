module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic [1:0] stage;

  // no asynchronous clear: assertion is synchronized as well as release, so
  // the reset seen by the other clock domain never changes between edges
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~reset_n_pin};
  end

  assign reset = stage[1];

endmodule
