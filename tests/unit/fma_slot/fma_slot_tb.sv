`timescale 1ns / 1ps

module fma_slot_tb;

  parameter int BYPASS_DEPTH = koper_pkg::BYPASS_DEPTH;

  localparam logic [55:0] BOOTH_K = fma_slot_pkg::BOOTH_K;
  localparam int MAX_VECTORS = 65536;
  localparam int ONE_REG = 31;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        op_valid;
  logic        op_thread;
  logic        op_fp64;
  logic [1:0]  op_variant;
  logic [4:0]  op_pair;
  logic [4:0]  op_dst;
  logic [4:0]  op_src_a;
  logic [4:0]  op_src_b;
  logic [4:0]  op_src_c;
  logic [2:0]  op_r1;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic        res_valid;
  logic        res_thread;
  logic [4:0]  res_pair;
  logic [4:0]  res_dst;
  logic [31:0] res_value;
  logic [3:0]  res_flags;
  logic [55:0] gang_pp_sum;
  logic [55:0] gang_pp_carry;
  logic [40:0] gang_sec_a;
  logic [40:0] gang_sec_b;
  logic [40:0] gang_sec_sum;
  logic [5:0]  gang_sec_lz;
  logic [5:0]  gang_sec_lo;
  logic        cy_in;
  logic        cy_out;
  logic        stat_clear;
  logic [31:0] stat_ops;
  logic [3:0]  stat_flags;

  fma_slot #(.BYPASS_DEPTH(BYPASS_DEPTH)) dut (.*);

  always #0.5 clk = ~clk;

  int unsigned edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("MISMATCH at edge %0d: %s", edge_count, what);
  endtask

  // scheduled stimulus and expectations, keyed by the edge that captures or shows them
  typedef struct packed {
    logic        fp64;
    logic        thread;
    logic [1:0]  variant;
    logic [4:0]  pair;
    logic [4:0]  dst;
    logic [4:0]  src_a;
    logic [4:0]  src_b;
    logic [4:0]  src_c;
    logic [2:0]  r1;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } op_t;

  typedef struct packed {
    logic        thread;
    logic [4:0]  pair;
    logic [4:0]  dst;
    logic [31:0] value;
    logic [3:0]  flags;
    logic        check_flags;
  } result_t;

  typedef struct packed {
    logic [40:0] a;
    logic [40:0] b;
    logic        carry_in;
  } section_t;

  op_t      drive_at [int unsigned];
  result_t  result_at [int unsigned];
  logic [56:0] product_at [int unsigned];
  section_t section_drive_at [int unsigned];
  section_t section_check_at [int unsigned];

  int unsigned base;

  function automatic void schedule_fp32(input int unsigned capture, input op_t op, input logic [31:0] value,
                                        input logic [3:0] flags, input logic check_flags);
    result_t result;
    drive_at[capture] = op;
    result.thread = op.thread;
    result.pair = op.pair;
    result.dst = op.dst;
    result.value = value;
    result.flags = flags;
    result.check_flags = check_flags;
    result_at[capture + 5] = result;
  endfunction

  function automatic void schedule_slice(input int unsigned capture, input op_t op, input section_t section);
    drive_at[capture] = op;
    product_at[capture + 1] = {31'd0, op.a[26:0]} * {30'd0, op.b[26:0]} + {1'b0, BOOTH_K};
    section_drive_at[capture + 3] = section;
    section_check_at[capture + 3] = section;
  endfunction

  function automatic logic [5:0] leading(input logic [40:0] value, input logic bit_value);
    for (int i = 40; i >= 0; i--) begin
      if (value[i] != bit_value) return 6'(40 - i);
    end
    return 6'd41;
  endfunction

  // stimulus and checks, both at the falling edge
  int unsigned ops_model = 0;
  logic [3:0]  flags_model = '0;
  logic        status_check = 1'b0;

  always @(negedge clk) begin
    int unsigned next_edge;
    next_edge = edge_count + 1;

    if (!rst) begin
      // results
      if (result_at.exists(edge_count)) begin
        result_t expected;
        expected = result_at[edge_count];
        checks++;
        if (!res_valid) fail("res_valid low where a result is due");
        else if (res_thread !== expected.thread || res_pair !== expected.pair || res_dst !== expected.dst)
          fail($sformatf("tags %0d/%0d/%0d, expected %0d/%0d/%0d", res_thread, res_pair, res_dst,
                         expected.thread, expected.pair, expected.dst));
        else if (res_value !== expected.value || (expected.check_flags && res_flags !== expected.flags))
          fail($sformatf("result %h flags %b, expected %h flags %b", res_value, res_flags, expected.value,
                         expected.flags));
        result_at.delete(edge_count);
      end else if (res_valid !== 1'b0) begin
        fail("res_valid high with no result due");
      end

      // slice products
      if (product_at.exists(edge_count)) begin
        checks++;
        if ({1'b0, gang_pp_sum} + {1'b0, gang_pp_carry} !== product_at[edge_count])
          fail($sformatf("product %h + %h, expected sum %h", gang_pp_sum, gang_pp_carry, product_at[edge_count]));
        product_at.delete(edge_count);
      end

      // section results
      if (section_check_at.exists(edge_count)) begin
        section_t section;
        logic [41:0] total;
        section = section_check_at[edge_count];
        total = {1'b0, section.a} + {1'b0, section.b} + {41'd0, section.carry_in};
        checks++;
        if (gang_sec_sum !== total[40:0] || gang_sec_lz !== leading(total[40:0], 1'b0) ||
            gang_sec_lo !== leading(total[40:0], 1'b1))
          fail($sformatf("section %h lz %0d lo %0d, expected %h", gang_sec_sum, gang_sec_lz, gang_sec_lo, total[40:0]));
        section_check_at.delete(edge_count);
      end

      // status counters follow res_ by one edge
      if (status_check && (stat_ops !== ops_model || stat_flags !== flags_model))
        fail($sformatf("status %0d %b, expected %0d %b", stat_ops, stat_flags, ops_model, flags_model));
      ops_model = (stat_clear ? 0 : ops_model) + (res_valid ? 1 : 0);
      flags_model = (stat_clear ? 4'd0 : flags_model) | (res_valid ? res_flags : 4'd0);
      status_check = 1'b1;
    end else begin
      ops_model = 0;
      flags_model = '0;
      status_check = 1'b0;
    end

    // operands for the next edge
    op_valid = 1'b0;
    op_thread = 1'bx;
    op_fp64 = 1'bx;
    op_variant = 'x;
    op_pair = 'x;
    op_dst = 'x;
    op_src_a = 'x;
    op_src_b = 'x;
    op_src_c = 'x;
    op_r1 = 'x;
    op_a = 'x;
    op_b = 'x;
    op_c = 'x;
    if (drive_at.exists(next_edge)) begin
      op_t op;
      op = drive_at[next_edge];
      op_valid = 1'b1;
      op_thread = op.thread;
      op_fp64 = op.fp64;
      op_variant = op.variant;
      op_pair = op.pair;
      op_dst = op.dst;
      op_src_a = op.src_a;
      op_src_b = op.src_b;
      op_src_c = op.src_c;
      op_r1 = op.r1;
      op_a = op.a;
      op_b = op.b;
      op_c = op.c;
      drive_at.delete(next_edge);
    end

    // section operands as the gang registers them on the coming edge
    gang_sec_a = 'x;
    gang_sec_b = 'x;
    cy_in = 1'bx;
    if (section_drive_at.exists(next_edge)) begin
      gang_sec_a = section_drive_at[next_edge].a;
      gang_sec_b = section_drive_at[next_edge].b;
      cy_in = section_drive_at[next_edge].carry_in;
    end
  end

  // the carry out is combinational from the section operands and cy_in
  always @(negedge clk) begin
    #0.1;
    if (!rst && section_drive_at.exists(edge_count + 1)) begin
      section_t section;
      logic [41:0] total;
      section = section_drive_at[edge_count + 1];
      total = {1'b0, section.a} + {1'b0, section.b} + {41'd0, section.carry_in};
      checks++;
      if (cy_out !== total[41]) fail($sformatf("cy_out %b, expected %b", cy_out, total[41]));
      section_drive_at.delete(edge_count + 1);
    end
  end

  // integer-valued fp32 helpers for the forwarding runs
  function automatic logic [31:0] encode(input longint value, input logic negative_zero);
    longint magnitude;
    int     top;
    logic [31:0] bits;
    if (value == 0) return {negative_zero, 31'd0};
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int i = 0; i < 24; i++) if (magnitude[i]) top = i;
    bits[31] = value < 0;
    bits[30:23] = 8'(127 + top);
    bits[22:0] = 23'((magnitude << (23 - top)) & 64'h7F_FFFF);
    return bits;
  endfunction

  function automatic longint decode(input logic [31:0] bits);
    longint magnitude;
    if (bits[30:23] == 0) return 0;
    magnitude = longint'({1'b1, bits[22:0]}) >> (150 - int'(bits[30:23]));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // x * y + z for integer values with one of x, y equal to 1
  function automatic logic [31:0] linear_fma(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                            input logic [1:0] variant);
    logic    sign_product;
    logic    sign_addend;
    longint  product;
    longint  addend;
    longint  total;
    sign_product = x[31] ^ y[31] ^ variant[1];
    sign_addend = z[31] ^ variant[0];
    product = decode(x) * decode(y);
    product = product < 0 ? -product : product;
    addend = decode(z);
    addend = addend < 0 ? -addend : addend;
    total = (sign_product ? -product : product) + (sign_addend ? -addend : addend);
    if (total == 0) return {(product == 0 && addend == 0) ? (sign_product & sign_addend) : 1'b0, 31'd0};
    return encode(total, 1'b0);
  endfunction

  // register model for one slot: bank writes and forwarding entries
  typedef struct {
    int unsigned write_edge;
    int unsigned push_edge;
    int          pair;
    int          dst;
    logic [31:0] even;
    logic [31:0] odd;
  } entry_t;

  entry_t      history [$];
  logic [31:0] bank_init [2][32][32];

  function automatic logic [31:0] bank_read(input int reg_index, input int pair, input int thread,
                                            input int unsigned read_edge);
    logic [31:0] value;
    int unsigned newest;
    value = bank_init[thread][pair][reg_index];
    newest = 0;
    foreach (history[i]) begin
      if (history[i].dst == reg_index && history[i].pair == pair && history[i].write_edge <= read_edge &&
          history[i].write_edge >= newest) begin
        newest = history[i].write_edge;
        value = thread ? history[i].odd : history[i].even;
      end
    end
    return value;
  endfunction

  // The newest BYPASS_DEPTH entries pushed by the even use edge are searched; the newest
  // match serves the operand if its bank write comes after the operand's read edge.
  function automatic logic [31:0] operand_value(input int reg_index, input int pair, input int thread,
                                                input int unsigned read_edge, input int unsigned use_edge,
                                                output logic forwarded);
    int seen;
    seen = 0;
    forwarded = 1'b0;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].push_edge <= use_edge) begin
        if (seen < BYPASS_DEPTH && history[i].dst == reg_index && history[i].pair == pair) begin
          if (history[i].write_edge > read_edge) begin
            forwarded = 1'b1;
            return thread ? history[i].odd : history[i].even;
          end
          break;
        end
        seen++;
      end
    end
    return bank_read(reg_index, pair, thread, read_edge);
  endfunction

  // one bundle on this slot with R0 edge start; returns whether operand a was forwarded
  function automatic logic issue_bundle(input int unsigned start, input logic fp64, input int pair, input int dst,
                                        input int src_a, input int src_b, input int src_c, input logic [2:0] r1,
                                        input logic [1:0] variant_in, input logic bounded);
    op_t      op;
    entry_t   entry;
    section_t section;
    logic     forwarded [3];
    logic [1:0] variant;
    logic [31:0] value [2][3];
    logic [31:0] bank_word [2][3];
    logic [31:0] result [2];
    int       src [3];
    src[0] = src_a;
    src[1] = src_b;
    src[2] = src_c;
    variant = variant_in;
    for (int thread = 0; thread < 2; thread++) begin
      for (int k = 0; k < 3; k++) begin
        bank_word[thread][k] = bank_read(src[k], pair, thread, start + r1[k]);
        if (fp64) begin
          value[thread][k] = bank_read(src[k], pair, thread, start + r1[k]);
          forwarded[k] = 1'b0;
        end else begin
          value[thread][k] = operand_value(src[k], pair, thread, start + r1[k], start + 4, forwarded[k]);
        end
      end
    end
    // pick the variant that keeps the integer values from growing
    if (!fp64 && bounded) begin
      longint product;
      longint addend;
      longint plus;
      longint minus;
      product = decode(value[0][0]) * decode(value[0][1]);
      addend = decode(value[0][2]);
      plus = product + addend;
      minus = product - addend;
      plus = plus < 0 ? -plus : plus;
      minus = minus < 0 ? -minus : minus;
      if (plus <= minus) variant = variant_in[0] ? 2'b11 : 2'b00;
      else variant = variant_in[0] ? 2'b10 : 2'b01;
    end
    for (int thread = 0; thread < 2; thread++) begin
      op.fp64 = fp64;
      op.thread = 1'(thread);
      op.pair = 5'(pair);
      op.dst = 5'(dst);
      op.src_a = 5'(src_a);
      op.src_b = 5'(src_b);
      op.src_c = 5'(src_c);
      op.r1 = r1;
      op.variant = variant;
      if (fp64) begin
        op.a = {5'd0, $urandom_range(0, 3) == 0 ? 27'h7FF_FFFF : 27'($urandom)};
        op.b = {5'd0, $urandom_range(0, 3) == 0 ? 27'h7FF_FFFF : 27'($urandom)};
        op.c = $urandom;
        section.a = {9'($urandom), $urandom};
        section.b = {9'($urandom), $urandom};
        section.carry_in = 1'($urandom);
        schedule_slice(start + 4 + thread, op, section);
      end else begin
        // the slot sees the bank's word; the expected result uses the forwarded value
        op.a = bank_word[thread][0];
        op.b = bank_word[thread][1];
        op.c = bank_word[thread][2];
        result[thread] = linear_fma(value[thread][0], value[thread][1], value[thread][2], variant);
        schedule_fp32(start + 4 + thread, op, result[thread], 4'd0, 1'b1);
      end
    end
    if (!fp64) begin
      entry.write_edge = start + 11;
      entry.push_edge = start + 9;
      entry.pair = pair;
      entry.dst = dst;
      entry.even = result[0];
      entry.odd = result[1];
      history.push_back(entry);
    end
    return forwarded[0];
  endfunction

  function automatic void reset_model(input logic keep_bank = 1'b0);
    history.delete();
    if (keep_bank) return;
    for (int t = 0; t < 2; t++) begin
      for (int p = 0; p < 32; p++) begin
        for (int r = 0; r < 32; r++) begin
          longint v;
          v = longint'($urandom_range(1, 4000)) - 2000;
          if (r == ONE_REG) v = 1;
          bank_init[t][p][r] = encode(t == 1 && r != ONE_REG ? -v : v, 1'b0);
        end
      end
    end
  endfunction

  task automatic wait_idle();
    while (drive_at.size() != 0 || result_at.size() != 0 || product_at.size() != 0 ||
           section_check_at.size() != 0)
      @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  // arithmetic run from the reference vectors, with slice work mixed in
  logic [135:0] vectors [MAX_VECTORS];
  int           vector_count;

  task automatic run_vectors();
    string path;
    int    index;
    int    slice_pairs;
    int unsigned capture;
    if (!$value$plusargs("vectors=%s", path)) path = "build/slot/fp32_vectors.hex";
    vector_count = 0;
    begin
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      while (vector_count < MAX_VECTORS && $fscanf(handle, "%h\n", vectors[vector_count]) == 1) vector_count++;
      $fclose(handle);
    end
    if (vector_count == 0) begin
      fail($sformatf("no vectors read from %s", path));
      return;
    end
    capture = edge_count + 4;
    index = 0;
    slice_pairs = 0;
    while (index < vector_count) begin
      if ($urandom_range(0, 7) == 0) begin
        for (int thread = 0; thread < 2; thread++) begin
          op_t op;
          section_t section;
          op = '0;
          op.fp64 = 1'b1;
          op.thread = 1'(thread);
          op.src_a = 5'($urandom_range(0, 23));
          op.pair = 5'($urandom);
          case ($urandom_range(0, 5))
            0: begin op.a = 32'h07FF_FFFF; op.b = 32'h07FF_FFFF; end
            1: begin op.a = 32'h0; op.b = {5'd0, 27'($urandom)}; end
            2: begin op.a = 32'h0400_0000; op.b = 32'h0400_0000; end
            default: begin op.a = {5'd0, 27'($urandom)}; op.b = {5'd0, 27'($urandom)}; end
          endcase
          case ($urandom_range(0, 5))
            0: begin section.a = '1; section.b = '0; end
            1: begin section.a = '1; section.b = '1; end
            2: begin section.a = '0; section.b = '0; end
            3: begin section.a = 41'(1) << $urandom_range(0, 40); section.b = '0; end
            default: begin section.a = {9'($urandom), $urandom}; section.b = {9'($urandom), $urandom}; end
          endcase
          section.carry_in = 1'($urandom);
          schedule_slice(capture, op, section);
          capture++;
        end
        slice_pairs++;
      end else begin
        for (int thread = 0; thread < 2 && index < vector_count; thread++) begin
          op_t op;
          logic [135:0] v;
          v = vectors[index];
          op.fp64 = 1'b0;
          op.thread = 1'(thread);
          op.a = v[135:104];
          op.b = v[103:72];
          op.c = v[71:40];
          op.variant = v[37:36];
          op.pair = 5'(index / 2);
          op.dst = 5'(index % 24);
          op.src_a = 5'(24 + index % 8);
          op.src_b = 5'(24 + (index + 3) % 8);
          op.src_c = 5'(24 + (index + 5) % 8);
          op.r1 = 3'($urandom);
          schedule_fp32(capture, op, v[35:4], v[3:0], 1'b1);
          capture++;
          index++;
        end
      end
      // some idle cycles between bundles
      if ($urandom_range(0, 9) == 0) capture += $urandom_range(1, 3);
    end
    wait_idle();
    $display("vectors: %0d fp32 results and %0d slice pairs checked", vector_count, slice_pairs);
  endtask

  // forwarding at each distance, with k results of this slot in between
  task automatic run_distances();
    int unsigned start;
    int outcomes;
    reset_model();
    outcomes = 0;
    $display("distance table (BYPASS_DEPTH %0d): n = new value, o = old value", BYPASS_DEPTH);
    for (int r1 = 0; r1 < 2; r1++) begin
      for (int between = 0; between <= 4; between++) begin
        string line;
        line = $sformatf("  r%0d, %0d between:", r1, between);
        for (int distance = 2; distance <= 12; distance++) begin
          int placed;
          int pushed;
          logic got_new;
          logic rule_new;
          logic forwarded;
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] seen [2];
          if (between > (distance - 2) / 2) begin
            line = {line, " -"};
            continue;
          end
          start = edge_count + 8;
          // producer: r5 = r(20 + distance) * 1 + 0 on pair 3
          void'(issue_bundle(start, 1'b0, 3, 5, 20 + distance % 10, ONE_REG, 30, 3'b000, 2'b00, 1'b0));
          placed = 0;
          pushed = 0;
          for (int gap = 2; gap + 2 <= distance && placed < between; gap += 2) begin
            void'(issue_bundle(start + gap, 1'b0, 3, 6 + placed, 12, ONE_REG, 13, 3'b000, 2'b00, 1'b0));
            if (gap + 9 <= distance + 4) pushed++;
            placed++;
          end
          old_value = bank_read(5, 3, 0, 0);
          new_value = history[history.size() - 1 - placed].even;
          forwarded = issue_bundle(start + distance, 1'b0, 3, 9, 5, ONE_REG, 30, {2'b00, 1'(r1)}, 2'b00, 1'b0);
          // stated rule, independent of the model above
          rule_new = (distance + r1 >= 11) || (distance >= 5 && distance + r1 <= 10 && pushed < BYPASS_DEPTH);
          seen[0] = history[history.size() - 1].even;
          got_new = seen[0] == linear_fma(new_value, encode(1, 1'b0), bank_init[0][3][30], 2'b00);
          if (old_value == new_value) got_new = rule_new;
          if (got_new != rule_new) fail($sformatf("distance %0d r1 %0d between %0d: model disagrees with rule",
                                                   distance, r1, between));
          line = {line, rule_new ? " n" : " o"};
          outcomes++;
          wait_idle();
          reset_model();
        end
        $display("%s", line);
      end
    end
    $display("distances: %0d cases", outcomes);
  endtask

  // random bundles with dependent registers, gaps, both read cycles and slice work
  task automatic run_random_bundles(input int count, input logic keep_bank = 1'b0);
    int unsigned start;
    int forwards;
    reset_model(keep_bank);
    start = edge_count + 8;
    forwards = 0;
    for (int n = 0; n < count; n++) begin
      logic fp64;
      int src [3];
      int constant_position;
      logic [1:0] variant;
      fp64 = $urandom_range(0, 9) == 0;
      for (int k = 0; k < 3; k++) src[k] = $urandom_range(0, 2) == 0 ? $urandom_range(20, 30) : $urandom_range(0, 5);
      constant_position = $urandom_range(0, 1);
      src[constant_position] = ONE_REG;
      variant = 2'($urandom);
      if (issue_bundle(start, fp64, $urandom_range(0, 1), $urandom_range(0, 5), src[0], src[1], src[2],
                       3'($urandom), variant, 1'b1))
        forwards++;
      start += $urandom_range(0, 3) == 0 ? $urandom_range(2, 12) : 2;
      // old writes move into the bank image
      while (history.size() > 16 && history[0].write_edge + 20 < start) begin
        bank_init[0][history[0].pair][history[0].dst] = history[0].even;
        bank_init[1][history[0].pair][history[0].dst] = history[0].odd;
        history.delete(0);
      end
    end
    wait_idle();
    $display("random bundles: %0d issued, operand a forwarded in %0d", count, forwards);
  endtask

  // reset while results are in flight: they are dropped, entries are emptied, and the
  // bank keeps what was written before the reset edge
  task automatic run_reset_midstream();
    int unsigned start;
    int unsigned reset_edge;
    reset_model();
    start = edge_count + 8;
    for (int n = 0; n < 12; n++) begin
      void'(issue_bundle(start, $urandom_range(0, 7) == 0, 0, $urandom_range(0, 5), $urandom_range(0, 5), ONE_REG,
                         $urandom_range(0, 5), 3'($urandom), 2'($urandom), 1'b1));
      start += 2;
    end
    reset_edge = edge_count + 8 + 13 + $urandom_range(0, 3);
    while (edge_count + 1 < reset_edge) @(negedge clk);
    rst = 1'b1;
    drive_at.delete();
    result_at.delete();
    product_at.delete();
    section_drive_at.delete();
    section_check_at.delete();
    for (int i = 0; i < history.size(); i++) begin
      if (history[i].write_edge < reset_edge) begin
        bank_init[0][history[i].pair][history[i].dst] = history[i].even;
        bank_init[1][history[i].pair][history[i].dst] = history[i].odd;
      end
    end
    repeat (2) @(negedge clk);
    rst = 1'b0;
    run_random_bundles(300, 1'b1);
    $display("reset in mid-traffic at edge %0d", reset_edge);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    stat_clear = 1'b0;
    op_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (scan_out !== 4'b0000) fail("scan_out not tied low");

    run_vectors();
    run_distances();
    run_random_bundles(4000);
    run_reset_midstream();
    run_reset_midstream();

    // status clear
    @(negedge clk);
    stat_clear = 1'b1;
    @(negedge clk);
    stat_clear = 1'b0;
    @(negedge clk);
    if (stat_ops !== 0 || stat_flags !== 0) fail("status not cleared");

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
