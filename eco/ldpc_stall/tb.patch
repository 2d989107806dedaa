--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [7:0]  REG_COUNTERS = 8'h20;
   localparam int          COUNTERS = 17;
   localparam logic [31:0] FREQUENCY_RESET = 32'h0000_0000;
-  localparam logic [31:0] ID_VALUE = 32'h4652_5803;
+  localparam logic [31:0] ID_VALUE = 32'h4652_5804;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] CONTROL_BITS = 32'h0000_0001;
   localparam logic [31:0] LLR_SHIFT_RESET = 32'h0000_abbd;
@@ -22,6 +22,7 @@
   localparam logic [31:0] SCRAMBLE_BITS = 32'h8003_ffff;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
   localparam logic [7:0]  STATUS_BIST_ACTIVE = 8'h08;
+  localparam int          STATUS_LDPC_STALL = 5;
   localparam logic [7:0]  UNMAPPED [5] = '{8'h07, 8'h1f, 8'h31, 8'h80, 8'hff};
   localparam logic [31:0] PATTERNS [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a,
                                            32'h5a5a_a5a5};
@@ -44,6 +45,11 @@
   localparam int ROUND_RESET_CFG_CYCLES = 6;
   localparam int SYM_RESET_READ_CFG_CYCLES = 4;
 
+  // COUNT_CLEAR acts at the third sym_clk edge after cfg_clk edge R+1, edge R being the first
+  // that samples its request
+  localparam int CLEAR_SYM_EDGES = 3;
+  localparam int STALL_EITHER = 2;
+
   // bist port
   localparam int BIST_READ_LATENCY = 4;
   localparam int BIST_START_EDGES = 2;
@@ -203,6 +209,17 @@
   int release_line = -1;
   int reset_line = -1;
 
+  // LDPC_STALL as the LLR port shows it (0, 1 or STALL_EITHER), and the event that decided it
+  int stall_expected = 0;
+  string stall_cause = "both resets";
+  string stall_what = "a stall of ldpc_llr_ready";
+  longint stall_edges = 0;
+  longint stall_last_edge = -1;
+  bit clear_open = 1'b0;
+  bit clear_stalled = 1'b0;
+  int sym_resets = 0;
+  bit ready_follows = 1'b0;
+
   // llr port and ldpc core stand-in
   int llr_frame = -1;
   int llr_beat = 0;
@@ -378,15 +395,44 @@
     return 0;
   endfunction
 
+  // LDPC_STALL must read 1 once a stall came before the request, and 0 if none came from the
+  // last clear to the acknowledge. A read that sym_rst_n meets is left to the reset checks.
+  function automatic void check_stall_bit(logic [31:0] status, int stall_before,
+                                          longint edges_before, int resets_before, string cause);
+    int expected;
+    if (status[STATUS_LDPC_STALL] !== 1'b0 && status[STATUS_LDPC_STALL] !== 1'b1)
+      fail($sformatf("STATUS reads %08h with LDPC_STALL unknown after %s", status, cause));
+    if (sym_resets != resets_before || !sym_rst_n)
+      return;
+    expected = stall_before;
+    if (stall_before == 0 && stall_edges != edges_before)
+      expected = STALL_EITHER;
+    if (expected != STALL_EITHER && status[STATUS_LDPC_STALL] != 1'(expected))
+      fail($sformatf("LDPC_STALL reads %0d after %s, expected %0d", status[STATUS_LDPC_STALL],
+                     cause, expected));
+  endfunction
+
   task automatic cfg_cycle(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
     int rise;
     int fall;
     int expected;
     longint start_ps;
+    int stall_before;
+    longint edges_before;
+    int resets_before;
+    string cause;
 
     cfg_step();
     start_ps = now_ps();
+    stall_before = stall_expected;
+    edges_before = stall_edges;
+    resets_before = sym_resets;
+    cause = stall_cause;
+    if (write && address == REG_COUNT_CLEAR) begin
+      clear_open = 1'b1;
+      clear_stalled = 1'b0;
+    end
     cfg_req = 1'b1;
     cfg_write = write;
     cfg_addr = address;
@@ -402,6 +448,15 @@
     rdata = cfg_rdata;
     cfg_req = 1'b0;
 
+    // a stall that meets the clear may or may not count
+    if (write && address == REG_COUNT_CLEAR) begin
+      clear_open = 1'b0;
+      stall_expected = clear_stalled || sym_resets != resets_before ? STALL_EITHER : 0;
+      stall_cause = "COUNT_CLEAR";
+    end
+    if (!write && address == REG_STATUS)
+      check_stall_bit(rdata, stall_before, edges_before, resets_before, cause);
+
     fall = 0;
     do begin
       cfg_step();
@@ -448,8 +503,10 @@
   task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected,
                             input string what);
     logic [31:0] value;
+    logic [31:0] compared;
+    compared = address == REG_STATUS ? ~(32'h1 << STATUS_LDPC_STALL) : '1;
     cfg_read(address, value);
-    if (value !== expected)
+    if ((value & compared) !== (expected & compared))
       fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value,
                      expected));
   endtask
@@ -541,6 +598,115 @@
                      setting[7:0]));
   endtask
 
+  // LLR port stalls made on purpose
+  // The LDPC core stand-in reads llr_stall at the edge before the one at which ldpc_llr_ready is
+  // sampled, so a stall at edge n is set up a quarter period after edge n-2.
+  task automatic stall_try(input longint target, input string what, output bit made);
+    if (cycle() > target - 2)
+      fail($sformatf("a stall at edge %0d was set up too late", target));
+    while (cycle() < target - 2)
+      sym_step();
+    stall_what = what;
+    llr_stall = 1'b1;
+    sym_step();
+    llr_stall = 1'b0;
+    made = ldpc_llr_valid;
+    sym_step();
+    stall_what = "a stall of ldpc_llr_ready";
+    if (made && stall_last_edge != target)
+      fail($sformatf("no stall counted at edge %0d for %s", target, what));
+  endtask
+
+  task automatic stall_at_edge(input longint target, input string what);
+    bit made;
+    stall_try(target, what, made);
+    if (!made)
+      fail($sformatf("no LLR beat offered at edge %0d for %s", target, what));
+  endtask
+
+  task automatic stall_one_edge(input string what);
+    bit made;
+    longint limit;
+    limit = cycle() + WAIT_LIMIT;
+    do begin
+      if (cycle() > limit)
+        fail($sformatf("no LLR beat offered for %s", what));
+      sym_step();
+      stall_try(cycle() + 2, what, made);
+    end while (!made);
+  endtask
+
+  // the edge index at which a COUNT_CLEAR whose request rose at request_ps clears
+  function automatic longint clearing_edge(longint request_ps);
+    longint first;
+    longint edge_r;
+    first = CFG_OFFSET_PS + CFG_HALF_PS;
+    edge_r = first + ((request_ps - first) / (2 * CFG_HALF_PS) + 1) * (2 * CFG_HALF_PS);
+    return (edge_r + 2 * CFG_HALF_PS - half_ps) / period_ps + longint'(CLEAR_SYM_EDGES);
+  endfunction
+
+  // COUNT_CLEAR with a one-edge stall at offset edges from the clearing edge
+  task automatic clear_with_stall(input int offset, input int expected, input string what);
+    fork
+      cfg_write_word(REG_COUNT_CLEAR, 32'h1);
+      begin
+        wait (cfg_req && cfg_write && cfg_addr == REG_COUNT_CLEAR);
+        stall_at_edge(clearing_edge(now_ps()) + longint'(offset), what);
+      end
+    join
+    stall_expected = expected;
+    stall_cause = what;
+  endtask
+
+  // resets: before sym_rst_n cuts the LLR read-out, LDPC_STALL against COUNT_CLEAR, and a read
+  // while ldpc_llr_ready is held low
+  task automatic clear_checks();
+    logic [31:0] status;
+    longint edges;
+    stall_one_edge("a one-edge stall");
+    cfg_write_word(REG_COUNT_CLEAR, 32'h1);
+    cfg_read(REG_STATUS, status);
+
+    stall_what = "a stall held over a STATUS read";
+    edges = stall_edges;
+    llr_stall = 1'b1;
+    while (stall_edges == edges)
+      sym_step();
+    cfg_read(REG_STATUS, status);
+    llr_stall = 1'b0;
+    stall_what = "a stall of ldpc_llr_ready";
+
+    clear_with_stall(0, 0, "a stall in the clearing cycle of COUNT_CLEAR");
+    cfg_read(REG_STATUS, status);
+    clear_with_stall(2, 1, "a stall two edges after the clearing cycle of COUNT_CLEAR");
+    cfg_read(REG_STATUS, status);
+    if (llr_frame < 0)
+      fail("the LLR frame ended before sym_rst_n could cut it");
+    $display("LDPC_STALL checked against COUNT_CLEAR at LLR frame %0d beat %0d", llr_frame,
+             llr_beat);
+  endtask
+
+  // registers: the frame's first beat is taken at its first edge, with ldpc_llr_ready raised a
+  // quarter period after ldpc_llr_valid, then one stall, held over reads and later traffic
+  task automatic stall_checks();
+    logic [31:0] status;
+    ready_follows = 1'b1;
+    while (llr_frame < 0) begin
+      ldpc_llr_ready = ldpc_llr_valid;
+      sym_step();
+    end
+    ready_follows = 1'b0;
+    stall_cause = "a beat taken on its first edge after ldpc_llr_ready was low";
+    cfg_read(REG_STATUS, status);
+
+    stall_one_edge("a one-edge stall");
+    cfg_read(REG_STATUS, status);
+    stall_cause = "a one-edge stall held over a STATUS read";
+    cfg_read(REG_STATUS, status);
+    stall_cause = "a one-edge stall held over later traffic and reads";
+    $display("LDPC_STALL checked at LLR frame %0d beat %0d", llr_frame, llr_beat);
+  endtask
+
   // resets
   task automatic pause_stream();
     sym_step();
@@ -564,11 +730,16 @@
     int during;
     pause_stream();
     wait_in_flight(argument);
+    if (test_name == "resets" && sym_resets == 0)
+      clear_checks();
 
     // asserted and released between edges, as by an asynchronous source
     #(period_ns * 0.3);
     sym_rst_n = 1'b0;
     reset_change_ps = now_ps();
+    sym_resets++;
+    stall_expected = 0;
+    stall_cause = "sym_rst_n alone";
     hold_release = 1'b1;
     first_beat_due = (argument & WAIT_RETURN) != 0;
     $display("sym_rst_n asserted at LLR frame %0d beat %0d with %0d return beats left",
@@ -603,11 +774,16 @@
     release_line = -1;
     fork
       begin
+        logic [31:0] status;
         if (line >= 0) begin
           register_action(line);
           $display("register action %0d done in the first cfg_clk cycle after sym_rst_n", line);
+        end else begin
+          cfg_read(REG_STATUS, status);
         end
         check_settings("after sym_rst_n alone");
+        if (line < 0)
+          cfg_read(REG_STATUS, status);
       end
     join_none
 
@@ -620,6 +796,9 @@
   task automatic cfg_reset(input int edges, input int line);
     logic [31:0] value;
     int waited;
+    int stall_before;
+    longint edges_before;
+    int resets_before;
     bit write;
     logic [7:0] address;
     logic [31:0] expected;
@@ -630,13 +809,17 @@
     #13.0;
     cfg_rst_n = 1'b0;
     reset_change_ps = now_ps();
+    stall_cause = "cfg_rst_n alone";
     repeat (RESET_PORT_EDGES + 1) cfg_step();
 
     // a request raised in reset and held over the release must be served in full, and at
-    // the first edge at which it can be: LLR_SHIFT read, or the armed FREQUENCY access
+    // the first edge at which it can be: STATUS read, or the armed FREQUENCY access
     write = 1'b0;
-    address = REG_LLR_SHIFT;
-    expected = LLR_SHIFT_RESET;
+    address = REG_STATUS;
+    expected = STATUS_IDLE;
+    stall_before = stall_expected;
+    edges_before = stall_edges;
+    resets_before = sym_resets;
     if (line >= 0) begin
       write = reg_mem[line][39:32] == 8'(ROLE_FREQUENCY);
       address = REG_FREQUENCY;
@@ -670,7 +853,10 @@
              && waited == RESET_FIRST_EDGE + ACK_SYM_EDGES + 1 - ACK_CFG_EDGES))
       fail($sformatf("cfg_ack for register %02h held over cfg_rst_n rose after edge %0d of the release",
                      address, waited));
-    if (value !== expected)
+    // STATUS shows the units busy or not, but the sym_clk domain alive
+    if (address == REG_STATUS)
+      check_stall_bit(value, stall_before, edges_before, resets_before, stall_cause);
+    if (address == REG_STATUS ? value[4] !== 1'b1 : value !== expected)
       fail($sformatf("register %02h reads %08h after cfg_rst_n alone, expected %08h", address,
                      value, expected));
     control_value = CONTROL_RESET;
@@ -710,6 +896,7 @@
     #(edges == 0 ? 9.0 : 13.0);
     cfg_rst_n = 1'b0;
     reset_change_ps = now_ps();
+    stall_cause = "cfg_rst_n alone";
     repeat (ROUND_RESET_CFG_CYCLES) @(posedge cfg_clk);
     #7.0;
     cfg_rst_n = 1'b1;
@@ -833,6 +1020,18 @@
   // The outputs seen at an edge are those launched at the edge before, so an output that
   // takes its reset value at edge n is checked from edge n+1 on.
   always @(posedge sym_clk) begin
+    // stalls as LDPC_STALL takes them, none while sym_rst_n is low
+    if (sym_rst_n && ldpc_llr_valid && !ldpc_llr_ready) begin
+      stall_edges++;
+      stall_last_edge = cycle();
+      if (clear_open) begin
+        clear_stalled = 1'b1;
+      end else begin
+        stall_expected = 1;
+        stall_cause = stall_what;
+      end
+    end
+
     sym_reset_edges = sym_rst_n ? 0 : sym_reset_edges + 1;
     sym_release_edges = !sym_rst_n ? 0 : sym_release_edges + (sym_release_edges < 1000 ? 1 : 0);
     bist_edges = bist_en ? bist_edges + 1 : 0;
@@ -1034,8 +1233,9 @@
       end
 
       // the core holds a bounded number of frames, so a slow BCH decoder backs up to here
-      ldpc_llr_ready <= !llr_stall && !periodic_stall() && jobs.size() < queue_depth
-                        && chance(rng_llr, llr_ready_pct);
+      if (!ready_follows)
+        ldpc_llr_ready <= !llr_stall && !periodic_stall() && jobs.size() < queue_depth
+                          && chance(rng_llr, llr_ready_pct);
     end
   end
 
@@ -1116,6 +1316,8 @@
       OP_CFG_RESET:
         if ((argument & CFG_RESET_HELD) != 0) begin
           pause_stream();
+          if (llr_frame >= 0)
+            stall_one_edge("a one-edge stall");
           cfg_reset(argument & 32'h0fff, line);
           copy_settle();
         end else begin
@@ -1126,6 +1328,8 @@
       OP_BIST_ON: begin
         pause_stream();
         wait_in_flight(argument);
+        if (stall_expected != 0)
+          fail("LDPC_STALL is already set at BIST entry");
         bist_en = 1'b1;
         hold_release = 1'b1;
         bist_done = 1'b0;
@@ -1134,6 +1338,15 @@
         fork
           bist_sequence();
         join_none
+
+        // edge a samples bist_en, and a+1 is the last edge at which a beat is offered
+        fork
+          begin
+            logic [31:0] status;
+            stall_at_edge(cycle() + 2, "a stall at the edge before BIST entry");
+            cfg_read(REG_STATUS, status);
+          end
+        join_none
       end
       OP_BIST_OFF: begin
         if (!bist_done) begin
@@ -1305,6 +1518,7 @@
     cfg_write_word(REG_COUNT_CLEAR, 32'h1);
     for (int index = 0; index < COUNTERS; index++)
       cfg_expect(REG_COUNTERS + 8'(index), '0, "counter after COUNT_CLEAR");
+    cfg_expect(REG_STATUS, STATUS_IDLE, "STATUS after COUNT_CLEAR");
     $display("registers: COUNT_CLEAR checked");
   endtask
 
@@ -1335,6 +1549,10 @@
     else
       copy_settle();
 
+    if (test_name == "registers")
+      fork
+        stall_checks();
+      join_none
     drive_stream();
     wait_drain();
     check_counters();
@@ -1385,6 +1603,9 @@
     sym_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     reset_change_ps = now_ps();
+    sym_resets++;
+    stall_expected = 0;
+    stall_cause = "both resets";
 
     llr_frame = -1;
     llr_beat = 0;
