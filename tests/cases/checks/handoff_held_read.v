module handoff_held_read (clk, enable, select, q, r);
  input clk;
  input enable;
  input select;
  output q;
  output r;
  wire macro_clk;
  wire [63:0] macro_dout;
  wire q_int;
  wire r_int;
  wire picked;
  sg13g2_and2_1 macro_gate (.A(clk), .B(enable), .X(macro_clk));
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(macro_clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0),
    .A_ADDR(9'b0), .A_DIN(64'b0), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM(64'b0), .A_BIST_CLK(macro_clk),
    .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(64'b0), .A_BIST_BM(64'b0));
  sg13g2_dfrbpq_1 read_reg (.CLK(clk), .D(macro_dout[0]), .RESET_B(1'b1), .Q(q_int));
  sg13g2_buf_1 read_buf (.A(q_int), .X(q));
  sg13g2_mux2_1 pick (.A0(macro_dout[1]), .A1(macro_dout[2]), .S(select), .X(picked));
  sg13g2_dfrbpq_1 mixed_reg (.CLK(clk), .D(picked), .RESET_B(1'b1), .Q(r_int));
  sg13g2_buf_1 mixed_buf (.A(r_int), .X(r));
endmodule
