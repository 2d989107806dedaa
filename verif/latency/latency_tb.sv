`timescale 1ns/10ps

`include "level.svh"

module latency_tb;

  `include "sizes.svh"
  `include "probes.svh"

  localparam real SYM_PERIOD_NS = 8.47;
  localparam real CFG_PERIOD_NS = 40.0;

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

  logic [`SYM_BITS+1:0] stimulus [CYCLES];
  logic [31:0] expected [FRAMES];

  int errors = 0;
  int worst = -1;

  // per probe: sof pulses in frame order, each within LIMIT cycles of header symbol 89
  localparam int FRONT_END = 0;
  localparam int LANE = 1;
  localparam string PROBE_NAME [2] = '{"fe_sof", "lane stage 1"};
  localparam int PROBE_DELAY [2] = '{0, 1};

`ifdef PROBE_FRONT_END
  localparam int MEASURED = FRONT_END;
`else
  localparam int MEASURED = LANE;
`endif

  int next_frame [2] = '{0, 0};
  int latency [2][FRAMES];

  task automatic observe(int probe, int edge_index, logic sof, logic [4:0] modcod);
    int frame;
    int cycles;
    frame = next_frame[probe];
    if (frame >= FRAMES) begin
      if (sof !== 1'b0) begin
        $display("%s: sof is %b after the last frame, at edge %0d", PROBE_NAME[probe], sof, edge_index);
        errors++;
      end
      return;
    end
    cycles = edge_index - expected[frame][23:0] - PROBE_DELAY[probe];
    if (sof === 1'b1) begin
      if (cycles < 1) begin
        $display("%s: sof at edge %0d, before header symbol 89 of frame %0d", PROBE_NAME[probe],
                 edge_index, frame);
        errors++;
      end
      if (modcod !== expected[frame][28:24]) begin
        $display("%s: frame %0d presents modcod %0d, expected %0d", PROBE_NAME[probe], frame, modcod,
                 expected[frame][28:24]);
        errors++;
      end
      latency[probe][frame] = cycles;
      $display("%s: frame %0d modcod %0d presented %0d cycles after header symbol 89",
               PROBE_NAME[probe], frame, modcod, cycles);
      next_frame[probe]++;
    end else if (sof !== 1'b0) begin
      $display("%s: sof is %b at edge %0d", PROBE_NAME[probe], sof, edge_index);
      errors++;
    end else if (cycles == LIMIT + 1) begin
      $display("%s: frame %0d has no sof within %0d cycles of header symbol 89", PROBE_NAME[probe],
               frame, LIMIT);
      errors++;
      latency[probe][frame] = -1;
      next_frame[probe]++;
    end
  endtask

  initial begin
    $readmemh(STIMULUS_FILE, stimulus);
    $readmemh(FRAMES_FILE, expected);

    // reset, then wait for the control copies to cross
    repeat (8) @(posedge cfg_clk);
    sym_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(posedge cfg_clk);

    for (int index = 0; index < CYCLES; index++) begin
      @(negedge sym_clk);
      if (index > 0) begin
`ifdef PROBE_FRONT_END
        observe(FRONT_END, index - 1, `CORE.fe_valid & `CORE.fe_sof, `CORE.fe_modcod);
`endif
        observe(LANE, index - 1, `LANE_SOF, `LANE_MODCOD);
      end
      {sym_valid, sym_sof, sym_iq} = stimulus[index];
    end

    if (next_frame[LANE] != FRAMES) begin
      $display("lane stage 1: %0d of %0d frames seen", next_frame[LANE], FRAMES);
      errors++;
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
`ifdef PROBE_FRONT_END
      if (latency[FRONT_END][frame] != latency[LANE][frame]) begin
        $display("frame %0d: fe_sof at %0d cycles, lane stage 1 at %0d plus one", frame,
                 latency[FRONT_END][frame], latency[LANE][frame]);
        errors++;
      end
`endif
      if (latency[MEASURED][frame] < 0) worst = 1000;
      else if (latency[MEASURED][frame] > worst) worst = latency[MEASURED][frame];
    end

    if (worst >= 0 && worst < 1000) $display("FIGURE header_latency_cycles %0d", worst);
    if (errors == 0 && worst <= LIMIT) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

endmodule
