module lvp_abstract_top (
  clk,
  pclk,
  rst_n,
  presetn,
  disp_pc,
  disp_valid,
  ren_class,
  ren_conf,
  ren_cvu_hit,
  ren_cvu_index,
  ren_cvu_preg,
  ren_cvu_valid,
  ren_granted,
  ren_hit,
  ren_predict,
  ren_stride,
  ren_valid,
  ren_value,
  wb_class,
  wb_conf,
  wb_granted,
  wb_hit,
  wb_pc,
  wb_pred_value,
  wb_stride,
  wb_valid,
  wb_value,
  lsu_free_preg,
  lsu_free_valid,
  lsu_ins_index,
  lsu_ins_preg,
  lsu_ins_slot,
  lsu_ins_valid,
  lsu_ld_addr,
  lsu_ld_offset,
  lsu_ld_signed,
  lsu_ld_size,
  lsu_ld_valid,
  lsu_st_addr,
  lsu_st_line,
  lsu_st_valid,
  apb_paddr,
  apb_penable,
  apb_prdata,
  apb_pready,
  apb_psel,
  apb_pslverr,
  apb_pwdata,
  apb_pwrite,
  scan_en,
  scan_in,
  scan_out
);
  input clk;
  input pclk;
  input rst_n;
  input presetn;

  input [143:0] disp_pc;
  input [2:0] disp_valid;

  output [5:0] ren_class;
  output [8:0] ren_conf;
  output [2:0] ren_cvu_hit;
  output [32:0] ren_cvu_index;
  output [26:0] ren_cvu_preg;
  output [2:0] ren_cvu_valid;
  output [2:0] ren_granted;
  output [2:0] ren_hit;
  output [2:0] ren_predict;
  output [47:0] ren_stride;
  output [2:0] ren_valid;
  output [191:0] ren_value;

  input [5:0] wb_class;
  input [8:0] wb_conf;
  input [2:0] wb_granted;
  input [2:0] wb_hit;
  input [143:0] wb_pc;
  input [191:0] wb_pred_value;
  input [47:0] wb_stride;
  input [2:0] wb_valid;
  input [191:0] wb_value;

  input [26:0] lsu_free_preg;
  input [2:0] lsu_free_valid;
  input [10:0] lsu_ins_index;
  input [8:0] lsu_ins_preg;
  input [1:0] lsu_ins_slot;
  input lsu_ins_valid;
  input [137:0] lsu_ld_addr;
  input [8:0] lsu_ld_offset;
  input [2:0] lsu_ld_signed;
  input [5:0] lsu_ld_size;
  input [2:0] lsu_ld_valid;
  input [91:0] lsu_st_addr;
  input [1:0] lsu_st_line;
  input [1:0] lsu_st_valid;

  input [7:0] apb_paddr;
  input apb_penable;
  output [31:0] apb_prdata;
  output apb_pready;
  input apb_psel;
  output apb_pslverr;
  input [31:0] apb_pwdata;
  input apb_pwrite;

  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;

  lvp u_lvp (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .disp_pc(disp_pc),
    .disp_valid(disp_valid),
    .ren_class(ren_class),
    .ren_conf(ren_conf),
    .ren_cvu_hit(ren_cvu_hit),
    .ren_cvu_index(ren_cvu_index),
    .ren_cvu_preg(ren_cvu_preg),
    .ren_cvu_valid(ren_cvu_valid),
    .ren_granted(ren_granted),
    .ren_hit(ren_hit),
    .ren_predict(ren_predict),
    .ren_stride(ren_stride),
    .ren_valid(ren_valid),
    .ren_value(ren_value),
    .wb_class(wb_class),
    .wb_conf(wb_conf),
    .wb_granted(wb_granted),
    .wb_hit(wb_hit),
    .wb_pc(wb_pc),
    .wb_pred_value(wb_pred_value),
    .wb_stride(wb_stride),
    .wb_valid(wb_valid),
    .wb_value(wb_value),
    .lsu_free_preg(lsu_free_preg),
    .lsu_free_valid(lsu_free_valid),
    .lsu_ins_index(lsu_ins_index),
    .lsu_ins_preg(lsu_ins_preg),
    .lsu_ins_slot(lsu_ins_slot),
    .lsu_ins_valid(lsu_ins_valid),
    .lsu_ld_addr(lsu_ld_addr),
    .lsu_ld_offset(lsu_ld_offset),
    .lsu_ld_signed(lsu_ld_signed),
    .lsu_ld_size(lsu_ld_size),
    .lsu_ld_valid(lsu_ld_valid),
    .lsu_st_addr(lsu_st_addr),
    .lsu_st_line(lsu_st_line),
    .lsu_st_valid(lsu_st_valid),
    .apb_paddr(apb_paddr),
    .apb_penable(apb_penable),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_psel(apb_psel),
    .apb_pslverr(apb_pslverr),
    .apb_pwdata(apb_pwdata),
    .apb_pwrite(apb_pwrite),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
