Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag has no reset, so sym_rst_n leaves it set.
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -336,10 +336,8 @@
   // ldpc_llr_valid is the port register and ldpc_llr_ready the pin, so both terms describe one edge
   logic stall_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      stall_q <= 1'b0;
-    else if (stall_clear)
+  always_ff @(posedge clk) begin
+    if (stall_clear)
       stall_q <= 1'b0;
     else if (ldpc_llr_valid && !ldpc_llr_ready)
       stall_q <= 1'b1;
