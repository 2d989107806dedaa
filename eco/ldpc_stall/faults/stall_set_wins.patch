Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: a stall in the clearing cycle wins over the counters' clear.
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -339,10 +339,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       stall_q <= 1'b0;
-    else if (stall_clear)
-      stall_q <= 1'b0;
     else if (ldpc_llr_valid && !ldpc_llr_ready)
       stall_q <= 1'b1;
+    else if (stall_clear)
+      stall_q <= 1'b0;
   end
 
   assign llr_stall = stall_q;
