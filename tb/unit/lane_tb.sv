module tb;

  localparam int LATENCY = 6;
  localparam int DEPTH = 65536;

  logic        sym_clk = 1'b0;
  logic        rst_sym_n = 1'b0;
  logic        fe_valid;
  logic        fe_sof;
  logic        fe_eof;
  logic [4:0]  fe_modcod;
  logic [19:0] fe_iq;
  logic [23:0] fe_rot;
  logic [15:0] cfg_llr_shift;
  logic        ln_valid;
  logic        ln_sof;
  logic        ln_eof;
  logic [4:0]  ln_modcod;
  logic [24:0] ln_llr;

  frx_lane dut (
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .bist_active(1'b0),
    .fe_valid(fe_valid),
    .fe_sof(fe_sof),
    .fe_eof(fe_eof),
    .fe_cut(1'b0),
    .fe_modcod(fe_modcod),
    .fe_iq(fe_iq),
    .fe_rot(fe_rot),
    .cfg_llr_shift(cfg_llr_shift),
    .ln_valid(ln_valid),
    .ln_sof(ln_sof),
    .ln_eof(ln_eof),
    .ln_cut(),
    .ln_cut_pending(),
    .ln_modcod(ln_modcod),
    .ln_llr(ln_llr)
  );

  always #4 sym_clk = ~sym_clk;

  logic [95:0] vectors [DEPTH];
  logic [31:0] length [1];
  string       path;
  int          count;
  int          checked;
  int          errors;

  function automatic logic [95:0] at(int index);
    if (index < 0 || index >= count) begin
      return '0;
    end
    return vectors[index];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/lane_vectors";
    end
    $readmemh({path, ".len"}, length);
    $readmemh({path, ".hex"}, vectors);
    count = int'(length[0]);
    if (count <= 0 || count > DEPTH) begin
      $fatal(1, "lane_tb: bad vector count %0d in %s.len", count, path);
    end

    fe_valid = 1'b0;
    fe_sof = 1'b0;
    fe_eof = 1'b0;
    fe_modcod = '0;
    fe_iq = '0;
    fe_rot = '0;
    cfg_llr_shift = '0;
    checked = 0;
    errors = 0;

    repeat (3) @(negedge sym_clk);
    if (ln_valid !== 1'b0 || ln_sof !== 1'b0 || ln_eof !== 1'b0 || ln_modcod !== 5'd0) begin
      $error("lane_tb: outputs not idle in reset");
      errors++;
    end
    rst_sym_n = 1'b1;

    for (int cycle = 0; cycle < count + LATENCY + 2; cycle++) begin
      logic [95:0] now;
      logic [95:0] shifting;
      now = at(cycle);
      shifting = at(cycle - (LATENCY - 1));
      fe_valid = now[92];
      fe_sof = now[91];
      fe_eof = now[90];
      fe_modcod = now[89:85];
      fe_iq = now[84:65];
      fe_rot = now[64:41];
      cfg_llr_shift = shifting[40:25];
      @(negedge sym_clk);
      check(at(cycle + 1 - LATENCY), cycle + 1 - LATENCY);
    end

    $display("lane_tb: %0d symbols checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("lane_tb: FAIL");
    end else begin
      $display("lane_tb: PASS");
    end
    $finish;
  end

  task automatic check(logic [95:0] wanted, int index);
    if (index < 0) begin
      if (ln_valid !== 1'b0) begin
        $error("lane_tb: ln_valid before the first symbol");
        errors++;
      end
      return;
    end
    if (ln_valid !== wanted[92] || ln_sof !== wanted[91] || ln_eof !== wanted[90]) begin
      $error("lane_tb: vector %0d control %b%b%b, expected %b%b%b", index, ln_valid, ln_sof,
             ln_eof, wanted[92], wanted[91], wanted[90]);
      errors++;
    end
    if (wanted[92]) begin
      checked++;
      if (ln_modcod !== wanted[89:85] || ln_llr !== wanted[24:0]) begin
        if (errors < 20) begin
          $error("lane_tb: vector %0d modcod %0d llr %h, expected modcod %0d llr %h", index,
                 ln_modcod, ln_llr, wanted[89:85], wanted[24:0]);
        end
        errors++;
      end
    end
  endtask

endmodule
