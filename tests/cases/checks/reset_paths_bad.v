module reset_paths_bad (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire stage1;
  wire stage2;
  wire q_int;
  sg13g2_dfrbpq_1 stage1_reg (.CLK(clk), .D(rst_n), .RESET_B(1'b1), .Q(stage1));
  sg13g2_dfrbpq_1 stage2_reg (.CLK(clk), .D(stage1), .RESET_B(1'b1), .Q(stage2));
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk), .D(d), .RESET_B(stage2), .Q(q_int));
  sg13g2_buf_1 out_buf (.A(q_int), .X(q));
endmodule
