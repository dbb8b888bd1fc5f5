diff -ru a/tb/koper_fma_tb.sv b/tb/koper_fma_tb.sv
--- a/tb/koper_fma_tb.sv
+++ b/tb/koper_fma_tb.sv
@@ -356,6 +356,7 @@
   // status model
 
   logic [15:0] error_bits = '0;
+  bit          timeout_unknown = 0;
   int          rejects [2];
   int          export_drops = 0;
   logic [31:0] slot_ops [8];
@@ -561,12 +562,15 @@
   function automatic logic [31:0] status_model_value(int history, output bit known);
     known = 1;
     case (history)
-      0: return 32'h4B46_0001;
+      0: return BLOCK_ID;
       1: begin
         known = bypass_depth > 0;
         return {12'd0, 4'd8, 4'd0, 4'd8, 5'd0, 3'(bypass_depth)};
       end
-      2: return {16'd0, error_bits};
+      2: begin
+        known = !timeout_unknown;
+        return {16'd0, error_bits};
+      end
       3: return {20'd0, 4'(export_buffer.size()), 4'd0, 4'(export_credits)};
       4: return 32'(rejects[0]);
       5: return 32'(rejects[1]);
@@ -630,6 +634,7 @@
 
   function automatic void status_clear_all();
     error_bits = 0;
+    timeout_unknown = 0;
     rejects[0] = 0;
     rejects[1] = 0;
     export_drops = 0;
@@ -1443,6 +1448,9 @@
       int slot = status_slot(t.address);
       if (slot == 2) begin
         error_bits &= ~t.data[15:0];
+        if (t.data[ERR_TIMEOUT]) begin
+          timeout_unknown = 0;
+        end
       end else if (slot == 4) begin
         rejects[0] = 0;
       end else if (slot == 5) begin
@@ -1568,6 +1576,20 @@
     end
   endfunction
 
+  // a bank access answered SLVERR outside a reset found no free bank edge
+  function automatic void note_timeout(axi_txn_t t);
+    if (is_bank(t.address) && t.response == RESP_SLVERR && t.caught == 0) begin
+      error_bits[ERR_TIMEOUT] = 1;
+    end
+  endfunction
+
+  // the clk side drops a cancelled bank access at the first ctl_clk reset edge, which may follow its time-out
+  function automatic void note_cancel(axi_txn_t t, int n);
+    if (is_bank(t.address) && n + 2 > t.accept_edge + DEBUG_TIMEOUT_EDGES) begin
+      timeout_unknown = 1;
+    end
+  endfunction
+
   logic [15:0] drive_awaddr = '0;
   logic [31:0] drive_wdata = '0;
   logic [3:0]  drive_wstrb = '0;
@@ -1602,12 +1624,16 @@
         write_txn.cancelled = 1;
         if (write_started) begin
           debug_write_finished(write_txn, n, 1);
+          note_cancel(write_txn, n);
         end
         last_write = write_txn;
         write_busy = 0;
       end
       if (read_busy) begin
         read_txn.cancelled = 1;
+        if (read_held) begin
+          note_cancel(read_txn, n);
+        end
         last_read = read_txn;
         read_busy = 0;
         watch_active = 0;
@@ -1708,6 +1734,7 @@
         maybe_written = write_txn.accept_edge <= write_txn.caught && s_axi_bresp == RESP_SLVERR;
       end
       check_response(write_txn, s_axi_bresp);
+      note_timeout(write_txn);
       debug_write_finished(write_txn, n, maybe_written);
       last_write = write_txn;
       write_busy = 0;
@@ -1724,6 +1751,7 @@
         read_txn.expect_response = (read_txn.accept_edge >= read_txn.caught + 1) ? EXPECT_SLVERR : EXPECT_EITHER;
       end
       check_response(read_txn, s_axi_rresp);
+      note_timeout(read_txn);
       debug_read_finished(read_txn, n);
       last_read = read_txn;
       read_busy = 0;
@@ -2304,7 +2332,7 @@
   // the forwarding depth is taken from CONFIG, because a netlist has no package to read it from
   task automatic start_checks();
     logic [31:0] data;
-    axi_check(ADDR_ID, 32'h4B46_0001);
+    axi_check(ADDR_ID, BLOCK_ID);
     axi_read(ADDR_CONFIG, data);
     bypass_depth = int'(data[2:0]);
     if (bypass_depth < 1 || bypass_depth > 4) begin
@@ -3394,7 +3422,7 @@
       axi_write(fp64_address(p, 4), random32());
       axi_read(fp64_address(p, 8), data);
     end
-    axi_check(ADDR_ID | 16'h3, 32'h4B46_0001);
+    axi_check(ADDR_ID | 16'h3, BLOCK_ID);
     axi_check(ADDR_CONFIG | 16'h2, {12'd0, 4'd8, 4'd0, 4'd8, 5'd0, 3'(bypass_depth)});
     axi_check(ADDR_EXPORT, 32'h0000_0008);
     read_slot_status();
@@ -3989,6 +4017,136 @@
     readback_random(32);
   endtask
 
+  // debug time-out
+
+  // bank 3 of processor 0 read by bundles at every edge from first to last, processor 1 busy meanwhile
+  function automatic void take_read_port(int first, int last);
+    for (int s = first - 1; s < last; s += 2) begin
+      slot_op_t op = (s + 2 <= last) ? slot_op(5, 3, 11, 1) : slot_op(6, 3, 1, 2);
+      issue(0, s, random_below(32), fp32_bundle(op, slot_off(), slot_off(), slot_off()));
+      issue(1, s + 1, random_below(32), random_fp32_bundle(1, 0, s + 1, 0));
+    end
+  endfunction
+
+  // a read of that bank accepted at the even edge n, its port taken up to n + busy
+  task automatic start_blocked_read(int busy, int expect_response, output int n);
+    settle();
+    n = cycle + 8 + cycle % 2;
+    take_read_port(n - 2, n + busy);
+    while (cycle < n) tick();
+    axi_read_start(bank_address(0, 3 + 8 * random_below(4), random_below(64)), expect_response);
+  endtask
+
+  function automatic void check_accepted(int n);
+    checks++;
+    if (last_read.accept_edge != n) begin
+      fail($sformatf("blocked read accepted at %0d, planned for %0d", last_read.accept_edge, n));
+    end
+  endfunction
+
+  task automatic test_timeout_error();
+    logic [31:0] data;
+    logic [15:0] target;
+    int n;
+    int rst_offsets [$] = '{2, 8, 14, 16, 17, 18, 19, 20, 21};
+    initialize_banks();
+    axi_check(ADDR_ID, BLOCK_ID);
+
+    // the port freed at the last try gives OKAY, one edge later the read times out
+    for (int busy = DEBUG_TIMEOUT_EDGES - 5; busy <= DEBUG_TIMEOUT_EDGES + 1; busy++) begin
+      bit late = busy >= DEBUG_TIMEOUT_EDGES - 1;
+      start_blocked_read(busy, late ? EXPECT_SLVERR : EXPECT_OKAY, n);
+      axi_wait();
+      check_accepted(n);
+      axi_check(ADDR_ERROR, late ? 32'(1) << ERR_TIMEOUT : 32'd0);
+      if (late) begin
+        axi_write(ADDR_ERROR, ~(32'(1) << ERR_TIMEOUT));
+        axi_check(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+        axi_write(ADDR_ERROR, 32'(1) << ERR_TIMEOUT, (busy == DEBUG_TIMEOUT_EDGES) ? 4'h0 : 4'hF);
+        axi_check(ADDR_ERROR, 32'd0);
+      end
+    end
+
+    // a time-out right after the clear sets the bit again
+    start_blocked_read(DEBUG_TIMEOUT_EDGES + 60, EXPECT_SLVERR, n);
+    axi_wait();
+    axi_write(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    axi_read(bank_address(0, 19, random_below(64)), data, EXPECT_SLVERR);
+    axi_check(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    axi_write(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+
+    // write time-out: results on every other edge and loads on the edges between
+    settle();
+    target = bank_address(0, 13, 2 * random_below(32) + random_below(2));
+    begin
+      int s = cycle + 4;
+      for (int i = 0; i < timeout_bundle_count; i++) begin
+        issue(0, s + 2 * i, 3, fp32_bundle(slot_op(5, 1, 2, 3), slot_off(), slot_off(), slot_off()));
+      end
+      for (int i = 0; i < 3 * timeout_bundle_count / 4; i++) begin
+        queue_load(0, 7, 1, 8'hFF, random256(), s, 1);
+      end
+    end
+    run(30);
+    axi_write(target, random32(), 4'hF, EXPECT_SLVERR);
+    axi_check(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    axi_write(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    axi_check(ADDR_ERROR, 32'd0);
+    settle();
+    axi_read(target, data);
+
+    // unmapped addresses set nothing, also while a bank port is taken
+    take_read_port(cycle + 4, cycle + 80);
+    begin
+      logic [15:0] unmapped [$] = '{16'h401C, 16'h410C, 16'h4300, 16'h8000 | bank_address(0, 3, random_below(64)),
+                                    16'hC000 | bank_address(1, 11, random_below(64))};
+      foreach (unmapped[i]) begin
+        axi_write(unmapped[i], random32(), 4'hF, EXPECT_SLVERR);
+        axi_read(unmapped[i], data, EXPECT_SLVERR);
+      end
+    end
+    axi_check(ADDR_ERROR, 32'd0);
+
+    // rst_n clears the bit
+    start_blocked_read(DEBUG_TIMEOUT_EDGES + 40, EXPECT_SLVERR, n);
+    axi_wait();
+    axi_check(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    pulse_rst(8);
+    settle();
+    axi_check(ADDR_ERROR, 32'd0);
+
+    // rst_n while the read waits, before and after its time-out: SLVERR, and the bit clear after the reset
+    foreach (rst_offsets[i]) begin
+      start_blocked_read(DEBUG_TIMEOUT_EDGES + 20, EXPECT_SLVERR, n);
+      while (cycle < n + rst_offsets[i]) tick();
+      pulse_rst(8);
+      axi_wait();
+      check_accepted(n);
+      checks++;
+      if (last_read.response != RESP_SLVERR) begin
+        fail($sformatf("read waiting through rst_n at +%0d answered %b", rst_offsets[i], last_read.response));
+      end
+      settle();
+      axi_check(ADDR_ERROR, 32'd0);
+    end
+
+    // ctl_rst_n while the read waits: the clk side drops it at the first reset edge, and only a time-out
+    // before that edge sets the bit
+    for (int offset = 2; offset <= 24; offset += 2) begin
+      int reset_edge;
+      start_blocked_read(DEBUG_TIMEOUT_EDGES + 20, EXPECT_EITHER, n);
+      while (cycle < n + offset) tick();
+      reset_edge = cycle + 4;
+      pulse_ctl_rst(4);
+      axi_wait();
+      check_accepted(n);
+      settle();
+      axi_check(ADDR_ERROR, (reset_edge > n + DEBUG_TIMEOUT_EDGES) ? 32'(1) << ERR_TIMEOUT : 32'd0);
+      axi_write(ADDR_ERROR, 32'(1) << ERR_TIMEOUT);
+    end
+    readback_random(16);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -4002,6 +4160,7 @@
       "reset": test_reset();
       "reset_random": test_reset_random();
       "stress": test_stress();
+      "timeout_error": test_timeout_error();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ru a/tb/koper_tb_pkg.sv b/tb/koper_tb_pkg.sv
--- a/tb/koper_tb_pkg.sv
+++ b/tb/koper_tb_pkg.sv
@@ -51,6 +51,8 @@
   localparam logic [15:0] ADDR_SLOT_BASE = 16'h4100;
   localparam logic [15:0] ADDR_FP64_BASE = 16'h4200;
 
+  localparam logic [31:0] BLOCK_ID = 32'h4B46_0002;
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -59,6 +61,11 @@
   localparam int ERR_FORMAT = 2;
   localparam int ERR_OVERFLOW = 8;
   localparam int ERR_SURPLUS = 9;
+  localparam int ERR_TIMEOUT = 10;
+
+  // A bank access that finds no free bank edge ends this many clk edges after the ctl_clk edge that accepted it.
+  // Its last try is one edge earlier.
+  localparam int DEBUG_TIMEOUT_EDGES = 19;
 
   function automatic slot_op_t slot_op(logic [4:0] dst, logic [4:0] a, logic [4:0] b, logic [4:0] c,
                                        logic [1:0] variant = 2'b00);
