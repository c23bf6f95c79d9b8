module lvp_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [2:0]   disp_valid;
  logic [143:0] disp_pc;
  logic [2:0]   ren_valid;
  logic [2:0]   ren_predict;
  logic [191:0] ren_value;
  logic [5:0]   ren_class;
  logic [8:0]   ren_conf;
  logic [2:0]   ren_granted;
  logic [2:0]   ren_hit;
  logic [47:0]  ren_stride;
  logic [2:0]   ren_cvu_valid;
  logic [2:0]   ren_cvu_hit;
  logic [26:0]  ren_cvu_preg;
  logic [32:0]  ren_cvu_index;
  logic [2:0]   wb_valid;
  logic [143:0] wb_pc;
  logic [191:0] wb_value;
  logic [191:0] wb_pred_value;
  logic [2:0]   wb_granted;
  logic [2:0]   wb_hit;
  logic [47:0]  wb_stride;
  logic [8:0]   wb_conf;
  logic [5:0]   wb_class;
  logic [2:0]   lsu_ld_valid;
  logic [137:0] lsu_ld_addr;
  logic [8:0]   lsu_ld_offset;
  logic [5:0]   lsu_ld_size;
  logic [2:0]   lsu_ld_signed;
  logic [1:0]   lsu_st_valid;
  logic [91:0]  lsu_st_addr;
  logic [1:0]   lsu_st_line;
  logic         lsu_ins_valid;
  logic [1:0]   lsu_ins_slot;
  logic [8:0]   lsu_ins_preg;
  logic [10:0]  lsu_ins_index;
  logic [2:0]   lsu_free_valid;
  logic [26:0]  lsu_free_preg;

  lvp dut (.*);

  int errors;
  real period_ns;
  int period_ps;
  int high_ps;
  bit clock_ready;

  // clocks, with unrelated phases
  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clock_ready = 1'b1;
    clk = 1'b0;
    #0.213ns;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.37ns;
    forever begin
      #5ns;
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
    end
  end

  // synchronised resets change only at an edge of their own clock
  realtime clk_rise;
  realtime pclk_rise;
  logic    core_reset_seen;
  logic    apb_reset_seen;
  int      core_reset_changes;
  int      apb_reset_changes;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge pclk)
    pclk_rise = $realtime;

  always @(dut.rst_core_n) begin
    if (clk_edge > 0 && !$isunknown(core_reset_seen) && !$isunknown(dut.rst_core_n)) begin
      core_reset_changes++;
      assert ($realtime == clk_rise && clk === 1'b1)
      else begin
        errors++;
        $error("rst_core_n changes to %b at %0.3f ns, off a clk edge", dut.rst_core_n, $realtime);
      end
    end
    core_reset_seen = dut.rst_core_n;
  end

  always @(dut.rst_apb_n) begin
    if (pclk_edge > 0 && !$isunknown(apb_reset_seen) && !$isunknown(dut.rst_apb_n)) begin
      apb_reset_changes++;
      assert ($realtime == pclk_rise && pclk === 1'b1)
      else begin
        errors++;
        $error("rst_apb_n changes to %b at %0.3f ns, off a pclk edge", dut.rst_apb_n, $realtime);
      end
    end
    apb_reset_seen = dut.rst_apb_n;
  end

  // edges EA and E0 of the core reset as the clk edges sample rst_n
  int clk_edge;
  int core_first_low;
  int core_first_high;
  int core_last_release;
  bit core_low;
  int core_resets;
  int core_zero_checks;
  int core_kept_checks;

  always @(posedge clk) begin
    clk_edge++;
    if (rst_n === 1'b0 && !core_low) begin
      core_low = 1'b1;
      core_last_release = core_first_high;
      core_first_low = clk_edge;
      core_resets++;
    end
    else if (rst_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_first_high = clk_edge;
    end
  end

  // zero from EA+2 up to E1, and results as usual at EA and EA+1 under steady traffic
  always @(negedge clk) begin
    if (core_resets > 0 && clk_edge >= core_first_low + 2 && (core_low || clk_edge <= core_first_high + 1)) begin
      core_zero_checks++;
      assert ({ren_valid, ren_predict, ren_value, ren_class, ren_conf, ren_granted, ren_hit, ren_stride,
               ren_cvu_valid, ren_cvu_hit, ren_cvu_preg, ren_cvu_index} === '0)
      else begin
        errors++;
        $error("core outputs not 0 at edge EA+%0d", clk_edge - core_first_low);
      end
    end
    if (core_resets > 1 && clk_edge <= core_first_low + 1 && core_first_low - core_last_release > 12) begin
      core_kept_checks++;
      assert (ren_valid === 3'b111 && ren_cvu_valid === 3'b111)
      else begin
        errors++;
        $error("results lost at edge EA+%0d: ren_valid %b ren_cvu_valid %b", clk_edge - core_first_low, ren_valid,
               ren_cvu_valid);
      end
    end
  end

  // the same for presetn and the APB outputs
  int pclk_edge;
  int apb_first_low;
  int apb_first_high;
  int apb_last_release;
  bit apb_low;
  int apb_resets;
  int apb_zero_checks;
  int apb_kept_checks;
  int apb_kept_completions;
  int completions_before;

  always @(posedge pclk) begin
    pclk_edge++;
    if (presetn === 1'b0 && !apb_low) begin
      apb_low = 1'b1;
      apb_last_release = apb_first_high;
      apb_first_low = pclk_edge;
      apb_resets++;
      completions_before = 0;
    end
    else if (presetn === 1'b1 && apb_low) begin
      apb_low = 1'b0;
      apb_first_high = pclk_edge;
    end
  end

  // back-to-back reads of CTRL complete every second cycle, so one of PA and PA+1 completes a read
  always @(negedge pclk) begin
    if (apb_resets > 0 && pclk_edge >= apb_first_low + 2 && (apb_low || pclk_edge <= apb_first_high + 1)) begin
      apb_zero_checks++;
      assert ({apb_pready, apb_pslverr, apb_prdata} === '0)
      else begin
        errors++;
        $error("APB outputs not 0 at edge PA+%0d", pclk_edge - apb_first_low);
      end
    end
    if (apb_resets > 1 && pclk_edge <= apb_first_low + 1 && apb_first_low - apb_last_release > 8) begin
      completions_before += apb_pready === 1'b1;
      if (pclk_edge == apb_first_low + 1) begin
        apb_kept_checks++;
        apb_kept_completions += completions_before > 0;
        assert (completions_before > 0)
        else begin
          errors++;
          $error("no APB read completes at PA or PA+1");
        end
      end
    end
  end

  // steady traffic, so that every cycle outside a reset gives results
  initial begin
    disp_valid = 3'b111;
    lsu_ld_valid = 3'b111;
    disp_pc = {48'h1238, 48'h1230, 48'h1228};
    lsu_ld_addr = {46'h40, 46'h41, 46'h42};
    lsu_ld_offset = '0;
    lsu_ld_size = {3{2'd3}};
    lsu_ld_signed = '0;
    wb_valid = '0;
    wb_pc = '0;
    wb_value = '0;
    wb_pred_value = '0;
    wb_granted = '0;
    wb_hit = '0;
    wb_stride = '0;
    wb_conf = '0;
    wb_class = '0;
    lsu_st_valid = '0;
    lsu_st_addr = '0;
    lsu_st_line = '0;
    lsu_ins_valid = 1'b0;
    lsu_ins_slot = '0;
    lsu_ins_preg = '0;
    lsu_ins_index = '0;
    lsu_free_valid = '0;
    lsu_free_preg = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // APB master reading CTRL back to back
  initial begin
    int cycles;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h00;
    apb_pwdata = '0;
    @(posedge pclk);
    #1ns;
    forever begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(posedge pclk);
      #1ns;
      apb_penable = 1'b1;
      cycles = 0;
      do begin
        @(posedge pclk);
        cycles++;
      end while (apb_pready !== 1'b1 && cycles < 8);
      #1ns;
    end
  end

  // Each pulse falls and rises at an offset from an edge of its clock, some within a few ps of an edge and
  // some shorter than a period.
  function automatic int offset_ps(input int k, input int period);
    case (k)
      0: return 1;
      1: return 4;
      2: return period / 2;
      3: return period - 4;
      default: return period - 1;
    endcase
  endfunction

  task automatic core_pulses();
    int spans [5] = '{0, 1, 2, 3, 8};
    int fall;
    int rise;
    foreach (spans[s])
      for (int f = 0; f < 5; f++)
        for (int r = 0; r < 5; r++) begin
          fall = offset_ps(f, period_ps);
          rise = spans[s] * period_ps + offset_ps(r, period_ps);
          if (rise <= fall)
            continue;
          @(posedge clk);
          #(fall * 1ps);
          rst_n = 1'b0;
          #((rise - fall) * 1ps);
          rst_n = 1'b1;
          repeat (16 + f + r) @(posedge clk);
        end
  endtask

  task automatic apb_pulses();
    int spans [5] = '{0, 1, 2, 3, 5};
    int fall;
    int rise;
    foreach (spans[s])
      for (int f = 0; f < 5; f++)
        for (int r = 0; r < 5; r++) begin
          fall = offset_ps(f, 10000);
          rise = spans[s] * 10000 + offset_ps(r, 10000);
          if (rise <= fall)
            continue;
          @(posedge pclk);
          #(fall * 1ps);
          presetn = 1'b0;
          #((rise - fall) * 1ps);
          presetn = 1'b1;
          repeat (10 + (f + r) % 3) @(posedge pclk);
        end
  endtask

  initial begin
    errors = 0;
    clk_edge = 0;
    pclk_edge = 0;
    core_low = 1'b0;
    apb_low = 1'b0;
    core_resets = 0;
    apb_resets = 0;
    core_first_high = -100;
    apb_first_high = -100;
    core_reset_seen = 1'bx;
    apb_reset_seen = 1'bx;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait (clock_ready);
    #40ns;
    rst_n = 1'b1;
    #20.7ns;
    presetn = 1'b1;
    #200ns;

    fork
      core_pulses();
      apb_pulses();
    join
    #100ns;

    $display("clk %0.3f ns: %0d core resets, %0d zero checks, %0d checks of EA and EA+1, %0d changes of rst_core_n",
             period_ns, core_resets, core_zero_checks, core_kept_checks, core_reset_changes);
    $display("pclk 10 ns: %0d APB resets, %0d zero checks, %0d checks of PA and PA+1, %0d changes of rst_apb_n",
             apb_resets, apb_zero_checks, apb_kept_checks, apb_reset_changes);
    if (core_zero_checks == 0 || core_kept_checks == 0 || apb_zero_checks == 0 || apb_kept_checks == 0 ||
        core_reset_changes == 0 || apb_reset_changes == 0) begin
      errors++;
      $error("a check never ran");
    end
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("timeout");
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
