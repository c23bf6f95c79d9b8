diff -ru a/rtl/lvp_ctrl_sync.sv b/rtl/lvp_ctrl_sync.sv
--- a/rtl/lvp_ctrl_sync.sv
+++ b/rtl/lvp_ctrl_sync.sv
@@ -22,6 +22,11 @@
   logic         request_synced;
   logic         ack;
   logic         ack_synced;
+  logic         flush_request;
+  logic         flush_synced;
+  logic         flush_ack;
+  logic         flush_ack_synced;
+  logic         loop_ready;
   logic [6:0]   held_word;
   logic         round_seen;
   logic         capture;
@@ -34,11 +39,17 @@
   logic         core_reset_synced_n;
 
   // request side
-  // No round is launched while the APB side sees the core in reset, so a
-  // write answered as in reset is followed only by rounds launched after it.
-  assign round_launch = rst_apb_n & !request & !ack_synced & !core_in_reset;
+  // An APB reset drops the request at any point of a round, and the dropped
+  // round's acknowledge may still rise whenever clk runs. The reset therefore
+  // raises a flush request, which the clk side answers once it has seen the
+  // request and its acknowledge low after the drop, and the loop launches
+  // again only after the flush handshake is over. No round is launched while
+  // the APB side sees the core in reset, so a write answered as in reset is
+  // followed only by rounds launched after it.
+  assign loop_ready = !flush_request & !flush_ack_synced;
+  assign round_idle = loop_ready & !request & !ack_synced;
+  assign round_launch = rst_apb_n & round_idle & !core_in_reset;
   assign round_done = rst_apb_n & request & ack_synced;
-  assign round_idle = !request & !ack_synced;
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_n)
@@ -49,6 +60,19 @@
       request <= 1'b0;
   end
 
+  always_ff @(posedge pclk) begin
+    if (!rst_apb_n)
+      flush_request <= 1'b1;
+    else if (flush_ack_synced)
+      flush_request <= 1'b0;
+  end
+
+  lvp_sync #(.WIDTH(1)) u_flush_ack_sync (
+    .clk(pclk),
+    .d(flush_ack),
+    .q(flush_ack_synced)
+  );
+
   // The held word needs no reset, because it is loaded at every launch and
   // read by the core only while the request is up.
   always_ff @(posedge pclk) begin
@@ -102,14 +126,22 @@
   assign capture = round_seen & armed;
 
   // The acknowledge follows the synchronised request and has no reset, so a
-  // core reset alone never breaks a round in flight. A reset of the APB side
-  // can drop the request at any point of a round. That is safe because the
-  // acknowledge answers a request edge within four clk periods, well inside
-  // one pclk period, so the next launch always sees a settled acknowledge.
+  // core reset alone never breaks a round in flight.
   always_ff @(posedge clk) begin
     ack <= request_synced;
   end
 
+  // flush after an APB reset
+  lvp_sync #(.WIDTH(1)) u_flush_sync (
+    .clk(clk),
+    .d(flush_request),
+    .q(flush_synced)
+  );
+
+  always_ff @(posedge clk) begin
+    flush_ack <= flush_synced & !request_synced & !ack;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       threshold <= 3'd2;
