`timescale 1ns/1ps

module lvp_scan_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;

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

  int shift_cycles;

  // functional inputs idle
  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    disp_valid = '0;
    disp_pc = '0;
    wb_valid = '0;
    wb_pc = '0;
    wb_value = '0;
    wb_pred_value = '0;
    wb_granted = '0;
    wb_hit = '0;
    wb_stride = '0;
    wb_conf = '0;
    wb_class = '0;
    lsu_ld_valid = '0;
    lsu_ld_addr = '0;
    lsu_ld_offset = '0;
    lsu_ld_size = '0;
    lsu_ld_signed = '0;
    lsu_st_valid = '0;
    lsu_st_addr = '0;
    lsu_st_line = '0;
    lsu_ins_valid = 0;
    lsu_ins_slot = '0;
    lsu_ins_preg = '0;
    lsu_ins_index = '0;
    lsu_free_valid = '0;
    lsu_free_preg = '0;
  end

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // One shift phase with the chosen clocks running. Each cycle samples
  // scan_out and drives the next scan_in bit while the clocks are low, so a
  // chain of N flops returns bit k in the sample before rising edge k + N.
  task automatic shift(input string phase, input bit run_clk, input bit run_pclk, input int seed);
    logic [31:0] state [CHAINS];
    string       pattern [CHAINS];
    string       observed [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1D87_2B41 ^ (32'(seed) << 12) ^ (32'(chain + 1) * 32'h9E37_79B9);
      pattern[chain] = "";
      observed[chain] = "";
    end

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      clk = 0;
      pclk = 0;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain] = {observed[chain], $sformatf("%b", scan_out[chain])};
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
        pattern[chain] = {pattern[chain], $sformatf("%b", state[chain][0])};
      end
      #(PERIOD_NS / 4);
      clk = run_clk;
      pclk = run_pclk;
      #(PERIOD_NS / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan %s chain %0d in %s", phase, chain, pattern[chain]);
      $display("scan %s chain %0d out %s", phase, chain, observed[chain]);
    end
  endtask

  // Resets stay asserted, since only the reset synchronisers read them and
  // they are on no chain.
  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 1500;
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 1;
    scan_in = '0;
    $display("scan shift of %0d cycles a phase at %0.1f ns", shift_cycles, PERIOD_NS);

    shift("both", 1, 1, 1);
    shift("clk", 1, 0, 2);
    shift("pclk", 0, 1, 3);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
