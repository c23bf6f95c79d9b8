diff -ru a/rtl/lvp.sv b/rtl/lvp.sv
--- a/rtl/lvp.sv
+++ b/rtl/lvp.sv
@@ -61,7 +61,8 @@
 logic         pred_en;
 logic         cvu_en;
 logic [2:0]   threshold;
-logic [4:0]   ctrl_word;
+logic         stride_disable;
+logic [5:0]   ctrl_word;
 logic [319:0] snapshot;
 logic         round_launch;
 logic         round_done;
@@ -145,6 +146,7 @@
   .pred_en       (pred_en),
   .cvu_en        (cvu_en),
   .threshold     (threshold),
+  .stride_disable(stride_disable),
   .ctrl_word     (ctrl_word),
   .snapshot      (snapshot),
   .round_launch  (round_launch),
@@ -371,6 +373,7 @@
   .clk               (clk),
   .rst_n             (rst_core_n),
   .threshold         (threshold),
+  .stride_disable    (stride_disable),
   .slot_valid        (slot_valid),
   .slot_granted      (slot_granted),
   .slot_bank         (slot_bank),
diff -ru a/rtl/lvp_apb.sv b/rtl/lvp_apb.sv
--- a/rtl/lvp_apb.sv
+++ b/rtl/lvp_apb.sv
@@ -9,7 +9,7 @@
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
   output logic         apb_pslverr,
-  output logic [4:0]   ctrl_word,
+  output logic [5:0]   ctrl_word,
   input  logic [319:0] snapshot,
   input  logic         round_launch,
   input  logic         round_done,
@@ -39,6 +39,7 @@
   logic        error;
   logic        predict_enable;
   logic        cvu_enable;
+  logic        stride_disable;
   logic [2:0]  threshold;
   logic [31:0] read_data;
   logic        unused_bits;
@@ -71,7 +72,7 @@
   always_comb begin
     read_data = 32'd0;
     if (select_ctrl)
-      read_data = {30'd0, cvu_enable, predict_enable};
+      read_data = {29'd0, stride_disable, cvu_enable, predict_enable};
     if (select_threshold)
       read_data = {29'd0, threshold};
     for (int k = 0; k < 10; k++) begin
@@ -98,9 +99,11 @@
     if (!rst_apb_n) begin
       predict_enable <= 1'b0;
       cvu_enable <= 1'b0;
+      stride_disable <= 1'b0;
     end else if (take & apb_pwrite & select_ctrl) begin
       predict_enable <= apb_pwdata[0];
       cvu_enable <= apb_pwdata[1];
+      stride_disable <= apb_pwdata[2];
     end
   end
 
@@ -111,7 +114,7 @@
       threshold <= apb_pwdata[2:0];
   end
 
-  assign ctrl_word = {threshold, cvu_enable, predict_enable};
+  assign ctrl_word = {stride_disable, threshold, cvu_enable, predict_enable};
 
   // A waiting transfer counts only a round launched after its setup edge,
   // because a launch at that edge still carries the old control word. The
diff -ru a/rtl/lvp_ctrl_sync.sv b/rtl/lvp_ctrl_sync.sv
--- a/rtl/lvp_ctrl_sync.sv
+++ b/rtl/lvp_ctrl_sync.sv
@@ -8,7 +8,8 @@
   output logic         pred_en,
   output logic         cvu_en,
   output logic [2:0]   threshold,
-  input  logic [4:0]   ctrl_word,
+  output logic         stride_disable,
+  input  logic [5:0]   ctrl_word,
   output logic [319:0] snapshot,
   output logic         round_launch,
   output logic         round_done,
@@ -19,7 +20,7 @@
   logic         request_synced;
   logic         ack;
   logic         ack_synced;
-  logic [4:0]   held_word;
+  logic [5:0]   held_word;
   logic         capture;
   logic         core_snapshot_clk;
   logic [319:0] core_snapshot;
@@ -86,7 +87,9 @@
       threshold <= 3'd2;
       cvu_en <= 1'b0;
       pred_en <= 1'b0;
+      stride_disable <= 1'b0;
     end else if (capture) begin
+      stride_disable <= held_word[5];
       threshold <= held_word[4:2];
       cvu_en <= held_word[1];
       pred_en <= held_word[0];
diff -ru a/rtl/lvp_return.sv b/rtl/lvp_return.sv
--- a/rtl/lvp_return.sv
+++ b/rtl/lvp_return.sv
@@ -2,6 +2,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic [2:0]       threshold,
+  input  logic             stride_disable,
   input  logic [2:0]       slot_valid,
   input  logic [2:0]       slot_granted,
   input  logic [2:0][7:0]  slot_bank,
@@ -129,7 +130,7 @@
   return_east_stride_class <= east_stride_class;
 end
 
-// final select, tag compare, stride add and threshold
+// final select, tag compare, stride add, threshold and stride disable
 // The side without the slot's bank holds zero, so an OR makes the final select.
 always_comb begin
   for (int s = 0; s < 3; s++) begin
@@ -139,7 +140,8 @@
     hit[s] = granted_l5[s] & row_meta[s][33] & row_meta[s][32:21] == tag_l5[s];
     stride_addend[s] = {{48{stride_gated[s][15]}}, stride_gated[s]};
     predicted_value[s] = row_value[s] + stride_addend[s];
-    predict[s] = hit[s] & (row_meta[s][1:0] == 2'd1 | row_meta[s][1:0] == 2'd2) & row_meta[s][4:2] >= threshold;
+    predict[s] = hit[s] & (row_meta[s][1:0] == 2'd1 | row_meta[s][1:0] == 2'd2) & row_meta[s][4:2] >= threshold
+                 & ~(stride_disable & (return_west_stride_class[s] | return_east_stride_class[s]));
   end
 end
 
