Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag enters STATUS at bit 6 in place of bit 5.
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -420,7 +420,7 @@
     end
   end
 
-  assign status_word = {26'd0, ldpc_stall, alive_q, bist_active, st_bch_busy, st_dint_busy, st_fe_busy};
+  assign status_word = {25'd0, ldpc_stall, 1'b0, alive_q, bist_active, st_bch_busy, st_dint_busy, st_fe_busy};
 
   always_comb begin
     sym_read_word = '0;
