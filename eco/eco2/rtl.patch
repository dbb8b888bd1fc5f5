--- a/rtl/koper_fma.sv
+++ b/rtl/koper_fma.sv
@@ -53,6 +53,8 @@
 );
 
   // resets, each also seen through one register in the other domain
+  logic rst_early;
+  logic [1:0] rst_delay;
   logic rst;
   logic ctl_rst;
   logic rst_in_ctl;
@@ -61,9 +63,17 @@
   reset_sync u_clk_reset_sync (
     .clk         (clk),
     .reset_n_pin (rst_n),
-    .reset       (rst)
+    .reset       (rst_early)
   );
 
+  // the clk domain takes its reset two edges after the copy that the slave sees, so that the slave's readies are
+  // already low at the first ctl_clk edge of that reset at either phase
+  always_ff @(posedge clk) begin
+    rst_delay <= {rst_delay[0], rst_early};
+  end
+
+  assign rst = rst_delay[1];
+
   reset_sync u_ctl_reset_sync (
     .clk         (ctl_clk),
     .reset_n_pin (ctl_rst_n),
@@ -71,7 +81,7 @@
   );
 
   always_ff @(posedge ctl_clk) begin
-    rst_in_ctl <= rst;
+    rst_in_ctl <= rst_early;
   end
 
   always_ff @(posedge clk) begin
