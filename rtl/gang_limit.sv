module gang_limit (
  input  logic        anchored_by_addend,
  input  logic [11:0] product_limit,
  input  logic [10:0] addend_exponent,
  output logic [11:0] limit,
  output logic [4:0]  limit_section,
  output logic [5:0]  limit_fine
);

  assign limit = anchored_by_addend ? {1'b0, addend_exponent} - 12'd1 : product_limit;

  // split into whole sections and a rest; from 164 on the limit never binds
  always_comb begin
    if (limit >= 12'd164) begin
      limit_section = 5'b10000;
      limit_fine = 6'd0;
    end else if (limit >= 12'd123) begin
      limit_section = 5'b01000;
      limit_fine = 6'(limit - 12'd123);
    end else if (limit >= 12'd82) begin
      limit_section = 5'b00100;
      limit_fine = 6'(limit - 12'd82);
    end else if (limit >= 12'd41) begin
      limit_section = 5'b00010;
      limit_fine = 6'(limit - 12'd41);
    end else begin
      limit_section = 5'b00001;
      limit_fine = limit[5:0];
    end
  end

endmodule
