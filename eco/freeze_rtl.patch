diff -ru a/rtl/lvp.sv b/rtl/lvp.sv
--- a/rtl/lvp.sv
+++ b/rtl/lvp.sv
@@ -62,7 +62,8 @@
 logic         cvu_en;
 logic [2:0]   threshold;
 logic         stride_disable;
-logic [5:0]   ctrl_word;
+logic         counter_freeze;
+logic [6:0]   ctrl_word;
 logic [319:0] snapshot;
 logic         round_launch;
 logic         round_done;
@@ -147,6 +148,7 @@
   .cvu_en        (cvu_en),
   .threshold     (threshold),
   .stride_disable(stride_disable),
+  .counter_freeze(counter_freeze),
   .ctrl_word     (ctrl_word),
   .snapshot      (snapshot),
   .round_launch  (round_launch),
@@ -159,6 +161,7 @@
 lvp_counters u_counters (
   .clk       (clk),
   .rst_n     (rst_core_n),
+  .freeze    (counter_freeze),
   .event_inc (event_inc),
   .counters  (counters)
 );
diff -ru a/rtl/lvp_apb.sv b/rtl/lvp_apb.sv
--- a/rtl/lvp_apb.sv
+++ b/rtl/lvp_apb.sv
@@ -9,7 +9,7 @@
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
   output logic         apb_pslverr,
-  output logic [5:0]   ctrl_word,
+  output logic [6:0]   ctrl_word,
   input  logic [319:0] snapshot,
   input  logic         round_launch,
   input  logic         round_done,
@@ -40,13 +40,14 @@
   logic        predict_enable;
   logic        cvu_enable;
   logic        stride_disable;
+  logic        counter_freeze;
   logic [2:0]  threshold;
   logic [31:0] read_data;
   logic        unused_bits;
 
   // The phases are tracked here, so apb_penable is not needed. Address bits
   // 1:0 and write data above the fields are ignored.
-  assign unused_bits = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:3]};
+  assign unused_bits = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:4]};
 
   // decode
   assign word_address = apb_paddr[7:2];
@@ -72,7 +73,7 @@
   always_comb begin
     read_data = 32'd0;
     if (select_ctrl)
-      read_data = {29'd0, stride_disable, cvu_enable, predict_enable};
+      read_data = {28'd0, counter_freeze, stride_disable, cvu_enable, predict_enable};
     if (select_threshold)
       read_data = {29'd0, threshold};
     for (int k = 0; k < 10; k++) begin
@@ -100,10 +101,12 @@
       predict_enable <= 1'b0;
       cvu_enable <= 1'b0;
       stride_disable <= 1'b0;
+      counter_freeze <= 1'b0;
     end else if (take & apb_pwrite & select_ctrl) begin
       predict_enable <= apb_pwdata[0];
       cvu_enable <= apb_pwdata[1];
       stride_disable <= apb_pwdata[2];
+      counter_freeze <= apb_pwdata[3];
     end
   end
 
@@ -114,7 +117,7 @@
       threshold <= apb_pwdata[2:0];
   end
 
-  assign ctrl_word = {stride_disable, threshold, cvu_enable, predict_enable};
+  assign ctrl_word = {counter_freeze, stride_disable, threshold, cvu_enable, predict_enable};
 
   // A waiting transfer counts only a round launched after its setup edge,
   // because a launch at that edge still carries the old control word. The
diff -ru a/rtl/lvp_counters.sv b/rtl/lvp_counters.sv
--- a/rtl/lvp_counters.sv
+++ b/rtl/lvp_counters.sv
@@ -1,6 +1,7 @@
 module lvp_counters (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         freeze,
   input  logic [19:0]  event_inc,
   output logic [319:0] counters
 );
@@ -11,7 +12,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n)
         count <= '0;
-      else
+      else if (!freeze)
         count <= count + {30'd0, event_inc[2*k +: 2]};
     end
 
diff -ru a/rtl/lvp_ctrl_sync.sv b/rtl/lvp_ctrl_sync.sv
--- a/rtl/lvp_ctrl_sync.sv
+++ b/rtl/lvp_ctrl_sync.sv
@@ -9,7 +9,8 @@
   output logic         cvu_en,
   output logic [2:0]   threshold,
   output logic         stride_disable,
-  input  logic [5:0]   ctrl_word,
+  output logic         counter_freeze,
+  input  logic [6:0]   ctrl_word,
   output logic [319:0] snapshot,
   output logic         round_launch,
   output logic         round_done,
@@ -20,8 +21,9 @@
   logic         request_synced;
   logic         ack;
   logic         ack_synced;
-  logic [5:0]   held_word;
+  logic [6:0]   held_word;
   logic         capture;
+  logic         snapshot_take;
   logic         core_snapshot_clk;
   logic [319:0] core_snapshot;
   logic         apb_snapshot_clk;
@@ -88,7 +90,9 @@
       cvu_en <= 1'b0;
       pred_en <= 1'b0;
       stride_disable <= 1'b0;
+      counter_freeze <= 1'b0;
     end else if (capture) begin
+      counter_freeze <= held_word[6];
       stride_disable <= held_word[5];
       threshold <= held_word[4:2];
       cvu_en <= held_word[1];
@@ -96,9 +100,15 @@
     end
   end
 
+  // The snapshot is taken one edge after the capture, so that it holds the
+  // counters as they stand once the captured word governs them.
+  always_ff @(posedge clk) begin
+    snapshot_take <= capture;
+  end
+
   lvp_clock_gate u_core_snapshot_gate (
     .clk(clk),
-    .enable(capture),
+    .enable(snapshot_take),
     .test_enable(scan_en),
     .gated_clk(core_snapshot_clk)
   );
