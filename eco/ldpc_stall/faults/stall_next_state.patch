Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag takes the next state of the ldpc_llr_valid register with the ready pin, so a beat taken on its first edge after ready was low sets it.
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -335,13 +335,23 @@
   // stall flag beside the port registers
   // ldpc_llr_valid is the port register and ldpc_llr_ready the pin, so both terms describe one edge
   logic stall_q;
+  logic valid_next;
+
+  always_comb begin
+    if (!rst_port_n || bist_active)
+      valid_next = 1'b0;
+    else if (out_load)
+      valid_next = skid_full | take;
+    else
+      valid_next = ldpc_llr_valid;
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       stall_q <= 1'b0;
     else if (stall_clear)
       stall_q <= 1'b0;
-    else if (ldpc_llr_valid && !ldpc_llr_ready)
+    else if (valid_next && !ldpc_llr_ready)
       stall_q <= 1'b1;
   end
 
