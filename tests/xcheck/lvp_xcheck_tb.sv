module lvp_xcheck_tb;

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

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #0.25;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // control outputs, checked once each reset has acted
  bit core_checked;
  bit apb_checked;
  int unknown_count;
  int checks;

  task automatic report(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  // activity, so that a pass is not vacuous
  int granted_cycles;
  int hit_cycles;
  int predict_cycles;
  int cvu_hit_cycles;
  int completions;

  always @(negedge clk) begin
    if (core_checked) begin
      checks++;
      granted_cycles += ren_granted !== 3'b000;
      hit_cycles += ren_hit !== 3'b000;
      predict_cycles += ren_predict !== 3'b000;
      cvu_hit_cycles += ren_cvu_hit !== 3'b000;
      if ($isunknown(ren_valid))
        report("ren_valid", $sformatf("%b", ren_valid));
      if ($isunknown(ren_predict))
        report("ren_predict", $sformatf("%b", ren_predict));
      if ($isunknown(ren_granted))
        report("ren_granted", $sformatf("%b", ren_granted));
      if ($isunknown(ren_hit))
        report("ren_hit", $sformatf("%b", ren_hit));
      if ($isunknown(ren_cvu_valid))
        report("ren_cvu_valid", $sformatf("%b", ren_cvu_valid));
      if ($isunknown(ren_cvu_hit))
        report("ren_cvu_hit", $sformatf("%b", ren_cvu_hit));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      checks++;
      completions += apb_pready !== 1'b0;
      if ($isunknown(apb_pready))
        report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        report("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Each reset passes a two-flop synchroniser, so the outputs are known from the second edge after the first
  // one that samples the reset low.
  int core_low_edges;
  int apb_low_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b0 || core_low_edges > 0)
      core_low_edges++;
    if (core_low_edges >= 3)
      core_checked <= 1'b1;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 || apb_low_edges > 0)
      apb_low_edges++;
    if (apb_low_edges >= 3)
      apb_checked <= 1'b1;
  end

  // core traffic from a few addresses, so that lookups, training and searches meet
  bit traffic;

  function automatic logic [47:0] pick_pc();
    return {16'h4000, 19'd0, $urandom_range(0, 15), 3'd0} ^ ($urandom_range(0, 3) << 11);
  endfunction

  function automatic logic [45:0] pick_address();
    return 46'h1000 + $urandom_range(0, 7);
  endfunction

  always @(posedge clk) begin
    if (traffic) begin
      #0.1;
      disp_valid = $urandom;
      wb_valid = $urandom;
      wb_granted = $urandom;
      wb_hit = $urandom;
      wb_conf = {$urandom, $urandom};
      wb_class = $urandom;
      lsu_ld_valid = $urandom;
      lsu_st_valid = $urandom_range(0, 7) == 0 ? $urandom : 2'b00;
      lsu_st_line = $urandom_range(0, 3) == 0 ? $urandom : 2'b00;
      lsu_ins_valid = $urandom;
      lsu_ins_slot = $urandom;
      lsu_ins_preg = $urandom;
      lsu_ins_index = $urandom;
      lsu_free_valid = $urandom_range(0, 7) == 0 ? $urandom : 3'b000;
      for (int slot = 0; slot < 3; slot++) begin
        disp_pc[48*slot +: 48] = pick_pc();
        wb_pc[48*slot +: 48] = pick_pc();
        wb_value[64*slot +: 64] = {$urandom, $urandom} & 64'h0000_00ff_0000_ffff;
        wb_pred_value[64*slot +: 64] = {$urandom, $urandom} & 64'h0000_00ff_0000_ffff;
        wb_stride[16*slot +: 16] = $urandom_range(0, 3) == 0 ? $urandom : 16'd8;
        lsu_ld_addr[46*slot +: 46] = pick_address();
        lsu_ld_offset[3*slot +: 3] = $urandom_range(0, 3) == 0 ? $urandom : 3'd0;
        lsu_ld_size[2*slot +: 2] = $urandom;
        lsu_ld_signed[slot] = $urandom;
        lsu_free_preg[9*slot +: 9] = $urandom;
      end
      for (int slot = 0; slot < 2; slot++)
        lsu_st_addr[46*slot +: 46] = pick_address();
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int cycles;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 50);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 5))
        0: apb_transfer(1'b1, 8'h00, $urandom_range(0, 3));
        1: apb_transfer(1'b1, 8'h04, $urandom_range(0, 3));
        2: apb_transfer(1'b0, $urandom_range(0, 1) * 4, 32'd0);
        3, 4: apb_transfer(1'b0, 8'h10 + 4 * $urandom_range(0, 9), 32'd0);
        default: apb_transfer($urandom, $urandom, $urandom);
      endcase
      @(posedge pclk);
      #1;
    end
  endtask

  // sequence
  initial begin
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    disp_valid = '0;
    wb_valid = '0;
    lsu_ld_valid = '0;
    lsu_st_valid = '0;
    lsu_ins_valid = '0;
    lsu_free_valid = '0;
    traffic = 1'b1;

    // both resets, released apart
    #100.3 rst_n = 1'b1;
    #53.3 presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    apb_transfer(1'b1, 8'h00, 32'd3);
    apb_transfer(1'b1, 8'h04, 32'd0);
    apb_traffic(60);

    // each reset alone in traffic
    fork
      apb_traffic(40);
      begin
        #100.7 rst_n = 1'b0;
        #31.1 rst_n = 1'b1;
      end
    join
    apb_transfer(1'b1, 8'h00, 32'd3);
    fork
      apb_traffic(40);
      begin
        #97.3 presetn = 1'b0;
        #40.2 presetn = 1'b1;
      end
    join
    apb_transfer(1'b1, 8'h00, 32'd3);
    apb_traffic(20);

    $display("cycles with a grant %0d, a tag hit %0d, a prediction %0d, a CVU hit %0d, APB completions %0d",
             granted_cycles, hit_cycles, predict_cycles, cvu_hit_cycles, completions);
    if (checks == 0)
      $display("no output was checked");
    if (unknown_count == 0 && checks > 0) begin
      $display("%0d checks, no unknown control output", checks);
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs", unknown_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("timeout");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
