module gang_normalize (
  input  logic [3:0][40:0] section_sum,
  input  logic [3:0][5:0]  section_zeros,
  input  logic [3:0][5:0]  section_ones,
  input  logic             negative,
  input  logic [4:0]       limit_section,
  input  logic [5:0]       limit_fine,
  output logic [53:0]      window,
  output logic [7:0]       shift,
  output logic [7:0]       trailing_zeros,
  output logic             zero
);

  logic [163:0]     total;
  logic [3:0][5:0]  count;
  logic [3:0]       full;
  logic [3:0]       step;
  logic [3:0][5:0]  step_fine;
  logic [3:0][7:0]  step_shift;
  logic [93:0]      coarse;
  logic [5:0]       fine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [93:0]      fine_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][5:0]  section_trailing;

  assign total = {section_sum[3], section_sum[2], section_sum[1], section_sum[0]};

  // leading digits: zeros of a positive sum, ones of a negative one
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count[k] = negative ? section_ones[k] : section_zeros[k];
      full[k] = count[k] == 6'd41;
    end
  end

  // Step k shifts by k whole sections. It is taken when the k sections above are full and either
  // the next one holds the leading digit or the subnormal limit falls in it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic above_full;
      logic limit_allows;
      logic [5:0] fine_bound;
      above_full = 1'b1;
      for (int i = 0; i < k; i++) begin
        above_full = above_full & full[3 - i];
      end
      limit_allows = 1'b0;
      for (int i = k; i < 5; i++) begin
        limit_allows = limit_allows | limit_section[i];
      end
      step[k] = above_full & limit_allows & (~full[3 - k] | limit_section[k]);
      fine_bound = limit_section[k] ? limit_fine : 6'd41;
      step_fine[k] = count[3 - k] < fine_bound ? count[3 - k] : fine_bound;
      step_shift[k] = 8'(41 * k) + {2'b00, step_fine[k]};
    end
  end

  // coarse shift, top 94 bits only
  always_comb begin
    coarse = '0;
    fine = '0;
    shift = '0;
    for (int k = 0; k < 4; k++) begin
      if (step[k]) begin
        fine = fine | step_fine[k];
        shift = shift | step_shift[k];
      end
    end
    if (step[0]) begin
      coarse = coarse | total[163:70];
    end
    if (step[1]) begin
      coarse = coarse | total[122:29];
    end
    if (step[2]) begin
      coarse = coarse | {total[81:0], 12'd0};
    end
    if (step[3]) begin
      coarse = coarse | {total[40:0], 53'd0};
    end
  end

  // fine shift, bits below the window dropped
  assign fine_shifted = coarse << fine;
  assign window = fine_shifted[93:40];

  assign zero = &full & ~negative;

  // trailing zeros of the sum, for the bits below the window
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      section_trailing[k] = 6'd41;
      for (int i = 40; i >= 0; i--) begin
        if (section_sum[k][i]) begin
          section_trailing[k] = 6'(i);
        end
      end
    end
  end

  always_comb begin
    trailing_zeros = 8'd164;
    for (int k = 3; k >= 0; k--) begin
      if (section_trailing[k] != 6'd41) begin
        trailing_zeros = 8'(41 * k) + {2'b00, section_trailing[k]};
      end
    end
  end

endmodule
