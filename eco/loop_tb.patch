diff -ruN a/tb/lvp_tb.sv b/tb/lvp_tb.sv
--- a/tb/lvp_tb.sv
+++ b/tb/lvp_tb.sv
@@ -292,6 +292,7 @@
   bit    clock_ready = 1'b0;
   int    clk_high_ps;
   int    clk_low_ps;
+  bit    clk_held = 1'b0;
 
   // bench state
   int    errors;
@@ -434,7 +435,12 @@
   realtime     race_present [int];
   int          race_ids [$];
 
-  // clocks
+  // keys held across a clk stop
+  logic [45:0] held_base;
+  int          held_count;
+  int          held_next;
+
+  // clocks, clk held low while clk_held is set
   initial begin
     period_ns = 1.111;
     if ($value$plusargs("period_ns=%f", period_ns)) begin
@@ -448,6 +454,8 @@
       clk = 1'b1;
       #(clk_high_ps * 1ps);
       clk = 1'b0;
+      if (clk_held)
+        wait (!clk_held);
     end
   end
 
@@ -921,6 +929,17 @@
       race_ids.push_back(next_id);
       return;
     end
+
+    // searches only, of keys the CVU holds
+    if (cvu_mode == 4) begin
+      for (int i = 0; i < 3; i++) begin
+        put_word_load(i, held_base + (held_next + i) % held_count, new_id());
+        race_present[next_id] = $realtime - clk_high_ps * 1ps;
+        race_ids.push_back(next_id);
+      end
+      held_next = (held_next + 3) % held_count;
+      return;
+    end
     known = control_known;
     for (int i = 0; i < 3; i++)
       if (chance(load_percent)) begin
@@ -4247,6 +4266,191 @@
     finish();
   endtask
 
+  // presetn low across one pclk edge alone, offset + 1 edges after the one at which a write completes. The loop
+  // then carries the disabled word, and CTRL is written 3 again.
+  task automatic presetn_pulse(input int n, input int offset, input realtime lead, input realtime trail);
+    int      rises;
+    realtime pulse_edge;
+
+    // lookups and trainings keep to separate banks while the predict enable is unknown
+    train_bank_mask = 8'hf0;
+    wait_cycles(20);
+    apb_write_control(ADDR_THRESHOLD, 32'd2);
+    apb_idle(offset);
+    pulse_edge = pclk_rise[(pclk_rises - 1) % 4] + 10ns;
+    #(pulse_edge - lead - $realtime);
+    rises = pclk_rises;
+    presetn = 1'b0;
+    #(lead + trail);
+    presetn = 1'b1;
+    if (pclk_rises - rises != 1)
+      fail($sformatf("pulse %0d: presetn low across %0d pclk edges", n, pclk_rises - rises));
+    apb_idle(20);
+    model.control_settled();
+    apb_expect(1'b0, ADDR_CTRL, '0, 32'd0);
+
+    allow_inserts = 1'b0;
+    wait_cycles(4);
+    apb_write_control(ADDR_CTRL, 32'd3);
+    lookup_mode = 0;
+    wait_cycles(8);
+    train_bank_mask = 8'hff;
+    allow_inserts = 1'b1;
+    lookup_mode = 2;
+  endtask
+
+  // Pulses of presetn that one pclk edge samples, at every phase of the loop's round, four places in the pclk
+  // period and with pclk moved against clk. After each, a CVU disable is written with clk stopped just after its
+  // setup edge. A stop lets the loop settle, so the counter reads and the freeze follow a second pulse at the
+  // same phase.
+  task automatic test_presetn_one_edge();
+    int          offset;
+    int          stop_cycles;
+    int          id;
+    int          held_hits;
+    int          late_hits;
+    int          after_restart;
+    int          slowest;
+    int          stopped_completions;
+    int          late_pulses;
+    realtime     lead;
+    realtime     trail;
+    realtime     stop_edge;
+    realtime     restart_edge;
+    realtime     write_setup;
+    realtime     write_ready;
+    realtime     done;
+    logic [31:0] value;
+    bit          restarted;
+    setup(1'b1);
+    count_from_reset();
+    set_full_traffic();
+    held_base = 46'h60000;
+    held_count = 8;
+    slowest = 0;
+    stopped_completions = 0;
+    late_pulses = 0;
+    wait_cycles(200);
+    for (int n = 0; n < 48; n++) begin
+      offset = n % 8;
+      case (n / 8 % 4)
+        0: begin lead = 0.7ns; trail = 4.6ns; end
+        1: begin lead = 3.3ns; trail = 6.2ns; end
+        2: begin lead = 6.1ns; trail = 0.8ns; end
+        default: begin lead = 8.6ns; trail = 1.1ns; end
+      endcase
+      pclk_shift_ps = $rtoi(period_ns * 218.75 + 0.5);
+      wait_cycles(20 + below(20));
+      presetn_pulse(n, offset, lead, trail);
+
+      // keys the CVU holds when clk stops
+      cvu_mode = 0;
+      wait_cycles(4);
+      for (int k = 0; k < held_count; k++) begin
+        wait_cycles(1);
+        put_word_load(0, held_base + k, -1);
+        put_insert(0, 9'(200 + k), 11'(k));
+      end
+      race_ids.delete();
+      race_present.delete();
+      held_next = 0;
+      wait_cycles(2);
+      cvu_mode = 4;
+      wait_cycles(6);
+
+      // CVU disable set up one or two pclk edges after a completion, with clk stopped for some tens of pclk cycles
+      apb_write_control(ADDR_THRESHOLD, 32'd2);
+      apb_idle(n / 8 % 2);
+      stop_cycles = 20 + 4 * (n % 5);
+      restarted = 1'b0;
+      fork
+        begin
+          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+          #(1ns + n / 16 * 1ns);
+          clk_held = 1'b1;
+          @(negedge clk);
+          stop_edge = $realtime - clk_high_ps * 1ps;
+          repeat (stop_cycles) @(posedge pclk);
+          #((n % 4) * 2.3ns);
+          clk_held = 1'b0;
+          @(posedge clk);
+          restart_edge = $realtime;
+          restarted = 1'b1;
+        end
+      join_none
+      apb_write_control(ADDR_CTRL, 32'd1);
+      write_setup = apb_setup_edge;
+      write_ready = apb_ready_edge;
+      done = apb_done_edge;
+      wait (restarted);
+      after_restart = $rtoi((done - restart_edge) / 10ns + 0.999);
+      if (write_ready <= restart_edge) begin
+        fail($sformatf("pulse %0d: CVU disable completes while clk is stopped (last clk edge %0.3f ns after its setup edge), apb_pready rising %0.3f ns before clk runs again",
+                       n, (stop_edge - write_setup) / 1ns, (restart_edge - write_ready) / 1ns));
+        stopped_completions++;
+      end
+      else if (done > restart_edge + 160ns) begin
+        fail($sformatf("pulse %0d: CVU disable completes %0.3f ns after clk runs again", n, (done - restart_edge) / 1ns));
+      end
+      if (after_restart > slowest)
+        slowest = after_restart;
+      wait_cycles(12);
+      cvu_mode = 0;
+      wait_cycles(6);
+
+      // held keys hit before the write, and no search presented after its completion hits
+      held_hits = 0;
+      late_hits = 0;
+      foreach (race_ids[r]) begin
+        id = race_ids[r];
+        if (!load_results.exists(id) || load_results[id].hit !== 1'b1)
+          continue;
+        if (race_present[id] < write_setup)
+          held_hits++;
+        if (race_present[id] >= done) begin
+          if (late_hits == 0)
+            fail($sformatf("pulse %0d: search presented %0.3f ns after the CVU disable completed hits", n,
+                           (race_present[id] - done) / 1ns));
+          late_hits++;
+        end
+      end
+      if (held_hits == 0)
+        fail($sformatf("pulse %0d: no search of a held key hits before the CVU disable", n));
+      if (late_hits > 0)
+        late_pulses++;
+      if (write_ready <= restart_edge)
+        $display("pulse %0d, %0d pclk edges after a completion: CVU disable completes with clk stopped, %0d later searches hit",
+                 n, offset, late_hits);
+      else
+        $display("pulse %0d, %0d pclk edges after a completion: CVU disable completes %0d pclk cycles after clk runs again, %0d later searches hit",
+                 n, offset, after_restart, late_hits);
+      race_ids.delete();
+      race_present.delete();
+      apb_write_control(ADDR_CTRL, 32'd3);
+      resume_traffic();
+
+      // counters and a freeze against their bounds, after the same pulse again
+      wait_cycles(20 + below(20));
+      presetn_pulse(n, offset, lead, trail);
+      wait_cycles(20 + below(20));
+      read_counter(3, value);
+      read_counter(below(10), value);
+      write_ctrl_bounded(32'hb);
+      read_frozen_bounded($sformatf("pulse %0d", n), 1'b0);
+      write_ctrl_bounded(32'h3);
+    end
+    $display("CVU disables with clk stopped complete up to %0d pclk cycles after clk runs again", slowest);
+    $display("CVU disables completed while clk was stopped: %0d of 48, followed by a search hit: %0d",
+             stopped_completions, late_pulses);
+
+    // the last clear, against its bound
+    wait_cycles(30 + below(40));
+    write_ctrl_bounded(32'hb);
+    read_frozen_bounded("last freeze", 1'b0);
+    write_ctrl_bounded(32'h3);
+    finish();
+  endtask
+
   // one process a test keeps each process small for the simulator's compiler
   initial begin : run_workload
     wait (selected_test == 1);
@@ -4373,6 +4577,11 @@
     test_freeze_pclk_bound();
   end
 
+  initial begin : run_presetn_one_edge
+    wait (selected_test == 26);
+    test_presetn_one_edge();
+  end
+
   function automatic int test_number(input string name);
     case (name)
       "workload": return 1;
@@ -4400,6 +4609,7 @@
       "freeze_pclk_bound": return 23;
       "reset_write_race": return 24;
       "reset_read_race": return 25;
+      "presetn_one_edge": return 26;
       default: return 0;
     endcase
   endfunction
@@ -4418,6 +4628,9 @@
     reset_write_longest = 0;
     race_running = 1'b0;
     race_key = 0;
+    held_base = '0;
+    held_count = 1;
+    held_next = 0;
     next_id = 0;
     observed_predictions = 0;
     stride_only = 1'b0;
