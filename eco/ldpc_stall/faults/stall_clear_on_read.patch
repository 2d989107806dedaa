Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: every access to a sym_clk register clears the flag, so a STATUS read clears it.
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -366,7 +366,7 @@
   assign sym_start = sym_req_sync && !sym_ack_q;
   assign xfer_arrive = xfer_req_sync && !xfer_ack_q;
   assign clear_now = sym_start && sym_clear_q;
-  assign count_clear = clear_now;
+  assign count_clear = sym_start;
 
   always_ff @(posedge sym_clk or negedge rst_sym_n) begin
     if (!rst_sym_n) begin
