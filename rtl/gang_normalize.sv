module gang_normalize (
  input  logic [3:0][40:0] section_sum,
  input  logic [3:0][5:0]  section_zeros,
  input  logic [3:0][5:0]  section_ones,
  input  logic             negative,
  input  logic [4:0]       limit_section,
  input  logic [5:0]       limit_fine,
  output logic [93:0]      coarse,
  output logic [5:0]       fine,
  output logic [7:0]       shift,
  output logic [7:0]       trailing_zeros,
  output logic             zero
);

  logic [163:0]          total;
  logic [1:0][3:0][5:0]  count;
  logic [1:0][3:0]       full;
  logic [1:0][3:0]       polarity_step;
  logic [1:0][5:0]       polarity_fine;
  logic [1:0][7:0]       polarity_shift;
  logic [3:0]            step;

  assign total = {section_sum[3], section_sum[2], section_sum[1], section_sum[0]};

  // Leading digits are zeros of a positive sum and ones of a negative one. Both cases are decided
  // side by side, so that the sign, with its wide fan-out, only picks between finished results.
  always_comb begin
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int k = 0; k < 4; k++) begin
        count[polarity][k] = polarity == 1 ? section_ones[k] : section_zeros[k];
        full[polarity][k] = count[polarity][k] == 6'd41;
      end
    end
  end

  // Step k shifts by k whole sections. It is taken when the k sections above are full and either
  // the next one holds the leading digit or the subnormal limit falls in it.
  always_comb begin
    for (int polarity = 0; polarity < 2; polarity++) begin
      polarity_fine[polarity] = '0;
      polarity_shift[polarity] = '0;
      for (int k = 0; k < 4; k++) begin
        logic above_full;
        logic limit_allows;
        logic [5:0] fine_bound;
        logic [5:0] step_fine;
        above_full = 1'b1;
        for (int i = 0; i < k; i++) begin
          above_full = above_full & full[polarity][3 - i];
        end
        limit_allows = 1'b0;
        for (int i = k; i < 5; i++) begin
          limit_allows = limit_allows | limit_section[i];
        end
        polarity_step[polarity][k] = above_full & limit_allows & (~full[polarity][3 - k] | limit_section[k]);
        fine_bound = limit_section[k] ? limit_fine : 6'd41;
        step_fine = count[polarity][3 - k] < fine_bound ? count[polarity][3 - k] : fine_bound;
        if (polarity_step[polarity][k]) begin
          polarity_fine[polarity] = polarity_fine[polarity] | step_fine;
          polarity_shift[polarity] = polarity_shift[polarity] | (8'(41 * k) + {2'b00, step_fine});
        end
      end
    end
  end

  assign step = negative ? polarity_step[1] : polarity_step[0];
  assign fine = negative ? polarity_fine[1] : polarity_fine[0];
  assign shift = negative ? polarity_shift[1] : polarity_shift[0];

  // coarse shift, top 94 bits only
  always_comb begin
    coarse = '0;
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

  assign zero = &full[0] & ~negative;

  // trailing zeros of the sum, for the bits below the window
  gang_trailing_zeros u_trailing (
    .value (total),
    .count (trailing_zeros)
  );

endmodule
