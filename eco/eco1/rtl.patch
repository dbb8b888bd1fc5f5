diff -ru a/rtl/debug_slave.sv b/rtl/debug_slave.sv
--- a/rtl/debug_slave.sv
+++ b/rtl/debug_slave.sv
@@ -44,7 +44,8 @@
   output logic              status_read,
   input  logic [31:0]       status_read_data,
   output logic              status_write,
-  output logic [9:0]        status_write_data
+  output logic [10:0]       status_write_data,
+  output logic              bank_timeout
 );
 
   // ctl_clk side
@@ -243,6 +244,10 @@
   assign read_done = bank_read_done[bank_proc];
 
   assign status_address = access_address;
+
+  // a bank access that found no free bank cycle within DEBUG_WAIT_LIMIT cycles ends here with SLVERR; a
+  // reset at the same edge answers the request instead, or drops it
+  assign bank_timeout = (access_state == ACCESS_LAST) & ~issued & ~rst & ~ctl_rst_seen;
   assign status_read = (access_state == ACCESS_DECODE) & ~bank_space & ~access_write & status_mapped;
 
   // either reset ends the handshake: ctl_rst clears both toggles, rst answers
@@ -358,7 +363,7 @@
       bank_half <= request_address[2];
       bank_data <= request_data;
       bank_strobe <= request_strobe;
-      status_write_data <= request_data[9:0];
+      status_write_data <= request_data[10:0];
     end
     if (access_state == ACCESS_DECODE) begin
       wait_count <= '0;
diff -ru a/rtl/koper_fma.sv b/rtl/koper_fma.sv
--- a/rtl/koper_fma.sv
+++ b/rtl/koper_fma.sv
@@ -204,7 +204,8 @@
   logic                        status_read;
   logic [31:0]                 status_read_data;
   logic                        status_write;
-  logic [9:0]                  status_write_data;
+  logic [10:0]                 status_write_data;
+  logic                        bank_timeout;
 
   // processor 0
   decode u_proc0_decode (
@@ -1099,7 +1100,8 @@
     .status_read         (status_read),
     .status_read_data    (status_read_data),
     .status_write        (status_write),
-    .status_write_data   (status_write_data)
+    .status_write_data   (status_write_data),
+    .bank_timeout        (bank_timeout)
   );
 
   status_regs u_status (
@@ -1113,6 +1115,7 @@
     .export_surplus   (export_surplus),
     .export_credits   (export_credits),
     .export_occupancy (export_occupancy),
+    .bank_timeout     (bank_timeout),
     .slot_ops         (slot_ops),
     .slot_flags       (slot_flags),
     .slot_clear       (slot_clear),
diff -ru a/rtl/koper_pkg.sv b/rtl/koper_pkg.sv
--- a/rtl/koper_pkg.sv
+++ b/rtl/koper_pkg.sv
@@ -45,7 +45,7 @@
 
   // debug
   localparam int DEBUG_WAIT_LIMIT = 16;
-  localparam logic [31:0] BLOCK_ID = 32'h4B46_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4B46_0002;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
diff -ru a/rtl/status_regs.sv b/rtl/status_regs.sv
--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -12,6 +12,7 @@
   input  logic                export_surplus,
   input  logic [3:0]          export_credits,
   input  logic [3:0]          export_occupancy,
+  input  logic                bank_timeout,
 
   input  logic [7:0][31:0]    slot_ops,
   input  logic [7:0][3:0]     slot_flags,
@@ -25,7 +26,7 @@
   input  logic                read,
   output logic [31:0]         read_data,
   input  logic                write,
-  input  logic [9:0]          write_data
+  input  logic [10:0]         write_data
 );
 
   localparam logic [15:0] ADDR_ID = 16'h4000;
@@ -52,13 +53,13 @@
   assign register_index = address[3:2];
 
   // sticky errors and counters
-  logic [9:0]  error_sticky;
+  logic [10:0] error_sticky;
   logic [15:0] p0_rejects;
   logic [15:0] p1_rejects;
   logic [15:0] export_drops;
-  logic [9:0]  error_event;
+  logic [10:0] error_event;
 
-  assign error_event = {export_surplus, |export_dropped, 1'b0,
+  assign error_event = {bank_timeout, export_surplus, |export_dropped, 1'b0,
                         error_format[1], error_spacing[1], error_conflict[1], 1'b0,
                         error_format[0], error_spacing[0], error_conflict[0]};
 
@@ -86,7 +87,7 @@
       p1_rejects <= '0;
       export_drops <= '0;
     end else begin
-      error_sticky <= (error_sticky & ~({10{write_error}} & write_data)) | error_event;
+      error_sticky <= (error_sticky & ~({11{write_error}} & write_data)) | error_event;
       p0_rejects <= saturating_add(write_p0 ? 16'd0 : p0_rejects,
                                    {1'b0, error_conflict[0] | error_spacing[0] | error_format[0]});
       p1_rejects <= saturating_add(write_p1 ? 16'd0 : p1_rejects,
@@ -135,7 +136,7 @@
       case (word)
         ADDR_ID[15:2]: read_value = BLOCK_ID;
         ADDR_CONFIG[15:2]: read_value = {12'b0, 4'(EXPORT_DEPTH), 4'b0, 4'(EXPORT_CREDITS), 5'b0, 3'(BYPASS_DEPTH)};
-        ADDR_ERROR[15:2]: read_value = {22'b0, error_sticky};
+        ADDR_ERROR[15:2]: read_value = {21'b0, error_sticky};
         ADDR_EXPORT[15:2]: read_value = {20'b0, export_occupancy, 4'b0, export_credits};
         ADDR_P0_REJECTS[15:2]: read_value = {16'b0, p0_rejects};
         ADDR_P1_REJECTS[15:2]: read_value = {16'b0, p1_rejects};
