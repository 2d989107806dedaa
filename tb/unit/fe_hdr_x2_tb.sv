module fe_hdr_x2_tb;

  localparam int LANES = 2;
  localparam int MAX_HEADERS = 4096;

  logic sym_clk = 1'b0;
  logic rst_sym_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [5:0] hdr_index = '0;
  logic [20*LANES-1:0] hdr_iq = '0;
  logic signed [4:0] phasor_re = 5'sd1;
  logic signed [4:0] phasor_im = 5'sd0;
  logic [3:0] soft_shift = 4'd6;
  logic dec_accept;
  logic [4:0] dec_modcod;
  logic [4:0] dec_cause;

  always #4 sym_clk = ~sym_clk;

  frx_hdr_dec #(.LANES(LANES)) u_hdr_dec (
    .scan_en (1'b0),
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .hdr_valid(hdr_valid),
    .hdr_index(hdr_index),
    .hdr_iq(hdr_iq),
    .phasor_re(phasor_re),
    .phasor_im(phasor_im),
    .soft_shift(soft_shift),
    .dec_accept(dec_accept),
    .dec_modcod(dec_modcod),
    .dec_cause(dec_cause)
  );

  logic [59:0] pair_lines [32*MAX_HEADERS];
  logic [10:0] dec_lines [MAX_HEADERS];
  logic [31:0] lengths [1];
  int errors = 0;
  int seed = 1;

  initial begin
    $readmemh("build/fe_x2/hdr/hdr_len.hex", lengths);
    $readmemh("build/fe_x2/hdr/hdr_sym.hex", pair_lines, 0, 32 * lengths[0] - 1);
    $readmemh("build/fe_x2/hdr/hdr_dec.hex", dec_lines, 0, lengths[0] - 1);
    repeat (3) @(negedge sym_clk);
    rst_sym_n = 1'b1;
    @(negedge sym_clk);

    // Random gaps between pairs. The result is read in the cycle in which the symbol input
    // takes it, the ninth after the one that presents the last pair, and not later.
    for (int header = 0; header < lengths[0]; header++) begin
      for (int n = 0; n < 32; n++) begin
        while (n != 0 && $urandom(seed) % 8 == 0) begin
          hdr_valid = 1'b0;
          seed++;
          @(negedge sym_clk);
        end
        seed++;
        hdr_valid = 1'b1;
        {phasor_re, phasor_im, soft_shift, hdr_index, hdr_iq} = pair_lines[32*header + n];
        @(negedge sym_clk);
      end
      hdr_valid = 1'b0;
      repeat (8) @(negedge sym_clk);
      if ({dec_accept, dec_modcod, dec_cause} !== dec_lines[header]) begin
        errors++;
        if (errors <= 10) begin
          $display("header %0d: got %03h expected %03h", header, {dec_accept, dec_modcod, dec_cause},
                   dec_lines[header]);
        end
      end
      repeat (4) @(negedge sym_clk);
    end

    $display("headers %0d, mismatches %0d", lengths[0], errors);
    if (errors != 0) begin
      $fatal(1, "two-lane header decoder unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
