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

  input  logic        lookup_valid,
  input  logic        lookup_thread,
  input  logic        lookup_fp64,
  input  logic [4:0]  lookup_pair,
  input  logic [4:0]  lookup_src_a,
  input  logic [4:0]  lookup_src_b,
  input  logic [4:0]  lookup_src_c,
  input  logic [2:0]  lookup_r1,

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
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] last_ptr;
  logic [ENTRIES-1:0]  valid_next;
  logic [2:0]          age_next [ENTRIES];
  logic [4:0]          dst_next [ENTRIES];
  logic [4:0]          pair_next [ENTRIES];
  logic [31:0]         entry_even [ENTRIES];
  logic [31:0]         entry_odd [ENTRIES];

  // entry bookkeeping
  assign write_ptr_next = push ? ((write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1) : write_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      last_ptr <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      if (push) last_ptr <= write_ptr;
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

    assign valid_next[j] = valid | write_even;
    assign age_next[j] = write_even ? 3'd0 : ((age == AGE_OLD) ? AGE_OLD : age + 1'b1);
    assign dst_next[j] = write_even ? push_dst : dst;
    assign pair_next[j] = write_even ? push_pair : pair;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        age <= AGE_OLD;
      end else begin
        valid <= valid_next[j];
        age <= age_next[j];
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

    assign entry_even[j] = even;
    assign entry_odd[j] = odd;
  end

  // The choice for an operand is made against the entries as they stand after the edge
  // that captures it, and registered with it as a one-hot select over the bank word and
  // both halves of every entry, so only an AND-OR stays in the multiplier's cycle. The
  // entry at the next write pointer is the oldest of DEPTH + 1 and is left out, so the
  // choice still holds its entry when the odd thread uses it one edge later.
  logic [ENTRIES-1:0]      newer [ENTRIES];
  logic [4:0]              source [3];
  logic [2:0][ENTRIES-1:0] candidate;
  logic [2:0][ENTRIES-1:0] pick;
  logic [2:0][ENTRIES-1:0] select_even;
  logic [2:0][ENTRIES-1:0] select_odd;
  logic [2:0]              select_bank;
  logic [31:0]             bank_word [3];
  logic [31:0]             operand [3];
  logic                    select_clk;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_order
    for (genvar i = 0; i < ENTRIES; i++) begin : g_other
      assign newer[j][i] = age_next[i] < age_next[j];
    end
  end

  assign source[0] = lookup_src_a;
  assign source[1] = lookup_src_b;
  assign source[2] = lookup_src_c;
  assign bank_word[0] = bank_a;
  assign bank_word[1] = bank_b;
  assign bank_word[2] = bank_c;

  for (genvar k = 0; k < 3; k++) begin : g_lookup
    for (genvar j = 0; j < ENTRIES; j++) begin : g_match
      logic present;
      logic fresh_r0;
      logic fresh_r1;
      assign present = valid_next[j] & (write_ptr_next != PTR_BITS'(j)) & (pair_next[j] == lookup_pair);
      assign fresh_r0 = age_next[j] <= AGE_R0;
      assign fresh_r1 = age_next[j] <= AGE_R1;
      assign candidate[k][j] = present & (dst_next[j] == source[k]) & (lookup_r1[k] ? fresh_r1 : fresh_r0);
      assign pick[k][j] = candidate[k][j] & ~|(candidate[k] & newer[j]);
    end
  end

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // the odd thread takes over the even thread's choice
  always_ff @(posedge select_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (lookup_fp64) begin
        select_even[k] <= '0;
        select_odd[k] <= '0;
        select_bank[k] <= 1'b1;
      end else if (lookup_thread) begin
        select_even[k] <= '0;
        select_odd[k] <= select_even[k];
      end else begin
        select_even[k] <= pick[k];
        select_odd[k] <= '0;
        select_bank[k] <= ~|pick[k];
      end
    end
  end

  // operand select
  for (genvar k = 0; k < 3; k++) begin : g_operand
    always_comb begin
      operand[k] = bank_word[k] & {32{select_bank[k]}};
      for (int j = 0; j < ENTRIES; j++) begin
        operand[k] = operand[k] | (entry_even[j] & {32{select_even[k][j]}}) | (entry_odd[j] & {32{select_odd[k][j]}});
      end
    end
  end

  assign operand_a = operand[0];
  assign operand_b = operand[1];
  assign operand_c = operand[2];

endmodule
