module slot_bypass #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [4:0]  push_dst,
  input  logic [4:0]  push_pair,
  input  logic [31:0] push_value,
  input  logic        fill,
  input  logic [31:0] fill_value,

  input  logic        use_valid,
  input  logic        use_thread,
  input  logic [4:0]  use_pair,
  input  logic [4:0]  src_a,
  input  logic [4:0]  src_b,
  input  logic [4:0]  src_c,
  input  logic [2:0]  read_r1,
  input  logic [31:0] bank_a,
  input  logic [31:0] bank_b,
  input  logic [31:0] bank_c,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic [31:0] operand_c
);

  localparam int ENTRIES = DEPTH + 1;
  localparam int PTR_BITS = $clog2(ENTRIES);
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(ENTRIES - 1);

  // An entry pushed on the even round edge c+9 is written to its bank at c+11. Seen from
  // the even use cycle of a consumer, whose read edge is four or three edges back, the
  // bank does not hold it yet while its age is at most 5 (R0 read) or 4 (R1 read).
  localparam logic [2:0] AGE_R0 = 3'd5;
  localparam logic [2:0] AGE_R1 = 3'd4;
  localparam logic [2:0] AGE_OLD = 3'd6;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] last_ptr;
  logic [ENTRIES-1:0]  entry_valid;
  logic [2:0]          entry_age [ENTRIES];
  logic [4:0]          entry_dst [ENTRIES];
  logic [4:0]          entry_pair [ENTRIES];
  logic [31:0]         entry_even [ENTRIES];
  logic [31:0]         entry_odd [ENTRIES];

  // entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      last_ptr <= '0;
    end else if (push) begin
      write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
      last_ptr <= write_ptr;
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic        valid;
    logic [2:0]  age;
    logic        write_even;
    logic        write_odd;
    logic        even_clk;
    logic        odd_clk;
    logic [4:0]  dst;
    logic [4:0]  pair;
    logic [31:0] even;
    logic [31:0] odd;

    assign write_even = push & (write_ptr == PTR_BITS'(j));
    assign write_odd = fill & (last_ptr == PTR_BITS'(j));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        age <= AGE_OLD;
      end else if (write_even) begin
        valid <= 1'b1;
        age <= '0;
      end else if (age != AGE_OLD) begin
        age <= age + 1'b1;
      end
    end

    clock_gate u_gate_even (
      .clk         (clk),
      .enable      (write_even),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      dst <= push_dst;
      pair <= push_pair;
      even <= push_value;
    end

    clock_gate u_gate_odd (
      .clk         (clk),
      .enable      (write_odd),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd <= fill_value;
    end

    assign entry_valid[j] = valid;
    assign entry_age[j] = age;
    assign entry_dst[j] = dst;
    assign entry_pair[j] = pair;
    assign entry_even[j] = even;
    assign entry_odd[j] = odd;
  end

  // age order, for picking the newest match
  logic [ENTRIES-1:0] newer [ENTRIES];
  for (genvar j = 0; j < ENTRIES; j++) begin : g_order
    for (genvar i = 0; i < ENTRIES; i++) begin : g_other
      assign newer[j][i] = entry_age[i] < entry_age[j];
    end
  end

  // The entry at write_ptr is the oldest of DEPTH + 1 and is left out, so a choice made
  // for the even thread still holds its entry when the odd thread uses it a cycle later.
  logic [4:0]         source [3];
  logic [ENTRIES-1:0] candidate [3];
  logic [2:0][ENTRIES-1:0] pick;
  logic [2:0][ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] choice [3];
  logic [31:0]        bank_word [3];
  logic [31:0]        forward_word [3];
  logic [31:0]        operand [3];
  logic               kept_clk;
  logic               decide;

  assign source[0] = src_a;
  assign source[1] = src_b;
  assign source[2] = src_c;
  assign bank_word[0] = bank_a;
  assign bank_word[1] = bank_b;
  assign bank_word[2] = bank_c;
  assign decide = use_valid & ~use_thread;

  for (genvar k = 0; k < 3; k++) begin : g_operand
    for (genvar j = 0; j < ENTRIES; j++) begin : g_match
      logic tag_match;
      logic fresh;
      assign tag_match = (entry_dst[j] == source[k]) & (entry_pair[j] == use_pair);
      assign fresh = entry_age[j] <= (read_r1[k] ? AGE_R1 : AGE_R0);
      assign candidate[k][j] = entry_valid[j] & (write_ptr != PTR_BITS'(j)) & tag_match & fresh;
      assign pick[k][j] = candidate[k][j] & ~|(candidate[k] & newer[j]);
    end

    assign choice[k] = {ENTRIES{use_valid}} & (use_thread ? kept[k] : pick[k]);

    always_comb begin
      forward_word[k] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        forward_word[k] = forward_word[k] | ({32{choice[k][j]}} & (use_thread ? entry_odd[j] : entry_even[j]));
      end
    end

    assign operand[k] = (|choice[k]) ? forward_word[k] : bank_word[k];
  end

  // choice kept for the odd thread
  clock_gate u_gate_kept (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= pick;
  end

  assign operand_a = operand[0];
  assign operand_b = operand[1];
  assign operand_c = operand[2];

endmodule
