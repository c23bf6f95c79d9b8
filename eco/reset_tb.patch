diff -ruN a/tb/lvp_model.sv b/tb/lvp_model.sv
--- a/tb/lvp_model.sv
+++ b/tb/lvp_model.sv
@@ -58,6 +58,7 @@
   localparam logic [6:0] RESET_WORD = 7'b0_0_010_0_0;
   localparam int APB_AT_ONCE = 0;
   localparam int APB_ROUND_TRIP = 1;
+  localparam int APB_IN_RESET = 2;
   localparam int HISTORY = 8192;
   localparam realtime WORD_RETURN = 160ns;
 
@@ -128,9 +129,13 @@
     logic [10:0] index;
   } cvu_result_t;
 
-  // reset synchroniser copy
+  // reset synchroniser copies
   logic sync_first;
   logic sync_second;
+  logic apb_sync_first;
+  logic apb_sync_second;
+  logic apb_held;
+  logic apb_reset_taken;
 
   // lookup pipeline, stage 7 is the output register
   lookup_t lookup_stage [1:7][3];
@@ -202,6 +207,7 @@
   logic [6:0] word_passing [4];
   int         passing_count;
   bit         control_write;
+  bit         reset_write;
 
   // control word candidates for this cycle
   logic       pred_low;
@@ -365,7 +371,7 @@
     redelivery = 1'b1;
     freeze_redelivery = 1'b1;
     reset_edge_time = $realtime;
-    presetn_steady = presetn;
+    presetn_steady = presetn && !apb_held;
   endtask
 
   // control word during the cycle before this edge
@@ -373,8 +379,8 @@
     candidate[0] = word_a;
     candidate_count = 1;
 
-    // the loop cannot carry the reset word to the core while presetn is still low
-    if (presetn) begin
+    // the loop cannot carry the reset word to the core while the APB side is still in reset
+    if (!apb_held) begin
       candidate[candidate_count] = word_b;
       candidate_count++;
     end
@@ -803,6 +809,7 @@
     error = 1'b0;
     completion = APB_AT_ONCE;
     control_write = 1'b0;
+    reset_write = 1'b0;
     if (index <= 6'd1) begin
       if (write) begin
         keep_passing();
@@ -811,8 +818,13 @@
         else
           threshold_register = data[2:0];
         word_b = register_word();
-        if (core_reset)
+        // A write answered as in the core reset waits only for the loop to go idle, and from its completion the
+        // core copy holds the reset word, this word or a newer one.
+        if (core_reset) begin
           word_a = word_b;
+          completion = APB_IN_RESET;
+          reset_write = 1'b1;
+        end
         else begin
           completion = APB_ROUND_TRIP;
           control_write = 1'b1;
@@ -836,11 +848,12 @@
 
   // a completed control write means the core holds the new word
   function automatic void apb_complete();
-    if (control_write) begin
+    if (control_write || reset_write) begin
       word_a = word_b;
       passing_count = 0;
     end
     control_write = 1'b0;
+    reset_write = 1'b0;
     control_known = word_known();
   endfunction
 
@@ -904,15 +917,25 @@
     control_known = 1'b1;
   endfunction
 
-  // a write in progress is abandoned, but the core may already have taken its word
-  always @(negedge presetn) begin
-    keep_passing();
-    control_write = 1'b0;
-    presetn_steady = 1'b0;
-    ctrl_register = 4'd0;
-    threshold_register = 3'd2;
-    word_b = register_word();
-    control_known = word_known();
+  // The APB registers reset at PA+2, the second pclk edge after the one that samples presetn low. A write in
+  // progress is abandoned there, but the core may already have taken its word.
+  always @(posedge pclk) begin
+    apb_held = !apb_sync_second;
+    apb_sync_second = apb_sync_first;
+    apb_sync_first = presetn;
+    if (!apb_held)
+      apb_reset_taken = 1'b0;
+    else if (!apb_reset_taken) begin
+      apb_reset_taken = 1'b1;
+      keep_passing();
+      control_write = 1'b0;
+      reset_write = 1'b0;
+      presetn_steady = 1'b0;
+      ctrl_register = 4'd0;
+      threshold_register = 3'd2;
+      word_b = register_word();
+      control_known = word_known();
+    end
   end
 
   initial begin
@@ -922,12 +945,17 @@
     word_b = RESET_WORD;
     passing_count = 0;
     control_write = 1'b0;
+    reset_write = 1'b0;
     control_known = 1'b1;
     active = 1'b0;
     in_reset = 1'b1;
     policy_error = 1'b0;
-    sync_first = 1'b0;
-    sync_second = 1'b0;
+    sync_first = 1'b1;
+    sync_second = 1'b1;
+    apb_sync_first = 1'b1;
+    apb_sync_second = 1'b1;
+    apb_held = 1'b0;
+    apb_reset_taken = 1'b1;
     edges_seen = 0;
     for (int k = 0; k < 10; k++)
       for (int b = 0; b < 2; b++)
@@ -938,15 +966,10 @@
     drive_outputs();
   end
 
-  always @(negedge rst_n) begin
-    sync_first = 1'b0;
-    sync_second = 1'b0;
-  end
-
   // every stage reads the state as it stood before the edge, so stages run from the output back
   always @(posedge clk) begin
-    in_reset = !rst_n || !sync_second;
-    sync_second = sync_first && rst_n;
+    in_reset = !sync_second;
+    sync_second = sync_first;
     sync_first = rst_n;
     if (in_reset) begin
       active = 1'b1;
diff -ruN a/tb/lvp_tb.sv b/tb/lvp_tb.sv
--- a/tb/lvp_tb.sv
+++ b/tb/lvp_tb.sv
@@ -8,6 +8,8 @@
   localparam int APB_LIMIT = 60;
   localparam int COUNT_LAG = 6;
   localparam realtime WORD_RETURN = 160ns;
+  localparam int APB_IN_RESET = 2;
+  localparam int RESET_WRITE_LIMIT = 8;
 
   typedef struct {
     int          id;
@@ -316,6 +318,7 @@
   bit    tb_sync_second;
   int    last_reset_cycle;
   int    last_insert_cycle;
+  int    reset_write_longest;
   logic [63:0] rng;
   event  tick;
 
@@ -425,6 +428,12 @@
   bit          thawed_at_reset;
   int          freeze_edge;
 
+  // reset and control write race
+  bit          race_running;
+  int          race_key;
+  realtime     race_present [int];
+  int          race_ids [$];
+
   // clocks
   initial begin
     period_ns = 1.111;
@@ -514,7 +523,7 @@
     logic        zero_fields;
     if (!model_active)
       return;
-    if (model_policy_error)
+    if (model_policy_error && !race_running)
       fail("bench drove an insert while the CVU enable was not known");
     for (int i = 0; i < 3; i++) begin
       if (ren_valid[i] !== exp_valid[i])
@@ -901,6 +910,17 @@
     bit known;
     if (cvu_mode == 0)
       return;
+
+    // an insert each cycle, and a search of the key inserted the cycle before
+    if (cvu_mode == 3) begin
+      race_key++;
+      put_word_load(0, 46'h50000 + race_key, -1);
+      put_insert(0, 9'(race_key % 96), 11'(race_key % 2048));
+      put_word_load(1, 46'h50000 + race_key - 1, new_id());
+      race_present[next_id] = $realtime - clk_high_ps * 1ps;
+      race_ids.push_back(next_id);
+      return;
+    end
     known = control_known;
     for (int i = 0; i < 3; i++)
       if (chance(load_percent)) begin
@@ -945,8 +965,8 @@
   // capture bookkeeping, on the same edges as the design
   always @(posedge clk) begin : capture
     bit accepted;
-    accepted = rst_n && tb_sync_second;
-    tb_sync_second = tb_sync_first && rst_n;
+    accepted = tb_sync_second;
+    tb_sync_second = tb_sync_first;
     tb_sync_first = rst_n;
     cycle++;
     if (!accepted) begin
@@ -991,17 +1011,12 @@
     end
   end
 
-  always @(negedge rst_n) begin
-    tb_sync_first = 1'b0;
-    tb_sync_second = 1'b0;
-  end
-
   // APB outputs stay at zero outside a completing access, once presetn has acted on an edge
   always @(negedge pclk) begin
     if (apb_checking) begin
       if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
         fail("apb_pready unknown");
-      else if (!presetn && apb_pready)
+      else if (model.apb_held && apb_pready)
         fail("apb_pready high during presetn");
       else if (!(apb_psel && apb_penable) && apb_pready)
         fail("apb_pready high outside an access phase");
@@ -1011,7 +1026,7 @@
   end
 
   always @(posedge pclk) begin
-    if (!presetn)
+    if (model.apb_held)
       apb_checking = 1'b1;
   end
 
@@ -1142,6 +1157,12 @@
       if (!write && rdata !== expected)
         fail($sformatf("read of %h gives %h, expected %h", addr, rdata, expected));
     end
+    else if (completion == APB_IN_RESET) begin
+      if (waits + 1 > RESET_WRITE_LIMIT)
+        fail($sformatf("write of %h in the core reset completes %0d cycles after its setup edge", addr, waits + 1));
+      if (waits + 1 > reset_write_longest)
+        reset_write_longest = waits + 1;
+    end
     else if (write) begin
       if (waits < 2)
         fail($sformatf("write of %h completes after %0d waits, before a round trip", addr, waits));
@@ -2583,6 +2604,234 @@
     finish();
   endtask
 
+  // A short core reset under CVU traffic, and a CTRL write that disables the CVU set up at the pclk edges around
+  // the one at which the end of the reset reaches the APB side. A round launched at that setup edge still carries
+  // the old word, so once the write completes every search must miss.
+  task automatic test_reset_write_race();
+    int          period_ps;
+    realtime     start;
+    realtime     e1_time;
+    realtime     first_rise;
+    realtime     setup_target;
+    realtime     done;
+    realtime     write_setup;
+    logic [31:0] rdata;
+    logic        error;
+    int          completion;
+    int          waits;
+    int          shortest;
+    int          longest;
+    int          raced;
+    int          late;
+    int          early_setups;
+    int          delay;
+    int          id;
+    bit          early_hit;
+    bit          late_hit;
+    bit          started;
+    setup(1'b1);
+    period_ps = clk_low_ps + clk_high_ps;
+    apb_write_control(ADDR_THRESHOLD, 32'd2);
+
+    // writes taken inside a long core reset, with the loop at many phases
+    for (int n = 0; n < 18; n++) begin
+      wait_cycles(5 + n);
+      rst_n = 1'b0;
+      apb_idle(3 + n % 3);
+      apb_write_control(n % 2 ? ADDR_CTRL : ADDR_THRESHOLD, n % 2 ? 32'd3 : 32'd2);
+      apb_idle(12);
+      @(tick);
+      rst_n = 1'b1;
+      wait_sweep();
+    end
+    $display("FIGURE reset_write_completion_max_pclk %0d", reset_write_longest);
+
+    // The race, with E1 moved over a pclk period in ten steps of one clk period, the loop moved over its round
+    // trip, and the setup edge from one before to two after the first pclk edge after E1. The enable is not known
+    // to the model in these rounds, so the searches are judged here.
+    shortest = 1000;
+    longest = 0;
+    raced = 0;
+    late = 0;
+    early_setups = 0;
+    compare_cvu = 1'b0;
+    race_running = 1'b1;
+    for (int n = 0; n < 240; n++) begin
+      cvu_mode = 0;
+      wait_cycles(4);
+      apb_write_control(ADDR_CTRL, 32'd3);
+      apb_idle(n % 6);
+      cvu_mode = 3;
+      wait_cycles(20);
+
+      // E1 comes 29 cycles and a low phase from here, so the pclk edges around it are known in advance. The reset
+      // is then delayed so that E1 lies 0 to 9 clk periods after a pclk edge, which puts the pclk edge at or
+      // before E1 into each clk period of the pclk period that ends at E1.
+      start = $realtime;
+      e1_time = start + (29 * period_ps + clk_low_ps) * 1ps;
+      first_rise = pclk_rise[(pclk_rises - 1) % 4];
+      while (first_rise <= e1_time)
+        first_rise += 10ns;
+      delay = 0;
+      while (e1_time + delay * period_ps * 1ps < first_rise + (n / 6) % 10 * period_ps * 1ps)
+        delay++;
+      e1_time += delay * period_ps * 1ps;
+      while (first_rise <= e1_time)
+        first_rise += 10ns;
+      setup_target = first_rise + (n / 60 - 1) * 10ns;
+      model.apb_rule(1'b1, ADDR_CTRL, 32'd1, 1'b0, rdata, error, completion);
+      started = 1'b0;
+      race_ids.delete();
+      fork
+        begin
+          #(setup_target - 9ns - $realtime);
+          apb_aligned = $realtime;
+          apb_start(1'b1, ADDR_CTRL, 32'd1);
+          started = 1'b1;
+        end
+      join_none
+      wait_cycles(20 + delay);
+      rst_n = 1'b0;
+      wait_cycles(8);
+      rst_n = 1'b1;
+      wait (started);
+      apb_finish(rdata, error, waits);
+      model.apb_complete();
+      done = apb_done_edge;
+      write_setup = apb_setup_edge;
+      if (apb_setup_edge < setup_target - 1ps || apb_setup_edge > setup_target + 1ps)
+        fail($sformatf("race %0d: write set up %0.3f ns after E1, planned %0.3f", n, (apb_setup_edge - e1_time) / 1ns,
+                       (setup_target - e1_time) / 1ns));
+      if (error !== 1'b0 || waits + 1 > 16)
+        fail($sformatf("race %0d: CTRL write ends with pslverr %b after %0d cycles", n, error, waits + 1));
+      if (waits + 1 < shortest)
+        shortest = waits + 1;
+      if (waits + 1 > longest)
+        longest = waits + 1;
+      wait_cycles(40);
+      cvu_mode = 0;
+      wait_cycles(6);
+
+      // a search presented in a cycle that starts at the completion or later takes the written word
+      early_hit = 1'b0;
+      late_hit = 1'b0;
+      foreach (race_ids[r]) begin
+        id = race_ids[r];
+        if (!load_results.exists(id) || load_results[id].hit !== 1'b1 || race_present[id] <= e1_time)
+          continue;
+        if (race_present[id] < done) begin
+          early_hit = 1'b1;
+        end
+        else begin
+          if (!late_hit)
+            fail($sformatf("race %0d: search presented %0.3f ns after the CTRL write completed hits (set up %0.3f ns after E1, %0d cycles)",
+                           n, (race_present[id] - done) / 1ns, (apb_setup_edge - e1_time) / 1ns, waits + 1));
+          late_hit = 1'b1;
+        end
+      end
+      if (early_hit || late_hit)
+        raced++;
+      if (late_hit)
+        late++;
+
+      // A write set up at or before E1 is older than every round launched after E1, so the core copy goes from
+      // the reset word straight to the written one and the CVU stays disabled from E2 on.
+      if (setup_target <= e1_time + 1ps) begin
+        early_setups++;
+        foreach (race_ids[r]) begin
+          id = race_ids[r];
+          if (load_results.exists(id) && load_results[id].hit === 1'b1 && race_present[id] > e1_time - 1ps) begin
+            fail($sformatf("race %0d: write set up %0.3f ns after E1, search presented %0.3f ns after E1 hits",
+                           n, (write_setup - e1_time) / 1ns, (race_present[id] - e1_time) / 1ns));
+            break;
+          end
+        end
+
+        // CVU hits and inserts since the reset
+        for (int k = 7; k <= 9; k += 2) begin
+          apb_access(1'b0, ADDR_COUNTER + 8'(4 * k), '0, rdata, error, waits);
+          if (error !== 1'b0 || rdata !== 32'd0)
+            fail($sformatf("race %0d: write set up %0.3f ns after E1, counter %0d reads %0d with pslverr %b",
+                           n, (write_setup - e1_time) / 1ns, k, rdata, error));
+        end
+      end
+      race_present.delete();
+    end
+    wait_sweep();
+    model.policy_error = 1'b0;
+    race_running = 1'b0;
+    compare_cvu = 1'b1;
+    $display("race writes complete %0d to %0d pclk cycles after their setup edge", shortest, longest);
+    $display("searches hit after E1 in %0d of 240 races, after the write completed in %0d", raced, late);
+    $display("writes set up at or before E1 in %0d races", early_setups);
+
+    // counters from a clean core reset
+    core_reset_pulse(8);
+    wait_sweep();
+    finish();
+  endtask
+
+  // A lookups counter read set up around a short core reset, with the reset falling from four clk periods
+  // before to three after the first pclk edge after the setup edge, so that the round of the read is launched
+  // just before or after EA. A waiting read counts only a round launched after its setup edge, so when that edge
+  // lies less than a pclk and a clk period before EA, the snapshot follows EA+2 and a read answered without
+  // pslverr holds only the lookups counted since the reset.
+  task automatic test_reset_read_race();
+    int          period_ps;
+    int          length;
+    int          answered;
+    int          judged;
+    int          waits;
+    realtime     setup_edge;
+    realtime     fall_target;
+    realtime     ea_time;
+    logic [31:0] earlier;
+    logic [31:0] rdata;
+    logic [31:0] upper;
+    logic        error;
+    setup(1'b1);
+    set_full_traffic();
+    period_ps = clk_low_ps + clk_high_ps;
+    answered = 0;
+    judged = 0;
+    for (int n = 0; n < 144; n++) begin
+      length = 2 + n / 48;
+      wait_cycles(300);
+      allow_inserts = 1'b0;
+      read_counter(0, earlier);
+      apb_idle(n % 6);
+
+      // the read is set up at the next pclk edge
+      setup_edge = pclk_rise[(pclk_rises - 1) % 4] + 10ns;
+      fall_target = setup_edge + 10ns + ((n / 6) % 8 - 4) * period_ps * 1ps;
+      apb_start(1'b0, ADDR_COUNTER, '0);
+      while ($realtime < fall_target)
+        @(tick);
+      rst_n = 1'b0;
+      ea_time = $realtime + clk_low_ps * 1ps;
+      wait_cycles(length);
+      rst_n = 1'b1;
+      apb_finish(rdata, error, waits);
+      if (apb_setup_edge < setup_edge - 1ps || apb_setup_edge > setup_edge + 1ps)
+        fail($sformatf("read race %0d: read set up at %0.3f ns, planned %0.3f", n, apb_setup_edge / 1ns, setup_edge / 1ns));
+      if (error === 1'b0)
+        answered++;
+      if (error === 1'b0 && setup_edge + 10ns > ea_time - period_ps * 1ps) begin
+        judged++;
+        if (!model.high_by_time(0, apb_response_limit, upper))
+          fail($sformatf("read race %0d: completes too late for the count history", n));
+        else if (rdata > upper)
+          fail($sformatf("read race %0d: lookups counter reads %0d across a core reset of %0d cycles (set up %0.3f ns before EA), at most %0d counted since, %0d before it",
+                         n, rdata, length, (ea_time - setup_edge) / 1ns, upper, earlier));
+      end
+      wait_sweep();
+      allow_inserts = 1'b1;
+    end
+    $display("counter reads across a core reset answered without pslverr: %0d, judged against the count since the reset: %0d",
+             answered, judged);
+    finish();
+  endtask
+
   // slots 0 and 2 share one side and slot 1 takes the other, so every slot changes side each cycle
   function automatic int class_bank(input int n, input int slot);
     int k;
@@ -2867,6 +3116,7 @@
     int          released;
     int          id [2];
     int          count;
+    bit          completed;
     setup(1'b0);
     apb_write_control(ADDR_CTRL, 32'd7);
     build_class_rows(7);
@@ -2990,15 +3240,24 @@
     apb_pwdata = 32'd3;
     apb_sync();
     apb_penable = 1'b1;
-    apb_idle(2);
+
+    // The reset acts at PA+2, so the transfer is held until then. Should the write complete first, the core
+    // has its word.
     presetn = 1'b0;
-    apb_idle(1);
+    completed = 1'b0;
+    for (int n = 0; n < 3 && !completed; n++) begin
+      @(negedge pclk);
+      completed = apb_pready === 1'b1;
+      apb_sync();
+    end
+    if (completed)
+      model.apb_complete();
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
     apb_paddr = '0;
     apb_pwdata = '0;
-    apb_idle(2);
+    apb_idle(1);
     @(negedge pclk);
     presetn = 1'b1;
     apb_sync();
@@ -4089,6 +4348,16 @@
     test_freeze_compat();
   end
 
+  initial begin : run_reset_write_race
+    wait (selected_test == 24);
+    test_reset_write_race();
+  end
+
+  initial begin : run_reset_read_race
+    wait (selected_test == 25);
+    test_reset_read_race();
+  end
+
   initial begin : run_freeze_reset_read
     wait (selected_test == 21);
     test_freeze_reset_read();
@@ -4129,6 +4398,8 @@
       "freeze_reset_read": return 21;
       "freeze_after_presetn": return 22;
       "freeze_pclk_bound": return 23;
+      "reset_write_race": return 24;
+      "reset_read_race": return 25;
       default: return 0;
     endcase
   endfunction
@@ -4144,6 +4415,9 @@
     tb_sync_second = 1'b0;
     last_reset_cycle = 0;
     last_insert_cycle = -10;
+    reset_write_longest = 0;
+    race_running = 1'b0;
+    race_key = 0;
     next_id = 0;
     observed_predictions = 0;
     stride_only = 1'b0;
