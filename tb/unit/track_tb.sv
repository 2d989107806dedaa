module track_tb;

  logic               sym_clk = 1'b0;
  logic               rst_sym_n = 1'b0;
  logic               ref_valid = 1'b0;
  logic               ref_first = 1'b0;
  logic               ref_last = 1'b0;
  logic               ref_pilot = 1'b0;
  logic               ref_odd = 1'b0;
  logic               ref_negative = 1'b0;
  logic [19:0]        ref_iq = '0;
  logic signed [4:0]  phasor_re;
  logic signed [4:0]  phasor_im;
  logic [3:0]         soft_shift;
  logic [23:0]        fe_rot;

  always #4 sym_clk = ~sym_clk;

  frx_track #(.LANES(1)) u_track (
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_last(ref_last),
    .ref_pilot(ref_pilot),
    .ref_odd(ref_odd),
    .ref_negative(ref_negative),
    .ref_iq(ref_iq),
    .trk_valid(1'b0),
    .trk_center(1'b0),
    .trk_load(1'b0),
    .trk_start(1'b0),
    .seed_load(1'b0),
    .seed_value(24'd0),
    .phasor_re(phasor_re),
    .phasor_im(phasor_im),
    .soft_shift(soft_shift),
    .fe_rot(fe_rot),
    .frequency_word()
  );

  // phasor and shift of the last finished block, as {re, im, shift}, from reset 0, 0 and 6
  logic [13:0] expected = {5'sd0, 5'sd0, 4'd6};
  int          cycle = 0;
  int          errors = 0;

  task automatic tick();
    @(negedge sym_clk);
    cycle++;
    if ({phasor_re, phasor_im, soft_shift} !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: phasor %0d %0d shift %0d, expected %0d %0d shift %0d", cycle, phasor_re, phasor_im,
                 soft_shift, $signed(expected[13:9]), $signed(expected[8:4]), expected[3:0]);
      end
    end
  endtask

  // one reference block of equal symbols, with an optional gap halfway; the outputs must keep the
  // previous block's values until the cycle after the correlation is done
  task automatic block(input logic signed [9:0] re, input logic signed [9:0] im, input logic odd,
                       input logic negative, input int count, input int gap, input logic [13:0] result);
    for (int k = 0; k < count; k++) begin
      ref_valid = 1'b1;
      ref_first = (k == 0);
      ref_last = (k == count - 1);
      ref_pilot = (count == 36);
      ref_odd = odd;
      ref_negative = negative;
      ref_iq = {re, im};
      tick();
      if (k == count / 2 && gap > 0) begin
        ref_valid = 1'b0;
        repeat (gap) tick();
      end
    end
    ref_valid = 1'b0;
    ref_first = 1'b0;
    ref_last = 1'b0;
    expected = result;
  endtask

  initial begin
    repeat (3) @(negedge sym_clk);
    rst_sym_n = 1'b1;
    tick();

    // 36 pilots at (100, 0): C = (3600, -3600), s = 2, C' = (900, -900), h = 1
    block(10'sd100, 10'sd0, 1'b0, 1'b0, 36, 0, {5'sd14, -5'sd15, 4'd9});
    repeat (5) tick();

    // the opposite pilot block with a gap of 7 cycles, then two blocks that each start in the cycle
    // after the last symbol of the one before; the third is an odd, negated SOF block with
    // C = (-520, 520), s = 0 and h = 0
    block(-10'sd100, 10'sd0, 1'b0, 1'b0, 36, 7, {-5'sd15, 5'sd14, 4'd9});
    block(10'sd0, 10'sd20, 1'b1, 1'b1, 26, 0, {-5'sd9, 5'sd8, 4'd6});
    block(10'sd100, 10'sd0, 1'b0, 1'b0, 36, 0, {5'sd14, -5'sd15, 4'd9});
    repeat (40) tick();

    $display("cycles %0d, mismatches %0d", cycle, errors);
    if (errors != 0) begin
      $fatal(1, "tracking unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
