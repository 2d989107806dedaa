`timescale 1ns/1ps

module drop_tb;

  parameter int LANES = 1;

  localparam real SYM_HALF = 4.235;
  localparam real CFG_HALF = 20.0;
  localparam int FRAME_SYMBOLS = 3402;
  localparam int FRAME_BEATS = 675;
  localparam int HEADER_END = 89 / LANES;

  localparam int CUTS [3] = '{91, 300, 3000};
  localparam int BIST_LENGTHS [4] = '{1, 2, 4, 8};

  localparam int HEADER_32APSK = 0;
  localparam int HEADER_DUMMY = 1;
  localparam int HEADER_NORMAL = 2;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FRAMES_32APSK = 8'h23;
  localparam logic [7:0] REG_REJECT_DUMMY = 8'h24;
  localparam logic [7:0] REG_REJECT_NORMAL = 8'h27;
  localparam logic [7:0] REG_TRUNCATED = 8'h29;
  localparam logic [7:0] REG_ABORTED = 8'h2B;
  localparam logic [31:0] STATUS_IDLE = 32'h10;

  logic                sym_clk = 1'b0;
  logic                sym_rst_n = 1'b0;
  logic                sym_valid = 1'b0;
  logic                sym_sof = 1'b0;
  logic [20*LANES-1:0] sym_iq = '0;
  logic                cfg_clk = 1'b0;
  logic                cfg_rst_n = 1'b0;
  logic                cfg_req = 1'b0;
  logic                cfg_ack;
  logic                cfg_write = 1'b0;
  logic [7:0]          cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  logic [31:0]         cfg_rdata;
  logic                bist_en = 1'b0;
  logic                ldpc_llr_valid;
  logic                ldpc_llr_sof;
  logic                ldpc_llr_eof;
  logic [4:0]          ldpc_llr_modcod;
  logic [119:0]        ldpc_llr_data;
  logic                ldpc_hard_ready;
  logic                dfr_valid;
  logic                dfr_sof;
  logic                dfr_eof;
  logic                dfr_pass;
  logic [4:0]          dfr_modcod;
  logic [15:0]         dfr_data;
  logic [63:0]         bist_dout;
  logic [7:0]          scan_out;

  always #SYM_HALF sym_clk = ~sym_clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  frx #(.LANES(LANES)) u_frx (
    .sym_clk          (sym_clk),
    .sym_rst_n        (sym_rst_n),
    .sym_valid        (sym_valid),
    .sym_sof          (sym_sof),
    .sym_iq           (sym_iq),
    .ldpc_llr_valid   (ldpc_llr_valid),
    .ldpc_llr_ready   (1'b1),
    .ldpc_llr_sof     (ldpc_llr_sof),
    .ldpc_llr_eof     (ldpc_llr_eof),
    .ldpc_llr_modcod  (ldpc_llr_modcod),
    .ldpc_llr_data    (ldpc_llr_data),
    .ldpc_hard_valid  (1'b0),
    .ldpc_hard_ready  (ldpc_hard_ready),
    .ldpc_hard_sof    (1'b0),
    .ldpc_hard_eof    (1'b0),
    .ldpc_hard_modcod (5'd0),
    .ldpc_hard_data   (16'd0),
    .dfr_valid        (dfr_valid),
    .dfr_ready        (1'b1),
    .dfr_sof          (dfr_sof),
    .dfr_eof          (dfr_eof),
    .dfr_pass         (dfr_pass),
    .dfr_modcod       (dfr_modcod),
    .dfr_data         (dfr_data),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .bist_en          (bist_en),
    .bist_sel         (3'd0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (9'd0),
    .bist_din         (64'd0),
    .bist_bm          (64'd0),
    .bist_dout        (bist_dout),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  logic [19:0] headers [3*90];

  int errors = 0;
  int beats = 0;
  int beats_expected = 0;

  always @(posedge sym_clk) begin
    if (sym_rst_n && ldpc_llr_valid)
      beats++;
  end

  task automatic fail(input string text);
    errors++;
    $display("%0t: %s", $time, text);
  endtask

  // register port
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do @(negedge cfg_clk); while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge cfg_clk); while (cfg_ack);

    // the symbol side changes its inputs only between sym_clk edges
    @(negedge sym_clk);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, '0, rdata);
  endtask

  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    repeat (60) @(negedge sym_clk);
  endtask

  // counter deltas since the last check
  localparam int COUNTERS = 5;
  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{REG_ABORTED, REG_TRUNCATED, REG_FRAMES_32APSK,
                                                        REG_REJECT_DUMMY, REG_REJECT_NORMAL};
  localparam string COUNTER_NAME [COUNTERS] = '{"ABORTED", "TRUNCATED", "FRAMES_32APSK",
                                                "REJECT_DUMMY", "REJECT_NORMAL"};
  logic [31:0] counter_seen [COUNTERS] = '{default: '0};

  task automatic expect_counts(input string what, input int aborted, input int truncated,
                               input int frames, input int dummy, input int normal);
    int expected [COUNTERS];
    logic [31:0] value;
    expected = '{aborted, truncated, frames, dummy, normal};
    for (int k = 0; k < COUNTERS; k++) begin
      cfg_read(COUNTER_ADDRESS[k], value);
      if (value - counter_seen[k] != 32'(expected[k]))
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, COUNTER_NAME[k],
                       value - counter_seen[k], expected[k]));
      counter_seen[k] = value;
    end
  endtask

  task automatic expect_idle(input string what);
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value !== STATUS_IDLE)
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, value, STATUS_IDLE));
  endtask

  task automatic idle(input int cycles);
    sym_valid = 1'b0;
    sym_sof = 1'b0;
    repeat (cycles) @(negedge sym_clk);
  endtask

  // One frame of `length` symbols with the given header, then bist_en high for `bist_cycles`
  // cycles from the cycle `bist_at` after the one that carries sym_sof (earlier when negative).
  task automatic send(input int header, input int length, input int bist_at, input int bist_cycles);
    int first;
    int last;
    first = bist_at < 0 ? bist_at : 0;
    last = (length + LANES - 1) / LANES;
    if (bist_cycles > 0 && bist_at + bist_cycles > last)
      last = bist_at + bist_cycles;
    for (int step = first; step < last; step++) begin
      bist_en = bist_cycles > 0 && step >= bist_at && step < bist_at + bist_cycles;
      sym_valid = step >= 0 && step * LANES < length;
      sym_sof = step == 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int position;
        position = step * LANES + lane;
        sym_iq[20*lane +: 20] = position < 90 ? headers[90*header + position] : 20'h1E078;
      end
      @(negedge sym_clk);
    end
    bist_en = 1'b0;
    sym_valid = 1'b0;
    sym_sof = 1'b0;
  endtask

  task automatic bist_pulse(input int cycles);
    sym_valid = 1'b0;
    sym_sof = 1'b0;
    bist_en = 1'b1;
    repeat (cycles) @(negedge sym_clk);
    bist_en = 1'b0;
  endtask

  initial begin
    string name;
    $readmemh("build/drop/drop_headers.hex", headers);

    repeat (4) @(negedge cfg_clk);
    sym_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) @(negedge sym_clk);
    expect_idle("after reset");

    // a frame cut in its data, by a dummy frame or by a frame that is not taken
    foreach (CUTS[k]) begin
      int cut;
      cut = CUTS[k];
      name = $sformatf("32APSK frame cut after %0d symbols", cut);
      send(HEADER_32APSK, cut, 0, 0);
      send(HEADER_DUMMY, 90, 0, 0);
      idle(3000);
      expect_idle(name);
      expect_counts(name, 0, 1, 1, 1, 0);
      bist_pulse(10);
      idle(100);
      expect_idle({name, ", then BIST"});
      expect_counts({name, ", then BIST"}, 0, 0, 0, 0, 0);
    end

    name = "32APSK frame cut by a frame with RX_ENABLE = 0";
    send(HEADER_32APSK, 300, 0, 0);
    cfg_write_word(REG_CONTROL, 32'h0);
    send(HEADER_DUMMY, 90, 0, 0);
    idle(3000);
    expect_idle(name);
    expect_counts(name, 0, 1, 1, 0, 0);
    cfg_write_word(REG_CONTROL, 32'h1);

    // BIST while a cut travels from the front end to the deinterleaver. The cut is made at edge
    // S+11, where edge S samples the cutting sym_sof, and the cut frame then counts in TRUNCATED
    // alone. Before that edge it is still in flight in the front end and the deinterleaver.
    for (int after = 9; after <= 19; after++) begin
      name = $sformatf("32APSK frame cut at edge S and BIST of 2 cycles at edge S+%0d", after);
      send(HEADER_32APSK, 300, 0, 0);
      send(HEADER_DUMMY, 90, after, 2);
      idle(300);
      expect_idle(name);
      expect_counts(name, after >= 11 ? 1 : 3, after >= 11 ? 1 : 0, 1, 0, 0);
    end

    // rejected headers followed by a pause
    name = "normal FECFRAME header, then a pause";
    send(HEADER_NORMAL, 90, 0, 0);
    idle(3000);
    expect_idle(name);
    expect_counts(name, 0, 0, 0, 0, 1);
    bist_pulse(10);
    idle(100);
    expect_idle({name, ", then BIST"});
    expect_counts({name, ", then BIST"}, 0, 0, 0, 0, 0);

    name = "dummy header, then a pause";
    send(HEADER_DUMMY, 90, 0, 0);
    idle(3000);
    expect_idle(name);
    expect_counts(name, 0, 0, 0, 1, 0);

    // BIST while a frame is in its header, or waits for its first data symbol
    name = "BIST in the header, input paused after header symbol 59";
    send(HEADER_32APSK, 60, 40 / LANES, 11);
    idle(3000);
    expect_idle(name);
    expect_counts(name, 1, 0, 0, 0, 0);

    name = "BIST between the header and the first data symbol";
    send(HEADER_32APSK, 90, 0, 0);
    idle(200);
    bist_pulse(10);
    idle(3000);
    expect_idle(name);
    expect_counts(name, 1, 0, 1, 0, 0);

    // Short BIST around the header decision and the first data rows. The decision latches at
    // edge H+11 and the first row reaches the deinterleaver at edge H+19, where edge H samples
    // header symbol 89.
    for (int after = 9; after <= 21; after++) begin
      for (int cycles = 1; cycles <= 2; cycles++) begin
        name = $sformatf("BIST of %0d cycles at edge H+%0d", cycles, after);
        send(HEADER_32APSK, 90 + 40 * LANES, HEADER_END + after, cycles);
        idle(300);
        expect_idle(name);
        expect_counts(name, after >= 19 ? 2 : 1, 0, after >= 11 ? 1 : 0, 0, 0);
      end
    end

    // Short BIST near a sym_sof at edge S. Edge a is S+offset, edge f is a+cycles, and a sof
    // is taken when sampled at edge a or earlier, or after edge f+2.
    foreach (BIST_LENGTHS[k]) begin
      int cycles;
      cycles = BIST_LENGTHS[k];
      for (int offset = -cycles - 2; offset <= 8; offset++) begin
        name = $sformatf("BIST of %0d cycles at edge S%s%0d", cycles, offset < 0 ? "-" : "+",
                         offset < 0 ? -offset : offset);
        send(HEADER_32APSK, 90 + 40 * LANES, offset, cycles);
        idle(300);
        expect_idle(name);
        expect_counts(name, offset >= 0 ? 1 : 0, 0, 0, 0, 0);
      end
      name = $sformatf("sof sampled at edge f+3 after BIST of %0d cycles", cycles);
      send(HEADER_32APSK, FRAME_SYMBOLS, -cycles - 3, cycles);
      idle(1500);
      beats_expected += FRAME_BEATS;
      expect_idle(name);
      expect_counts(name, 0, 0, 1, 0, 0);
    end

    name = "full frame at the end";
    send(HEADER_32APSK, FRAME_SYMBOLS, 0, 0);
    idle(1500);
    beats_expected += FRAME_BEATS;
    expect_idle(name);
    expect_counts(name, 0, 0, 1, 0, 0);

    if (beats != beats_expected)
      fail($sformatf("%0d LLR beats, expected %0d", beats, beats_expected));
    $display("LLR beats %0d, errors %0d", beats, errors);
    if (errors != 0)
      $fatal(1, "drop unit test failed");
    $display("PASS");
    $finish;
  end

endmodule
