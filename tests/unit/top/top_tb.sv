`timescale 1ns / 1ps

module top_tb;

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         bundle0_valid;
  logic [4:0]   bundle0_pair;
  logic [95:0]  bundle0_data;
  logic         bundle1_valid;
  logic [4:0]   bundle1_pair;
  logic [95:0]  bundle1_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         load_valid;
  logic         load_ready;
  logic         load_proc;
  logic [4:0]   load_pair;
  logic [2:0]   load_quad;
  logic [7:0]   load_mask;
  logic [255:0] load_data;
  logic         exp_valid;
  logic         exp_proc;
  logic [4:0]   exp_pair;
  logic         exp_fp64;
  logic [3:0]   exp_slots;
  logic [255:0] exp_data;
  logic         exp_credit;
  logic         scan_en;
  logic [32:0]  scan_in;
  logic [32:0]  scan_out;

  koper_fma dut (.*);

  // clocks: ctl_clk rises on every other clk rising edge
  logic phase;
  longint cycle;

  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    phase = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      clk = 1'b1;
      ctl_clk = ~phase;
      phase = ~phase;
      cycle++;
      #0.5;
      clk = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;
  bit reset_done = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("MISS %0d: %s", cycle, what);
    end
  endtask

  // inputs change at the falling edge of clk, outputs are read there too
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic ctl_tick();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  // register model: value[proc][thread][register], and whether the value is known; a word that no test wrote,
  // or whose order is free, is not checked
  logic [31:0] model [2][64][32];
  bit          known [2][64][32];

  task automatic set_word(int proc, int thread, int register, logic [31:0] value);
    model[proc][thread][register] = value;
    known[proc][thread][register] = 1'b1;
  endtask

  task automatic forget(int proc, int thread, int register);
    known[proc][thread][register] = 1'b0;
  endtask

  function automatic logic [15:0] bank_address(int proc, int thread, int register);
    return 16'(32'h2000 * proc + 32'h400 * (register % 8) + 32'h20 * (thread / 2) + 8 * (register / 8) + 4 * (thread % 2));
  endfunction

  // AXI
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    // order 0: address and data together, 1: address first, 2: data first
    @(posedge ctl_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_done;
      bit w_done;
      @(posedge ctl_clk);
      aw_done = s_axi_awvalid && s_axi_awready;
      w_done = s_axi_wvalid && s_axi_wready;
      #0.1;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (aw_done && order == 1) begin
        @(posedge ctl_clk);
        @(posedge ctl_clk);
        #0.1;
        s_axi_wvalid = 1'b1;
      end
      if (w_done && order == 2) begin
        @(posedge ctl_clk);
        @(posedge ctl_clk);
        #0.1;
        s_axi_awvalid = 1'b1;
      end
    end
    while (1) begin
      @(posedge ctl_clk);
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        break;
      end
    end
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge ctl_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (1) begin
      @(posedge ctl_clk);
      if (s_axi_arready) begin
        break;
      end
    end
    #0.1;
    s_axi_arvalid = 1'b0;
    while (1) begin
      @(posedge ctl_clk);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
    end
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic debug_set(int proc, int thread, int register, logic [31:0] value);
    logic [1:0] response;
    axi_write(bank_address(proc, thread, register), value, 4'hF, 0, response);
    check(response == 2'b00, $sformatf("debug write p%0d t%0d r%0d response %0d", proc, thread, register, response));
    set_word(proc, thread, register, value);
  endtask

  task automatic debug_expect(int proc, int thread, int register, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(bank_address(proc, thread, register), data, response);
    check(response == 2'b00 && (!known[proc][thread][register] || data === model[proc][thread][register]),
          $sformatf("%s: p%0d t%0d r%0d read %h resp %0d, expected %h", what, proc, thread, register, data, response,
                    model[proc][thread][register]));
  endtask

  task automatic status_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == 2'b00 && data === expected,
          $sformatf("%s: read %h resp %0d, expected %h", what, data, response, expected));
  endtask

  // bundles
  function automatic logic [22:0] slot_field(bit enable, logic [1:0] variant, int dst, int a, int b, int c);
    return {enable, variant, 5'(dst), 5'(c), 5'(b), 5'(a)};
  endfunction

  task automatic drive_bundle(int proc, int pair, logic [95:0] data);
    if (proc == 0) begin
      bundle0_valid = 1'b1;
      bundle0_pair = 5'(pair);
      bundle0_data = data;
    end else begin
      bundle1_valid = 1'b1;
      bundle1_pair = 5'(pair);
      bundle1_data = data;
    end
  endtask

  task automatic idle_bundles();
    bundle0_valid = 1'b0;
    bundle1_valid = 1'b0;
  endtask

  // expected effect of an executed fp32 bundle with the integer stand-in slot
  // +real runs the slot and gang RTL with small integers, whose a x b + c is exact
  // in one rounding and in two; otherwise the stand-ins add the three words
  bit real_mode;

  function automatic logic [31:0] fp32_result(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    if ($isunknown({a, b, c})) begin
      return 'x;
    end
    if (real_mode) begin
      return $shortrealtobits($bitstoshortreal(a) * $bitstoshortreal(b) + $bitstoshortreal(c));
    end
    return a + b + c;
  endfunction

  function automatic logic [63:0] fp64_result(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    if ($isunknown({a, b, c})) begin
      return 'x;
    end
    if (real_mode) begin
      return $realtobits($bitstoreal(a) * $bitstoreal(b) + $bitstoreal(c));
    end
    return a + b + c;
  endfunction

  function automatic logic [31:0] fp32_value(int n);
    return real_mode ? $shortrealtobits(shortreal'(n)) : 32'(n);
  endfunction

  function automatic logic [63:0] fp64_value(int n);
    return real_mode ? $realtobits(real'(n)) : 64'(n) * 64'h0000_0001_0000_0003;
  endfunction

  task automatic model_fp32(int proc, int pair, logic [95:0] data);
    logic [31:0] result [4][2];
    for (int k = 0; k < 4; k++) begin
      logic [22:0] field;
      field = data[23*k +: 23];
      for (int t = 0; t < 2; t++) begin
        result[k][t] = fp32_result(model[proc][2*pair+t][field[4:0]], model[proc][2*pair+t][field[9:5]],
                                   model[proc][2*pair+t][field[14:10]]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [22:0] field;
      field = data[23*k +: 23];
      if (field[22]) begin
        for (int t = 0; t < 2; t++) begin
          if (known[proc][2*pair+t][field[4:0]] && known[proc][2*pair+t][field[9:5]] && known[proc][2*pair+t][field[14:10]])
            set_word(proc, 2*pair+t, field[19:15], result[k][t]);
          else
            forget(proc, 2*pair+t, field[19:15]);
        end
      end
    end
  endtask

  // export monitor
  int exported;
  logic [31:0] last_export [4][2];
  logic [3:0]  last_slots;
  logic        last_proc;
  logic        last_fp64;
  logic [4:0]  last_pair;
  longint      last_export_cycle;
  logic [261:0] export_log [$];
  int credit_delay = 2;
  int credit_hold = 0;
  int pending_credits [$];

  // the receiver is reset with the block and returns no credit for an entry sent before the reset
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      pending_credits.delete();
    end else if (exp_valid === 1'b1) begin
      exported++;
      export_log.push_back({exp_proc, exp_pair, exp_data});
      last_slots = exp_slots;
      last_proc = exp_proc;
      last_fp64 = exp_fp64;
      last_pair = exp_pair;
      last_export_cycle = cycle;
      for (int k = 0; k < 4; k++) begin
        last_export[k][0] = exp_data[64*k +: 32];
        last_export[k][1] = exp_data[64*k+32 +: 32];
      end
      pending_credits.push_back(int'(cycle) + credit_delay);
    end
    exp_credit = 1'b0;
    if (credit_hold == 0 && pending_credits.size() > 0 && pending_credits[0] <= cycle) begin
      void'(pending_credits.pop_front());
      exp_credit = 1'b1;
    end
  end

  // both resets at their minimum length, 8 clk cycles and 4 ctl_clk cycles
  task automatic reset_all();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    tick(6);
  endtask

  // tests
  task automatic test_debug_access();
    logic [31:0] data;
    logic [1:0] response;

    // id, config, unmapped
    status_expect(16'h4000, 32'h4B46_0001, "ID");
    status_expect(16'h4004, 32'h0008_0800 | 32'(koper_pkg::BYPASS_DEPTH), "CONFIG");
    axi_read(16'h4020, data, response);
    check(response == 2'b10 && data == 0, "unmapped read gives SLVERR and 0");
    axi_write(16'h4400, 32'h1, 4'hF, 0, response);
    check(response == 2'b10, "unmapped write gives SLVERR");
    axi_write(16'h4000, 32'h1, 4'hF, 0, response);
    check(response == 2'b00, "write to ID ignored with OKAY");

    // bank window, every write order
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 32; r += 5) begin
        debug_set(p, 6, r, 32'hA000_0000 + 32'(p * 256 + r));
        debug_set(p, 7, r, 32'hB000_0000 + 32'(p * 256 + r));
      end
    end
    axi_write(bank_address(1, 9, 3), 32'h1234_5678, 4'hF, 1, response);
    check(response == 0, "write with address first");
    set_word(1, 9, 3, 32'h1234_5678);
    axi_write(bank_address(1, 9, 4), 32'h8765_4321, 4'hF, 2, response);
    check(response == 0, "write with data first");
    set_word(1, 9, 4, 32'h8765_4321);
    axi_write(bank_address(1, 9, 4), 32'hFFFF_FFFF, 4'b0101, 0, response);
    check(response == 0, "write with strobes");
    set_word(1, 9, 4, 32'h87FF_43FF);
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 32; r += 5) begin
        debug_expect(p, 6, r, "bank window");
        debug_expect(p, 7, r, "bank window");
      end
    end
    debug_expect(1, 9, 3, "address first");
    debug_expect(1, 9, 4, "strobes");
  endtask

  task automatic test_fp32_bundles();
    logic [95:0] data;
    int earlier_count;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 12; r++) begin
        debug_set(p, 2, r, fp32_value(r + 1 + p));
        debug_set(p, 3, r, fp32_value(3 * r + 2 - p));
      end
    end
    earlier_count = exported;

    // slot k: r(20+k) = r(k) + r(k+8) + r(k+4) ... spread over banks without conflicts
    data = '0;
    data[94] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      data[23*k +: 23] = slot_field(1'b1, 2'b00, 20 + k, k, k + 8, 4 + k);
    end
    tick();
    drive_bundle(0, 1, data);
    drive_bundle(1, 1, data);
    tick();
    idle_bundles();
    model_fp32(0, 1, data);
    model_fp32(1, 1, data);
    tick(20);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        debug_expect(p, 2, 20 + k, "fp32 result even");
        debug_expect(p, 3, 20 + k, "fp32 result odd");
      end
    end
    check(exported == earlier_count + 2, $sformatf("two exports, saw %0d", exported - earlier_count));

    // dependent bundles back to back at distance 2 on one processor, alternating slots
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 24, 0, 1, 2);
    data[23 +: 23] = slot_field(1'b1, 2'b00, 25, 3, 4, 5);
    tick();
    drive_bundle(0, 1, data);
    tick();
    idle_bundles();
    tick();
    model_fp32(0, 1, data);
    data = '0;
    data[46 +: 23] = slot_field(1'b1, 2'b00, 26, 6, 7, 9);
    drive_bundle(0, 1, data);
    tick();
    idle_bundles();
    model_fp32(0, 1, data);
    tick(20);
    debug_expect(0, 2, 24, "back to back");
    debug_expect(0, 3, 25, "back to back");
    debug_expect(0, 2, 26, "back to back");
  endtask

  task automatic test_decode_rules();
    logic [95:0] data;
    logic [31:0] errors_word;
    logic [1:0] response;

    axi_write(16'h4008, 32'hFFFF_FFFF, 4'hF, 0, response);
    axi_write(16'h4010, 32'h0, 4'hF, 0, response);
    axi_write(16'h4014, 32'h0, 4'hF, 0, response);
    status_expect(16'h4008, 32'h0, "errors cleared");

    // conflict: three registers of bank 0 (r0, r8, r16)
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 30, 0, 8, 16);
    tick();
    drive_bundle(0, 2, data);
    tick();
    idle_bundles();
    tick(3);
    status_expect(16'h4008, 32'h1, "conflict bit");
    status_expect(16'h4010, 32'h1, "conflict counted");

    // destinations in one bank
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 30, 0, 1, 2);
    data[23 +: 23] = slot_field(1'b1, 2'b00, 22, 0, 1, 2);
    tick();
    drive_bundle(1, 2, data);
    tick();
    idle_bundles();
    tick(3);
    status_expect(16'h4008, 32'h11, "destination clash bit");
    status_expect(16'h4014, 32'h1, "destination clash counted");

    // two registers per bank are fine: r0 and r8 in bank 0, r1 and r9 in bank 1
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 28, 0, 8, 1);
    data[23 +: 23] = slot_field(1'b1, 2'b00, 29, 9, 8, 0);
    tick();
    drive_bundle(1, 1, data);
    tick();
    idle_bundles();
    model_fp32(1, 1, data);
    tick(20);
    debug_expect(1, 2, 28, "two reads per bank");
    debug_expect(1, 3, 29, "two reads per bank");
    status_expect(16'h4008, 32'h11, "no new error");

    // format and spacing: valid on three cycles in a row, the second is dropped
    data = '0;
    data[93] = 1'b1;
    tick();
    drive_bundle(0, 3, data);
    tick();
    drive_bundle(0, 3, '0);
    tick();
    drive_bundle(0, 3, '0);
    tick();
    idle_bundles();
    tick(3);
    status_expect(16'h4008, 32'h17, "format and spacing bits");
    status_expect(16'h4010, 32'h3, "format and spacing counted once each");

    // W1C clears selected bits, counter clears on any write
    axi_write(16'h4008, 32'h0000_0002, 4'h0, 0, response);
    status_expect(16'h4008, 32'h15, "spacing bit cleared, strobes ignored");
    axi_write(16'h4010, 32'h1234, 4'hF, 0, response);
    status_expect(16'h4010, 32'h0, "counter cleared");
  endtask

  task automatic test_loads();
    logic [255:0] data;
    int accepted;
    int ready_low;
    // one load per processor, then a burst of six to processor 0
    for (int i = 0; i < 8; i++) begin
      int p;
      int q;
      p = (i == 1) ? 1 : 0;
      q = i % 8;
      for (int j = 0; j < 4; j++) begin
        data[64*j +: 64] = {32'hC000_0000 + 32'(i * 16 + j), 32'hD000_0000 + 32'(i * 16 + j)};
      end
      load_valid = 1'b1;
      load_proc = p[0];
      load_pair = 5'd4;
      load_quad = 3'(q);
      load_mask = (i == 7) ? 8'b1001_0110 : 8'hFF;
      load_data = data;
      while (1) begin
        @(posedge clk);
        if (load_ready) begin
          break;
        end
        ready_low++;
      end
      for (int j = 0; j < 4; j++) begin
        if (load_mask[2*j]) set_word(p, 8, 4*q+j, data[64*j +: 32]);
        if (load_mask[2*j+1]) set_word(p, 9, 4*q+j, data[64*j+32 +: 32]);
      end
      accepted++;
      tick();
    end
    load_valid = 1'b0;
    tick(10);
    for (int r = 0; r < 32; r++) begin
      debug_expect(0, 8, r, "load even");
      debug_expect(0, 9, r, "load odd");
    end
    debug_expect(1, 8, 4, "load processor 1");
    check(ready_low > 0, "ready drops during a burst to one processor");
  endtask

  task automatic test_load_rate();
    int accepted;
    int start;
    // loads with every cycle valid, alternating processors
    start = int'(cycle);
    accepted = 0;
    load_valid = 1'b1;
    load_pair = 5'd5;
    load_mask = 8'hFF;
    load_data = '0;
    for (int i = 0; i < 40; i++) begin
      load_proc = accepted[0];
      load_quad = 3'(accepted % 8);
      @(posedge clk);
      if (load_ready) begin
        accepted++;
      end
      #0.1;
    end
    load_valid = 1'b0;
    check(accepted >= 39, $sformatf("alternating loads accepted %0d of 40", accepted));
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 32; r++) begin
        set_word(p, 10, r, 0);
        set_word(p, 11, r, 0);
      end
    end
    // one processor only: three in four
    tick(10);
    accepted = 0;
    load_valid = 1'b1;
    load_proc = 1'b0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (load_ready) begin
        accepted++;
      end
      #0.1;
    end
    load_valid = 1'b0;
    check(accepted == 30, $sformatf("one-processor loads accepted %0d of 40, expected 30", accepted));
    tick(10);
  endtask

  task automatic test_export_credits();
    logic [95:0] data;
    int earlier_count;
    logic [1:0] response;
    // hold credits: 8 go out, then the buffer fills, then entries drop
    axi_write(16'h4008, 32'hFFFF_FFFF, 4'hF, 0, response);
    axi_write(16'h4018, 32'h0, 4'hF, 0, response);
    credit_hold = 1;
    earlier_count = exported;
    data = '0;
    data[94] = 1'b1;
    tick();
    for (int i = 0; i < 20; i++) begin
      drive_bundle(0, 7, data);
      drive_bundle(1, 7, data);
      tick();
      idle_bundles();
      tick();
    end
    tick(30);
    check(exported - earlier_count == 8, $sformatf("exports without credit return %0d, expected 8", exported - earlier_count));
    status_expect(16'h400C, 32'h0000_0800, "no credits, buffer full");
    status_expect(16'h4018, 32'd24, "drops counted");
    status_expect(16'h4008, 32'h100, "overflow bit");
    credit_hold = 0;
    tick(40);
    check(exported - earlier_count == 16, $sformatf("exports after credit return %0d, expected 16", exported - earlier_count));
    status_expect(16'h400C, 32'h0000_0008, "credits back, buffer empty");
    // surplus credit
    @(negedge clk);
    #0.2;
    force exp_credit = 1'b1;
    tick();
    release exp_credit;
    tick(4);
    status_expect(16'h4008, 32'h300, "surplus bit");
    status_expect(16'h400C, 32'h0000_0008, "count stays at 8");
  endtask

  task automatic test_debug_timeout();
    logic [95:0] data;
    logic [31:0] value;
    logic [1:0] response;
    // bundles every other cycle read r0 and r8 of bank 0, so the port is busy on every edge
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 31, 0, 8, 0);
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          drive_bundle(0, 0, data);
          tick();
          idle_bundles();
          tick();
        end
      end
      begin
        tick(6);
        axi_read(bank_address(0, 0, 16), value, response);
        check(response == 2'b10 && value == 0, $sformatf("busy bank read times out, resp %0d", response));
        axi_read(bank_address(0, 0, 1), value, response);
        check(response == 2'b00, "other bank readable meanwhile");
      end
    join
    model_fp32(0, 0, data);
    tick(20);
    debug_expect(0, 0, 31, "after busy bundles");
    debug_expect(0, 1, 31, "after busy bundles");
  endtask


  // load write bound, from the accepting edge to the write edge, by peeking at the load path
  longint load_accepted [2][$];
  int load_worst;

  always @(posedge clk) begin
    if (reset_done && dut.u_load_path.accept) begin
      load_accepted[load_proc].push_back(cycle);
    end
    for (int p = 0; p < 2; p++) begin
      // the written flag is set by the write edge, so that edge is one before this one
      if (reset_done && dut.u_load_path.written[p] && load_accepted[p].size() > 0) begin
        longint n;
        n = load_accepted[p].pop_front();
        if (cycle - 1 - n > load_worst) load_worst = int'(cycle - 1 - n);
        check(cycle - 1 - n >= 2 && cycle - 1 - n <= 7, $sformatf("load of p%0d accepted at %0d written at %0d", p, n,
                                                                 cycle - 1));
      end
    end
  end

  task automatic test_load_bound();
    logic [95:0] data;
    // bundles every other cycle write banks 4 to 7; loads to quads 1 and 3 wait for the gaps
    data = '0;
    for (int k = 0; k < 4; k++) begin
      data[23*k +: 23] = slot_field(1'b1, 2'b00, 4 + k, k, k, k);
    end
    load_worst = 0;
    fork
      begin
        for (int i = 0; i < 30; i++) begin
          drive_bundle(0, 6, data);
          drive_bundle(1, 6, data);
          tick();
          idle_bundles();
          tick();
        end
      end
      begin
        tick(14);
        load_valid = 1'b1;
        load_pair = 5'd6;
        load_mask = 8'hFF;
        for (int i = 0; i < 30; i++) begin
          load_proc = i[1];
          load_quad = i[0] ? 3'd3 : 3'd1;
          load_data = {8{32'(i)}};
          @(posedge clk);
          #0.1;
        end
        load_valid = 1'b0;
      end
    join
    tick(20);
    $display("   worst load write distance %0d", load_worst);
    check(load_worst >= 3, $sformatf("loads waited for result writes, worst %0d", load_worst));
    for (int p = 0; p < 2; p++) for (int t = 12; t < 14; t++) for (int r = 0; r < 32; r++) forget(p, t, r);
  endtask

  // random bundles
  // Sources come from r0 to r23 and destinations are r24 to r31, so no bundle reads a result and every result
  // follows from the loaded words. In +real mode the values are normal in both formats (exponent bits 30:28 are
  // 011 or 100), and results come from the bit-exact model.
  typedef struct {
    logic [3:0]   slots;
    logic         fp64;
    logic [4:0]   pair;
    logic [255:0] data;
  } export_t;

  export_t expected_exports [2][$];
  bit      export_checking;

  always @(negedge clk) begin
    if (export_checking && exp_valid) begin
      if (expected_exports[exp_proc].size() == 0) begin
        check(1'b0, $sformatf("unexpected export of p%0d", exp_proc));
      end else begin
        export_t e;
        e = expected_exports[exp_proc].pop_front();
        check(exp_slots === e.slots && exp_fp64 === e.fp64 && exp_pair === e.pair && exp_data === e.data,
              $sformatf("export p%0d: slots %b/%b fp64 %b/%b pair %0d/%0d data %h expected %h", exp_proc, exp_slots,
                        e.slots, exp_fp64, e.fp64, exp_pair, e.pair, exp_data, e.data));
      end
    end
  end

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = $urandom();
    if (real_mode) begin
      value[30:28] = value[28] ? 3'b100 : 3'b011;
    end
    return value;
  endfunction

  function automatic logic [31:0] fma32_expected(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [1:0] variant);
    if (real_mode) begin
      return koper_model_pkg::fma32(a, b, c, variant).value[31:0];
    end
    return a + b + c;
  endfunction

  function automatic logic [63:0] fma64_expected(logic [63:0] a, logic [63:0] b, logic [63:0] c, logic [1:0] variant);
    if (real_mode) begin
      return koper_model_pkg::fma64(a, b, c, variant).value;
    end
    return a + b + c;
  endfunction

  // decode rules of the specification: bit 0 conflict, bit 1 format
  function automatic logic [1:0] bundle_errors(logic [95:0] data);
    bit needed [32];
    bit conflict;
    for (int r = 0; r < 32; r++) needed[r] = 0;
    if (data[95]) begin
      if (data[22]) begin
        for (int x = 0; x < 3; x++) begin
          int r;
          r = int'(data[5*x +: 5]) & ~1;
          needed[r] = 1;
          needed[r + 1] = 1;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (data[23*k + 22]) begin
          for (int x = 0; x < 3; x++) needed[data[23*k + 5*x +: 5]] = 1;
        end
      end
    end
    conflict = 0;
    for (int b = 0; b < 8; b++) begin
      if (int'(needed[b]) + int'(needed[b + 8]) + int'(needed[b + 16]) + int'(needed[b + 24]) > 2) conflict = 1;
    end
    if (!data[95]) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (data[23*i + 22] && data[23*j + 22] && data[23*i + 15 +: 3] == data[23*j + 15 +: 3]) conflict = 1;
        end
      end
    end
    return {data[93:92] != 0, conflict};
  endfunction

  function automatic logic [95:0] random_bundle(bit legal);
    logic [95:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      data = {$urandom(), $urandom(), $urandom()};
      data[93:92] = ($urandom_range(0, 19) == 0) ? 2'($urandom_range(1, 3)) : 2'b00;
      data[95] = ($urandom_range(0, 3) == 0);
      for (int k = 0; k < 4; k++) begin
        data[23*k + 22] = ($urandom_range(0, 9) != 0);
        data[23*k + 15 +: 5] = 5'(24 + $urandom_range(0, 7));
        for (int x = 0; x < 3; x++) data[23*k + 5*x +: 5] = 5'($urandom_range(0, 23));
      end
      if (!legal || bundle_errors(data) == 0) break;
    end
    return data;
  endfunction

  // the effect of an executed bundle on the register model, and its export entry
  task automatic execute_bundle(int proc, int pair, logic [95:0] data, output export_t entry);
    entry.slots = '0;
    entry.fp64 = data[95];
    entry.pair = 5'(pair);
    entry.data = '0;
    if (data[95]) begin
      if (data[22]) begin
        int dst;
        dst = int'(data[19:15]) & ~1;
        for (int t = 0; t < 2; t++) begin
          logic [63:0] operand [3];
          logic [63:0] result;
          int thread;
          thread = 2 * pair + t;
          for (int x = 0; x < 3; x++) begin
            int r;
            r = int'(data[5*x +: 5]) & ~1;
            operand[x] = {model[proc][thread][r + 1], model[proc][thread][r]};
          end
          result = fma64_expected(operand[0], operand[1], operand[2], data[21:20]);
          set_word(proc, thread, dst, result[31:0]);
          set_word(proc, thread, dst + 1, result[63:32]);
          entry.data[32*t +: 32] = result[31:0];
          entry.data[64 + 32*t +: 32] = result[63:32];
        end
        entry.slots = 4'b0011;
      end
    end else begin
      logic [31:0] result [4][2];
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 2; t++) begin
          int thread;
          thread = 2 * pair + t;
          result[k][t] = fma32_expected(model[proc][thread][data[23*k +: 5]], model[proc][thread][data[23*k + 5 +: 5]],
                                        model[proc][thread][data[23*k + 10 +: 5]], data[23*k + 20 +: 2]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (data[23*k + 22]) begin
          entry.slots[k] = 1'b1;
          for (int t = 0; t < 2; t++) begin
            set_word(proc, 2*pair + t, data[23*k + 15 +: 5], result[k][t]);
            entry.data[64*k + 32*t +: 32] = result[k][t];
          end
        end
      end
    end
  endtask

  task automatic load_words(int proc, int pair, int quad, logic [255:0] data, logic [7:0] mask);
    load_valid = 1'b1;
    load_proc = proc[0];
    load_pair = 5'(pair);
    load_quad = 3'(quad);
    load_mask = mask;
    load_data = data;
    while (1) begin
      @(posedge clk);
      if (load_ready) break;
    end
    for (int j = 0; j < 4; j++) begin
      if (mask[2*j]) set_word(proc, 2*pair, 4*quad + j, data[64*j +: 32]);
      if (mask[2*j + 1]) set_word(proc, 2*pair + 1, 4*quad + j, data[64*j + 32 +: 32]);
    end
    #0.1;
    load_valid = 1'b0;
  endtask

  task automatic test_random_bundles(int cycles);
    int pairs [4];
    bit accepted_last [2];
    int rejects [2];
    logic [9:0] error_bits;
    int export_history [3];
    int executed;
    logic [1:0] response;

    axi_write(16'h4008, 32'hFFFF_FFFF, 4'hF, 0, response);
    axi_write(16'h4010, 32'h0, 4'hF, 0, response);
    axi_write(16'h4014, 32'h0, 4'hF, 0, response);
    pairs = '{16, 21, 22, 31};
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        for (int q = 0; q < 6; q++) begin
          logic [255:0] data;
          for (int j = 0; j < 8; j++) data[32*j +: 32] = random_value();
          tick();
          load_words(p, pairs[i], q, data, 8'hFF);
        end
      end
    end
    tick(10);

    accepted_last = '{0, 0};
    rejects = '{0, 0};
    error_bits = '0;
    export_history = '{0, 0, 0};
    executed = 0;
    export_checking = 1;
    for (int n = 0; n < cycles; n++) begin
      int exports_now;
      exports_now = 0;
      for (int p = 0; p < 2; p++) begin
        bit valid;
        valid = ($urandom_range(0, 9) < 6);
        if (valid) begin
          logic [95:0] data;
          int pair;
          bit accepted;
          logic [1:0] errors_found;
          data = random_bundle($urandom_range(0, 9) < 8);
          // at most three export flags in any four cycles
          if (export_history[0] + export_history[1] + export_history[2] + exports_now >= 3) data[94] = 1'b0;
          exports_now += int'(data[94]);
          pair = pairs[$urandom_range(0, 3)];
          drive_bundle(p, pair, data);
          accepted = !accepted_last[p];
          accepted_last[p] = accepted;
          errors_found = bundle_errors(data);
          if (!accepted) begin
            rejects[p]++;
            error_bits[4*p + 1] = 1'b1;
          end else if (errors_found != 0) begin
            rejects[p]++;
            if (errors_found[0]) error_bits[4*p] = 1'b1;
            if (errors_found[1]) error_bits[4*p + 2] = 1'b1;
          end else begin
            export_t entry;
            execute_bundle(p, pair, data, entry);
            executed++;
            if (data[94]) expected_exports[p].push_back(entry);
          end
        end else begin
          accepted_last[p] = 0;
          if (p == 0) bundle0_valid = 1'b0;
          else bundle1_valid = 1'b0;
        end
      end
      export_history[0] = export_history[1];
      export_history[1] = export_history[2];
      export_history[2] = exports_now;
      tick();
    end
    idle_bundles();
    tick(30);
    export_checking = 0;
    check(expected_exports[0].size() == 0 && expected_exports[1].size() == 0,
          $sformatf("random bundles: exports missing, %0d and %0d", expected_exports[0].size(),
                    expected_exports[1].size()));
    $display("   %0d bundles executed, %0d and %0d rejected", executed, rejects[0], rejects[1]);
    status_expect(16'h4010, 32'(rejects[0]), "random bundles: p0 rejects");
    status_expect(16'h4014, 32'(rejects[1]), "random bundles: p1 rejects");
    status_expect(16'h4008, 32'(error_bits), "random bundles: error bits");
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        for (int t = 0; t < 2; t++) begin
          for (int r = 24; r < 32; r++) begin
            debug_expect(p, 2 * pairs[i] + t, r, "random bundles");
          end
        end
      end
    end
  endtask

  // forwarding seen at the ports through the real slot, BYPASS_DEPTH 2, no other result in between
  task automatic test_forwarding();
    logic [95:0] producer;
    logic [95:0] consumer;
    for (int other_slot = 0; other_slot < 2; other_slot++) begin
      for (int r1 = 0; r1 < 2; r1++) begin
        for (int d = 2; d <= 12; d++) begin
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] seen;
          int first_new;
          old_value = fp32_value(3);
          debug_set(1, 30, 20, old_value);
          debug_set(1, 30, 1, fp32_value(2));
          debug_set(1, 30, 2, fp32_value(5));
          debug_set(1, 30, 4, fp32_value(1));
          producer = '0;
          producer[0 +: 23] = slot_field(1'b1, 2'b00, 20, 1, 2, 2);
          consumer = '0;
          // r4 in the same bank as r20 moves r20 to R1
          consumer[23 * other_slot +: 23] = slot_field(1'b1, 2'b00, 21, 20, 2, r1 ? 4 : 1);
          tick();
          drive_bundle(1, 15, producer);
          tick();
          idle_bundles();
          tick(d - 1);
          drive_bundle(1, 15, consumer);
          tick();
          idle_bundles();
          tick(20);
          new_value = fp32_result(model[1][30][1], model[1][30][2], model[1][30][2]);
          first_new = other_slot ? (r1 ? 10 : 11) : 5;
          seen = (d >= first_new) ? new_value : old_value;
          set_word(1, 30, 20, new_value);
          set_word(1, 30, 21, fp32_result(seen, model[1][30][2], model[1][30][r1 ? 4 : 1]));
          forget(1, 31, 20);
          forget(1, 31, 21);
          debug_expect(1, 30, 21, $sformatf("forwarding, %s slot, %s operand, distance %0d",
                                            other_slot ? "other" : "same", r1 ? "R1" : "R0", d));
        end
      end
    end
  endtask

  task automatic test_export_content();
    logic [95:0] data;
    longint sampled;
    data = '0;
    data[94] = 1'b1;
    data[23 +: 23] = slot_field(1'b1, 2'b00, 27, 1, 2, 3);
    data[69 +: 23] = slot_field(1'b1, 2'b00, 20, 4, 5, 6);
    tick(20);
    drive_bundle(1, 1, data);
    @(posedge clk);
    sampled = cycle;
    #0.1;
    idle_bundles();
    model_fp32(1, 1, data);
    tick(20);
    check(last_export_cycle == sampled + 14, $sformatf("export shown after c+12: sampled %0d shown %0d", sampled,
                                                       last_export_cycle));
    check(last_slots == 4'b1010 && last_proc == 1'b1 && last_fp64 == 1'b0 && last_pair == 5'd1, "export tags");
    check(last_export[1][0] == model[1][2][27] && last_export[1][1] == model[1][3][27], "export slot 1 data");
    check(last_export[3][0] == model[1][2][20] && last_export[3][1] == model[1][3][20], "export slot 3 data");
    check(last_export[0][0] == 0 && last_export[0][1] == 0 && last_export[2][0] == 0 && last_export[2][1] == 0,
          "export disabled slots zero");

    // both processors at one edge, three times in a row: processor 0 first, data kept apart
    export_log.delete();
    for (int i = 0; i < 3; i++) begin
      data = '0;
      data[94] = 1'b1;
      data[0 +: 23] = slot_field(1'b1, 2'b00, 16 + i, i, i + 1, i + 2);
      drive_bundle(0, 1, data);
      model_fp32(0, 1, data);
      data[0 +: 23] = slot_field(1'b1, 2'b00, 17 + i, i + 3, i + 2, i + 1);
      drive_bundle(1, 1, data);
      model_fp32(1, 1, data);
      tick();
      idle_bundles();
      tick();
    end
    tick(20);
    check(export_log.size() == 6, $sformatf("six exports, saw %0d", export_log.size()));
    for (int i = 0; i < 6 && i < export_log.size(); i++) begin
      int p;
      int r;
      p = i % 2;
      r = 16 + i / 2 + p;
      check(export_log[i][261] == p[0] && export_log[i][31:0] == model[p][2][r] && export_log[i][63:32] == model[p][3][r],
            $sformatf("export %0d order and data", i));
    end
  endtask

  task automatic test_fp64_bundle();
    logic [95:0] data;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    // pairs r2:r3, r10:r11, r4:r5 into r12:r13 with the integer stand-in network
    for (int t = 0; t < 2; t++) begin
      a = fp64_value(1000 + 7 * t);
      b = fp64_value(-33 + t);
      c = fp64_value(12345);
      debug_set(0, 10 + t, 2, a[31:0]);
      debug_set(0, 10 + t, 3, a[63:32]);
      debug_set(0, 10 + t, 10, b[31:0]);
      debug_set(0, 10 + t, 11, b[63:32]);
      debug_set(0, 10 + t, 4, c[31:0]);
      debug_set(0, 10 + t, 5, c[63:32]);
    end
    data = '0;
    data[95] = 1'b1;
    data[94] = 1'b1;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 13, 3, 10, 4);
    data[23 +: 23] = slot_field(1'b1, 2'b00, 0, 0, 0, 0);
    tick();
    drive_bundle(0, 5, data);
    tick();
    idle_bundles();
    for (int t = 0; t < 2; t++) begin
      a = {model[0][10+t][3], model[0][10+t][2]};
      b = {model[0][10+t][11], model[0][10+t][10]};
      c = {model[0][10+t][5], model[0][10+t][4]};
      c = fp64_result(a, b, c);
      set_word(0, 10 + t, 12, c[31:0]);
      set_word(0, 10 + t, 13, c[63:32]);
    end
    tick(20);
    for (int t = 0; t < 2; t++) begin
      debug_expect(0, 10 + t, 12, "fp64 low word");
      debug_expect(0, 10 + t, 13, "fp64 high word");
      debug_expect(0, 10 + t, 0, "fp64 ignores slot 1 fields");
    end
    check(last_fp64 == 1'b1 && last_slots == 4'b0011, "fp64 export tags");
    check(last_export[0][0] == model[0][10][12] && last_export[1][0] == model[0][10][13], "fp64 export even");
    check(last_export[0][1] == model[0][11][12] && last_export[1][1] == model[0][11][13], "fp64 export odd");
  endtask

  task automatic test_read_and_write_together();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    // AR and AW with W at one edge: the write is carried out first
    @(posedge ctl_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = bank_address(1, 20, 7);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h5A5A_0707;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = bank_address(1, 20, 7);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge ctl_clk);
    check(s_axi_awready && s_axi_wready && s_axi_arready, "all readies high when idle");
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    while (!s_axi_bvalid) @(posedge ctl_clk);
    write_response = s_axi_bresp;
    check(!s_axi_rvalid, "write answered before the read");
    @(posedge ctl_clk);
    #0.1;
    s_axi_bready = 1'b0;
    while (!s_axi_rvalid) @(posedge ctl_clk);
    value = s_axi_rdata;
    read_response = s_axi_rresp;
    #0.1;
    s_axi_rready = 1'b0;
    set_word(1, 20, 7, 32'h5A5A_0707);
    check(write_response == 0 && read_response == 0 && value == 32'h5A5A_0707, "read after write returns new word");

    // AR alone holds off AW and W
    @(posedge ctl_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h4000;
    @(posedge ctl_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h4010;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 0;
    @(posedge ctl_clk);
    check(!s_axi_awready && !s_axi_wready, "AW and W held off during a read");
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) @(posedge ctl_clk);
    check(s_axi_rdata == 32'h4B46_0001, "read of ID");
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic test_resets();
    logic [95:0] data;
    logic [31:0] value;
    logic [1:0] response;
    // rst_n alone while a debug read waits for a busy bank
    data = '0;
    data[0 +: 23] = slot_field(1'b1, 2'b00, 31, 0, 8, 0);
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          drive_bundle(0, 0, data);
          tick();
          idle_bundles();
          tick();
        end
      end
      begin
        tick(4);
        axi_read(bank_address(0, 0, 16), value, response);
        check(response == 2'b10 && value == 0, $sformatf("read cancelled by rst_n, resp %0d", response));
      end
      begin
        tick(12);
        rst_n = 1'b0;
        tick(2);
        check(!load_ready, "load_ready low in reset");
        tick(8);
        rst_n = 1'b1;
      end
    join
    tick(2);
    check(!exp_valid, "no export after reset");
    tick(4);
    // a bundle cut by the reset may or may not have written r31 of pair 0
    forget(0, 0, 31);
    forget(0, 1, 31);
    debug_expect(0, 0, 16, "read after rst_n");
    status_expect(16'h4008, 32'h0, "status cleared by rst_n");
    status_expect(16'h400C, 32'h0000_0008, "credits reloaded");

    // ctl_rst_n alone during a read that waits: no response, then a fresh read works
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          drive_bundle(0, 0, data);
          tick();
          idle_bundles();
          tick();
        end
      end
      begin
        @(posedge ctl_clk);
        #0.1;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = bank_address(0, 0, 16);
        s_axi_rready = 1'b1;
        @(posedge ctl_clk);
        #0.1;
        s_axi_arvalid = 1'b0;
        tick(4);
        ctl_rst_n = 1'b0;
        tick(8);
        ctl_rst_n = 1'b1;
      end
      begin
        int saw;
        saw = 0;
        repeat (40) begin
          @(negedge clk);
          if (s_axi_rvalid) saw++;
        end
        check(saw == 0, "no response after ctl_rst_n");
      end
    join
    s_axi_rready = 1'b0;
    forget(0, 0, 31);
    tick(20);
    debug_expect(0, 0, 16, "read after ctl_rst_n");
    status_expect(16'h4000, 32'h4B46_0001, "ID after ctl_rst_n");
  endtask

  // status after a reset: every counter and sticky bit cleared, credits full, nothing exported
  task automatic test_status_after_reset();
    check(exported == 0, $sformatf("nothing exported after the first reset, saw %0d", exported));
    status_expect(16'h4008, 32'h0, "ERROR after reset");
    status_expect(16'h400C, 32'h0000_0008, "EXPORT after reset");
    status_expect(16'h4010, 32'h0, "P0_REJECTS after reset");
    status_expect(16'h4014, 32'h0, "P1_REJECTS after reset");
    status_expect(16'h4018, 32'h0, "EXPORT_DROPS after reset");
    for (int i = 0; i < 8; i++) begin
      status_expect(16'(16'h4100 + 16 * i), 32'h0, $sformatf("SLOT_OPS %0d after reset", i));
      status_expect(16'(16'h4104 + 16 * i), 32'h0, $sformatf("SLOT_FLAGS %0d after reset", i));
    end
    for (int p = 0; p < 2; p++) begin
      status_expect(16'(16'h4200 + 16 * p), 32'h0, $sformatf("FP64_OPS %0d after reset", p));
      status_expect(16'(16'h4204 + 16 * p), 32'h0, $sformatf("FP64_FLAGS %0d after reset", p));
    end
  endtask

  // resets at their minimum length in every cycle of a debug transfer
  // Each run presents one request at a ctl_clk edge c0, asserts rst_n, ctl_rst_n or both for 8 clk cycles from
  // c0 + offset, and then reads another word at the first cycle the slave takes requests again. A and R are the
  // clk edges that sample rst_n low and high again, A' and R' the ctl_clk edges that do so for ctl_rst_n, and
  // ctl_clk rises on the odd clk cycles here.
  typedef struct {
    longint at;
    bit     awready;
    bit     wready;
    bit     arready;
    bit     bvalid;
    bit     rvalid;
    bit     aw_take;
    bit     w_take;
    bit     ar_take;
  } slave_edge_t;

  slave_edge_t slave_edges [$];
  bit          sweep_recording;
  bit          sweep_write_issued;

  always @(posedge ctl_clk) begin
    if (sweep_recording) begin
      slave_edge_t e;
      e.at = cycle;
      e.awready = s_axi_awready;
      e.wready = s_axi_wready;
      e.arready = s_axi_arready;
      e.bvalid = s_axi_bvalid;
      e.rvalid = s_axi_rvalid;
      e.aw_take = s_axi_awvalid & s_axi_awready;
      e.w_take = s_axi_wvalid & s_axi_wready;
      e.ar_take = s_axi_arvalid & s_axi_arready;
      slave_edges.push_back(e);
    end
  end

  always @(posedge clk) begin
    if (sweep_recording && dut.bank_write_issued != 2'b00) begin
      sweep_write_issued = 1;
    end
  end

  function automatic longint next_ctl_edge(longint at);
    return (at % 2 == 1) ? at : at + 1;
  endfunction

  task automatic sweep_run(int kind, int resets, int offset, logic [15:0] old_address, logic [31:0] old_value,
                           logic [31:0] new_value, logic [15:0] other_address, logic [31:0] other_value,
                           output bit written);
    // kind: 0 bank read, 1 bank read of a busy bank, 2 bank write, 3 status read of ID, 4 bank write whose data
    // follows its address by six ctl_clk cycles
    bit          is_write;
    bit          master_dropped;
    bit          old_answered;
    longint      old_answer_at;
    longint      old_accept_at;
    longint      old_first_take_at;
    logic [1:0]  old_resp;
    logic [31:0] old_data;
    bit          fresh_answered;
    logic [1:0]  fresh_resp;
    logic [31:0] fresh_data;
    longint      fresh_presented;
    longint      c0;
    longint      a;
    longint      r;
    longint      x;
    longint      y;
    longint      a_ctl;
    longint      r_ctl;
    longint      first_open;
    bit          old_done_at_open;
    bit          reset_over;
    bit          master_done;
    bit          busy_done;
    logic [95:0] busy;

    is_write = (kind == 2 || kind == 4);
    master_dropped = 0;
    reset_over = 0;
    master_done = 0;
    busy_done = 0;
    old_answered = 0;
    old_accept_at = -1;
    old_first_take_at = -1;
    old_answer_at = -1;
    fresh_answered = 0;
    old_done_at_open = 0;
    slave_edges.delete();
    sweep_write_issued = 0;
    busy = '0;
    busy[0 +: 23] = slot_field(1'b1, 2'b00, 31, 0, 8, 0);

    @(posedge ctl_clk);
    sweep_recording = 1;
    c0 = cycle;
    a = c0 + offset + 1;
    r = a + 8;
    x = next_ctl_edge(a + 2);
    y = next_ctl_edge(r + 2);
    a_ctl = next_ctl_edge(a);
    r_ctl = next_ctl_edge(r);
    first_open = 0;
    if (resets != 1) first_open = y + 2;
    if (resets != 0 && r_ctl + 6 > first_open) first_open = r_ctl + 6;

    fork
      // the request, taken back when ctl_rst_n resets the master with the slave
      begin
        #0.1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        if (is_write) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = old_address;
          s_axi_wvalid = (kind == 2);
          s_axi_wdata = new_value;
          s_axi_wstrb = 4'hF;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = old_address;
        end
        for (int n = 0; n < 200 && !master_dropped && !old_answered; n++) begin
          bit aw_done;
          bit w_done;
          bit ar_done;
          @(posedge ctl_clk);
          if (master_dropped) break;
          aw_done = s_axi_awvalid && s_axi_awready;
          w_done = s_axi_wvalid && s_axi_wready;
          ar_done = s_axi_arvalid && s_axi_arready;
          if (is_write && s_axi_bvalid && !s_axi_awvalid && !s_axi_wvalid) begin
            old_answered = 1;
            old_answer_at = cycle;
            old_resp = s_axi_bresp;
          end else if (!is_write && s_axi_rvalid && !s_axi_arvalid) begin
            old_answered = 1;
            old_answer_at = cycle;
            old_resp = s_axi_rresp;
            old_data = s_axi_rdata;
          end
          #0.1;
          if (aw_done) s_axi_awvalid = 1'b0;
          if (w_done) s_axi_wvalid = 1'b0;
          if (ar_done) s_axi_arvalid = 1'b0;
          if ((aw_done || w_done || ar_done) && old_first_take_at < 0) begin
            old_first_take_at = cycle;
          end
          if ((aw_done || w_done || ar_done) && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid) begin
            old_accept_at = cycle;
          end
          // kind 4 sends its data six ctl_clk cycles after the address
          if (kind == 4 && n == 5) s_axi_wvalid = 1'b1;
        end
        check(master_dropped || old_answered, $sformatf("sweep kind %0d resets %0d offset %0d: request never answered",
                                                        kind, resets, offset));
        master_done = 1;
      end
      // the resets
      begin
        @(negedge clk);
        tick(offset);
        if (resets != 1) rst_n = 1'b0;
        if (resets != 0) begin
          ctl_rst_n = 1'b0;
          master_dropped = 1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        tick(8);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        reset_over = 1;
      end
      // bundles that keep bank 0 of processor 0 busy
      begin
        if (kind == 1) begin
          for (int i = 0; i < 24; i++) begin
            drive_bundle(0, 0, busy);
            tick();
            idle_bundles();
            tick();
          end
        end
        busy_done = 1;
      end
    join_none
    // the fresh read starts once the reset is over and the read channel is free
    @(negedge clk);
    while (!reset_over || s_axi_arvalid === 1'b1) @(negedge clk);
    fresh_presented = cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = other_address;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    old_done_at_open = master_dropped || (old_answered && old_answer_at < first_open);
    for (int n = 0; n < 300; n++) begin
      @(posedge ctl_clk);
      if (s_axi_arvalid && s_axi_arready) begin
        #0.1;
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    for (int n = 0; n < 300; n++) begin
      @(posedge ctl_clk);
      if (s_axi_rvalid) begin
        fresh_answered = 1;
        fresh_resp = s_axi_rresp;
        fresh_data = s_axi_rdata;
        break;
      end
    end
    while (!master_done || !busy_done) @(negedge clk);
    #0.1;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    sweep_recording = 0;
    written = sweep_write_issued;

    if ($test$plusargs("sweep_trace")) begin
      $display("sweep kind %0d resets %0d offset %0d: c0 %0d A %0d X %0d Y %0d A' %0d R' %0d open %0d, old taken %0d answered %0d at %0d resp %0d data %h, written %0d, next read %0d %h",
               kind, resets, offset, c0, a, x, y, a_ctl, r_ctl, first_open, old_accept_at, old_answered, old_answer_at,
               old_resp, old_data, written, fresh_resp, fresh_data);
    end

    // fresh read: answered with the word of its own address
    check(fresh_answered && fresh_resp == 2'b00 && fresh_data === other_value,
          $sformatf("sweep kind %0d resets %0d offset %0d: next read answered %0d resp %0d data %h, expected %h",
                    kind, resets, offset, fresh_answered, fresh_resp, fresh_data, other_value));

    // the old request
    if (old_answered) begin
      if (!is_write && old_resp == 2'b10) begin
        check(old_data === 32'h0, $sformatf("sweep kind %0d resets %0d offset %0d: SLVERR read data %h", kind,
                                              resets, offset, old_data));
      end
      if (old_resp == 2'b00) begin
        if (kind == 3) begin
          check(old_data === 32'h4B46_0001, $sformatf("sweep offset %0d: ID read %h", offset, old_data));
        end else if (!is_write) begin
          check(old_data === old_value, $sformatf("sweep kind %0d resets %0d offset %0d: read %h, expected %h",
                                                  kind, resets, offset, old_data, old_value));
        end else begin
          check(written, $sformatf("sweep resets %0d offset %0d: write answered OKAY but not carried out",
                                   resets, offset));
        end
        // a request taken by X whose answer reached the slave after X ends with SLVERR
        if (resets != 1 && old_first_take_at >= 0 && old_first_take_at <= x && old_answer_at > x + 2) begin
          check(1'b0, $sformatf("sweep kind %0d resets %0d offset %0d: OKAY at %0d after X %0d", kind, resets, offset,
                                old_answer_at, x));
        end
      end
      if (resets != 0) begin
        check(old_answer_at < a_ctl + 4, $sformatf("sweep kind %0d resets %0d offset %0d: response at %0d after A' %0d",
                                                   kind, resets, offset, old_answer_at, a_ctl));
      end
    end else if (resets == 0) begin
      check(1'b0, $sformatf("sweep kind %0d offset %0d: no response after rst_n alone", kind, offset));
    end

    // readies and valids edge by edge
    foreach (slave_edges[i]) begin
      slave_edge_t e;
      bit ready;
      e = slave_edges[i];
      ready = e.awready | e.wready | e.arready;
      if (resets != 1 && e.at > x && e.at <= y) begin
        check(!ready, $sformatf("sweep kind %0d resets %0d offset %0d: ready at %0d inside (X %0d, Y %0d]", kind,
                                resets, offset, e.at, x, y));
      end
      if (resets != 0 && e.at >= a_ctl + 4 && e.at <= r_ctl + 4) begin
        check(!ready, $sformatf("sweep kind %0d resets %0d offset %0d: ready at %0d inside [A'+2, R'+2]", kind,
                                resets, offset, e.at));
      end
      if (resets != 0 && e.at >= a_ctl + 4 && e.at <= first_open) begin
        check(!e.bvalid && !e.rvalid, $sformatf("sweep kind %0d resets %0d offset %0d: response valid at %0d", kind,
                                                 resets, offset, e.at));
      end
      // a request waiting at the first edge after the windows is taken there, when the slave is idle
      if (e.at == first_open && old_done_at_open && fresh_presented < first_open) begin
        check(e.ar_take || e.aw_take || e.w_take, $sformatf("sweep kind %0d resets %0d offset %0d: no request taken at %0d",
                                                             kind, resets, offset, e.at));
      end
    end
  endtask

  task automatic test_reset_sweep();
    int proc [5];
    int thread [5];
    int register [5];
    int runs;
    // kind 0: p1 r11 (bank 3), kind 1: p0 r16 (bank 0, busy), kind 2: p1 r13 (bank 5), kind 3: ID, kind 4: p0 r6
    proc = '{1, 0, 1, 0, 0};
    thread = '{40, 0, 41, 0, 43};
    register = '{11, 16, 13, 0, 6};
    runs = 0;
    for (int kind = 0; kind < 5; kind++) begin
      debug_set(proc[kind], thread[kind], register[kind], 32'hC0DE_0000 + 32'(kind));
      debug_set(1 - proc[kind], 50, 9, 32'h0DD0_0000 + 32'(kind));
      for (int resets = 0; resets < 3; resets++) begin
        for (int offset = 0; offset < 28; offset++) begin
          bit written;
          logic [31:0] old_value;
          logic [31:0] new_value;
          old_value = model[proc[kind]][thread[kind]][register[kind]];
          new_value = 32'h5EED_0000 + 32'(runs);
          sweep_run(kind, resets, offset, (kind == 3) ? 16'h4000 : bank_address(proc[kind], thread[kind], register[kind]),
                    old_value, new_value, bank_address(1 - proc[kind], 50, 9), model[1 - proc[kind]][50][9], written);
          if (kind == 1) begin
            forget(0, 0, 31);
            forget(0, 1, 31);
          end
          if ((kind == 2 || kind == 4) && written) begin
            set_word(proc[kind], thread[kind], register[kind], new_value);
          end
          tick(4);
          if (kind != 3) begin
            debug_expect(proc[kind], thread[kind], register[kind],
                         $sformatf("sweep kind %0d resets %0d offset %0d, word afterwards", kind, resets, offset));
          end
          runs++;
        end
      end
    end
    $display("   %0d reset runs", runs);
  endtask

  // debug writes while loads drain into the other half of the banks: the load's word and data must stay in
  // its own four banks
  task automatic test_debug_write_beside_loads();
    logic [255:0] data;
    for (int n = 0; n < 16; n++) begin
      int p;
      int quad;
      int register;
      logic [31:0] value;
      logic [1:0] response;
      p = n % 2;
      quad = (n / 2) % 4;
      // a register in the other half of the banks, on the load's own word and on a word of its own
      register = 4 * (quad ^ 1) + (n % 4);
      for (int r = 0; r < 32; r++) debug_set(p, 20, r, 32'h1111_0000 + 32'(r));
      debug_set(p, 6, register, 32'h2222_0000 + 32'(n));
      for (int j = 0; j < 8; j++) data[32*j +: 32] = 32'hA000_0000 + 32'(256 * n + j);
      value = 32'h5A00_0000 + 32'(n);
      tick();
      load_valid = 1'b1;
      load_proc = p[0];
      load_pair = 5'd10;
      load_quad = 3'(quad);
      load_mask = 8'hFF;
      load_data = data;
      tick(n % 5);
      axi_write(bank_address(p, 6, register), value, 4'hF, 0, response);
      check(response == 2'b00, $sformatf("debug write beside loads, response %0d", response));
      set_word(p, 6, register, value);
      tick(2);
      load_valid = 1'b0;
      for (int j = 0; j < 4; j++) begin
        set_word(p, 20, 4 * quad + j, data[64*j +: 32]);
        set_word(p, 21, 4 * quad + j, data[64*j + 32 +: 32]);
      end
      tick(12);
      debug_expect(p, 6, register, "debug write beside loads");
      for (int r = 0; r < 32; r++) debug_expect(p, 20, r, "load beside a debug write");
    end
  endtask

  // status clears: SLOT_CLEAR and FP64_CLEAR reach their own counters only, and an event at the clearing edge
  // counts after the clear (the clearing edge and the result edges are read at the top's wires)
  longint clear_edge;
  int     counted_after_clear;
  int     clear_watch;
  int     clear_watch_fp64;

  always @(posedge clk) begin
    if (clear_watch >= 0) begin
      if (dut.slot_clear[clear_watch]) begin
        clear_edge = cycle;
        counted_after_clear = 0;
      end else if (clear_edge >= 0 && dut.slot_res_valid[clear_watch / 4][clear_watch % 4]) begin
        counted_after_clear++;
      end
    end
    if (clear_watch_fp64 >= 0) begin
      if (dut.fp64_clear[clear_watch_fp64]) begin
        clear_edge = cycle;
        counted_after_clear = 0;
      end else if (clear_edge >= 0 && dut.gang_res_valid[clear_watch_fp64]) begin
        counted_after_clear++;
      end
    end
  end

  bit watch_rejects;
  int rejects_after_clear;

  always @(posedge clk) begin
    if (watch_rejects) begin
      if (dut.u_status.write_p0) rejects_after_clear = 0;
      if (rejects_after_clear >= 0 && (dut.error_conflict[0] | dut.error_spacing[0] | dut.error_format[0])) begin
        rejects_after_clear++;
      end
    end
  end

  task automatic read_status(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == 2'b00, $sformatf("status read %h response %0d", address, response));
  endtask

  task automatic test_status_clears();
    logic [95:0] fp32;
    logic [95:0] fp64;
    logic [31:0] ops_before [10];
    logic [31:0] ops [10];
    logic [31:0] flags [10];
    logic [1:0] response;

    // every slot of both processors and the fp64 path of processor 0 produce results
    for (int p = 0; p < 2; p++) for (int t = 44; t < 46; t++) for (int r = 0; r < 12; r++) begin
      debug_set(p, t, r, random_value());
    end
    fp32 = '0;
    for (int k = 0; k < 4; k++) fp32[23*k +: 23] = slot_field(1'b1, 2'b00, 24 + k, k, k + 4, k + 8);
    fp64 = '0;
    fp64[95] = 1'b1;
    fp64[0 +: 23] = slot_field(1'b1, 2'b00, 28, 0, 2, 4);
    for (int i = 0; i < 10; i++) read_status(16'(i < 8 ? 16'h4100 + 16 * i : 16'h4200 + 16 * (i - 8)), ops_before[i]);
    tick();
    for (int n = 0; n < 5; n++) begin
      drive_bundle(0, 22, fp32);
      drive_bundle(1, 22, fp32);
      tick();
      idle_bundles();
      tick();
      drive_bundle(0, 22, fp64);
      tick();
      idle_bundles();
      tick();
    end
    idle_bundles();
    model_fp32(0, 22, fp32);
    model_fp32(1, 22, fp32);
    for (int t = 44; t < 46; t++) for (int r = 28; r < 30; r++) forget(0, t, r);
    tick(20);
    for (int i = 0; i < 10; i++) begin
      read_status(16'(i < 8 ? 16'h4100 + 16 * i : 16'h4200 + 16 * (i - 8)), ops[i]);
      read_status(16'(i < 8 ? 16'h4104 + 16 * i : 16'h4204 + 16 * (i - 8)), flags[i]);
      check(ops[i] - ops_before[i] == ((i < 8) ? 10 : (i == 8) ? 10 : 0),
            $sformatf("results counted in status %0d: %0d", i, ops[i] - ops_before[i]));
    end
    if (real_mode) begin
      check(flags[0][0] && flags[8][0], "inexact results flagged");
    end

    // each clear reaches its own counter only
    for (int c = 0; c < 10; c++) begin
      axi_write(16'(c < 8 ? 16'h4108 + 16 * c : 16'h4208 + 16 * (c - 8)), 32'h0, 4'hF, 0, response);
      check(response == 2'b00, $sformatf("clear %0d response %0d", c, response));
      status_expect(16'(c < 8 ? 16'h4108 + 16 * c : 16'h4208 + 16 * (c - 8)), 32'h0, "clear register reads 0");
      ops[c] = 0;
      flags[c] = 0;
      for (int i = 0; i < 10; i++) begin
        status_expect(16'(i < 8 ? 16'h4100 + 16 * i : 16'h4200 + 16 * (i - 8)), ops[i],
                      $sformatf("after clear %0d, ops %0d", c, i));
        status_expect(16'(i < 8 ? 16'h4104 + 16 * i : 16'h4204 + 16 * (i - 8)), flags[i],
                      $sformatf("after clear %0d, flags %0d", c, i));
      end
    end

    // clears in a stream of results, at every phase of the stream
    for (int phase = 0; phase < 6; phase++) begin
      for (int fp = 0; fp < 2; fp++) begin
        logic [31:0] value;
        clear_edge = -1;
        clear_watch = fp ? -1 : 1;
        clear_watch_fp64 = fp ? 0 : -1;
        // valid on every cycle: every other bundle is executed, so a result leaves the slot on every edge
        tick();
        drive_bundle(0, 22, fp ? fp64 : fp32);
        tick(phase);
        axi_write(fp ? 16'h4208 : 16'h4118, 32'h0, 4'hF, 0, response);
        tick(phase);
        idle_bundles();
        tick(20);
        clear_watch = -1;
        clear_watch_fp64 = -1;
        read_status(fp ? 16'h4200 : 16'h4110, value);
        check(clear_edge >= 0 && value == 32'(counted_after_clear),
              $sformatf("%s clear in a stream, phase %0d: read %0d, results from the clearing edge on %0d",
                        fp ? "fp64" : "slot", phase, value, counted_after_clear));
      end
    end
    model_fp32(0, 22, fp32);
    for (int t = 44; t < 46; t++) for (int r = 28; r < 30; r++) forget(0, t, r);
  endtask

  // saturating counters: rejected bundles and dropped export entries
  task automatic test_counter_saturation();
    logic [95:0] data;
    logic [31:0] value;
    logic [1:0] response;

    // valid on every cycle with a format error: one is rejected, the next dropped, so each cycle counts once
    axi_write(16'h4010, 32'h0, 4'hF, 0, response);
    axi_write(16'h4014, 32'h0, 4'hF, 0, response);
    data = '0;
    data[92] = 1'b1;
    tick();
    drive_bundle(0, 3, data);
    drive_bundle(1, 3, data);
    tick(65530);
    idle_bundles();
    tick(4);
    status_expect(16'h4010, 32'd65530, "p0 rejects just below saturation");
    status_expect(16'h4014, 32'd65530, "p1 rejects just below saturation");
    drive_bundle(0, 3, data);
    drive_bundle(1, 3, data);
    tick(10);
    idle_bundles();
    tick(4);
    status_expect(16'h4010, 32'hFFFF, "p0 rejects saturated");
    status_expect(16'h4014, 32'hFFFF, "p1 rejects saturated");

    // a clear in the middle of events: the event at the clearing edge counts after it
    rejects_after_clear = -1;
    watch_rejects = 1;
    tick();
    drive_bundle(0, 3, data);
    tick(20);
    axi_write(16'h4010, 32'h0, 4'hF, 0, response);
    tick(20);
    idle_bundles();
    tick(4);
    watch_rejects = 0;
    tick(4);
    status_expect(16'h4014, 32'hFFFF, "p1 rejects kept by the p0 clear");
    axi_read(16'h4010, value, response);
    check(value == 32'(rejects_after_clear), $sformatf("p0 rejects after a clear among events: %0d, from the clearing edge on %0d",
                                                     value, rejects_after_clear));
    axi_write(16'h4010, 32'h0, 4'hF, 0, response);
    axi_write(16'h4014, 32'h0, 4'hF, 0, response);
    status_expect(16'h4014, 32'h0, "p1 rejects cleared");
    axi_write(16'h4008, 32'hFFFF_FFFF, 4'hF, 0, response);

    // export entries with the credits withheld: after 8 sent and 8 buffered, both processors drop one entry on
    // the same edge every other cycle
    axi_write(16'h4018, 32'h0, 4'hF, 0, response);
    status_expect(16'h400C, 32'h0000_0008, "credits full before the drops");
    credit_hold = 1;
    data = '0;
    data[94] = 1'b1;
    tick();
    for (int n = 0; n < 20; n++) begin
      drive_bundle(0, 3, data);
      drive_bundle(1, 3, data);
      tick();
      idle_bundles();
      tick();
    end
    tick(20);
    status_expect(16'h4018, 32'd24, "drops before saturation");
    tick();
    for (int n = 0; n < 32755; n++) begin
      drive_bundle(0, 3, data);
      drive_bundle(1, 3, data);
      tick();
      idle_bundles();
      tick();
    end
    tick(20);
    status_expect(16'h4018, 32'hFFFE, "drops at 0xFFFE");
    tick();
    drive_bundle(0, 3, data);
    drive_bundle(1, 3, data);
    tick();
    idle_bundles();
    tick(20);
    status_expect(16'h4018, 32'hFFFF, "two drops on one edge saturate");
    for (int n = 0; n < 4; n++) begin
      drive_bundle(n % 2, 3, data);
      tick();
      idle_bundles();
      tick();
    end
    tick(20);
    status_expect(16'h4018, 32'hFFFF, "drops stay saturated");
    status_expect(16'h4008, 32'h100, "overflow bit");
    credit_hold = 0;
    tick(60);
    status_expect(16'h400C, 32'h0000_0008, "credits back after the drops");
    axi_write(16'h4018, 32'h0, 4'hF, 0, response);
    status_expect(16'h4018, 32'h0, "drops cleared");
    axi_write(16'h4008, 32'hFFFF_FFFF, 4'hF, 0, response);
  endtask

  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    bundle0_valid = 0;
    bundle1_valid = 0;
    bundle0_pair = 0;
    bundle1_pair = 0;
    bundle0_data = 0;
    bundle1_data = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    load_valid = 0;
    load_proc = 0;
    load_pair = 0;
    load_quad = 0;
    load_mask = 0;
    load_data = 0;
    exp_credit = 0;
    scan_en = 0;
    scan_in = 0;
    exported = 0;
    real_mode = $test$plusargs("real");
    clear_watch = -1;
    clear_watch_fp64 = -1;
    for (int p = 0; p < 2; p++) for (int t = 0; t < 64; t++) for (int r = 0; r < 32; r++) forget(p, t, r);
    reset_all();
    reset_done = 1;
    $display("-- test_status_after_reset at %0d", cycle);
    test_status_after_reset();

    $display("-- test_debug_access at %0d", cycle);
    test_debug_access();
    $display("-- test_fp32_bundles at %0d", cycle);
    test_fp32_bundles();
    $display("-- test_decode_rules at %0d", cycle);
    test_decode_rules();
    $display("-- test_loads at %0d", cycle);
    test_loads();
    $display("-- test_load_rate at %0d", cycle);
    test_load_rate();
    $display("-- test_export_credits at %0d", cycle);
    test_export_credits();
    $display("-- test_debug_timeout at %0d", cycle);
    test_debug_timeout();
    $display("-- test_export_content at %0d", cycle);
    test_export_content();
    $display("-- test_fp64_bundle at %0d", cycle);
    test_fp64_bundle();
    $display("-- test_read_and_write_together at %0d", cycle);
    test_read_and_write_together();
    $display("-- test_load_bound at %0d", cycle);
    test_load_bound();
    $display("-- test_random_bundles at %0d", cycle);
    test_random_bundles(600);
    if (real_mode) begin
      $display("-- test_forwarding at %0d", cycle);
      test_forwarding();
    end
    $display("-- test_resets at %0d", cycle);
    test_resets();
    $display("-- test_reset_sweep at %0d", cycle);
    test_reset_sweep();
    $display("-- test_debug_write_beside_loads at %0d", cycle);
    test_debug_write_beside_loads();
    $display("-- test_status_clears at %0d", cycle);
    test_status_clears();
    $display("-- test_counter_saturation at %0d", cycle);
    test_counter_saturation();

    if (errors == 0) begin
      $display("TOP DEV PASS, %0d checks", checks);
    end else begin
      $display("TOP DEV FAIL, %0d of %0d checks missed", errors, checks);
    end
    $finish;
  end

  // the bank ends keep their own copies of the debug request fields, which is exact only while the fields stay
  // still from the cycle before the request rises to the end of the access
  logic [47:0] debug_fields_before;

  always @(posedge clk) begin
    logic [47:0] fields;
    fields = {dut.bank_write, dut.bank_proc, dut.bank_index, dut.bank_word, dut.bank_half, dut.bank_data, dut.bank_strobe};
    if (reset_done && dut.bank_request === 1'b1) begin
      check(fields === debug_fields_before, "debug request fields move while the request is raised");
    end
    debug_fields_before = fields;
  end

  // control outputs are known from the end of the first reset on

  always @(negedge clk) begin
    if (reset_done && $isunknown({load_ready, exp_valid, exp_proc, exp_pair, exp_fp64, exp_slots, s_axi_awready,
                                  s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
                                  scan_out})) begin
      check(1'b0, "control output unknown");
    end
  end

  // cycle trace of the debug slave, with +trace
  initial begin
    if ($test$plusargs("trace")) begin
      repeat (90) begin
        @(negedge clk);
        $display("%0d rst=%b ctl_rst=%b seen=%b/%b ar=%b/%b aw=%b/%b w=%b/%b b=%b st=%0d toggles=%b%b access=%0d rvalid=%b", cycle,
                 dut.rst, dut.ctl_rst, dut.rst_in_ctl, dut.ctl_rst_in_clk, s_axi_arvalid, s_axi_arready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid,
                 dut.u_debug.slave_state, dut.u_debug.request_toggle, dut.u_debug.response_toggle,
                 dut.u_debug.access_state, s_axi_rvalid);
      end
    end
  end

  initial begin
    #1000000;
    $display("TOP DEV FAIL watchdog");
    $finish;
  end

endmodule
