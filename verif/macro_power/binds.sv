bind frx_sram_512x64 macro_monitor #(.ADDR_BITS(9), .CELL("RM_IHPSG13_1P_512x64_c2_bm_bist")) u_macro_monitor (
  .clk         (clk),
  .a_clk       (u_macro.A_CLK),
  .a_men       (u_macro.A_MEN),
  .a_wen       (u_macro.A_WEN),
  .a_ren       (u_macro.A_REN),
  .a_addr      (u_macro.A_ADDR),
  .a_din       (u_macro.A_DIN),
  .a_dly       (u_macro.A_DLY),
  .a_bm        (u_macro.A_BM),
  .a_bist_clk  (u_macro.A_BIST_CLK),
  .a_bist_en   (u_macro.A_BIST_EN),
  .a_bist_men  (u_macro.A_BIST_MEN),
  .a_bist_wen  (u_macro.A_BIST_WEN),
  .a_bist_ren  (u_macro.A_BIST_REN),
  .a_bist_addr (u_macro.A_BIST_ADDR),
  .a_bist_din  (u_macro.A_BIST_DIN),
  .a_bist_bm   (u_macro.A_BIST_BM)
);

bind frx_sram_256x64 macro_monitor #(.ADDR_BITS(8), .CELL("RM_IHPSG13_1P_256x64_c2_bm_bist")) u_macro_monitor (
  .clk         (clk),
  .a_clk       (u_macro.A_CLK),
  .a_men       (u_macro.A_MEN),
  .a_wen       (u_macro.A_WEN),
  .a_ren       (u_macro.A_REN),
  .a_addr      (u_macro.A_ADDR),
  .a_din       (u_macro.A_DIN),
  .a_dly       (u_macro.A_DLY),
  .a_bm        (u_macro.A_BM),
  .a_bist_clk  (u_macro.A_BIST_CLK),
  .a_bist_en   (u_macro.A_BIST_EN),
  .a_bist_men  (u_macro.A_BIST_MEN),
  .a_bist_wen  (u_macro.A_BIST_WEN),
  .a_bist_ren  (u_macro.A_BIST_REN),
  .a_bist_addr (u_macro.A_BIST_ADDR),
  .a_bist_din  (u_macro.A_BIST_DIN),
  .a_bist_bm   (u_macro.A_BIST_BM)
);
