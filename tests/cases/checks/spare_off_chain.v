module frx (sym_clk, cfg_clk, scan_en, scan_in, scan_out);
 input sym_clk;
 input cfg_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire high;
 wire low;
 wire [7:0] q;
 wire spare_q;
 wire spare_0_low;
 wire spare_0_high;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));

 sg13g2_sdfrbpq_1 c0_0 (.Q(q[0]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[0]), .D(low), .SCE(scan_en));
 // spare flop in use, on the clock, scan enable and data of chain 0, but left out of the chain
 sg13g2_sdfrbpq_1 spare_0_flop_1 (.Q(spare_q), .CLK(sym_clk), .RESET_B(high), .SCD(spare_0_low), .D(q[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c0_1 (.Q(scan_out[0]), .CLK(sym_clk), .RESET_B(high), .SCD(q[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_0 (.Q(q[1]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_1 (.Q(scan_out[1]), .CLK(sym_clk), .RESET_B(high), .SCD(q[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c2_0 (.Q(q[2]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[2]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c2_1 (.Q(scan_out[2]), .CLK(sym_clk), .RESET_B(high), .SCD(q[2]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c3_0 (.Q(q[3]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[3]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c3_1 (.Q(scan_out[3]), .CLK(sym_clk), .RESET_B(high), .SCD(q[3]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_0 (.Q(q[4]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[4]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_1 (.Q(scan_out[4]), .CLK(sym_clk), .RESET_B(high), .SCD(q[4]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c5_0 (.Q(q[5]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[5]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c5_1 (.Q(scan_out[5]), .CLK(sym_clk), .RESET_B(high), .SCD(q[5]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c6_0 (.Q(q[6]), .CLK(sym_clk), .RESET_B(high), .SCD(scan_in[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c6_1 (.Q(scan_out[6]), .CLK(sym_clk), .RESET_B(high), .SCD(q[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_0 (.Q(q[7]), .CLK(cfg_clk), .RESET_B(high), .SCD(scan_in[7]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_1 (.Q(scan_out[7]), .CLK(cfg_clk), .RESET_B(high), .SCD(q[7]), .D(low), .SCE(scan_en));

 sg13g2_tielo spare_0_tielo_1 (.L_LO(spare_0_low));
 sg13g2_tiehi spare_0_tiehi_1 (.L_HI(spare_0_high));
endmodule
