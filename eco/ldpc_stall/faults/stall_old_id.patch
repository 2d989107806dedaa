Deliberate fault for a testbench check, applied after rtl.patch and never to rtl/: ID keeps release 2.0's value.
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -42,7 +42,7 @@
   output logic        count_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4652_5804;
+  localparam logic [31:0] ID_VALUE = 32'h4652_5803;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
