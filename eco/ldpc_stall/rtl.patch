--- a/rtl/frx.sv
+++ b/rtl/frx.sv
@@ -121,6 +121,8 @@
   logic                  st_dint_busy;
   logic                  st_bch_busy;
   logic                  bist_active;
+  logic                  count_clear;
+  logic                  llr_stall;
 
   // front end
   logic              fe_dec_accept;
@@ -323,7 +325,9 @@
     .ldpc_llr_sof    (ldpc_llr_sof),
     .ldpc_llr_eof    (ldpc_llr_eof),
     .ldpc_llr_modcod (ldpc_llr_modcod),
-    .ldpc_llr_data   (ldpc_llr_data)
+    .ldpc_llr_data   (ldpc_llr_data),
+    .stall_clear     (count_clear),
+    .llr_stall       (llr_stall)
   );
 
   frx_dint_ctl u_dint_ctl (
@@ -545,7 +549,9 @@
     .st_fe_busy       (st_fe_busy),
     .st_dint_busy     (st_dint_busy),
     .st_bch_busy      (st_bch_busy),
-    .bist_active      (bist_active)
+    .bist_active      (bist_active),
+    .ldpc_stall       (llr_stall),
+    .count_clear      (count_clear)
   );
 
   frx_bist u_bist (
--- a/rtl/frx_dint_rd.sv
+++ b/rtl/frx_dint_rd.sv
@@ -16,7 +16,9 @@
   output logic         ldpc_llr_sof,
   output logic         ldpc_llr_eof,
   output logic [4:0]   ldpc_llr_modcod,
-  output logic [119:0] ldpc_llr_data
+  output logic [119:0] ldpc_llr_data,
+  input  logic         stall_clear,
+  output logic         llr_stall
 );
 
   localparam logic [9:0] BOUNDARY = 10'd168;
@@ -330,6 +332,21 @@
       ldpc_llr_data <= skid_full ? skid_data : beat_data;
   end
 
+  // stall flag beside the port registers
+  // ldpc_llr_valid is the port register and ldpc_llr_ready the pin, so both terms describe one edge
+  logic stall_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      stall_q <= 1'b0;
+    else if (stall_clear)
+      stall_q <= 1'b0;
+    else if (ldpc_llr_valid && !ldpc_llr_ready)
+      stall_q <= 1'b1;
+  end
+
+  assign llr_stall = stall_q;
+
   assign rd_pending = ldpc_llr_valid | skid_full;
 
 endmodule
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -37,10 +37,12 @@
   input  logic        st_fe_busy,
   input  logic        st_dint_busy,
   input  logic        st_bch_busy,
-  input  logic        bist_active
+  input  logic        bist_active,
+  input  logic        ldpc_stall,
+  output logic        count_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4652_5803;
+  localparam logic [31:0] ID_VALUE = 32'h4652_5804;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
@@ -364,6 +366,7 @@
   assign sym_start = sym_req_sync && !sym_ack_q;
   assign xfer_arrive = xfer_req_sync && !xfer_ack_q;
   assign clear_now = sym_start && sym_clear_q;
+  assign count_clear = clear_now;
 
   always_ff @(posedge sym_clk or negedge rst_sym_n) begin
     if (!rst_sym_n) begin
@@ -417,7 +420,7 @@
     end
   end
 
-  assign status_word = {27'd0, alive_q, bist_active, st_bch_busy, st_dint_busy, st_fe_busy};
+  assign status_word = {26'd0, ldpc_stall, alive_q, bist_active, st_bch_busy, st_dint_busy, st_fe_busy};
 
   always_comb begin
     sym_read_word = '0;
