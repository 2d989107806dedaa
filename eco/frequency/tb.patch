--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -9,9 +9,11 @@
   localparam logic [7:0]  REG_COUNT_CLEAR = 8'h03;
   localparam logic [7:0]  REG_STATUS = 8'h04;
   localparam logic [7:0]  REG_SCRAMBLE = 8'h05;
+  localparam logic [7:0]  REG_FREQUENCY = 8'h06;
   localparam logic [7:0]  REG_COUNTERS = 8'h20;
   localparam int          COUNTERS = 17;
-  localparam logic [31:0] ID_VALUE = 32'h4652_5802;
+  localparam logic [31:0] FREQUENCY_RESET = 32'h0000_0000;
+  localparam logic [31:0] ID_VALUE = 32'h4652_5803;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] CONTROL_BITS = 32'h0000_0001;
   localparam logic [31:0] LLR_SHIFT_RESET = 32'h0000_abbd;
@@ -20,7 +22,7 @@
   localparam logic [31:0] SCRAMBLE_BITS = 32'h8003_ffff;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
   localparam logic [7:0]  STATUS_BIST_ACTIVE = 8'h08;
-  localparam logic [7:0]  UNMAPPED [5] = '{8'h06, 8'h1f, 8'h31, 8'h80, 8'hff};
+  localparam logic [7:0]  UNMAPPED [5] = '{8'h07, 8'h1f, 8'h31, 8'h80, 8'hff};
   localparam logic [31:0] PATTERNS [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a,
                                            32'h5a5a_a5a5};
 
@@ -53,6 +55,7 @@
   localparam int RET_DEPTH = 1 << 15;
   localparam int DFR_DEPTH = 1 << 15;
   localparam int FRAME_DEPTH = 64;
+  localparam int CWD_DEPTH = 1 << 12;
   localparam int LLR_BEATS = 675;
   localparam int LONG_STALL = 8;
   localparam int RESTART_PAUSE = 5;
@@ -74,6 +77,7 @@
   localparam int OP_WAIT = 8;
   localparam int OP_REG_BESIDE = 9;
   localparam int OP_REG_SET = 10;
+  localparam int OP_RELEASE_ACCESS = 11;
   localparam int WAIT_RETURN = 1 << 15;
   localparam int WAIT_LLR = 1 << 14;
   localparam int CFG_RESET_HELD = 1 << 15;
@@ -81,7 +85,9 @@
   localparam int ROLE_LLR_SHIFT = 1;
   localparam int ROLE_STATUS = 2;
   localparam int ROLE_SCRAMBLE = 3;
-  localparam int REG_ACTIONS = 32;
+  localparam int ROLE_FREQUENCY = 4;
+  localparam int ROLE_FREQUENCY_READ = 5;
+  localparam int REG_ACTIONS = 64;
 
   // dut ports
   logic          sym_clk = 1'b0;
@@ -151,6 +157,8 @@
   logic [63:0]  cnt_mem [0:31];
   logic [31:0]  par_mem [0:15];
   logic [39:0]  reg_mem [0:REG_ACTIONS-1];
+  logic [23:0]  cwd_mem [0:CWD_DEPTH-1];
+  int cwd_first [0:FRAME_DEPTH-1];
   int sym_count = 0;
   int llr_frames = 0;
   int dfr_frames = 0;
@@ -187,6 +195,7 @@
   logic [31:0] scramble_value = SCRAMBLE_RESET;
   bit cfg_ack_before = 1'b0;
   bit cfg_req_before = 1'b0;
+  int release_line = -1;
 
   // llr port and ldpc core stand-in
   int llr_frame = -1;
@@ -207,6 +216,7 @@
   int llr_refused = 0;
   int llr_pause = 0;
   int restart_longest = 0;
+  int sign_errors = 0;
 
   // deframer port
   bit dfr_cleared = 1'b0;
@@ -299,6 +309,8 @@
   // case files
   task automatic load_cases();
     folder = {"tests/cases/", test_name, "/"};
+    foreach (lengths[k])
+      lengths[k] = '0;
     $readmemh({folder, "len.hex"}, lengths);
     $readmemh({folder, "sym.hex"}, sym_mem);
     $readmemh({folder, "llr.hex"}, llr_mem);
@@ -310,6 +322,8 @@
     $readmemh({folder, "par.hex"}, par_mem);
     if (lengths[8] != 0)
       $readmemh({folder, "reg.hex"}, reg_mem);
+    if (lengths[9] != 0)
+      $readmemh({folder, "cwd.hex"}, cwd_mem);
 
     sym_count = lengths[0];
     llr_frames = lengths[4];
@@ -317,11 +331,24 @@
     if (sym_count == 0 || sym_count > SYM_DEPTH || lengths[1] > LLR_DEPTH
         || lengths[2] > RET_DEPTH || lengths[3] > DFR_DEPTH || llr_frames > FRAME_DEPTH
         || dfr_frames > FRAME_DEPTH || lengths[6] != COUNTERS || lengths[7] != 6
-        || lengths[8] > REG_ACTIONS)
+        || lengths[8] > REG_ACTIONS || lengths[9] > CWD_DEPTH)
       fail({"case files missing or too large in ", folder});
     if (llr_frames * LLR_BEATS != lengths[1])
       fail("llr.hex does not hold whole frames");
 
+    // the codewords of the frames whose signs are checked follow each other in cwd.hex
+    begin
+      int first;
+      first = 0;
+      for (int frame = 0; frame < llr_frames; frame++) begin
+        cwd_first[frame] = first;
+        if (llf_mem[frame][59:58] != 2'b00)
+          first += LLR_BEATS;
+      end
+      if (first != lengths[9])
+        fail("cwd.hex does not hold one codeword for each frame whose signs are checked");
+    end
+
     queue_depth = par_mem[0];
     llr_ready_pct = par_mem[1];
     dfr_ready_pct = par_mem[2];
@@ -334,6 +361,8 @@
   // Reads of STATUS and the counters and a write of COUNT_CLEAR cross into sym_clk. An ignored
   // access has nothing to fetch, so either latency is taken for it.
   function automatic int ack_edges(logic [7:0] address, bit write);
+    if (address == REG_FREQUENCY)
+      return write ? ACK_CFG_EDGES : ACK_SYM_EDGES;
     if (address <= REG_LLR_SHIFT || address == REG_SCRAMBLE)
       return ACK_CFG_EDGES;
     if (write ? address == REG_COUNT_CLEAR
@@ -437,6 +466,8 @@
     end else if (role == ROLE_SCRAMBLE) begin
       scramble_value = value & SCRAMBLE_BITS;
       cfg_write_word(REG_SCRAMBLE, value);
+    end else if (role == ROLE_FREQUENCY) begin
+      cfg_write_word(REG_FREQUENCY, value);
     end else begin
       fail($sformatf("register role %0d cannot be written", role));
     end
@@ -466,6 +497,18 @@
     cfg_expect(REG_SCRAMBLE, scramble_value, {"SCRAMBLE ", what});
   endtask
 
+  // a FREQUENCY read expects the model's word, a write seeds the next taken frame
+  task automatic register_action(input int line);
+    int role;
+    role = int'(reg_mem[line][39:32]);
+    if (role == ROLE_STATUS)
+      check_status(reg_mem[line][31:0]);
+    else if (role == ROLE_FREQUENCY_READ)
+      cfg_expect(REG_FREQUENCY, reg_mem[line][31:0], $sformatf("FREQUENCY (line %0d)", line));
+    else
+      write_setting(role, reg_mem[line][31:0]);
+  endtask
+
   task automatic check_status(input logic [31:0] setting);
     logic [31:0] status;
     cfg_read(REG_STATUS, status);
@@ -493,6 +536,7 @@
   endtask
 
   task automatic sym_reset(input int argument);
+    int line;
     pause_stream();
     wait_in_flight(argument);
 
@@ -519,9 +563,17 @@
     sym_rst_n = 1'b1;
     reset_change_ps = now_ps();
 
-    // register accesses from the first cfg_clk cycle after the release
+    // register accesses from the first cfg_clk cycle after the release, the armed one first
+    line = release_line;
+    release_line = -1;
     fork
-      check_settings("after sym_rst_n alone");
+      begin
+        if (line >= 0) begin
+          register_action(line);
+          $display("register action %0d done in the first cfg_clk cycle after sym_rst_n", line);
+        end
+        check_settings("after sym_rst_n alone");
+      end
     join_none
 
     // the domain leaves reset at the third edge, and the stream goes on in the cycle after it
@@ -530,9 +582,12 @@
       fail("bist_dout is not 0 after sym_rst_n");
   endtask
 
-  task automatic cfg_reset(input int edges);
+  task automatic cfg_reset(input int edges, input int line);
     logic [31:0] value;
     int waited;
+    bit write;
+    logic [7:0] address;
+    logic [31:0] expected;
     while (cfg_busy)
       cfg_step();
     cfg_busy = 1'b1;
@@ -543,10 +598,19 @@
     repeat (RESET_PORT_EDGES + 1) cfg_step();
 
     // a request raised in reset and held over the release must be served in full, and at
-    // the first edge at which it can be
+    // the first edge at which it can be: LLR_SHIFT read, or the armed FREQUENCY access
+    write = 1'b0;
+    address = REG_LLR_SHIFT;
+    expected = LLR_SHIFT_RESET;
+    if (line >= 0) begin
+      write = reg_mem[line][39:32] == 8'(ROLE_FREQUENCY);
+      address = REG_FREQUENCY;
+      expected = write ? '0 : reg_mem[line][31:0];
+    end
     cfg_req = 1'b1;
-    cfg_write = 1'b0;
-    cfg_addr = REG_LLR_SHIFT;
+    cfg_write = write;
+    cfg_addr = address;
+    cfg_wdata = write ? reg_mem[line][31:0] : '0;
     repeat (edges) @(posedge cfg_clk);
     #7.0;
     cfg_rst_n = 1'b1;
@@ -564,16 +628,22 @@
       cfg_step();
     while (cfg_ack);
     cfg_busy = 1'b0;
-    if (waited != RESET_FIRST_EDGE)
-      fail($sformatf("cfg_ack for a request held over cfg_rst_n rose after edge %0d of the release",
-                     waited));
-    if (value !== LLR_SHIFT_RESET)
-      fail($sformatf("LLR_SHIFT reads %08h after cfg_rst_n alone", value));
+
+    // a sym_clk read takes the extra edges of its handshake after the first two
+    if (waited != RESET_FIRST_EDGE + ack_edges(address, write) - ACK_CFG_EDGES
+        && !(ack_edges(address, write) == ACK_SYM_EDGES
+             && waited == RESET_FIRST_EDGE + ACK_SYM_EDGES + 1 - ACK_CFG_EDGES))
+      fail($sformatf("cfg_ack for register %02h held over cfg_rst_n rose after edge %0d of the release",
+                     address, waited));
+    if (value !== expected)
+      fail($sformatf("register %02h reads %08h after cfg_rst_n alone, expected %08h", address,
+                     value, expected));
     control_value = CONTROL_RESET;
     shift_value = LLR_SHIFT_RESET;
     scramble_value = SCRAMBLE_RESET;
     check_settings("after cfg_rst_n alone");
-    $display("cfg_rst_n pulsed, request held over it served");
+    $display("cfg_rst_n pulsed, request for register %02h held over it served after edge %0d",
+             address, waited);
   endtask
 
   // memory test port
@@ -772,7 +842,27 @@
     if (word !== expected)
       fail($sformatf("LLR frame %0d beat %0d: got %032h, expected %032h", llr_frame, llr_beat,
                      word, expected));
+
+    // LLR signs against the sent codeword, where the frame asks for it; a zero LLR has no sign
+    if (llr_beat == 0)
+      sign_errors = 0;
+    if (llf_mem[llr_frame][59:58] != 2'b00)
+      for (int k = 0; k < 24; k++) begin
+        logic signed [4:0] llr;
+        llr = word[5 * k +: 5];
+        if (cwd_mem[cwd_first[llr_frame] + llr_beat][k] ? llr >= 0 : llr <= 0)
+          sign_errors++;
+      end
     llr_beat++;
+    if (word[125] && llf_mem[llr_frame][59:58] != 2'b00) begin
+      $display("LLR frame %0d: %0d LLR signs disagree with the sent codeword", llr_frame,
+               sign_errors);
+      if (llf_mem[llr_frame][58] && sign_errors != 0)
+        fail($sformatf("LLR frame %0d has %0d wrong LLR signs, expected none", llr_frame,
+                       sign_errors));
+      if (llf_mem[llr_frame][59] && sign_errors == 0)
+        fail($sformatf("LLR frame %0d has every LLR sign right, expected some wrong", llr_frame));
+    end
     if (word[125]) begin
       jobs.push_back(llr_frame);
       job_start.push_back(cycle() + longint'(llf_mem[llr_frame][55:40]));
@@ -937,17 +1027,21 @@
 
   // symbol stream
   task automatic control(input int opcode, input int argument);
+    int line;
+    line = release_line;
+    if (opcode == OP_CFG_RESET)
+      release_line = -1;
     case (opcode)
       OP_SYM_RESET:
         sym_reset(argument);
       OP_CFG_RESET:
         if ((argument & CFG_RESET_HELD) != 0) begin
           pause_stream();
-          cfg_reset(argument & 32'h0fff);
+          cfg_reset(argument & 32'h0fff, line);
           copy_settle();
         end else begin
           fork
-            cfg_reset(argument);
+            cfg_reset(argument, line);
           join_none
         end
       OP_BIST_ON: begin
@@ -988,11 +1082,10 @@
       end
       OP_REG_BESIDE:
         fork
-          if (reg_mem[argument][39:32] == 8'(ROLE_STATUS))
-            check_status(reg_mem[argument][31:0]);
-          else
-            write_setting(int'(reg_mem[argument][39:32]), reg_mem[argument][31:0]);
+          register_action(argument);
         join_none
+      OP_RELEASE_ACCESS:
+        release_line = argument;
       OP_WAIT: begin
         pause_stream();
         repeat (argument - 1) sym_step();
@@ -1077,6 +1170,7 @@
     cfg_expect(REG_COUNT_CLEAR, '0, "reset value");
     cfg_expect(REG_STATUS, STATUS_IDLE, "reset value");
     cfg_expect(REG_SCRAMBLE, SCRAMBLE_RESET, "reset value");
+    cfg_expect(REG_FREQUENCY, FREQUENCY_RESET, "reset value");
     for (int index = 0; index < COUNTERS; index++)
       cfg_expect(REG_COUNTERS + 8'(index), '0, "reset value");
     foreach (UNMAPPED[k])
@@ -1089,11 +1183,18 @@
       cfg_expect(REG_LLR_SHIFT, PATTERNS[k] & LLR_SHIFT_BITS, "write and read back");
       cfg_write_word(REG_SCRAMBLE, PATTERNS[k]);
       cfg_expect(REG_SCRAMBLE, PATTERNS[k] & SCRAMBLE_BITS, "write and read back");
+
+      // FREQUENCY reads the word of the tracking, never SEED, and no frame has loaded one
+      cfg_write_word(REG_FREQUENCY, PATTERNS[k]);
+      cfg_expect(REG_FREQUENCY, FREQUENCY_RESET, "FREQUENCY read after a write");
     end
     cfg_write_word(REG_CONTROL, CONTROL_RESET);
     cfg_write_word(REG_LLR_SHIFT, LLR_SHIFT_RESET);
     cfg_write_word(REG_SCRAMBLE, SCRAMBLE_RESET);
 
+    // the frame of the run then loads SEED 0 into a word that is 0
+    cfg_write_word(REG_FREQUENCY, '0);
+
     cfg_write_word(REG_ID, ~ID_VALUE);
     cfg_write_word(REG_STATUS, '1);
     cfg_write_word(REG_COUNT_CLEAR, '1);
