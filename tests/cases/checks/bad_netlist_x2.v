module frx_x2 (sym_clk, cfg_clk, sym_rst_n, cfg_rst_n, scan_en, test_mode, scan_in, scan_out);
 input sym_clk;
 input cfg_clk;
 input sym_rst_n;
 input cfg_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire high;
 wire low;
 wire gated_clk;
 wire macro_clk;
 wire [15:0] q;
 wire [63:0] dout;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));

 sg13g2_sdfrbpq_1 c0_0 (.Q(q[0]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c0_1 (.Q(scan_out[0]), .CLK(sym_clk), .RESET_B(high), .SCD(q[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_0 (.Q(q[1]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_1 (.Q(scan_out[1]), .CLK(sym_clk), .RESET_B(high), .SCD(q[1]), .D(low), .SCE(scan_en));

 // scan enable tied off on the middle flop
 sg13g2_sdfrbpq_1 c2_0 (.Q(q[2]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[2]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c2_1 (.Q(q[8]), .CLK(sym_clk), .RESET_B(high), .SCD(q[2]), .D(low), .SCE(low));
 sg13g2_sdfrbpq_1 c2_2 (.Q(scan_out[2]), .CLK(sym_clk), .RESET_B(high), .SCD(q[8]), .D(low), .SCE(scan_en));

 sg13g2_sdfrbpq_1 c3_0 (.Q(q[3]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[3]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c3_1 (.Q(scan_out[3]), .CLK(sym_clk), .RESET_B(high), .SCD(q[3]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_0 (.Q(q[4]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[4]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_1 (.Q(scan_out[4]), .CLK(sym_clk), .RESET_B(high), .SCD(q[4]), .D(low), .SCE(scan_en));

 // clock gate without a test enable, opened only by a flop of its own chain
 sg13g2_slgcp_1 gate_5 (.GATE(q[5]), .SCE(low), .CLK(sym_clk), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 c5_0 (.Q(q[5]), .CLK(gated_clk), .RESET_B(high), .SCD(scan_in[5]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c5_1 (.Q(scan_out[5]), .CLK(gated_clk), .RESET_B(high), .SCD(q[5]), .D(low), .SCE(scan_en));

 sg13g2_sdfrbpq_1 c6_0 (.Q(q[6]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c6_1 (.Q(scan_out[6]), .CLK(sym_clk), .RESET_B(high), .SCD(q[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_0 (.Q(q[7]), .CLK(cfg_clk), .RESET_B(high), .SCD(scan_in[7]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_1 (.Q(scan_out[7]), .CLK(cfg_clk), .RESET_B(high), .SCD(q[7]), .D(low), .SCE(scan_en));

 // macro clock gate and enable driven by scan flops, not blocked by scan_en
 sg13g2_slgcp_1 gate_macro (.GATE(q[0]), .SCE(low), .CLK(sym_clk), .GCLK(macro_clk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_frx.u_bchbuf_0.u_macro  (.A_CLK(macro_clk), .A_MEN(q[1]), .A_WEN(low), .A_REN(low),
    .A_ADDR({8{low}}), .A_DIN({64{low}}), .A_DLY(high), .A_DOUT(dout), .A_BM({64{low}}),
    .A_BIST_CLK(macro_clk), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),
    .A_BIST_ADDR({8{low}}), .A_BIST_DIN({64{low}}), .A_BIST_BM({64{low}}));
endmodule
