`timescale 1ns/10ps

`include "level.svh"

module reset_tb;

  localparam real SYM_PERIOD_NS = 8.47;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int GRACE = 4;
  localparam int CFG_CHAIN = 7;
  localparam int READY_AFTER = 16;

  logic          sym_clk = 1'b0;
  logic          sym_rst_n = 1'b0;
  logic          sym_valid = 1'b0;
  logic          sym_sof = 1'b0;
  logic [`SYM_BITS-1:0] sym_iq = '0;
  logic          ldpc_llr_valid;
  logic          ldpc_llr_ready = 1'b1;
  logic          ldpc_llr_sof;
  logic          ldpc_llr_eof;
  logic [4:0]    ldpc_llr_modcod;
  logic [119:0]  ldpc_llr_data;
  logic          ldpc_hard_valid = 1'b0;
  logic          ldpc_hard_ready;
  logic          ldpc_hard_sof = 1'b0;
  logic          ldpc_hard_eof = 1'b0;
  logic [4:0]    ldpc_hard_modcod = '0;
  logic [15:0]   ldpc_hard_data = '0;
  logic          dfr_valid;
  logic          dfr_ready = 1'b1;
  logic          dfr_sof;
  logic          dfr_eof;
  logic          dfr_pass;
  logic [4:0]    dfr_modcod;
  logic [15:0]   dfr_data;
  logic          cfg_clk = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          cfg_req = 1'b0;
  logic          cfg_ack;
  logic          cfg_write = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic [31:0]   cfg_rdata;
  logic          bist_en = 1'b0;
  logic [2:0]    bist_sel = '0;
  logic          bist_men = 1'b0;
  logic          bist_wen = 1'b0;
  logic          bist_ren = 1'b0;
  logic [8:0]    bist_addr = '0;
  logic [63:0]   bist_din = '0;
  logic [63:0]   bist_bm = '0;
  logic [63:0]   bist_dout;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  `DUT dut (.*);

  always #(SYM_PERIOD_NS / 2) sym_clk = ~sym_clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  int errors = 0;
  int checks = 0;
  string phase = "both resets at power-up";

  // first miss of each output, and a count per phase
  bit reported [string];
  int phase_errors = 0;

  task automatic report(string name, logic value, string rule);
    errors++;
    phase_errors++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("%s: %s is %b at %0.1f ns, %s", phase, name, value, $realtime, rule);
    end
  endtask

  // stitched chains drive scan_out from their last flop, so a netlist need only keep it known
  task automatic check_scan_out(int chain);
    checks++;
`ifdef NETLIST
    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
      report($sformatf("scan_out[%0d]", chain), scan_out[chain], "unknown");
    end
`else
    if (scan_out[chain] !== 1'b0) report($sformatf("scan_out[%0d]", chain), scan_out[chain], "expected 0");
`endif
  endtask

  // sym_clk outputs
  int sym_edges = 0;
  int sym_low_edges = 0;
  int sym_high_edges = 0;
  int ready_in_reset = 0;
  int ready_out_of_reset = 0;

  always @(posedge sym_clk) begin
    sym_edges++;
    if (sym_rst_n) begin
      sym_high_edges++;
      sym_low_edges = 0;
    end else begin
      sym_low_edges++;
      sym_high_edges = 0;
    end
  end

  always @(negedge sym_clk) begin
    if (sym_edges > GRACE) begin
      logic [7:0] idle_low;
      string names [8];
      idle_low = {ldpc_llr_valid, ldpc_llr_sof, ldpc_llr_eof, dfr_valid, dfr_sof, dfr_eof, dfr_pass, 1'b0};
      names = '{"ldpc_llr_valid", "ldpc_llr_sof", "ldpc_llr_eof", "dfr_valid", "dfr_sof", "dfr_eof",
                "dfr_pass", ""};
      for (int index = 0; index < 7; index++) begin
        checks++;
        if (idle_low[7 - index] !== 1'b0) report(names[index], idle_low[7 - index], "expected 0 when idle");
      end
      checks++;
      if (ldpc_hard_ready !== 1'b0 && ldpc_hard_ready !== 1'b1) begin
        report("ldpc_hard_ready", ldpc_hard_ready, "unknown");
      end else if (sym_low_edges > 2) begin
        ready_in_reset++;
        if (ldpc_hard_ready !== 1'b0) report("ldpc_hard_ready", ldpc_hard_ready, "expected 0 in reset");
      end else if (sym_high_edges > READY_AFTER) begin
        ready_out_of_reset++;
        if (ldpc_hard_ready !== 1'b1) report("ldpc_hard_ready", ldpc_hard_ready, "expected 1 when idle");
      end
      for (int chain = 0; chain < 8; chain++) begin
        if (chain != CFG_CHAIN) check_scan_out(chain);
      end
    end
  end

  // cfg_clk outputs
  int cfg_edges = 0;

  always @(posedge cfg_clk) cfg_edges++;

  always @(negedge cfg_clk) begin
    if (cfg_edges > GRACE) begin
      checks++;
      if (cfg_ack !== 1'b0) report("cfg_ack", cfg_ack, "expected 0 when idle");
      check_scan_out(CFG_CHAIN);
    end
  end

  task automatic hold(string name, logic sym_level, logic cfg_level, int cycles);
    phase = name;
    phase_errors = 0;
    sym_rst_n = sym_level;
    cfg_rst_n = cfg_level;
    repeat (cycles) @(posedge cfg_clk);
    #1;
    $display("%s: %0d wrong samples", phase, phase_errors);
  endtask

  initial begin
    hold("both resets at power-up", 1'b0, 1'b0, 10);
    hold("after both resets", 1'b1, 1'b1, 40);
    hold("sym_rst_n alone", 1'b0, 1'b1, 10);
    hold("after sym_rst_n alone", 1'b1, 1'b1, 40);
    hold("cfg_rst_n alone", 1'b1, 1'b0, 10);
    hold("after cfg_rst_n alone", 1'b1, 1'b1, 40);
    hold("both resets", 1'b0, 1'b0, 10);
    hold("after both resets again", 1'b1, 1'b1, 40);

    $display("ldpc_hard_ready judged in %0d samples in reset and %0d out of reset", ready_in_reset,
             ready_out_of_reset);
    $display("%0d samples of the control outputs, %0d wrong", checks, errors);
    if (errors == 0 && checks > 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
