Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag ignores stalls once BIST is active, so the stall at the last edge that shows a beat before BIST entry is lost.
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -341,7 +341,7 @@
       stall_q <= 1'b0;
     else if (stall_clear)
       stall_q <= 1'b0;
-    else if (ldpc_llr_valid && !ldpc_llr_ready)
+    else if (ldpc_llr_valid && !ldpc_llr_ready && !bist_active)
       stall_q <= 1'b1;
   end
 
