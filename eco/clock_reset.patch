--- a/rtl/cpm_top_clock.v
+++ b/rtl/cpm_top_clock.v
@@ -11,6 +11,7 @@
 );
 
   reg phase;
+  reg cfg_release;
 
   // resets
   cpm_reset_sync u_clk_reset (
@@ -20,12 +21,18 @@
     .rst_n_sync (rst_clk_n)
   );
 
-  cpm_reset_sync u_cfg_reset (
-    .clk        (clk_cfg),
-    .rst_n      (rst_n),
-    .scan_mode  (scan_mode),
-    .rst_n_sync (rst_cfg_n)
-  );
+  // the clk_cfg domain leaves reset one clk cycle after the clk domain, on an edge that is
+  // no clk_cfg edge
+  always @(posedge clk or negedge rst_clk_n) begin
+    if (!rst_clk_n) begin
+      cfg_release <= 1'b0;
+    end else begin
+      cfg_release <= 1'b1;
+    end
+  end
+
+  // scan bypass so that the tester controls every reset pin
+  assign rst_cfg_n = scan_mode ? rst_n : cfg_release;
 
   // clk_cfg
   always @(posedge clk or negedge rst_clk_n) begin
@@ -36,9 +43,8 @@
     end
   end
 
-  // the gate stays open while the clk reset is asserted, so that the clk_cfg
-  // reset synchronizer is clocked and both domains leave reset on the same clk
-  // edge; only the synchronizer flops can change on the closely spaced edges
+  // the gate opens at once when the clk reset is asserted and stays open until it ends;
+  // the clk_cfg domain is in reset for all of that time
   assign clk_cfg_phase = phase | ~rst_clk_n;
 
   cpm_clock_gate u_cfg_gate (
