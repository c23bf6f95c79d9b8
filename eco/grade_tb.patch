diff -ru a/tb/lvp_tb.sv b/tb/lvp_tb.sv
--- a/tb/lvp_tb.sv
+++ b/tb/lvp_tb.sv
@@ -3820,6 +3820,174 @@
     finish();
   endtask
 
+  // bounds of the writes that change the freeze
+  realtime     freeze_bound;
+  realtime     thaw_bound;
+  realtime     restart_from;
+
+  // The core copy must hold a word written to CTRL by the pclk edge two before the one at which the write's
+  // apb_pready rises.
+  task automatic write_ctrl_bounded(input logic [31:0] data);
+    logic was_frozen;
+    was_frozen = model.ctrl_register[3];
+    write_ctrl(data);
+    if (data[3] && !was_frozen)
+      freeze_bound = apb_response_limit;
+    else if (!data[3] && was_frozen)
+      thaw_bound = apb_response_limit;
+  endtask
+
+  // Each counter read twice while frozen. One edge of the freezing write up to its bound, with one of the last
+  // clearing write up to its own, gives all ten values. Counters frozen before presetn either stay frozen or
+  // count from the edge after the disabled word arrives, which follows P1, to the freeze edge.
+  task automatic read_frozen_bounded(input string what, input bit frozen_before);
+    int f_first;
+    int f_last;
+    int u_first;
+    int u_last;
+    int f;
+    int u;
+    int found;
+    bit held;
+    read_all(0);
+    read_all(1);
+    held = 1'b1;
+    for (int k = 0; k < 10; k++) begin
+      if (counter_reads[1][k] !== counter_reads[0][k])
+        fail($sformatf("%s: counter %0d reads %0d, then %0d", what, k, counter_reads[0][k], counter_reads[1][k]));
+      match_target[k] = longint'(counter_reads[0][k]) - longint'(frozen_base[k]);
+      if (match_target[k] != 0)
+        held = 1'b0;
+    end
+    window_edges(freeze_from, freeze_bound + 1ps, f_first, f_last, {what, ", freezing write up to its bound"});
+    if (frozen_before) begin
+      window_edges(restart_from, freeze_bound + 1ps, u_first, u_last, {what, ", disabled word"});
+    end
+    else if (thawed_at_reset) begin
+      u_first = -1;
+      u_last = -1;
+    end
+    else begin
+      window_edges(thaw_from, thaw_bound + 1ps, u_first, u_last, {what, ", clearing write up to its bound"});
+    end
+    if (frozen_before && held) begin
+      $display("%s: frozen throughout, bound %0d edges after the setup edge", what, f_last - f_first + 1);
+    end
+    else begin
+      found = match_edges(f_first, f_last, u_first, u_last, 1'b1, f, u);
+      if (found == 0)
+        fail($sformatf("%s: no edge up to two pclk edges before apb_pready of the freezing write gives the ten values",
+                       what));
+      else
+        $display("%s: freeze at edge %0d of %0d up to the bound, counting from edge %0d of %0d, %0d pairs fit", what,
+                 f - f_first + 1, f_last - f_first + 1, u < 0 ? 0 : u - u_first + 1, u_last - u_first + 1, found);
+    end
+    for (int k = 0; k < 10; k++)
+      frozen_base[k] = counter_reads[0][k];
+  endtask
+
+  // A freeze written at P2 to P4 after presetn, with the counters frozen or running before it. The write can
+  // overtake the disabled word or follow it, and either way the core must hold it once the write completes.
+  task automatic test_freeze_after_presetn();
+    bit    frozen_before;
+    int    late;
+    string counter_state;
+    setup(1'b1);
+    count_from_reset();
+    set_full_traffic();
+    wait_cycles(200);
+    for (int n = 0; n < 8; n++) begin
+      frozen_before = n % 2 == 0;
+      counter_state = "running";
+      late = n % 3;
+      if (frozen_before) begin
+        counter_state = "frozen";
+        write_ctrl_bounded(32'hb);
+        read_frozen_bounded($sformatf("pass %0d, freeze before presetn", n), 1'b0);
+      end
+      wait_cycles(20 + below(40));
+
+      // Lookups and trainings go to separate banks until the core holds a known word. The CVU is emptied by a
+      // known disable first, because the model takes an enable that may have been off as a flush, and a write
+      // that overtakes the disabled word leaves the entries in place.
+      train_bank_mask = 8'hf0;
+      allow_inserts = 1'b0;
+      wait_cycles(20);
+      apb_write_control(ADDR_CTRL, ctrl_with_freeze(frozen_before) & ~32'd2);
+      apb_write_control(ADDR_CTRL, ctrl_with_freeze(frozen_before));
+      pclk_shift_ps = $rtoi(period_ns * 125.0 * n + 0.5);
+      apb_sync();
+      presetn = 1'b0;
+      apb_idle(1 + n % 4);
+      @(negedge pclk);
+      presetn = 1'b1;
+      apb_sync();
+      apb_sync();
+      restart_from = pclk_rise[(pclk_rises - 1) % 4];
+      apb_idle(late);
+      write_ctrl_bounded(32'hb);
+      if (apb_setup_edge < restart_from + (late + 1) * 10ns - 1ps ||
+          apb_setup_edge > restart_from + (late + 1) * 10ns + 1ps)
+        fail($sformatf("pass %0d: freeze set up %0.3f ns after P1, not at P%0d", n,
+                       (apb_setup_edge - restart_from) / 1ns, late + 2));
+      apb_expect(1'b0, ADDR_CTRL, '0, 32'hb);
+      apb_expect(1'b0, ADDR_THRESHOLD, '0, 32'd2);
+      lookup_mode = 0;
+      wait_cycles(8);
+      read_frozen_bounded($sformatf("pass %0d, freeze written at P%0d, counters %s before presetn", n, late + 2,
+                                    counter_state), frozen_before);
+      train_bank_mask = 8'hff;
+      allow_inserts = 1'b1;
+      resume_traffic();
+
+      // no older word reaches the core later
+      wait_cycles(300);
+      expect_frozen($sformatf("pass %0d, 300 cycles after the freeze", n));
+      apb_expect(1'b0, ADDR_CTRL, '0, 32'hb);
+      write_ctrl_bounded(32'h3);
+      wait_cycles(100);
+      expect_counting($sformatf("pass %0d, after the freeze is cleared", n));
+    end
+    finish();
+  endtask
+
+  // Freezes and clears under traffic at eight phases of pclk against clk, behind different transfers. Each
+  // must take hold by the pclk edge two before its apb_pready.
+  task automatic test_freeze_pclk_bound();
+    logic [31:0] value;
+    setup(1'b1);
+    count_from_reset();
+    set_full_traffic();
+    lookup_percent = 100;
+    load_percent = 100;
+    wait_cycles(300);
+    for (int n = 0; n < 16; n++) begin
+      pclk_shift_ps = $rtoi(period_ns * 125.0 * (n % 8) + 0.5);
+      wait_cycles(30 + below(40));
+      case (n % 4)
+        0: read_counter(below(10), value);
+        1: apb_write_control(ADDR_THRESHOLD, 32'd2);
+        2: apb_idle(below(4));
+        default: apb_expect(1'b0, ADDR_CTRL, '0, 32'h3);
+      endcase
+      write_ctrl_bounded(32'hb);
+      read_frozen_bounded($sformatf("freeze %0d", n + 1), 1'b0);
+      wait_cycles(below(60));
+      expect_frozen($sformatf("freeze %0d held", n + 1));
+      apb_idle(below(3));
+      write_ctrl_bounded(32'h3);
+    end
+
+    // the last clear, against its bound
+    wait_cycles(30 + below(40));
+    write_ctrl_bounded(32'hb);
+    read_frozen_bounded("last freeze", 1'b0);
+    write_ctrl_bounded(32'h3);
+    wait_cycles(100);
+    expect_counting("after the last freeze");
+    finish();
+  endtask
+
   // one process a test keeps each process small for the simulator's compiler
   initial begin : run_workload
     wait (selected_test == 1);
@@ -3926,6 +4094,16 @@
     test_freeze_reset_read();
   end
 
+  initial begin : run_freeze_after_presetn
+    wait (selected_test == 22);
+    test_freeze_after_presetn();
+  end
+
+  initial begin : run_freeze_pclk_bound
+    wait (selected_test == 23);
+    test_freeze_pclk_bound();
+  end
+
   function automatic int test_number(input string name);
     case (name)
       "workload": return 1;
@@ -3949,6 +4127,8 @@
       "freeze_resets": return 19;
       "freeze_compat": return 20;
       "freeze_reset_read": return 21;
+      "freeze_after_presetn": return 22;
+      "freeze_pclk_bound": return 23;
       default: return 0;
     endcase
   endfunction
