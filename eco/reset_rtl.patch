diff -ru a/rtl/lvp.sv b/rtl/lvp.sv
--- a/rtl/lvp.sv
+++ b/rtl/lvp.sv
@@ -67,6 +67,7 @@
 logic [319:0] snapshot;
 logic         round_launch;
 logic         round_done;
+logic         round_idle;
 logic         core_in_reset;
 logic [319:0] counters;
 logic [19:0]  event_inc;
@@ -134,6 +135,7 @@
   .snapshot      (snapshot),
   .round_launch  (round_launch),
   .round_done    (round_done),
+  .round_idle    (round_idle),
   .core_in_reset (core_in_reset)
 );
 
@@ -153,6 +155,7 @@
   .snapshot      (snapshot),
   .round_launch  (round_launch),
   .round_done    (round_done),
+  .round_idle    (round_idle),
   .core_in_reset (core_in_reset)
 );
 
diff -ru a/rtl/lvp_apb.sv b/rtl/lvp_apb.sv
--- a/rtl/lvp_apb.sv
+++ b/rtl/lvp_apb.sv
@@ -13,6 +13,7 @@
   input  logic [319:0] snapshot,
   input  logic         round_launch,
   input  logic         round_done,
+  input  logic         round_idle,
   input  logic         core_in_reset
 );
 
@@ -35,6 +36,7 @@
   logic        read_counter;
   logic        waits;
   logic        round_complete;
+  logic        reset_answer;
   logic        complete;
   logic        error;
   logic        predict_enable;
@@ -67,7 +69,12 @@
 
   // completion
   assign round_complete = (phase == PHASE_WAIT_DONE & round_done & apb_pwrite) | (phase == PHASE_SNAPSHOT);
-  assign complete = (take & !waits) | ((take | waiting) & core_in_reset) | round_complete;
+  // A transfer taken or waiting while the core is seen in reset is answered
+  // as in reset. A write is answered so only once no round is in flight: no
+  // round launches while the core is seen in reset, so the core copy then
+  // takes no word older than the write.
+  assign reset_answer = (take | waiting) & core_in_reset & (!apb_pwrite | round_idle);
+  assign complete = (take & !waits) | reset_answer | round_complete;
   assign error = unmapped | (apb_pwrite & select_counter) | (read_counter & core_in_reset);
 
   always_comb begin
diff -ru a/rtl/lvp_ctrl_sync.sv b/rtl/lvp_ctrl_sync.sv
--- a/rtl/lvp_ctrl_sync.sv
+++ b/rtl/lvp_ctrl_sync.sv
@@ -14,6 +14,7 @@
   output logic [319:0] snapshot,
   output logic         round_launch,
   output logic         round_done,
+  output logic         round_idle,
   output logic         core_in_reset
 );
 
@@ -22,7 +23,10 @@
   logic         ack;
   logic         ack_synced;
   logic [6:0]   held_word;
+  logic         round_seen;
   logic         capture;
+  logic [1:0]   settle;
+  logic         armed;
   logic         snapshot_take;
   logic         core_snapshot_clk;
   logic [319:0] core_snapshot;
@@ -30,8 +34,11 @@
   logic         core_reset_synced_n;
 
   // request side
-  assign round_launch = rst_apb_n & !request & !ack_synced;
+  // No round is launched while the APB side sees the core in reset, so a
+  // write answered as in reset is followed only by rounds launched after it.
+  assign round_launch = rst_apb_n & !request & !ack_synced & !core_in_reset;
   assign round_done = rst_apb_n & request & ack_synced;
+  assign round_idle = !request & !ack_synced;
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_n)
@@ -73,7 +80,26 @@
     .q(request_synced)
   );
 
-  assign capture = request_synced & !ack;
+  assign round_seen = request_synced & !ack;
+
+  // After a core reset the core copy takes only a round whose request rose
+  // after E1: the copy is armed once the synchronised request is seen low at
+  // the fourth edge after E1 or later, which the request reaches through two
+  // stages and one edge for a metastable first stage. An earlier round is
+  // acknowledged and takes the snapshot, but leaves the copy alone.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      settle <= 2'd0;
+      armed <= 1'b0;
+    end else begin
+      if (settle != 2'd3)
+        settle <= settle + 2'd1;
+      if (settle == 2'd3 && !request_synced)
+        armed <= 1'b1;
+    end
+  end
+
+  assign capture = round_seen & armed;
 
   // The acknowledge follows the synchronised request and has no reset, so a
   // core reset alone never breaks a round in flight. A reset of the APB side
@@ -100,10 +126,10 @@
     end
   end
 
-  // The snapshot is taken one edge after the capture, so that it holds the
-  // counters as they stand once the captured word governs them.
+  // The snapshot is taken one edge after the round is seen, so that it holds
+  // the counters as they stand once a captured word governs them.
   always_ff @(posedge clk) begin
-    snapshot_take <= capture;
+    snapshot_take <= round_seen;
   end
 
   lvp_clock_gate u_core_snapshot_gate (
diff -ru a/rtl/lvp_reset_sync.sv b/rtl/lvp_reset_sync.sv
--- a/rtl/lvp_reset_sync.sv
+++ b/rtl/lvp_reset_sync.sv
@@ -4,16 +4,14 @@
   output logic rst_out_n
 );
 
-  logic release_stage;
+  // Both edges of the reset pass a two-flop synchroniser, so the reset that
+  // the block's flops see changes only at an edge of their clock. A reset
+  // sampled low at edge EA is low from EA+1 and resets every flop at EA+2.
+  logic first_stage;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      release_stage <= 1'b0;
-      rst_out_n <= 1'b0;
-    end else begin
-      release_stage <= 1'b1;
-      rst_out_n <= release_stage;
-    end
+  always_ff @(posedge clk) begin
+    first_stage <= rst_in_n;
+    rst_out_n <= first_stage;
   end
 
 endmodule
