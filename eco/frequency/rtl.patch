diff --git a/rtl/frx.sv b/rtl/frx.sv
index 837f2c8..dc17a3b 100644
--- a/rtl/frx.sv
+++ b/rtl/frx.sv
@@ -115,6 +115,8 @@ module frx #(
   logic [15:0]           cfg_llr_shift;
   logic [17:0]           cfg_scramble_root;
   logic                  cfg_scramble_bypass;
+  logic                  cfg_seed_load;
+  logic [23:0]           cfg_seed;
   logic                  st_fe_busy;
   logic                  st_dint_busy;
   logic                  st_bch_busy;
@@ -137,6 +139,9 @@ module frx #(
   logic              fe_trk_valid;
   logic              fe_trk_center;
   logic              fe_trk_load;
+  logic              fe_trk_start;
+  logic              fe_frame_start;
+  logic [23:0]       fe_frequency;
   logic signed [4:0] fe_phasor_re;
   logic signed [4:0] fe_phasor_im;
   logic [3:0]        fe_soft_shift;
@@ -169,6 +174,7 @@ module frx #(
     .trk_valid(fe_trk_valid),
     .trk_center(fe_trk_center),
     .trk_load(fe_trk_load),
+    .trk_start(fe_trk_start),
     .fe_valid(fe_valid),
     .fe_sof(fe_sof),
     .fe_eof(fe_eof),
@@ -210,12 +216,18 @@ module frx #(
     .trk_valid(fe_trk_valid),
     .trk_center(fe_trk_center),
     .trk_load(fe_trk_load),
+    .trk_start(fe_trk_start),
+    .seed_load(cfg_seed_load),
+    .seed_value(cfg_seed),
     .phasor_re(fe_phasor_re),
     .phasor_im(fe_phasor_im),
     .soft_shift(fe_soft_shift),
-    .fe_rot(fe_rot)
+    .fe_rot(fe_rot),
+    .frequency_word(fe_frequency)
   );
 
+  assign fe_frame_start = fe_trk_valid & fe_trk_start;
+
   // demapper lanes: u_lane_0 sits at the top level; at LANES = 2 the second lane's path is
   // g_lane_1.u_lane_1, because a generate scope always adds a level of hierarchy
   frx_lane u_lane_0 (
@@ -514,6 +526,10 @@ module frx #(
     .cfg_llr_shift    (cfg_llr_shift),
     .cfg_scramble_root   (cfg_scramble_root),
     .cfg_scramble_bypass (cfg_scramble_bypass),
+    .cfg_seed_load    (cfg_seed_load),
+    .cfg_seed         (cfg_seed),
+    .frame_start      (fe_frame_start),
+    .trk_frequency    (fe_frequency),
     .ev_frame_mod     (ev_frame_mod),
     .ev_reject        (ev_reject),
     .ev_truncated     (ev_truncated),
diff --git a/rtl/frx_regs.sv b/rtl/frx_regs.sv
index ea2edc1..c202d63 100644
--- a/rtl/frx_regs.sv
+++ b/rtl/frx_regs.sv
@@ -17,6 +17,10 @@ module frx_regs #(
   output logic [15:0] cfg_llr_shift,
   output logic [17:0] cfg_scramble_root,
   output logic        cfg_scramble_bypass,
+  output logic        cfg_seed_load,
+  output logic [23:0] cfg_seed,
+  input  logic        frame_start,
+  input  logic [23:0] trk_frequency,
 
   input  logic [3:0]  ev_frame_mod,
   input  logic [4:0]  ev_reject,
@@ -36,7 +40,7 @@ module frx_regs #(
   input  logic        bist_active
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4652_5802;
+  localparam logic [31:0] ID_VALUE = 32'h4652_5803;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
@@ -44,11 +48,13 @@ module frx_regs #(
   localparam logic [7:0] ADDR_COUNT_CLEAR = 8'h03;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_SCRAMBLE = 8'h05;
+  localparam logic [7:0] ADDR_FREQUENCY = 8'h06;
 
   localparam logic [17:0] SCRAMBLE_ROOT_DEFAULT = 18'h00001;
 
   localparam int COUNTERS = 17;
   localparam logic [4:0] INDEX_STATUS = 5'd31;
+  localparam logic [4:0] INDEX_FREQUENCY = 5'd30;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -60,7 +66,7 @@ module frx_regs #(
   logic          req_q;
   logic          write_q;
   logic [7:0]    addr_q;
-  logic [17:0]   wdata_q;
+  logic [23:0]   wdata_q;
   logic          wdata_msb_q;
   logic          ack_q;
   logic [31:0]   rdata_q;
@@ -70,6 +76,11 @@ module frx_regs #(
   logic [15:0]   llr_shift_q;
   logic [17:0]   scramble_root_q;
   logic          scramble_bypass_q;
+  logic [23:0]   seed_q;
+  logic          seed_write;
+  logic          seed_written_q;
+  logic          seed_fresh_q;
+  logic          seed_running_q;
 
   logic          sym_req_q;
   logic          sym_clear_q;
@@ -83,6 +94,10 @@ module frx_regs #(
   logic [15:0]   xfer_llr_shift_q;
   logic [17:0]   xfer_scramble_root_q;
   logic          xfer_scramble_bypass_q;
+  logic [23:0]   xfer_seed_q;
+  logic          xfer_seed_load_q;
+  logic          xfer_seed_cancel_q;
+  logic          xfer_take;
   logic          xfer_ack_sync;
 
   logic          needs_sym;
@@ -103,6 +118,10 @@ module frx_regs #(
   logic [15:0]   llr_shift_sym_q;
   logic [17:0]   scramble_root_sym_q;
   logic          scramble_bypass_sym_q;
+  logic          xfer_arrive;
+  logic [23:0]   seed_sym_q;
+  logic          seed_pending_q;
+  logic [23:0]   sym_frequency_q;
   logic          clear_now;
   logic [3:0]    frame_mod_q;
   logic [4:0]    reject_q;
@@ -131,13 +150,13 @@ module frx_regs #(
   always_ff @(posedge cfg_clk) begin
     write_q <= cfg_write;
     addr_q <= cfg_addr;
-    wdata_q <= cfg_wdata[17:0];
+    wdata_q <= cfg_wdata[23:0];
     wdata_msb_q <= cfg_wdata[31];
   end
 
   // address decode
   assign is_counter = (addr_q[7:5] == 3'b001) && (addr_q[4:0] < 5'(COUNTERS));
-  assign needs_sym = write_q ? (addr_q == ADDR_COUNT_CLEAR) : (is_counter || addr_q == ADDR_STATUS);
+  assign needs_sym = write_q ? (addr_q == ADDR_COUNT_CLEAR) : (is_counter || addr_q == ADDR_STATUS || addr_q == ADDR_FREQUENCY);
   assign channel_idle = !sym_req_q && !sym_ack_sync;
 
   always_comb begin
@@ -150,6 +169,8 @@ module frx_regs #(
     endcase
   end
 
+  assign seed_write = (state_q == ACCESS_IDLE) && req_q && !needs_sym && write_q && (addr_q == ADDR_FREQUENCY);
+
   // access sequence
   always_comb begin
     answer = 1'b0;
@@ -166,7 +187,13 @@ module frx_regs #(
       ACCESS_SYM: begin
         if (sym_ack_sync) begin
           answer = 1'b1;
-          answer_data = sym_clear_q ? 32'd0 : sym_rdata_q;
+          if (sym_clear_q) begin
+            answer_data = 32'd0;
+          end else if (sym_index_q == INDEX_FREQUENCY) begin
+            answer_data = {{8{sym_frequency_q[23]}}, sym_frequency_q};
+          end else begin
+            answer_data = sym_rdata_q;
+          end
         end else if (!sym_alive_sync) begin
           answer = 1'b1;
         end
@@ -182,6 +209,7 @@ module frx_regs #(
       llr_shift_q <= LLR_SHIFT_DEFAULT;
       scramble_root_q <= SCRAMBLE_ROOT_DEFAULT;
       scramble_bypass_q <= 1'b0;
+      seed_q <= '0;
       sym_req_q <= 1'b0;
       sym_clear_q <= 1'b0;
       sym_index_q <= '0;
@@ -202,10 +230,19 @@ module frx_regs #(
               scramble_root_q <= wdata_q[17:0];
               scramble_bypass_q <= wdata_msb_q;
             end
+            if (seed_write) begin
+              seed_q <= wdata_q[23:0];
+            end
           end else if (req_q && channel_idle && sym_alive_sync) begin
             sym_req_q <= 1'b1;
             sym_clear_q <= write_q;
-            sym_index_q <= is_counter ? addr_q[4:0] : INDEX_STATUS;
+            if (is_counter) begin
+              sym_index_q <= addr_q[4:0];
+            end else if (addr_q == ADDR_FREQUENCY) begin
+              sym_index_q <= INDEX_FREQUENCY;
+            end else begin
+              sym_index_q <= INDEX_STATUS;
+            end
             state_q <= ACCESS_SYM;
           end
         end
@@ -248,14 +285,38 @@ module frx_regs #(
       xfer_llr_shift_q <= LLR_SHIFT_DEFAULT;
       xfer_scramble_root_q <= SCRAMBLE_ROOT_DEFAULT;
       xfer_scramble_bypass_q <= 1'b0;
+      xfer_seed_load_q <= 1'b0;
+      xfer_seed_cancel_q <= 1'b1;
+      seed_written_q <= 1'b0;
+      seed_fresh_q <= 1'b1;
+      seed_running_q <= 1'b0;
     end else begin
       xfer_req_q <= !xfer_ack_sync;
-      if (!xfer_req_q && !xfer_ack_sync) begin
+      seed_running_q <= 1'b1;
+      if (xfer_take) begin
         xfer_rx_enable_q <= rx_enable_q;
         xfer_llr_shift_q <= llr_shift_q;
         xfer_scramble_root_q <= scramble_root_q;
         xfer_scramble_bypass_q <= scramble_bypass_q;
+        xfer_seed_load_q <= seed_written_q;
+        xfer_seed_cancel_q <= seed_fresh_q;
+        seed_fresh_q <= 1'b0;
       end
+      if (seed_write) begin
+        seed_written_q <= 1'b1;
+      end else if (xfer_take) begin
+        seed_written_q <= 1'b0;
+      end
+    end
+  end
+
+  assign xfer_take = !xfer_req_q && !xfer_ack_sync;
+
+  // The seed of a round has no reset and is not taken while the domain is in reset, so a cfg
+  // reset in mid-round can't tear it. The first round after the reset cancels any load anyway.
+  always_ff @(posedge cfg_clk) begin
+    if (xfer_take && seed_running_q) begin
+      xfer_seed_q <= seed_q;
     end
   end
 
@@ -301,6 +362,7 @@ module frx_regs #(
 
   // sym side of the handshakes
   assign sym_start = sym_req_sync && !sym_ack_q;
+  assign xfer_arrive = xfer_req_sync && !xfer_ack_q;
   assign clear_now = sym_start && sym_clear_q;
 
   always_ff @(posedge sym_clk or negedge rst_sym_n) begin
@@ -316,7 +378,7 @@ module frx_regs #(
       alive_q <= 1'b1;
       sym_ack_q <= sym_req_sync;
       xfer_ack_q <= xfer_req_sync;
-      if (xfer_req_sync && !xfer_ack_q) begin
+      if (xfer_arrive) begin
         rx_enable_sym_q <= xfer_rx_enable_q;
         llr_shift_sym_q <= xfer_llr_shift_q;
         scramble_root_sym_q <= xfer_scramble_root_q;
@@ -325,6 +387,23 @@ module frx_regs #(
     end
   end
 
+  // seed load, requested by a write or by a sym reset, and dropped by the first transfer after a
+  // cfg reset; a frame start on the arrival edge still sees the state before the transfer
+  always_ff @(posedge sym_clk or negedge rst_sym_n) begin
+    if (!rst_sym_n) begin
+      seed_sym_q <= '0;
+      seed_pending_q <= 1'b1;
+    end else if (xfer_arrive) begin
+      seed_sym_q <= xfer_seed_q;
+      seed_pending_q <= xfer_seed_load_q | (!xfer_seed_cancel_q & seed_pending_q & !frame_start);
+    end else if (frame_start) begin
+      seed_pending_q <= 1'b0;
+    end
+  end
+
+  assign cfg_seed_load = seed_pending_q;
+  assign cfg_seed = seed_sym_q;
+
   assign cfg_rx_enable = rx_enable_sym_q;
   assign cfg_llr_shift = llr_shift_sym_q;
   assign cfg_scramble_root = scramble_root_sym_q;
@@ -334,6 +413,7 @@ module frx_regs #(
   always_ff @(posedge sym_clk) begin
     if (sym_start) begin
       sym_rdata_q <= sym_read_word;
+      sym_frequency_q <= trk_frequency;
     end
   end
 
diff --git a/rtl/frx_sym_in.sv b/rtl/frx_sym_in.sv
index 1d0bb2d..7743a43 100644
--- a/rtl/frx_sym_in.sv
+++ b/rtl/frx_sym_in.sv
@@ -30,6 +30,7 @@ module frx_sym_in #(
   output logic                  trk_valid,
   output logic                  trk_center,
   output logic                  trk_load,
+  output logic                  trk_start,
 
   output logic                  fe_valid,
   output logic                  fe_sof,
@@ -310,6 +311,7 @@ module frx_sym_in #(
   assign trk_valid = pipe_valid[TRACK_STAGE];
   assign trk_center = pipe_center[TRACK_STAGE];
   assign trk_load = pipe_load[TRACK_STAGE];
+  assign trk_start = pipe_sof[TRACK_STAGE] & pipe_take[TRACK_STAGE];
 
   // output frame state
   logic                out_symbol;
diff --git a/rtl/frx_track.sv b/rtl/frx_track.sv
index 795cb9c..216d1b4 100644
--- a/rtl/frx_track.sv
+++ b/rtl/frx_track.sv
@@ -15,12 +15,16 @@ module frx_track #(
   input  logic                  trk_valid,
   input  logic                  trk_center,
   input  logic                  trk_load,
+  input  logic                  trk_start,
+  input  logic                  seed_load,
+  input  logic [23:0]           seed_value,
 
   output logic signed [4:0]     phasor_re,
   output logic signed [4:0]     phasor_im,
   output logic [3:0]            soft_shift,
 
-  output logic [24*LANES-1:0]   fe_rot
+  output logic [24*LANES-1:0]   fe_rot,
+  output logic [23:0]           frequency_word
 );
 
   localparam logic [26:0] NUMERATOR_SOF = 27'd63491944;
@@ -439,7 +443,7 @@ module frx_track #(
     end else if (trk_valid) begin
       theta_symbol <= theta_base[23:14];
       theta_next <= theta_base + frequency_use;
-      frequency <= frequency_use;
+      frequency <= (trk_start & seed_load) ? seed_value : frequency_use;
       if (trk_load) begin
         gain_symbol <= pending_gain;
       end
@@ -449,6 +453,8 @@ module frx_track #(
     end
   end
 
+  assign frequency_word = frequency;
+
   // sine and cosine magnitudes with their signs
   logic [9:0]         phase_round;
   logic [1:0]         quadrant;
