diff -ruN a/tb/lvp_tb.sv b/tb/lvp_tb.sv
--- a/tb/lvp_tb.sv
+++ b/tb/lvp_tb.sv
@@ -4451,6 +4451,266 @@
     finish();
   endtask
 
+  // pclk cycles between the completions of two back-to-back writes
+  task automatic loop_spacing(output int spacing);
+    realtime first;
+    apb_write_control(ADDR_THRESHOLD, 32'd2);
+    first = apb_ready_edge;
+    apb_write_control(ADDR_THRESHOLD, 32'd2);
+    spacing = $rtoi((apb_ready_edge - first) / 10ns + 0.5);
+  endtask
+
+  // clk is held from just after a completion, while the loop is idle, and runs for one or two edges just after
+  // the launch three pclk cycles later. presetn is then sampled low by one pclk edge, from one edge before that
+  // launch to two after it, and clk runs again between P1 and P3. In two rounds of three it stops again after
+  // one or two edges, with a CVU disable set up at P2 while held keys are searched. In the third it runs on,
+  // with a freeze set up at P2 and later reads and freezes judged against their bounds.
+  task automatic test_presetn_clk_stop();
+    real         restart_ns [6];
+    int          mode;
+    int          edges;
+    int          pulse_offset;
+    int          rises;
+    int          id;
+    int          held_hits;
+    int          late_hits;
+    int          errors_before;
+    int          baseline;
+    int          spacing;
+    int          waited;
+    int          slowest;
+    int          stopped_completions;
+    int          late_rounds;
+    int          error_rounds;
+    int          spacing_rounds;
+    realtime     lead;
+    realtime     trail;
+    realtime     launch;
+    realtime     pulse_edge;
+    realtime     p2;
+    realtime     hold_end;
+    realtime     restart_edge;
+    realtime     write_setup;
+    realtime     write_ready;
+    realtime     done;
+    realtime     limit;
+    logic [31:0] value;
+    bit          restarted;
+    string       stop_text;
+    setup(1'b1);
+    count_from_reset();
+    set_full_traffic();
+    held_base = 46'h60000;
+    held_count = 8;
+    restart_ns = '{-7.6, -4.3, -2.2, -1.0, 3.1, 7.8};
+    slowest = 0;
+    stopped_completions = 0;
+    late_rounds = 0;
+    error_rounds = 0;
+    spacing_rounds = 0;
+    wait_cycles(200);
+
+    // a freeze for the first reference, and the spacing of writes in a settled loop
+    write_ctrl_bounded(32'hb);
+    read_frozen_bounded("first freeze", 1'b0);
+    write_ctrl_bounded(32'h3);
+    loop_spacing(baseline);
+    $display("back-to-back writes complete %0d pclk cycles apart", baseline);
+
+    for (int n = 0; n < 36; n++) begin
+      mode = n % 3;
+      edges = 1 + n / 3 % 2;
+      pulse_offset = n % 4 - 1;
+      case ((n + n / 4) % 4)
+        0: begin lead = 0.7ns; trail = 4.6ns; end
+        1: begin lead = 3.3ns; trail = 6.2ns; end
+        2: begin lead = 6.1ns; trail = 0.8ns; end
+        default: begin lead = 8.6ns; trail = 1.1ns; end
+      endcase
+
+      // lookups and trainings keep to separate banks, and inserts stop, while the word is in doubt
+      train_bank_mask = 8'hf0;
+      allow_inserts = 1'b0;
+      wait_cycles(20 + below(20));
+      if (mode == 2) begin
+        // The model empties the CVU whenever its enable is in doubt, so a known disable empties it first. The
+        // freeze with it gives the later freezes a reference that no earlier round has moved.
+        write_ctrl_bounded(32'h9);
+        read_frozen_bounded($sformatf("round %0d, reference freeze", n), 1'b0);
+        write_ctrl_bounded(32'h3);
+        errors_before = errors;
+      end
+      else begin
+        errors_before = errors;
+        cvu_mode = 0;
+        wait_cycles(4);
+        for (int k = 0; k < held_count; k++) begin
+          wait_cycles(1);
+          put_word_load(0, held_base + k, -1);
+          put_insert(0, 9'(200 + k), 11'(k));
+        end
+        race_ids.delete();
+        race_present.delete();
+        held_next = 0;
+        wait_cycles(2);
+        cvu_mode = 4;
+        wait_cycles(6);
+      end
+
+      // clk stopped one or two edges after the launch, and presetn across one pclk edge
+      fork
+        begin
+          @(posedge apb_pready);
+          #5.5ns;
+          clk_held = 1'b1;
+        end
+        apb_write_control(ADDR_THRESHOLD, 32'd2);
+      join
+      launch = apb_ready_edge + 30ns;
+      pulse_edge = launch + pulse_offset * 10ns;
+      fork
+        begin
+          #(launch + 0.3ns - $realtime);
+          clk_held = 1'b0;
+          repeat (edges) @(posedge clk);
+          clk_held = 1'b1;
+        end
+        begin
+          #(pulse_edge - lead - $realtime);
+          rises = pclk_rises;
+          presetn = 1'b0;
+          #(lead + trail);
+          presetn = 1'b1;
+          rises = pclk_rises - rises;
+        end
+      join
+      if (rises != 1)
+        fail($sformatf("round %0d: presetn low across %0d pclk edges", n, rises));
+
+      // clk runs again between P1 and P3, and the CTRL write is set up at P2
+      p2 = pulse_edge + 30ns;
+      while (pclk_rise[(pclk_rises - 1) % 4] < p2 - 10.5ns)
+        apb_sync();
+      hold_end = p2 + (9 + n % 4) * 10ns + (n % 5) * 2.3ns;
+      restarted = 1'b0;
+      fork
+        begin
+          #(p2 + restart_ns[n / 6] * 1ns - $realtime);
+          clk_held = 1'b0;
+          @(posedge clk);
+          restart_edge = $realtime;
+          if (mode < 2) begin
+            repeat (mode) @(posedge clk);
+            clk_held = 1'b1;
+            #(hold_end - $realtime);
+            clk_held = 1'b0;
+            @(posedge clk);
+            restart_edge = $realtime;
+          end
+          restarted = 1'b1;
+        end
+      join_none
+      if (mode == 2)
+        write_ctrl_bounded(32'hb);
+      else
+        apb_write_control(ADDR_CTRL, 32'd1);
+      write_setup = apb_setup_edge;
+      write_ready = apb_ready_edge;
+      done = apb_done_edge;
+      wait (restarted);
+      if (write_setup < p2 - 1ps || write_setup > p2 + 1ps)
+        fail($sformatf("round %0d: CTRL write set up %0.3f ns after P2", n, (write_setup - p2) / 1ns));
+      limit = (restart_edge > write_setup) ? restart_edge : write_setup;
+      waited = $rtoi((done - limit) / 10ns + 0.999);
+      if (write_ready <= restart_edge) begin
+        fail($sformatf("round %0d: CTRL write completes with clk stopped, apb_pready rising %0.3f ns before clk runs again", n,
+                       (restart_edge - write_ready) / 1ns));
+        stopped_completions++;
+      end
+      else begin
+        if (done > limit + 160ns)
+          fail($sformatf("round %0d: CTRL write completes %0.3f ns after clk runs again or its setup edge", n,
+                         (done - limit) / 1ns));
+        if (waited > slowest)
+          slowest = waited;
+      end
+      stop_text = $sformatf("round %0d: clk stops after edge %0d of the launch, presetn at launch %0d, clk again %0.1f ns after P1",
+                            n, edges, pulse_offset, 10.0 + restart_ns[n / 6]);
+
+      // stopped again: no search presented after the completion hits
+      if (mode < 2) begin
+        wait_cycles(12);
+        cvu_mode = 0;
+        wait_cycles(6);
+        held_hits = 0;
+        late_hits = 0;
+        foreach (race_ids[r]) begin
+          id = race_ids[r];
+          if (!load_results.exists(id) || load_results[id].hit !== 1'b1)
+            continue;
+          if (race_present[id] < write_setup)
+            held_hits++;
+          if (race_present[id] >= done) begin
+            if (late_hits == 0)
+              fail($sformatf("round %0d: search presented %0.3f ns after the CVU disable completed hits", n,
+                             (race_present[id] - done) / 1ns));
+            late_hits++;
+          end
+        end
+        if (held_hits == 0)
+          fail($sformatf("round %0d: no search of a held key hits before the CVU disable", n));
+        if (late_hits > 0)
+          late_rounds++;
+        if (write_ready <= restart_edge)
+          $display("%s and stops after edge %0d, CVU disable completes with clk stopped, %0d later searches hit",
+                   stop_text, mode + 1, late_hits);
+        else
+          $display("%s and stops after edge %0d, CVU disable completes %0d pclk cycles after clk runs again, %0d later searches hit",
+                   stop_text, mode + 1, waited, late_hits);
+        race_ids.delete();
+        race_present.delete();
+        apb_write_control(ADDR_CTRL, 32'd3);
+        lookup_mode = 0;
+        wait_cycles(8);
+        train_bank_mask = 8'hff;
+        allow_inserts = 1'b1;
+        lookup_mode = 2;
+        resume_traffic();
+      end
+
+      // running on: reads and freezes over later rounds of the loop
+      else begin
+        apb_expect(1'b0, ADDR_CTRL, '0, 32'hb);
+        lookup_mode = 0;
+        wait_cycles(8);
+        read_frozen_bounded($sformatf("round %0d, freeze set up at P2", n), 1'b0);
+        train_bank_mask = 8'hff;
+        allow_inserts = 1'b1;
+        resume_traffic();
+        write_ctrl_bounded(32'h3);
+        wait_cycles(20 + below(20));
+        for (int r = 0; r < 3; r++)
+          read_counter(below(10), value);
+        write_ctrl_bounded(32'hb);
+        read_frozen_bounded($sformatf("round %0d, later freeze", n), 1'b0);
+        write_ctrl_bounded(32'h3);
+        loop_spacing(spacing);
+        if (errors > errors_before)
+          error_rounds++;
+        if (spacing != baseline)
+          spacing_rounds++;
+        $display("%s and runs on, freeze completes in %0d pclk cycles, %0d errors, back-to-back writes %0d pclk cycles apart",
+                 stop_text, waited, errors - errors_before, spacing);
+      end
+    end
+    $display("stopped again: CTRL writes completed with clk stopped in %0d of 24 rounds, later searches hit in %0d",
+             stopped_completions, late_rounds);
+    $display("running on: errors in %0d of 12 rounds, back-to-back writes other than %0d pclk cycles apart in %0d",
+             error_rounds, baseline, spacing_rounds);
+    $display("CTRL writes complete up to %0d pclk cycles after clk runs again or their setup edge", slowest);
+    finish();
+  endtask
+
   // one process a test keeps each process small for the simulator's compiler
   initial begin : run_workload
     wait (selected_test == 1);
@@ -4582,6 +4842,11 @@
     test_presetn_one_edge();
   end
 
+  initial begin : run_presetn_clk_stop
+    wait (selected_test == 27);
+    test_presetn_clk_stop();
+  end
+
   function automatic int test_number(input string name);
     case (name)
       "workload": return 1;
@@ -4610,6 +4875,7 @@
       "reset_write_race": return 24;
       "reset_read_race": return 25;
       "presetn_one_edge": return 26;
+      "presetn_clk_stop": return 27;
       default: return 0;
     endcase
   endfunction
