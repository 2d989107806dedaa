Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag is set only when a refused beat is taken, so a read during a stall misses it.
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -335,13 +335,21 @@
   // stall flag beside the port registers
   // ldpc_llr_valid is the port register and ldpc_llr_ready the pin, so both terms describe one edge
   logic stall_q;
+  logic refused_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      refused_q <= 1'b0;
+    else
+      refused_q <= ldpc_llr_valid && !ldpc_llr_ready;
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       stall_q <= 1'b0;
     else if (stall_clear)
       stall_q <= 1'b0;
-    else if (ldpc_llr_valid && !ldpc_llr_ready)
+    else if (refused_q && ldpc_llr_valid && ldpc_llr_ready)
       stall_q <= 1'b1;
   end
 
