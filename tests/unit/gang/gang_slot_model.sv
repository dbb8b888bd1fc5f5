module gang_slot_model #(
  parameter logic [55:0] BOOTH_K = fma_slot_pkg::BOOTH_K
) (
  input  logic        clk,
  input  logic        slice_valid,
  input  logic [26:0] a_slice,
  input  logic [26:0] b_slice,
  output logic [55:0] pp_sum,
  output logic [55:0] pp_carry,
  input  logic [40:0] sec_a,
  input  logic [40:0] sec_b,
  input  logic        cy_in,
  output logic        cy_out,
  output logic [40:0] sec_sum,
  output logic [5:0]  sec_lz,
  output logic [5:0]  sec_lo
);

  localparam longint unsigned LIMIT = (64'd1 << 56) - 64'd1;

  logic        input_valid;
  logic        product_valid;
  logic        section_valid;
  logic [26:0] a_held;
  logic [26:0] b_held;
  logic [41:0] section_total;

  function automatic longint unsigned random64();
    return {$urandom, $urandom};
  endfunction

  // the carry-save pair sums exactly to the product plus BOOTH_K, split at random
  function automatic void split(input longint unsigned value, output logic [55:0] first, output logic [55:0] second);
    longint unsigned low;
    longint unsigned high;
    longint unsigned pick;
    low = value > LIMIT ? value - LIMIT : 64'd0;
    high = value < LIMIT ? value : LIMIT;
    case ($urandom_range(0, 7))
      0: pick = low;
      1: pick = high;
      default: pick = low + random64() % (high - low + 64'd1);
    endcase
    first = pick[55:0];
    second = 56'(value - pick);
  endfunction

  function automatic logic [5:0] leading(input logic [40:0] value, input logic digit);
    leading = 6'd41;
    for (int i = 0; i <= 40; i++) begin
      if (value[i] != digit) begin
        leading = 6'(40 - i);
      end
    end
  endfunction

  assign section_total = {1'b0, sec_a} + {1'b0, sec_b} + {41'd0, cy_in};
  assign cy_out = section_total[41];

  always_ff @(posedge clk) begin
    logic [55:0] first;
    logic [55:0] second;
    input_valid <= slice_valid;
    product_valid <= input_valid;
    section_valid <= product_valid;
    a_held <= a_slice;
    b_held <= b_slice;
    if (input_valid) begin
      split(longint'(a_held) * longint'(b_held) + longint'(BOOTH_K), first, second);
      pp_sum <= first;
      pp_carry <= second;
    end else begin
      pp_sum <= 56'(random64());
      pp_carry <= 56'(random64());
    end
    if (section_valid) begin
      sec_sum <= section_total[40:0];
      sec_lz <= leading(section_total[40:0], 1'b0);
      sec_lo <= leading(section_total[40:0], 1'b1);
    end else begin
      sec_sum <= 41'(random64());
      sec_lz <= 6'($urandom_range(0, 41));
      sec_lo <= 6'($urandom_range(0, 41));
    end
  end

endmodule
