Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the cfg_clk domain's reset clears the flag as well.
--- a/rtl/frx.sv
+++ b/rtl/frx.sv
@@ -326,7 +326,7 @@
     .ldpc_llr_eof    (ldpc_llr_eof),
     .ldpc_llr_modcod (ldpc_llr_modcod),
     .ldpc_llr_data   (ldpc_llr_data),
-    .stall_clear     (count_clear),
+    .stall_clear     (count_clear || !rst_cfg_n),
     .llr_stall       (llr_stall)
   );
 
