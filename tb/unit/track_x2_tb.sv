module track_x2_tb;

  localparam int LANES = 2;
  localparam int MAX_LINES = 1 << 16;

  logic                  sym_clk = 1'b0;
  logic                  rst_sym_n = 1'b0;
  logic                  ref_valid = 1'b0;
  logic                  ref_first = 1'b0;
  logic                  ref_last = 1'b0;
  logic                  ref_pilot = 1'b0;
  logic [LANES-1:0]      ref_odd = '0;
  logic [LANES-1:0]      ref_negative = '0;
  logic [20*LANES-1:0]   ref_iq = '0;
  logic                  trk_valid = 1'b0;
  logic [LANES-1:0]      trk_center = '0;
  logic                  trk_load = 1'b0;
  logic                  trk_start = 1'b0;
  logic                  seed_load = 1'b0;
  logic [23:0]           seed_value = '0;
  logic signed [4:0]     phasor_re;
  logic signed [4:0]     phasor_im;
  logic [3:0]            soft_shift;
  logic [24*LANES-1:0]   fe_rot;
  logic [23:0]           frequency_word;

  always #4 sym_clk = ~sym_clk;

  frx_track #(.LANES(LANES)) u_track (
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_last(ref_last),
    .ref_pilot(ref_pilot),
    .ref_odd(ref_odd),
    .ref_negative(ref_negative),
    .ref_iq(ref_iq),
    .trk_valid(trk_valid),
    .trk_center(trk_center),
    .trk_load(trk_load),
    .trk_start(trk_start),
    .seed_load(seed_load),
    .seed_value(seed_value),
    .phasor_re(phasor_re),
    .phasor_im(phasor_im),
    .soft_shift(soft_shift),
    .fe_rot(fe_rot),
    .frequency_word(frequency_word)
  );

  logic [77:0] in_lines [MAX_LINES];
  logic [86:0] out_lines [MAX_LINES];
  logic [31:0] lengths [1];
  int errors = 0;
  int rotated = 0;

  // inputs at each falling edge, outputs checked after the rising edge that took them
  initial begin
    $readmemh("build/track_x2/track_len.hex", lengths);
    $readmemh("build/track_x2/track_in.hex", in_lines, 0, lengths[0] - 1);
    $readmemh("build/track_x2/track_out.hex", out_lines, 0, lengths[0] - 1);
    repeat (3) @(negedge sym_clk);
    rst_sym_n = 1'b1;
    @(negedge sym_clk);

    for (int line = 0; line < lengths[0]; line++) begin
      logic [86:0] want;
      {ref_valid, ref_first, ref_last, ref_pilot, ref_odd, ref_negative, ref_iq,
       trk_valid, trk_center, trk_load, trk_start, seed_load, seed_value} = in_lines[line];
      @(negedge sym_clk);
      want = out_lines[line];
      if ({phasor_re, phasor_im, soft_shift} !== want[85:72]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: phasor %0d %0d shift %0d, expected %0d %0d shift %0d", line, phasor_re, phasor_im,
                   soft_shift, $signed(want[85:81]), $signed(want[80:76]), want[75:72]);
        end
      end
      if (frequency_word !== want[71:48]) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: frequency word %06h, expected %06h", line, frequency_word, want[71:48]);
      end
      if (want[86]) begin
        rotated++;
        if (fe_rot !== want[47:0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: rotation %012h, expected %012h", line, fe_rot, want[47:0]);
        end
      end
    end

    $display("cycles %0d, pairs rotated %0d, mismatches %0d", lengths[0], rotated, errors);
    if (errors != 0) begin
      $fatal(1, "two-lane tracking unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
