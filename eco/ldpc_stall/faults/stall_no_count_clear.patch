Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the counters' clear does not reach the flag.
--- a/rtl/frx.sv
+++ b/rtl/frx.sv
@@ -326,7 +326,7 @@
     .ldpc_llr_eof    (ldpc_llr_eof),
     .ldpc_llr_modcod (ldpc_llr_modcod),
     .ldpc_llr_data   (ldpc_llr_data),
-    .stall_clear     (count_clear),
+    .stall_clear     (1'b0),
     .llr_stall       (llr_stall)
   );
 
