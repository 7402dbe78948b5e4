--- a/rtl/cpm_top.v
+++ b/rtl/cpm_top.v
@@ -43,6 +43,8 @@
   // clocks and resets
   wire         clk_cfg;
   wire         rst_clk_n;
+  wire         rst_playback_n;
+  wire         playback_phase;
   wire         rst_cfg_n;
   wire [3:0]   chan_clk;
 
@@ -146,12 +148,15 @@
     .clk_cfg_phase     (clk_cfg_phase),
     .rst_clk_n         (rst_clk_n),
     .rst_cfg_n         (rst_cfg_n),
+    .rst_playback_n    (rst_playback_n),
+    .playback_phase    (playback_phase),
     .chan_clk          (chan_clk)
   );
 
   cpm_top_axi u_axi (
     .clk_cfg      (clk_cfg),
     .rst_n        (rst_cfg_n),
+    .rst_bus_n    (rst_playback_n),
     .awvalid      (cfg_awvalid),
     .awready      (cfg_awready),
     .awaddr       (cfg_awaddr),
@@ -254,7 +259,7 @@
     .MEMORIES   (4)
   ) u_mbist (
     .clk        (clk),
-    .rst_n      (rst_clk_n),
+    .rst_n      (rst_playback_n),
     .clear      (1'b0),
     .start      (bist_start),
     .running    (mbist_running),
@@ -280,6 +285,8 @@
     .rst_clk_n          (rst_clk_n),
     .rst_cfg_n          (rst_cfg_n),
     .cfg_phase          (clk_cfg_phase),
+    .rst_playback_n     (rst_playback_n),
+    .playback_phase     (playback_phase),
     .bus_request        (bus_request),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
@@ -391,6 +398,8 @@
     .rst_clk_n          (rst_clk_n),
     .rst_cfg_n          (rst_cfg_n),
     .cfg_phase          (clk_cfg_phase),
+    .rst_playback_n     (rst_playback_n),
+    .playback_phase     (playback_phase),
     .bus_request        (bus_request),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
@@ -501,6 +510,8 @@
     .rst_clk_n          (rst_clk_n),
     .rst_cfg_n          (rst_cfg_n),
     .cfg_phase          (clk_cfg_phase),
+    .rst_playback_n     (rst_playback_n),
+    .playback_phase     (playback_phase),
     .bus_request        (bus_request),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
@@ -611,6 +622,8 @@
     .rst_clk_n          (rst_clk_n),
     .rst_cfg_n          (rst_cfg_n),
     .cfg_phase          (clk_cfg_phase),
+    .rst_playback_n     (rst_playback_n),
+    .playback_phase     (playback_phase),
     .bus_request        (bus_request),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
--- a/rtl/cpm_top_axi.v
+++ b/rtl/cpm_top_axi.v
@@ -1,6 +1,7 @@
 module cpm_top_axi (
   input  wire        clk_cfg,
   input  wire        rst_n,
+  input  wire        rst_bus_n,
   input  wire        awvalid,
   output reg         awready,
   // address bits 1:0 are ignored by the register map
@@ -62,8 +63,6 @@
       rdata <= 32'd0;
       bus_request <= 1'b0;
       bus_write <= 1'b0;
-      bus_address <= 14'd0;
-      bus_wdata <= 32'd0;
       bus_wstrb <= 4'd0;
     end else begin
       case (state)
@@ -85,8 +84,6 @@
           wready <= 1'b0;
           arready <= 1'b0;
           bus_write <= write_access;
-          bus_address <= address;
-          bus_wdata <= wdata;
           bus_wstrb <= wstrb;
           if (unmapped) begin
             bvalid <= write_access;
@@ -124,4 +121,16 @@
     end
   end
 
+  // column address and data
+  // they address and fill the playback SRAMs, so they take the playback reset
+  always @(posedge clk_cfg or negedge rst_bus_n) begin
+    if (!rst_bus_n) begin
+      bus_address <= 14'd0;
+      bus_wdata <= 32'd0;
+    end else if (state == ACCEPT) begin
+      bus_address <= address;
+      bus_wdata <= wdata;
+    end
+  end
+
 endmodule
--- a/rtl/cpm_top_bank.v
+++ b/rtl/cpm_top_bank.v
@@ -3,6 +3,7 @@
 ) (
   input  wire        clk_cfg,
   input  wire        rst_n,
+  input  wire        rst_playback_n,
   input  wire        bus_request,
   input  wire        bus_write,
   input  wire [15:2] bus_address,
@@ -119,10 +120,8 @@
       rdata <= 32'd0;
       waiting <= 1'b0;
       waiting_read <= 1'b0;
-      arm_command <= 1'b0;
       stop_command <= 1'b0;
       host_command <= 1'b0;
-      host_write <= 1'b0;
       table_command <= 1'b0;
       set_step <= 32'd0;
       set_index <= 6'd0;
@@ -133,7 +132,6 @@
       set_bound2 <= 32'd0;
       set_bound3 <= 32'd0;
       mode_trigger <= 1'b0;
-      seq_start <= 12'd0;
       seq_length <= 12'd0;
       seq_loops <= 16'd0;
       marker0 <= 13'd0;
@@ -142,7 +140,6 @@
       ack <= 1'b0;
       resp <= OKAY;
       rdata <= 32'd0;
-      arm_command <= 1'b0;
       stop_command <= 1'b0;
       host_command <= 1'b0;
       table_command <= 1'b0;
@@ -179,7 +176,6 @@
               resp <= SLVERR;
             end else begin
               host_command <= 1'b1;
-              host_write <= 1'b1;
               waiting <= 1'b1;
               waiting_read <= 1'b0;
             end
@@ -192,7 +188,6 @@
                 ack <= 1'b1;
                 resp <= SLVERR;
               end else begin
-                arm_command <= 1'b1;
                 waiting <= 1'b1;
                 waiting_read <= 1'b0;
               end
@@ -214,7 +209,6 @@
               REG_BOUND1:     set_bound1 <= bus_wdata;
               REG_BOUND2:     set_bound2 <= bus_wdata;
               REG_BOUND3:     set_bound3 <= bus_wdata;
-              REG_SEQ_START:  seq_start <= bus_wdata[11:0];
               REG_SEQ_LENGTH: seq_length <= bus_wdata[11:0];
               REG_SEQ_LOOPS:  seq_loops <= bus_wdata[15:0];
               REG_MARKER0:    marker0 <= {bus_wdata[31], bus_wdata[11:0]};
@@ -228,7 +222,6 @@
             resp <= power_on ? OKAY : SLVERR;
           end else if (is_playback) begin
             host_command <= 1'b1;
-            host_write <= 1'b0;
             waiting <= 1'b1;
             waiting_read <= 1'b1;
           end else begin
@@ -244,4 +237,28 @@
   assign return_resp_out = resp | return_resp_in;
   assign return_rdata_out = rdata | return_rdata_in;
 
+  // playback commands and start address
+  // they reach the playback SRAM, so they take the playback reset
+  wire register_write = selected & mapped & bus_write & strobe_full & ~is_pulse & ~is_playback;
+  wire arm_accept = register_write & (register == REG_CTRL) & ~bus_wdata[1] & bus_wdata[0] &
+                    ~channel_busy & power_on & step_ok;
+  wire host_accept = selected & is_playback & (~bus_write | (strobe_full & ~channel_busy));
+  wire start_write = register_write & (register == REG_SEQ_START) & ~channel_busy;
+
+  always @(posedge clk_cfg or negedge rst_playback_n) begin
+    if (!rst_playback_n) begin
+      arm_command <= 1'b0;
+      host_write <= 1'b0;
+      seq_start <= 12'd0;
+    end else begin
+      arm_command <= arm_accept;
+      if (host_accept) begin
+        host_write <= bus_write;
+      end
+      if (start_write) begin
+        seq_start <= bus_wdata[11:0];
+      end
+    end
+  end
+
 endmodule
--- a/rtl/cpm_top_clock.v
+++ b/rtl/cpm_top_clock.v
@@ -7,11 +7,16 @@
   output wire       clk_cfg_phase,
   output wire       rst_clk_n,
   output wire       rst_cfg_n,
+  output wire       rst_playback_n,
+  output wire       playback_phase,
   output wire [3:0] chan_clk
 );
 
   reg phase;
   reg cfg_release;
+  reg playback_stage1;
+  reg playback_stage2;
+  reg playback_toggle;
 
   // resets
   cpm_reset_sync u_clk_reset (
@@ -34,6 +39,17 @@
   // scan bypass so that the tester controls every reset pin
   assign rst_cfg_n = scan_mode ? rst_n : cfg_release;
 
+  // playback reset
+  // the registers that drive the playback SRAMs are cleared and released on clk edges, two
+  // edges after rst_clk_n, so that rst_n never changes an SRAM input between edges; the
+  // stages take no asynchronous clear for that reason
+  always @(posedge clk) begin
+    playback_stage1 <= rst_clk_n;
+    playback_stage2 <= playback_stage1;
+  end
+
+  assign rst_playback_n = scan_mode ? rst_n : playback_stage2;
+
   // clk_cfg
   always @(posedge clk or negedge rst_clk_n) begin
     if (!rst_clk_n) begin
@@ -47,6 +63,17 @@
   // the clk_cfg domain is in reset for all of that time
   assign clk_cfg_phase = phase | ~rst_clk_n;
 
+  // copy of phase for the playback SRAMs' commands, equal to phase once both are released
+  always @(posedge clk or negedge rst_playback_n) begin
+    if (!rst_playback_n) begin
+      playback_toggle <= 1'b0;
+    end else begin
+      playback_toggle <= ~playback_toggle;
+    end
+  end
+
+  assign playback_phase = playback_toggle;
+
   cpm_clock_gate u_cfg_gate (
     .clk         (clk),
     .enable      (clk_cfg_phase),
--- a/rtl/cpm_top_power.v
+++ b/rtl/cpm_top_power.v
@@ -34,7 +34,11 @@
   reg [5:0]  reset_count;
   reg [2:0]  state_next;
 
-  cpm_sync u_pgood_sync (
+  // reads high until a low has passed both stages, so that a power-good still high
+  // across rst_n is never taken for a low
+  cpm_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_pgood_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (rail_mod_pgood),
@@ -42,7 +46,8 @@
   );
 
   // host commands from clk_cfg
-  wire on_go = power_command & cfg_phase & power_request;
+  // a channel reset accepted in ON that finds OFF here is dropped, not taken as On
+  wire on_go = power_command & cfg_phase & power_request & ~chan_reset_command;
   wire off_go = power_command & cfg_phase & ~power_request;
   wire reset_go = chan_reset_command & cfg_phase;
 
--- a/rtl/cpm_top_sequencer.v
+++ b/rtl/cpm_top_sequencer.v
@@ -1,6 +1,7 @@
 module cpm_top_sequencer (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        rst_playback_n,
   input  wire        cfg_phase,
   input  wire        mode_trigger,
   input  wire [11:0] seq_start,
@@ -188,8 +189,6 @@
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request <= 2'b00;
-      sym_run <= 1'b0;
       armed <= 1'b0;
       busy <= 1'b0;
       done <= 1'b0;
@@ -199,7 +198,6 @@
       arm_done <= 1'b0;
       done_event <= 1'b0;
     end else begin
-      request <= sym_req;
       arm_done <= start_read_done | (arm_done & ~cfg_phase);
       done_event <= (drain_end & natural_end) | (done_event & ~cfg_phase);
 
@@ -215,12 +213,6 @@
         armed <= 1'b0;
       end
 
-      if (start_now || trigger_now) begin
-        sym_run <= 1'b1;
-      end else if (run_end) begin
-        sym_run <= 1'b0;
-      end
-
       if (run_end) begin
         draining <= 1'b1;
         drain_count <= DRAIN_CYCLES;
@@ -252,15 +244,9 @@
       start_next <= 12'd0;
       length_zero <= 1'b0;
       length_short <= 1'b0;
-      position <= 12'd0;
-      next_position <= 12'd0;
       after_position <= 12'd0;
-      position_end <= 1'b0;
       next_end <= 1'b0;
       after_end <= 1'b0;
-      passes <= 16'd0;
-      finite <= 1'b0;
-      finished <= 1'b0;
       idle_count <= 2'd0;
     end else if (arm_go) begin
       end_minus1 <= seq_start + seq_length - 12'd1;
@@ -268,39 +254,21 @@
       start_next <= arm_start_next;
       length_zero <= arm_length_zero;
       length_short <= arm_length_short;
-      position <= seq_start;
-      next_position <= arm_start_next;
       after_position <= arm_after;
-      position_end <= arm_length_zero;
       next_end <= arm_length_short;
       after_end <= arm_after_end;
-      passes <= seq_loops;
-      finite <= seq_loops != 16'd0;
-      finished <= 1'b0;
       idle_count <= 2'd0;
     end else begin
       if (valid_b) begin
-        position <= after_position;
-        position_end <= after_end;
-        next_position <= after_next;
         next_end <= after_next_end;
         after_position <= after_next2;
         after_end <= after_next2_end;
       end else if (valid_a) begin
-        position <= next_position;
-        position_end <= next_end;
-        next_position <= after_position;
         next_end <= after_end;
         after_position <= after_next;
         after_end <= after_next_end;
       end
 
-      passes <= passes - {14'd0, wraps};
-
-      if ((valid_a && last_a) || (valid_b && last_b)) begin
-        finished <= 1'b1;
-      end
-
       if (sym_run) begin
         idle_count <= idle_total[1:0];
       end
@@ -313,9 +281,6 @@
       read_data <= 32'd0;
       start_word <= 32'd0;
       current_word <= 32'd0;
-      current_tag <= 8'd0;
-      current_valid <= 1'b0;
-      host_pending <= 1'b0;
       start_read_delay <= 2'b00;
       sequencer_read_delay <= 2'b00;
       host_access_delay <= 2'b00;
@@ -331,6 +296,60 @@
       if (sequencer_read_delay[1]) begin
         current_word <= read_data;
       end
+    end
+  end
+
+  assign host_done = host_access_delay[1];
+
+  // registers that drive the playback SRAM
+  // they take the playback reset, which acts on clk edges, so that rst_n starts or cuts no
+  // SRAM access between edges
+  always @(posedge clk or negedge rst_playback_n) begin
+    if (!rst_playback_n) begin
+      request <= 2'b00;
+      sym_run <= 1'b0;
+      position <= 12'd0;
+      next_position <= 12'd0;
+      position_end <= 1'b0;
+      passes <= 16'd0;
+      finite <= 1'b0;
+      finished <= 1'b0;
+      current_tag <= 8'd0;
+      current_valid <= 1'b0;
+      host_pending <= 1'b0;
+    end else begin
+      request <= sym_req;
+
+      if (start_now || trigger_now) begin
+        sym_run <= 1'b1;
+      end else if (run_end) begin
+        sym_run <= 1'b0;
+      end
+
+      if (arm_go) begin
+        position <= seq_start;
+        next_position <= arm_start_next;
+        position_end <= arm_length_zero;
+        passes <= seq_loops;
+        finite <= seq_loops != 16'd0;
+        finished <= 1'b0;
+      end else begin
+        if (valid_b) begin
+          position <= after_position;
+          position_end <= after_end;
+          next_position <= after_next;
+        end else if (valid_a) begin
+          position <= next_position;
+          position_end <= next_end;
+          next_position <= after_position;
+        end
+
+        passes <= passes - {14'd0, wraps};
+
+        if ((valid_a && last_a) || (valid_b && last_b)) begin
+          finished <= 1'b1;
+        end
+      end
 
       if (arm_go) begin
         current_valid <= 1'b0;
@@ -347,8 +366,6 @@
     end
   end
 
-  assign host_done = host_access_delay[1];
-
   // symbol select, two cycles after the request
   wire [31:0] word_a_data = (stage2_source_a == FROM_START) ? start_word :
                             (stage2_source_a == FROM_READ) ? read_data : current_word;
--- a/rtl/cpm_top_slice.v
+++ b/rtl/cpm_top_slice.v
@@ -7,6 +7,8 @@
   input  wire                 rst_clk_n,
   input  wire                 rst_cfg_n,
   input  wire                 cfg_phase,
+  input  wire                 rst_playback_n,
+  input  wire                 playback_phase,
 
   // column bus
   input  wire                 bus_request,
@@ -128,6 +130,7 @@
   ) u_bank (
     .clk_cfg          (clk_cfg),
     .rst_n            (rst_cfg_n),
+    .rst_playback_n   (rst_playback_n),
     .bus_request      (bus_request),
     .bus_write        (bus_write),
     .bus_address      (bus_address),
@@ -171,40 +174,41 @@
   );
 
   cpm_top_sequencer u_seq (
-    .clk           (clk),
-    .rst_n         (rst_clk_n),
-    .cfg_phase     (cfg_phase),
-    .mode_trigger  (mode_trigger),
-    .seq_start     (seq_start),
-    .seq_length    (seq_length),
-    .seq_loops     (seq_loops),
-    .marker0       (marker0),
-    .marker1       (marker1),
-    .arm_command   (arm_command),
-    .stop_command  (stop_command),
-    .host_command  (host_command),
-    .host_write    (host_write),
-    .host_word     (bus_address[9:2]),
-    .host_wdata    (bus_wdata),
-    .stop_channels (stop_channels),
-    .trigger       (trigger),
-    .sym_req       (sym_req),
-    .sym_run       (sym_run),
-    .sym_data      (sym_data),
-    .armed         (armed),
-    .busy          (busy),
-    .done          (done),
-    .arm_done      (arm_done),
-    .host_done     (host_done),
-    .done_event    (done_event),
-    .bist_en       (mbist_bist_en),
-    .bist_enable   (mbist_enable),
-    .bist_write    (mbist_write),
-    .bist_read     (mbist_read),
-    .bist_addr     (mbist_addr),
-    .bist_wdata    (mbist_wdata),
-    .bist_wmask    (mbist_wmask),
-    .read_data     (playback_data)
+    .clk            (clk),
+    .rst_n          (rst_clk_n),
+    .rst_playback_n (rst_playback_n),
+    .cfg_phase      (playback_phase),
+    .mode_trigger   (mode_trigger),
+    .seq_start      (seq_start),
+    .seq_length     (seq_length),
+    .seq_loops      (seq_loops),
+    .marker0        (marker0),
+    .marker1        (marker1),
+    .arm_command    (arm_command),
+    .stop_command   (stop_command),
+    .host_command   (host_command),
+    .host_write     (host_write),
+    .host_word      (bus_address[9:2]),
+    .host_wdata     (bus_wdata),
+    .stop_channels  (stop_channels),
+    .trigger        (trigger),
+    .sym_req        (sym_req),
+    .sym_run        (sym_run),
+    .sym_data       (sym_data),
+    .armed          (armed),
+    .busy           (busy),
+    .done           (done),
+    .arm_done       (arm_done),
+    .host_done      (host_done),
+    .done_event     (done_event),
+    .bist_en        (mbist_bist_en),
+    .bist_enable    (mbist_enable),
+    .bist_write     (mbist_write),
+    .bist_read      (mbist_read),
+    .bist_addr      (mbist_addr),
+    .bist_wdata     (mbist_wdata),
+    .bist_wmask     (mbist_wmask),
+    .read_data      (playback_data)
   );
 
   cpm_top_table u_table (
