Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: the flag is cleared for as long as the synchronised COUNT_CLEAR request is high, not in the clearing cycle alone.
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -366,7 +366,7 @@
   assign sym_start = sym_req_sync && !sym_ack_q;
   assign xfer_arrive = xfer_req_sync && !xfer_ack_q;
   assign clear_now = sym_start && sym_clear_q;
-  assign count_clear = clear_now;
+  assign count_clear = sym_req_sync && sym_clear_q;
 
   always_ff @(posedge sym_clk or negedge rst_sym_n) begin
     if (!rst_sym_n) begin
