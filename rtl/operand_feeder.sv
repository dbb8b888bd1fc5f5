module operand_feeder
  import koper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [7:0][63:0]      bank_data,

  input  logic                  issue_valid,
  input  logic                  issue_fp64,
  input  logic [4:0]            issue_pair,
  input  logic [3:0]            issue_enable,
  input  logic [3:0][1:0]       issue_variant,
  input  logic [3:0][4:0]       issue_dst,
  input  logic [3:0][4:0]       issue_src_a,
  input  logic [3:0][4:0]       issue_src_b,
  input  logic [3:0][4:0]       issue_src_c,
  input  logic [3:0][2:0]       issue_r1,

  input  logic                  debug_read_issued,
  input  logic [2:0]            debug_read_bank,
  input  logic                  debug_read_half,
  output logic                  debug_read_done,
  output logic [31:0]           debug_read_data,

  output logic [3:0]            op_valid,
  output logic                  op_thread,
  output logic                  op_fp64,
  output logic [3:0][1:0]       op_variant,
  output logic [4:0]            op_pair,
  output logic [3:0][4:0]       op_dst,
  output logic [3:0][4:0]       op_src_a,
  output logic [3:0][4:0]       op_src_b,
  output logic [3:0][4:0]       op_src_c,
  output logic [3:0][2:0]       op_r1,
  output logic [3:0][31:0]      op_a,
  output logic [3:0][31:0]      op_b,
  output logic [3:0][31:0]      op_c,

  output logic                  f64_valid,
  output logic                  f64_thread,
  output logic [1:0]            f64_variant,
  output logic [4:0]            f64_pair,
  output logic [4:0]            f64_dst,
  output logic [63:0]           f64_a,
  output logic [63:0]           f64_b,
  output logic [63:0]           f64_c
);

  // stage valids
  // issue registers hold a bundle for two cycles and stage 1 holds it until
  // edge 3, so tags are taken from them without further stages
  logic stage0_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // stage 1 tags, edge 1
  logic                  tag_clock;
  logic                  tag_fp64;
  logic [4:0]            tag_pair;
  logic [3:0]            tag_enable;
  logic [3:0][1:0]       tag_variant;
  logic [3:0][4:0]       tag_dst;
  logic [3:0][4:0]       tag_src_a;
  logic [3:0][4:0]       tag_src_b;
  logic [3:0][4:0]       tag_src_c;
  logic [3:0][2:0]       tag_r1;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_fp64 <= issue_fp64;
    tag_pair <= issue_pair;
    tag_enable <= issue_enable;
    tag_variant <= issue_variant;
    tag_dst <= issue_dst;
    tag_src_a <= issue_src_a;
    tag_src_b <= issue_src_b;
    tag_src_c <= issue_src_c;
    tag_r1 <= issue_r1;
  end

  // bank selects, registered at the read edges
  // the issue registers hold a bundle at its R0 edge and still at its R1 edge, so both selects come from them;
  // a bundle's R1 edge never meets the next bundle's R0 edge, because bundles are at least two cycles apart
  logic                 read_edge;
  logic                 read_r1_edge;
  logic [3:0][2:0]      read_load;
  logic [3:0][2:0][2:0] read_bank;

  assign read_edge = issue_valid | stage0_valid;
  assign read_r1_edge = stage0_valid;

  // an fp64 source pair has its low word on slot 0 and its high word on slot 1
  logic [3:0][2:0][2:0] source_bank;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      source_bank[k][0] = issue_src_a[k][2:0];
      source_bank[k][1] = issue_src_b[k][2:0];
      source_bank[k][2] = issue_src_c[k][2:0];
    end
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        if (issue_fp64) begin
          read_load[k][x] = issue_enable[0] & (k < 2);
          read_bank[k][x] = {source_bank[0][x][2:1], k[0]};
        end else begin
          read_load[k][x] = issue_enable[k];
          read_bank[k][x] = source_bank[k][x];
        end
        read_load[k][x] = read_load[k][x] & read_edge & (issue_r1[k][x] == read_r1_edge);
      end
    end
  end

  logic                 select_clock;
  logic [3:0][2:0]      word_load;
  logic [3:0][2:0][2:0] word_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_load <= '0;
    end else begin
      word_load <= read_load;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_edge),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    word_bank <= read_bank;
  end

  // operand words, both threads, straight from the banks
  logic [3:0][2:0][63:0] operand_word;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar x = 0; x < 3; x++) begin : g_operand
      logic        word_clock;
      logic [63:0] stored;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load[k][x]),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored <= bank_data[word_bank[k][x]];
      end

      assign operand_word[k][x] = stored;
    end
  end

  // odd thread words, edge 3
  // the next bundle loads its R0 words at edge 3, so the odd halves are held here until edge 4
  logic                  odd_clock;
  logic [3:0][2:0][31:0] odd_word;

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        odd_word[k][x] <= operand_word[k][x][63:32];
      end
    end
  end

  // thread serializer: even words at edge 3, odd words at edge 4
  logic [3:0][2:0][31:0] thread_word;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        thread_word[k][x] = stage2_valid ? operand_word[k][x][31:0] : odd_word[k][x];
      end
    end
  end

  // fp64 unpack: significand {exponent != 0, fraction} cut at bit 27
  logic [1:0][26:0] low_slice;
  logic [1:0][26:0] high_slice;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      low_slice[x] = thread_word[0][x][26:0];
      high_slice[x] = {1'b0, |thread_word[1][x][30:20], thread_word[1][x][19:0], thread_word[0][x][31:27]};
    end
  end

  // stage 1 tags belong to the next bundle by edge 4, so the odd thread
  // takes its format from the operand registers
  logic             fp64_now;
  logic [3:0][31:0] next_a;
  logic [3:0][31:0] next_b;
  logic [3:0][31:0] next_c;

  assign fp64_now = stage2_valid ? tag_fp64 : op_fp64;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (fp64_now) begin
        next_a[k] = {5'b0, k[1] ? high_slice[0] : low_slice[0]};
        next_b[k] = {5'b0, k[0] ? high_slice[1] : low_slice[1]};
      end else begin
        next_a[k] = thread_word[k][0];
        next_b[k] = thread_word[k][1];
      end
      next_c[k] = thread_word[k][2];
    end
  end

  // operand registers, edges 3 and 4
  logic       operand_clock;
  logic       launch;
  logic [3:0] slot_active;

  assign launch = stage2_valid | stage3_valid;
  assign slot_active = tag_fp64 ? {4{tag_enable[0]}} : tag_enable;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
      op_thread <= 1'b0;
      f64_valid <= 1'b0;
      f64_thread <= 1'b0;
    end else begin
      op_valid <= stage2_valid ? slot_active : (stage3_valid ? op_valid : 4'b0000);
      op_thread <= stage3_valid;
      f64_valid <= stage2_valid ? (tag_fp64 & tag_enable[0]) : (stage3_valid & f64_valid);
      f64_thread <= stage3_valid;
    end
  end

  always_ff @(posedge operand_clock) begin
    op_a <= next_a;
    op_b <= next_b;
    op_c <= next_c;
  end

  // tags, edge 3, with slot 0's fields on every slot of an fp64 bundle
  logic tag_out_clock;

  clock_gate u_tag_out_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_out_clock)
  );

  always_ff @(posedge tag_out_clock) begin
    op_fp64 <= tag_fp64;
    op_pair <= tag_pair;
    for (int k = 0; k < SLOTS; k++) begin
      op_variant[k] <= tag_fp64 ? tag_variant[0] : tag_variant[k];
      op_dst[k] <= tag_fp64 ? tag_dst[0] : tag_dst[k];
      op_src_a[k] <= tag_fp64 ? tag_src_a[0] : tag_src_a[k];
      op_src_b[k] <= tag_fp64 ? tag_src_b[0] : tag_src_b[k];
      op_src_c[k] <= tag_fp64 ? tag_src_c[0] : tag_src_c[k];
      op_r1[k] <= tag_fp64 ? tag_r1[0] : tag_r1[k];
    end
    f64_variant <= tag_variant[0];
    f64_pair <= tag_pair;
    f64_dst <= {tag_dst[0][4:1], 1'b0};
  end

  // full fp64 operands to the gang network
  logic f64_clock;

  clock_gate u_f64_gate (
    .clk         (clk),
    .enable      ((stage2_valid & tag_fp64) | (stage3_valid & op_fp64)),
    .test_enable (scan_en),
    .gated_clk   (f64_clock)
  );

  always_ff @(posedge f64_clock) begin
    f64_a <= {thread_word[1][0], thread_word[0][0]};
    f64_b <= {thread_word[1][1], thread_word[0][1]};
    f64_c <= {thread_word[1][2], thread_word[0][2]};
  end

  // debug read: macro reads one edge after issue, the word is taken one edge later
  logic       debug_stage_valid;
  logic [2:0] debug_stage_bank;
  logic       debug_stage_half;
  logic       debug_clock;
  logic [63:0] debug_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_stage_valid <= 1'b0;
      debug_read_done <= 1'b0;
    end else begin
      debug_stage_valid <= debug_read_issued;
      debug_read_done <= debug_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_read_issued) begin
      debug_stage_bank <= debug_read_bank;
      debug_stage_half <= debug_read_half;
    end
  end

  clock_gate u_debug_gate (
    .clk         (clk),
    .enable      (debug_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (debug_clock)
  );

  assign debug_word = bank_data[debug_stage_bank];

  always_ff @(posedge debug_clock) begin
    debug_read_data <= debug_stage_half ? debug_word[63:32] : debug_word[31:0];
  end

endmodule
