bind sccc_part sccc_boundary_check u_boundary_check (
  .clk      (u_llr_mem.u_macro.A_CLK),
  .rst_n    (rst_n),
  .part_id  (part_id),
  .fc_run   (fc_run),
  .fc_adv   (fc_adv),
  .fc_start (fc_start),
  .mem_men  (u_llr_mem.u_macro.A_MEN),
  .mem_wen  (u_llr_mem.u_macro.A_WEN),
  .mem_ren  (u_llr_mem.u_macro.A_REN),
  .mem_addr (u_llr_mem.u_macro.A_ADDR),
  .mem_din  (u_llr_mem.u_macro.A_DIN),
  .mem_bm   (u_llr_mem.u_macro.A_BM),
  .mem_dout (u_llr_mem.u_macro.A_DOUT),
  .bist_en  (u_llr_mem.u_macro.A_BIST_EN)
);
