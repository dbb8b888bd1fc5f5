module gang_tb;

  parameter logic [55:0] TB_BOOTH_K = fma_slot_pkg::BOOTH_K;
  localparam int MAX_VECTORS = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.46875 clk = ~clk;

  logic              f64_valid;
  logic              f64_thread;
  logic [1:0]        f64_variant;
  logic [4:0]        f64_pair;
  logic [4:0]        f64_dst;
  logic [63:0]       f64_a;
  logic [63:0]       f64_b;
  logic [63:0]       f64_c;
  logic [3:0][55:0]  pp_sum;
  logic [3:0][55:0]  pp_carry;
  logic [3:0][40:0]  sec_a;
  logic [3:0][40:0]  sec_b;
  logic              sec_cin;
  logic [3:0][40:0]  sec_sum;
  logic [3:0][5:0]   sec_lz;
  logic [3:0][5:0]   sec_lo;
  logic [4:0]        carry_chain;
  logic              res_valid;
  logic              res_thread;
  logic [4:0]        res_pair;
  logic [4:0]        res_dst;
  logic [63:0]       res_value;
  logic [3:0]        res_flags;
  logic              stat_clear;
  logic              scan_en;
  logic [31:0]       stat_ops;
  logic [3:0]        stat_flags;

  gang_network #(.BOOTH_K(TB_BOOTH_K)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .f64_valid   (f64_valid),
    .f64_thread  (f64_thread),
    .f64_variant (f64_variant),
    .f64_pair    (f64_pair),
    .f64_dst     (f64_dst),
    .f64_a       (f64_a),
    .f64_b       (f64_b),
    .f64_c       (f64_c),
    .pp_sum      (pp_sum),
    .pp_carry    (pp_carry),
    .sec_a       (sec_a),
    .sec_b       (sec_b),
    .sec_cin     (sec_cin),
    .sec_sum     (sec_sum),
    .sec_lz      (sec_lz),
    .sec_lo      (sec_lo),
    .sec_cout    (carry_chain[4]),
    .res_valid   (res_valid),
    .res_thread  (res_thread),
    .res_pair    (res_pair),
    .res_dst     (res_dst),
    .res_value   (res_value),
    .res_flags   (res_flags),
    .stat_clear  (stat_clear),
    .stat_ops    (stat_ops),
    .stat_flags  (stat_flags)
  );

  // four slots in slice mode
  logic [52:0] significand_a;
  logic [52:0] significand_b;
  logic [3:0][26:0] slice_a;
  logic [3:0][26:0] slice_b;

  assign significand_a = {f64_a[62:52] != 11'd0, f64_a[51:0]};
  assign significand_b = {f64_b[62:52] != 11'd0, f64_b[51:0]};
  assign slice_a[0] = significand_a[26:0];
  assign slice_b[0] = significand_b[26:0];
  assign slice_a[1] = significand_a[26:0];
  assign slice_b[1] = {1'b0, significand_b[52:27]};
  assign slice_a[2] = {1'b0, significand_a[52:27]};
  assign slice_b[2] = significand_b[26:0];
  assign slice_a[3] = {1'b0, significand_a[52:27]};
  assign slice_b[3] = {1'b0, significand_b[52:27]};
  assign carry_chain[0] = sec_cin;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    gang_slot_model #(.BOOTH_K(TB_BOOTH_K)) u_slot (
      .clk         (clk),
      .slice_valid (f64_valid),
      .a_slice     (slice_a[k]),
      .b_slice     (slice_b[k]),
      .pp_sum      (pp_sum[k]),
      .pp_carry    (pp_carry[k]),
      .sec_a       (sec_a[k]),
      .sec_b       (sec_b[k]),
      .cy_in       (carry_chain[k]),
      .cy_out      (carry_chain[k + 1]),
      .sec_sum     (sec_sum[k]),
      .sec_lz      (sec_lz[k]),
      .sec_lo      (sec_lo[k])
    );
  end

  // vectors: variant, a, b, c, result, flags
  logic [263:0] vectors [MAX_VECTORS];
  int           vector_count;
  int           issued;
  int           checked;
  int           errors;
  int           cleared_at;
  logic [3:0]   expected_sticky;
  logic [10:0]  tag_queue [$];
  logic [67:0]  result_queue [$];
  int           ops_since_clear;

  initial begin
    string path;
    int gap_max;
    int clear_at;
    int reset_at;
    int scan;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/gang/vectors.hex";
    end
    if (!$value$plusargs("count=%d", vector_count)) begin
      vector_count = 20000;
    end
    if (!$value$plusargs("gap=%d", gap_max)) begin
      gap_max = 3;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("scan=%d", scan)) begin
      scan = 0;
    end
    scan_en = scan != 0;
    clear_at = vector_count / 2;
    $readmemh(path, vectors, 0, vector_count - 1);
    issued = 0;
    errors = 0;
    f64_valid = 1'b0;
    stat_clear = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    while (issued < vector_count) begin
      // a reset between bundles drops every result still in the pipeline
      if (reset_at >= 0 && issued >= reset_at) begin
        reset_at = -1;
        f64_valid = 1'b0;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        tag_queue.delete();
        result_queue.delete();
        ops_since_clear = 0;
        expected_sticky = 4'd0;
        if (stat_ops != 32'd0 || stat_flags != 4'd0 || res_valid) begin
          $display("BENCH FAIL: state left after reset");
          errors++;
        end
        rst = 1'b0;
      end
      for (int thread = 0; thread < 2 && issued < vector_count; thread++) begin
        logic [263:0] vector;
        logic [10:0] tag;
        vector = vectors[issued];
        tag = {thread[0], 5'($urandom), 5'($urandom)};
        f64_valid = 1'b1;
        f64_thread = tag[10];
        f64_pair = tag[9:5];
        f64_dst = tag[4:0];
        f64_variant = vector[261:260];
        f64_a = vector[259:196];
        f64_b = vector[195:132];
        f64_c = vector[131:68];
        stat_clear = issued == clear_at;
        tag_queue.push_back(tag);
        result_queue.push_back(vector[67:0]);
        issued++;
        @(negedge clk);
        stat_clear = 1'b0;
      end
      // idle cycles carry junk, which the stages must ignore
      for (int idle = $urandom_range(0, gap_max); idle > 0; idle--) begin
        f64_valid = 1'b0;
        f64_thread = 1'($urandom);
        f64_variant = 2'($urandom);
        f64_a = {$urandom, $urandom};
        f64_b = {$urandom, $urandom};
        f64_c = {$urandom, $urandom};
        @(negedge clk);
      end
    end
    f64_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (result_queue.size() != 0) begin
      $display("BENCH FAIL: %0d results missing", result_queue.size());
      errors++;
    end
    if (stat_ops != 32'(ops_since_clear)) begin
      $display("BENCH FAIL: stat_ops %0d, expected %0d", stat_ops, ops_since_clear);
      errors++;
    end
    if (stat_flags != expected_sticky) begin
      $display("BENCH FAIL: stat_flags %b, expected %b", stat_flags, expected_sticky);
      errors++;
    end
    $display("checked %0d results, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // the clear is taken at the edge that samples it, before that edge's result is counted
  logic clear_sampled;
  always @(posedge clk) begin
    clear_sampled <= stat_clear;
  end

  // results in issue order
  initial begin
    checked = 0;
    ops_since_clear = 0;
    expected_sticky = 4'd0;
    forever begin
      @(negedge clk);
      if (clear_sampled) begin
        ops_since_clear = 0;
        expected_sticky = 4'd0;
      end
      if (res_valid) begin
        logic [10:0] tag;
        logic [67:0] expected;
        if (result_queue.size() == 0) begin
          $display("BENCH FAIL: unexpected result");
          errors++;
        end else begin
          tag = tag_queue.pop_front();
          expected = result_queue.pop_front();
          if ({res_thread, res_pair, res_dst} != tag || {res_value, res_flags} != expected) begin
            if (errors < 20) begin
              $display("mismatch %0d: got %h %b tag %h, expected %h %b tag %h", checked, res_value, res_flags,
                       {res_thread, res_pair, res_dst}, expected[67:4], expected[3:0], tag);
            end
            errors++;
          end
          checked++;
          ops_since_clear++;
          expected_sticky = expected_sticky | res_flags;
        end
      end
    end
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
