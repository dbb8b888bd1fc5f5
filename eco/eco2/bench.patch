--- a/tb/koper_fma_tb.sv
+++ b/tb/koper_fma_tb.sv
@@ -415,8 +415,9 @@
     return !rst_sampled[edge_number - 1];
   endfunction
 
+  // two synchronizer stages, then two delay stages
   function automatic bit clk_in_reset(int edge_number);
-    return rst_low_at(edge_number - 2);
+    return rst_low_at(edge_number - 4);
   endfunction
 
   // ctl_clk edges are the even clk edges
@@ -493,6 +494,9 @@
     logic [31:0] read_data;
     bit          started;
     int          caught;
+    int          caught_x;
+    int          first_edge;
+    int          handover;
   } axi_txn_t;
 
   localparam int EXPECT_OKAY = 0;
@@ -659,7 +663,7 @@
   // model: one clk edge
 
   function automatic void model_reset_clk(int n);
-    // bundles that have not written by A+1 are cancelled
+    // bundles that have not written by A+3 are cancelled
     flights.delete();
     for (int p = 0; p < processor_count; p++) begin
       for (int k = 0; k < slot_count; k++) begin
@@ -673,7 +677,7 @@
     export_expect_valid = 0;
     status_clear_all();
 
-    // loads not written by A+1 are discarded, and those that may have been written leave either value
+    // loads not written by A+3 are discarded, and those that may have been written leave either value
     foreach (load_flight[i]) begin
       load_t l = load_flight[i];
       if (l.resolved) continue;
@@ -684,9 +688,7 @@
             logic [31:0] value = l.data[64 * lane + 32 * half +: 32];
             if (l.accepted + 2 <= n - 1) begin
               bank_flux[index]--;
-              if (bank_last_load[index] == l.sequence_number) begin
-                bank_either(index, bank_value[index], bank_known[index] && bank_choices[index] == 0, value, 1);
-              end
+              bank_either(index, bank_value[index], bank_known[index] && bank_choices[index] == 0, value, 1);
               if (bank_flux[index] == 0) begin
                 bank_flux_written[index] = 0;
               end
@@ -723,6 +725,14 @@
             end else begin
               bank_set(index, value, 1);
             end
+          end else if (bank_flux_written[index]) begin
+            bank_either(index, value, 1, bank_value[index], bank_known[index] && bank_choices[index] == 0);
+          end else begin
+            // A later load of the word is still in flight. Its own write replaces this value, but rst_n can
+            // discard it, so the word holds this value meanwhile.
+            bank_value[index] = value;
+            bank_known[index] = 1;
+            bank_choices[index] = 0;
           end
           if (bank_flux[index] == 0) begin
             bank_flux_written[index] = 0;
@@ -1576,6 +1586,34 @@
     end
   endfunction
 
+  // clk edges from the hand-over of a request to its answer at the earliest
+  function automatic int answer_delay(axi_txn_t t);
+    if (is_bank(t.address)) begin
+      return t.write ? 4 : 6;
+    end
+    return (t.write || !is_mapped(t.address)) ? 2 : 3;
+  endfunction
+
+  // a half taken by X whose request starts after X+2 is answered SLVERR by the slave itself
+  function automatic bit reset_cut(axi_txn_t t);
+    return t.first_edge <= t.caught_x && t.handover >= t.caught_x + 4;
+  endfunction
+
+  // rst_n at A: the clk side answers as usual up to A+3 and gives SLVERR to every request still open at A+4, and a
+  // bank write may reach its bank at A+3
+  function automatic void reset_outcome(inout axi_txn_t t, output bit maybe_written);
+    maybe_written = 0;
+    if (reset_cut(t)) begin
+      t.expect_response = EXPECT_SLVERR;
+    end else if (t.handover + answer_delay(t) >= t.caught + 4) begin
+      t.expect_response = EXPECT_SLVERR;
+      maybe_written = t.write && t.handover <= t.caught && t.response == RESP_SLVERR;
+    end else if (is_bank(t.address)) begin
+      t.expect_response = EXPECT_EITHER;
+      maybe_written = t.write && t.response == RESP_SLVERR;
+    end
+  endfunction
+
   // a bank access answered SLVERR outside a reset found no free bank edge
   function automatic void note_timeout(axi_txn_t t);
     if (is_bank(t.address) && t.response == RESP_SLVERR && t.caught == 0) begin
@@ -1600,6 +1638,16 @@
   bit          drive_bready = 0;
   bit          drive_rready = 0;
 
+  // channels taken and load_ready drops, kept for the reset_accept test
+  typedef struct {
+    int    edge_number;
+    string channel;
+  } acceptance_t;
+
+  bit          accept_watch = 0;
+  acceptance_t accepted_channels [$];
+  bit          load_ready_dropped [int];
+
   // the ctl_clk side of the bench: the master resets with the slave, two ctl_clk edges after the pin
   function automatic void axi_edge(int n);
     bit awready = s_axi_awready === 1'b1;
@@ -1730,8 +1778,7 @@
       write_txn.response_edge = n;
       write_txn.done = 1;
       if (write_txn.caught) begin
-        write_txn.expect_response = (write_txn.accept_edge >= write_txn.caught + 1) ? EXPECT_SLVERR : EXPECT_EITHER;
-        maybe_written = write_txn.accept_edge <= write_txn.caught && s_axi_bresp == RESP_SLVERR;
+        reset_outcome(write_txn, maybe_written);
       end
       check_response(write_txn, s_axi_bresp);
       note_timeout(write_txn);
@@ -1739,6 +1786,11 @@
       last_write = write_txn;
       write_busy = 0;
       axi_last_response_edge = n;
+
+      // a read held behind the write starts at the next edge
+      if (read_held && read_txn.handover == 0) begin
+        read_txn.handover = n + 2;
+      end
     end else if (checking && bvalid && !write_started) begin
       fail("bvalid without an accepted write");
     end
@@ -1748,7 +1800,8 @@
       read_txn.response_edge = n;
       read_txn.done = 1;
       if (read_txn.caught) begin
-        read_txn.expect_response = (read_txn.accept_edge >= read_txn.caught + 1) ? EXPECT_SLVERR : EXPECT_EITHER;
+        bit maybe_written;
+        reset_outcome(read_txn, maybe_written);
       end
       check_response(read_txn, s_axi_rresp);
       note_timeout(read_txn);
@@ -1769,14 +1822,31 @@
       write_txn.data_done = 1;
       data_now = 1;
     end
+    if ((address_now || data_now) && write_txn.first_edge == 0) begin
+      write_txn.first_edge = n;
+    end
     if ((address_now || data_now) && write_txn.address_done && write_txn.data_done) begin
       debug_write_accepted(write_txn, n);
-      if (reset_a > 0 && n >= reset_a && n <= slave_reset_x) write_txn.caught = reset_a;
+      write_txn.handover = n;
+    end
+    if ((address_now || data_now) && reset_a > 0 && n >= reset_a && n <= slave_reset_x) begin
+      write_txn.caught = reset_a;
+      write_txn.caught_x = slave_reset_x;
     end
     if (drive_arvalid && arready) begin
       read_txn.started = 1;
+      read_txn.first_edge = n;
+      read_txn.handover = (write_busy && (write_txn.address_done || write_txn.data_done)) ? 0 : n;
       debug_read_accepted(read_txn, n);
-      if (reset_a > 0 && n >= reset_a && n <= slave_reset_x) read_txn.caught = reset_a;
+      if (reset_a > 0 && n >= reset_a && n <= slave_reset_x) begin
+        read_txn.caught = reset_a;
+        read_txn.caught_x = slave_reset_x;
+      end
+    end
+    if (accept_watch) begin
+      if (address_now) accepted_channels.push_back('{n, "AW"});
+      if (data_now) accepted_channels.push_back('{n, "W"});
+      if (drive_arvalid && arready) accepted_channels.push_back('{n, "AR"});
     end
   endfunction
 
@@ -1836,6 +1906,9 @@
     sample_outputs();
     check_export_output(n);
     check_load_ready(n);
+    if (accept_watch && !seen_load_ready && load_counter(0, n - 1) <= 2 && load_counter(1, n - 1) <= 2) begin
+      load_ready_dropped[n] = 1;
+    end
     drive_bundles(n);
     drive_loads(n);
     if (drive_load_valid && seen_load_ready) begin
@@ -1891,8 +1964,14 @@
       reset_a = n;
       slave_reset_x = first_ctl_edge;
       slave_reset_y = 1 << 30;
-      if (write_busy && write_txn.address_done && write_txn.data_done) write_txn.caught = n;
-      if (read_busy && read_txn.started) read_txn.caught = n;
+      if (write_busy && (write_txn.address_done || write_txn.data_done)) begin
+        write_txn.caught = n;
+        write_txn.caught_x = first_ctl_edge;
+      end
+      if (read_busy && read_txn.started) begin
+        read_txn.caught = n;
+        read_txn.caught_x = first_ctl_edge;
+      end
     end
     if (drive_rst_n && !was_high && n > 1) begin
       slave_reset_y = first_ctl_edge;
@@ -3736,8 +3815,8 @@
     read_slot_status();
   endtask
 
-  // first accesses after rst_n: a bundle at R+1 is ignored and one at R+2 executes, a load held from reset is
-  // taken at R+3, and a debug read held from reset is taken at the first ctl_clk edge after Y
+  // first accesses after rst_n: a bundle at R+3 is ignored and one at R+4 executes, a load held from reset is
+  // taken at R+5, and a debug read held from reset is taken at the first ctl_clk edge after Y
   task automatic rst_first_cycle(int length);
     int release_edge;
     int y;
@@ -3751,15 +3830,15 @@
     release_edge = cycle;
     drive_rst_n = 1;
     y = (release_edge + 2) % 2 == 0 ? release_edge + 2 : release_edge + 3;
-    issue(0, release_edge + 1, 1, random_fp32_bundle(0, 1, release_edge + 1, 1));
-    issue(0, release_edge + 2, 2, random_fp32_bundle(0, 2, release_edge + 2, 1));
-    issue(1, release_edge + 2, 3, random_fp64_bundle(1, 3, release_edge + 2, 1));
+    issue(0, release_edge + 3, 1, random_fp32_bundle(0, 1, release_edge + 3, 1));
+    issue(0, release_edge + 4, 2, random_fp32_bundle(0, 2, release_edge + 4, 1));
+    issue(1, release_edge + 4, 3, random_fp64_bundle(1, 3, release_edge + 4, 1));
     axi_wait();
     read_accept = last_read.accept_edge;
     settle();
     checks++;
-    if (load_last_accept[0] != release_edge + 3 && load_last_accept[1] != release_edge + 3) begin
-      fail($sformatf("load held through rst_n was not taken at R+3 = %0d", release_edge + 3));
+    if (load_last_accept[0] != release_edge + 5 && load_last_accept[1] != release_edge + 5) begin
+      fail($sformatf("load held through rst_n was not taken at R+5 = %0d", release_edge + 5));
     end
     if (read_accept != y + 2) begin
       fail($sformatf("read held through rst_n was accepted at %0d, expected the ctl_clk edge after Y = %0d",
@@ -4147,6 +4226,218 @@
     readback_random(16);
   endtask
 
+  // resets under back-to-back debug requests and a load at every edge
+
+  int accept_kind = 0;
+  int accept_load_proc = 0;
+  bit accept_data_first = 0;
+  int accept_started = 0;
+  int accept_answers = 0;
+  int accept_answer_edge = 0;
+  int reviewed_read = 0;
+  int reviewed_write = 0;
+  int reviewed_loads [2];
+  int handed_at_x [2][2];
+  int cut_writes [2];
+
+  function automatic string edge_name(int e);
+    string name = $sformatf("edge %0d (A%0d", e, e - reset_a);
+    if (e >= reset_a) name = $sformatf("edge %0d (A+%0d", e, e - reset_a);
+    if (e == slave_reset_x) name = {name, " = X"};
+    if (reset_a % 2 == 0) return {name, ", A even)"};
+    return {name, ", A odd)"};
+  endfunction
+
+  // the edge at which the master, ready at once, takes the answer that rst_n forces; -1 where the clk side
+  // answers first
+  function automatic int reset_response_edge(axi_txn_t t);
+    int answer = t.handover + answer_delay(t);
+    if (reset_cut(t)) begin
+      return t.handover + 2;
+    end
+    if (answer < t.caught + 4) begin
+      return -1;
+    end
+    answer = (t.handover + 1 > t.caught + 4) ? t.handover + 1 : t.caught + 4;
+    return answer + 3 + (answer + 1) % 2;
+  endfunction
+
+  function automatic void review_response(axi_txn_t t);
+    int due;
+    accept_answers++;
+    accept_answer_edge = t.response_edge;
+    if (t.caught == 0) begin
+      return;
+    end
+    if (t.handover == t.caught_x) begin
+      handed_at_x[t.write][t.caught % 2]++;
+    end
+    if (t.write && reset_cut(t)) begin
+      cut_writes[t.caught % 2]++;
+    end
+    due = reset_response_edge(t);
+    if (due < 0) begin
+      return;
+    end
+    checks++;
+    if (t.response_edge != due) begin
+      string kind = "read";
+      if (t.write) kind = "write";
+      fail($sformatf("%s of %h handed over at %s answered at edge %0d, expected %0d", kind, t.address,
+                     edge_name(t.handover), t.response_edge, due));
+    end
+  endfunction
+
+  // An edge is in the clk domain reset as the load port shows it when load_ready is low there and at the next edge
+  // with room in both queues. This also catches a slave whose readies lag a reset that starts at other edges.
+  function automatic void accept_review();
+    int last = cycle - 1;
+    while (accepted_channels.size() > 0 && accepted_channels[0].edge_number < last) begin
+      acceptance_t a = accepted_channels.pop_front();
+      int e = a.edge_number;
+      checks++;
+      if (clk_in_reset(e)) begin
+        fail($sformatf("%s accepted at %s, inside the clk domain reset A+4 to R+3", a.channel, edge_name(e)));
+      end else if (ctl_in_reset(e)) begin
+        fail($sformatf("%s accepted at edge %0d, inside the ctl_clk domain reset", a.channel, e));
+      end else if (load_ready_dropped.exists(e) && load_ready_dropped.exists(e + 1)) begin
+        fail($sformatf("%s accepted at %s while load_ready shows the clk domain in reset", a.channel,
+                       edge_name(e)));
+      end
+    end
+    for (int p = 0; p < processor_count; p++) begin
+      if (load_last_accept[p] != reviewed_loads[p]) begin
+        reviewed_loads[p] = load_last_accept[p];
+        checks++;
+        if (clk_in_reset(load_last_accept[p])) begin
+          fail($sformatf("load accepted at %s, inside the clk domain reset A+4 to R+3",
+                         edge_name(load_last_accept[p])));
+        end
+      end
+    end
+    if (last_read.done && last_read.response_edge != reviewed_read) begin
+      reviewed_read = last_read.response_edge;
+      review_response(last_read);
+    end
+    if (last_write.done && last_write.response_edge != reviewed_write) begin
+      reviewed_write = last_write.response_edge;
+      review_response(last_write);
+    end
+  endfunction
+
+  // kind 0 reads ERROR, kind 1 writes ID with AW and W together, kind 2 with AW and W four edges apart
+  task automatic accept_cycle();
+    if (load_requests.size() < 2) begin
+      queue_load(accept_load_proc, random_below(4), random_below(8), 8'hFF, random256(), 0, 1);
+      accept_load_proc = 1 - accept_load_proc;
+    end
+    if (accept_kind == 0 && !read_busy) begin
+      axi_read_start(ADDR_ERROR);
+      accept_started = cycle;
+    end
+    if (accept_kind > 0 && !write_busy) begin
+      int apart = (accept_kind == 2) ? 2 : 0;
+      accept_data_first = !accept_data_first;
+      axi_write_start(ADDR_ID, random32(), 4'(random32()), EXPECT_OKAY, accept_data_first ? apart : 0,
+                      accept_data_first ? 0 : apart, 0);
+      accept_started = cycle;
+    end
+    if ((read_busy || write_busy) && cycle > accept_started + 200) begin
+      fail($sformatf("debug request started at %0d has no response", accept_started));
+      read_busy = 0;
+      write_busy = 0;
+      watch_active = 0;
+    end
+    tick();
+    accept_review();
+  endtask
+
+  // rst_n low from rst_from to rst_to and ctl_rst_n from ctl_from to ctl_to, in edges after a response, so that
+  // the offsets sweep the edges of the transfer that follows
+  task automatic accept_resets(int kind, int rst_from, int rst_to, int ctl_from, int ctl_to);
+    int mark;
+    int last = (rst_to > ctl_to) ? rst_to : ctl_to;
+    int start;
+    if (kind != accept_kind) begin
+      axi_wait();
+      accept_review();
+      accept_kind = kind;
+    end
+    mark = accept_answers;
+    while (accept_answers == mark) begin
+      accept_cycle();
+    end
+    start = accept_answer_edge;
+    while (cycle < start + last + 32) begin
+      int t = cycle - start;
+      drive_rst_n = !(t >= rst_from && t < rst_to);
+      drive_ctl_rst_n = !(t >= ctl_from && t < ctl_to);
+      accept_cycle();
+    end
+  endtask
+
+  task automatic test_reset_accept();
+    accept_watch = 1;
+    reviewed_loads[0] = load_last_accept[0];
+    reviewed_loads[1] = load_last_accept[1];
+
+    // rst_n alone, A at each edge of a transfer
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = 0; offset < 16; offset++) begin
+        int length = 8 + random_below(3);
+        accept_resets(kind, 2 + offset, 2 + offset + length, 0, 0);
+      end
+    end
+    note($sformatf("handed over at X: %0d and %0d reads, %0d and %0d writes, A even and odd; %0d and %0d writes cut",
+                   handed_at_x[0][0], handed_at_x[0][1], handed_at_x[1][0], handed_at_x[1][1], cut_writes[0],
+                   cut_writes[1]));
+    for (int write = 0; write < 2; write++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        checks++;
+        if (handed_at_x[write][phase] == 0) begin
+          fail($sformatf("no request handed over at X: write %0d, A odd %0d", write, phase));
+        end
+      end
+    end
+    checks++;
+    if (cut_writes[0] == 0 || cut_writes[1] == 0) begin
+      fail("no write with a half taken by X at each phase of A");
+    end
+
+    // ctl_rst_n alone
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = 0; offset < 8; offset++) begin
+        accept_resets(kind, 0, 0, 2 + offset, 10 + offset + 2 * random_below(2));
+      end
+    end
+
+    // both, overlapping and released in either order
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int order = 0; order < 5; order++) begin
+        for (int i = 0; i < 2; i++) begin
+          int o = 2 + random_below(8);
+          case (order)
+            0: accept_resets(kind, o, o + 10, o + 3, o + 15);
+            1: accept_resets(kind, o, o + 16, o + 3, o + 11);
+            2: accept_resets(kind, o + 3, o + 15, o, o + 10);
+            3: accept_resets(kind, o + 3, o + 11, o, o + 16);
+            default: accept_resets(kind, o, o + 8, o, o + 8);
+          endcase
+        end
+      end
+    end
+
+    // the state after the last reset, and loaded words
+    axi_wait();
+    drain_loads();
+    settle();
+    accept_watch = 0;
+    check_after_clk_reset();
+    for (int i = 0; i < 24; i++) begin
+      check_register(random_below(2), random_below(32), random_below(4), random_below(2));
+    end
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -4161,6 +4452,7 @@
       "reset_random": test_reset_random();
       "stress": test_stress();
       "timeout_error": test_timeout_error();
+      "reset_accept": test_reset_accept();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
