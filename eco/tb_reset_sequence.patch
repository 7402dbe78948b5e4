Release 1.2 specifies the reset release clk edge by clk edge. The testbench checks it at the
ports on every release of rst_n, with clk_cfg_phase before edges e0 to e5 and the control
port's handshake outputs low up to e3, the slave's first clk_cfg edge out of reset.

--- a/tb/cpm_tb.sv
+++ b/tb/cpm_tb.sv
@@ -458,6 +458,37 @@
       fail("cfg_rvalid with no read outstanding");
   endfunction
 
+  // reset release, clk edges e0 to e5
+  localparam logic [0:5] RELEASE_PHASE = 6'b110101;
+  localparam int SLAVE_FIRST_EDGE = 3;
+
+  int release_edge;
+
+  initial
+    release_edge = -1;
+
+  // rst_n is sampled with the ports a quarter period before each clk rising edge, and the
+  // first edge that finds it high is e0. A release in the last quarter period before an
+  // edge would be counted from the edge after it, so rst_n is released at falling edges.
+  always @(negedge clk) begin
+    #(period_ns / 4.0);
+    if (scan_mode === 1'b1) begin
+      release_edge = -1;
+    end else if (rst_n !== 1'b1) begin
+      release_edge = 0;
+    end else if (release_edge >= 0) begin
+      if (clk_cfg_phase !== RELEASE_PHASE[release_edge])
+        fail($sformatf("clk_cfg_phase %b before clk edge e%0d of the reset release, expected %b",
+                       clk_cfg_phase, release_edge, RELEASE_PHASE[release_edge]));
+      if (release_edge <= SLAVE_FIRST_EDGE
+          && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0)
+        fail($sformatf("control port handshake outputs %b before clk edge e%0d of the reset release, ahead of the slave's first clk_cfg edge e%0d",
+                       {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}, release_edge,
+                       SLAVE_FIRST_EDGE));
+      release_edge = (release_edge < 5) ? release_edge + 1 : -1;
+    end
+  end
+
   // AXI4-Lite master on clk_cfg: inputs change at drive points and outputs are read at sample points
   function automatic int ready_delay();
     if (!random_ready)
