`timescale 1ns/10ps

`include "level.svh"

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam real CFG_OFFSET_NS = 13.0;
  localparam int WINDOW = 256;

  logic          sym_clk = 1'b0;
  logic          sym_rst_n = 1'b1;
  logic          sym_valid = 1'b0;
  logic          sym_sof = 1'b0;
  logic [`SYM_BITS-1:0] sym_iq = '0;
  logic          ldpc_llr_valid;
  logic          ldpc_llr_ready = 1'b0;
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
  logic          dfr_ready = 1'b0;
  logic          dfr_sof;
  logic          dfr_eof;
  logic          dfr_pass;
  logic [4:0]    dfr_modcod;
  logic [15:0]   dfr_data;
  logic          cfg_clk = 1'b0;
  logic          cfg_rst_n = 1'b1;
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
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  `DUT dut (.*);

  int errors = 0;
  int finished = 0;
  int macro_changes = 0;
  bit clocks_on = 1'b0;

  // pattern per chain
  function automatic bit pattern(int chain, int index);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ (index * 32'h85eb_ca6b);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  // clocks
  initial begin
    #(PERIOD_NS);
    clocks_on = 1'b1;
    forever #(PERIOD_NS / 2) sym_clk = ~sym_clk;
  end

  initial begin
    #(PERIOD_NS + CFG_OFFSET_NS);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // macro clocks stay still in shift
  logic [2*MACROS-1:0] macro_clocks;
  assign macro_clocks = `MACRO_CLOCKS;

  always @(macro_clocks) begin
    if (clocks_on && scan_en) begin
      macro_changes++;
      if (macro_changes <= 8) $display("macro clock moved at %0.1f ns: %b", $realtime, macro_clocks);
    end
  end

  // macro enables stay low in shift
  logic [2*MACROS-1:0] macro_enables;
  int enable_misses = 0;
  assign macro_enables = `MACRO_ENABLES;

  always @(negedge sym_clk) begin
    if (clocks_on && scan_en && macro_enables !== '0) begin
      enable_misses++;
      if (enable_misses <= 4) $display("macro enables at %0.1f ns: %b", $realtime, macro_enables);
    end
  end

  // shift and compare, one process per chain on its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      int total;
      int mismatches;
      bit expected;
      total = longest() + WINDOW;
      mismatches = 0;
      wait (clocks_on);
      for (int cycle = 0; cycle < total; cycle++) begin
        if (CHAIN_ON_CFG[chain]) @(negedge cfg_clk);
        else @(negedge sym_clk);
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + WINDOW) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 3) begin
              $display("chain %0d: bit %0d of the pattern reads %b at scan_out, expected %b",
                       chain, cycle - CHAIN_LENGTH[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d bits came out after %0d shifts", chain, WINDOW, CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts", chain, mismatches, WINDOW,
                 CHAIN_LENGTH[chain]);
        errors++;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (macro_changes != 0) begin
      $display("%0d changes of a macro clock pin while scan_en was high", macro_changes);
      errors++;
    end else if (macro_clocks !== '0) begin
      $display("macro clock pins end unknown or high: %b", macro_clocks);
      errors++;
    end else begin
      $display("no macro clock pin moved while scan_en was high (%0d pins)", 2 * MACROS);
    end
    if (enable_misses != 0) begin
      $display("A_MEN or A_BIST_MEN not low in %0d cycles while scan_en was high", enable_misses);
      errors++;
    end else begin
      $display("A_MEN and A_BIST_MEN stayed low while scan_en was high");
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
