diff -ru a/rtl/lvp_ctrl_sync.sv b/rtl/lvp_ctrl_sync.sv
--- a/rtl/lvp_ctrl_sync.sv
+++ b/rtl/lvp_ctrl_sync.sv
@@ -22,6 +22,7 @@
   logic         request_synced;
   logic         ack;
   logic         ack_synced;
+  logic         reset_settled;
   logic [6:0]   held_word;
   logic         round_seen;
   logic         capture;
@@ -34,11 +35,22 @@
   logic         core_reset_synced_n;
 
   // request side
-  // No round is launched while the APB side sees the core in reset, so a
-  // write answered as in reset is followed only by rounds launched after it.
-  assign round_launch = rst_apb_n & !request & !ack_synced & !core_in_reset;
+  // An APB reset can drop a request whose acknowledge is up. That acknowledge
+  // reaches the synchroniser's output one edge after the reset, so the loop
+  // is idle only from the edge after that, and a round launched from idle is
+  // completed by its own acknowledge alone. No round is launched while the
+  // APB side sees the core in reset, so a write answered as in reset is
+  // followed only by rounds launched after it.
+  assign round_idle = !request & !ack_synced & reset_settled;
+  assign round_launch = rst_apb_n & round_idle & !core_in_reset;
   assign round_done = rst_apb_n & request & ack_synced;
-  assign round_idle = !request & !ack_synced;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_apb_n)
+      reset_settled <= 1'b0;
+    else
+      reset_settled <= 1'b1;
+  end
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_n)
@@ -102,10 +114,9 @@
   assign capture = round_seen & armed;
 
   // The acknowledge follows the synchronised request and has no reset, so a
-  // core reset alone never breaks a round in flight. A reset of the APB side
-  // can drop the request at any point of a round. That is safe because the
-  // acknowledge answers a request edge within four clk periods, well inside
-  // one pclk period, so the next launch always sees a settled acknowledge.
+  // core reset alone never breaks a round in flight. It answers a request
+  // edge within four clk periods, inside one pclk period, so while clk runs
+  // it is settled at every pclk edge.
   always_ff @(posedge clk) begin
     ack <= request_synced;
   end
