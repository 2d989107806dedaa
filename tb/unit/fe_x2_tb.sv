module fe_x2_tb;

  localparam int LANES = 2;
  localparam int MAX_LINES = 1 << 17;

  logic sym_clk = 1'b0;
  logic rst_sym_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_sof = 1'b0;
  logic [20*LANES-1:0] sym_iq = '0;
  logic cfg_rx_enable = 1'b1;
  logic [17:0] cfg_scramble_root = 18'd1;
  logic cfg_scramble_bypass = 1'b0;
  logic bist_active = 1'b0;
  logic line_marker = 1'b0;

  logic fe_valid;
  logic fe_sof;
  logic fe_eof;
  logic [4:0] fe_modcod;
  logic [20*LANES-1:0] fe_iq;
  logic [24*LANES-1:0] fe_rot;
  logic [3:0] ev_frame_mod;
  logic [4:0] ev_reject;
  logic ev_truncated;
  logic ev_abort_fe;
  logic st_fe_busy;

  always #4 sym_clk = ~sym_clk;

  // front end as connected at the top
  logic fe_dec_accept;
  logic [4:0] fe_dec_modcod;
  logic [4:0] fe_dec_cause;
  logic fe_ref_valid;
  logic fe_ref_first;
  logic fe_ref_last;
  logic fe_ref_pilot;
  logic [LANES-1:0] fe_ref_odd;
  logic [LANES-1:0] fe_ref_negative;
  logic [20*LANES-1:0] fe_ref_iq;
  logic fe_hdr_valid;
  logic [5:0] fe_hdr_index;
  logic [20*LANES-1:0] fe_hdr_iq;
  logic fe_trk_valid;
  logic [LANES-1:0] fe_trk_center;
  logic fe_trk_load;
  logic fe_trk_start;
  logic signed [4:0] fe_phasor_re;
  logic signed [4:0] fe_phasor_im;
  logic [3:0] fe_soft_shift;
  logic [23:0] frequency_word;

  frx_sym_in #(.LANES(LANES)) u_sym_in (
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .sym_valid(sym_valid),
    .sym_sof(sym_sof),
    .sym_iq(sym_iq),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_scramble_root(cfg_scramble_root),
    .cfg_scramble_bypass(cfg_scramble_bypass),
    .bist_active(bist_active),
    .dec_accept(fe_dec_accept),
    .dec_modcod(fe_dec_modcod),
    .dec_cause(fe_dec_cause),
    .ref_valid(fe_ref_valid),
    .ref_first(fe_ref_first),
    .ref_last(fe_ref_last),
    .ref_pilot(fe_ref_pilot),
    .ref_odd(fe_ref_odd),
    .ref_negative(fe_ref_negative),
    .ref_iq(fe_ref_iq),
    .hdr_valid(fe_hdr_valid),
    .hdr_index(fe_hdr_index),
    .hdr_iq(fe_hdr_iq),
    .trk_valid(fe_trk_valid),
    .trk_center(fe_trk_center),
    .trk_load(fe_trk_load),
    .trk_start(fe_trk_start),
    .fe_valid(fe_valid),
    .fe_sof(fe_sof),
    .fe_eof(fe_eof),
    .fe_cut(),
    .fe_modcod(fe_modcod),
    .fe_iq(fe_iq),
    .ev_frame_mod(ev_frame_mod),
    .ev_reject(ev_reject),
    .ev_truncated(ev_truncated),
    .ev_abort_fe(ev_abort_fe),
    .st_fe_busy(st_fe_busy)
  );

  frx_hdr_dec #(.LANES(LANES)) u_hdr_dec (
    .scan_en (1'b0),
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .hdr_valid(fe_hdr_valid),
    .hdr_index(fe_hdr_index),
    .hdr_iq(fe_hdr_iq),
    .phasor_re(fe_phasor_re),
    .phasor_im(fe_phasor_im),
    .soft_shift(fe_soft_shift),
    .dec_accept(fe_dec_accept),
    .dec_modcod(fe_dec_modcod),
    .dec_cause(fe_dec_cause)
  );

  frx_track #(.LANES(LANES)) u_track (
    .sym_clk(sym_clk),
    .rst_sym_n(rst_sym_n),
    .ref_valid(fe_ref_valid),
    .ref_first(fe_ref_first),
    .ref_last(fe_ref_last),
    .ref_pilot(fe_ref_pilot),
    .ref_odd(fe_ref_odd),
    .ref_negative(fe_ref_negative),
    .ref_iq(fe_ref_iq),
    .trk_valid(fe_trk_valid),
    .trk_center(fe_trk_center),
    .trk_load(fe_trk_load),
    .trk_start(fe_trk_start),
    .seed_load(1'b0),
    .seed_value(24'd0),
    .phasor_re(fe_phasor_re),
    .phasor_im(fe_phasor_im),
    .soft_shift(fe_soft_shift),
    .fe_rot(fe_rot),
    .frequency_word(frequency_word)
  );

  // vectors from the model
  logic [62:0] sym_lines [MAX_LINES];
  logic [94:0] out_lines [MAX_LINES];
  logic [10:0] event_lines [256];
  logic [47:0] load_lines [256];
  logic [31:0] centre_lines [256];
  logic [31:0] lengths [5];

  int cycle = 0;
  int marked_cycle = -1;
  int latency_worst = -1;
  int latency_count = 0;
  int out_count = 0;
  int event_count = 0;
  int errors = 0;
  bit busy_seen = 1'b0;

  always @(posedge sym_clk) begin
    cycle = cycle + 1;
    if (sym_valid && line_marker) begin
      marked_cycle = cycle;
    end
  end

  // output and event checks
  always @(negedge sym_clk) begin
    logic [10:0] event_word;
    if (rst_sym_n && fe_valid) begin
      logic [94:0] got;
      got = {fe_sof, fe_eof, fe_modcod, fe_iq, fe_rot};
      if (out_count >= lengths[1]) begin
        errors++;
        if (errors <= 10) $display("extra data pair %0d: %024h", out_count, got);
      end else if (got !== out_lines[out_count]) begin
        errors++;
        if (errors <= 10) begin
          $display("data pair %0d: got %024h expected %024h", out_count, got, out_lines[out_count]);
        end
      end
      out_count++;
    end
    if (rst_sym_n && fe_valid && fe_sof) begin
      if (marked_cycle < 0) begin
        errors++;
        $display("fe_sof without a marked header end");
      end else begin
        latency_count++;
        if (cycle - marked_cycle > latency_worst) latency_worst = cycle - marked_cycle;
        marked_cycle = -1;
      end
    end
    event_word = {ev_frame_mod, ev_reject, ev_truncated, ev_abort_fe};
    if (rst_sym_n && event_word != '0) begin
      if (event_count >= lengths[2] || event_word !== event_lines[event_count]) begin
        errors++;
        $display("event %0d: got %03h expected %03h", event_count, event_word,
                 event_count < lengths[2] ? event_lines[event_count] : 11'h0);
      end
      event_count++;
    end
    if (st_fe_busy) busy_seen = 1'b1;
    if ($isunknown({fe_valid, fe_sof, fe_eof, ev_frame_mod, ev_reject, ev_truncated, ev_abort_fe,
                    st_fe_busy}) && rst_sym_n) begin
      errors++;
      if (errors <= 10) $display("unknown control output at cycle %0d", cycle);
    end
  end

  // tracking events by the stream index of the lane 0 symbol at the tracking stage
  int track_pairs = 0;
  int load_count = 0;
  int centre_count = 0;
  int word_due = -1;
  logic [23:0] word_before = '0;
  logic load_due;

  assign load_due = load_count < lengths[3] && load_lines[load_count][47:24] == 24'(2 * track_pairs);

  estimate_on_lane_0: assert property (@(posedge sym_clk) disable iff (!rst_sym_n)
                                       fe_trk_valid && fe_trk_load |-> load_due)
    else $error("estimate loaded at stream symbol %0d, not at the model's", 2 * $sampled(track_pairs));

  always @(posedge sym_clk) begin
    if (rst_sym_n && fe_trk_valid) begin
      if (fe_trk_load) begin
        if (load_due) word_due = load_count;
        load_count++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (fe_trk_center[lane]) begin
          if (centre_count >= lengths[4] || centre_lines[centre_count] != 2 * track_pairs + lane) begin
            errors++;
            if (errors <= 10) $display("centre capture at stream symbol %0d, lane %0d", 2 * track_pairs + lane, lane);
          end
          centre_count++;
        end
      end
      track_pairs++;
    end
  end

  // the frequency word changes only at a load, to the model's value
  always @(negedge sym_clk) begin
    if (rst_sym_n) begin
      if (word_due >= 0) begin
        if (frequency_word !== load_lines[word_due][23:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("frequency word after load %0d: got %06h expected %06h", word_due, frequency_word,
                     load_lines[word_due][23:0]);
          end
        end
        word_due = -1;
      end else if (frequency_word !== word_before) begin
        errors++;
        if (errors <= 10) $display("frequency word changed to %06h without a load", frequency_word);
      end
      word_before = frequency_word;
    end
  end

  // readiness of each loaded estimate, in edges from the sampling of its block's last symbol
  int block_edge = 0;
  int ready_edge = 0;
  int ready_least = 1 << 30;
  int use_least = 1 << 30;
  int margin_least = 1 << 30;

  always @(posedge sym_clk) begin
    if (rst_sym_n && fe_ref_valid && fe_ref_last) block_edge = cycle - 1;
    if (rst_sym_n && u_track.est_finish) ready_edge = cycle;
    if (rst_sym_n && fe_trk_valid && fe_trk_load) begin
      if (ready_edge - block_edge < ready_least) ready_least = ready_edge - block_edge;
      if (cycle - 1 - block_edge < use_least) use_least = cycle - 1 - block_edge;
      if (cycle - 1 - ready_edge < margin_least) margin_least = cycle - 1 - ready_edge;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/fe_x2";
    $readmemh({folder, "/fe_len.hex"}, lengths);
    $readmemh({folder, "/fe_sym.hex"}, sym_lines, 0, lengths[0] - 1);
    if (lengths[1] > 0) $readmemh({folder, "/fe_out.hex"}, out_lines, 0, lengths[1] - 1);
    if (lengths[2] > 0) $readmemh({folder, "/fe_events.hex"}, event_lines, 0, lengths[2] - 1);
    if (lengths[3] > 0) $readmemh({folder, "/fe_loads.hex"}, load_lines, 0, lengths[3] - 1);
    if (lengths[4] > 0) $readmemh({folder, "/fe_centres.hex"}, centre_lines, 0, lengths[4] - 1);

    repeat (4) @(negedge sym_clk);
    rst_sym_n = 1'b1;
    repeat (3) @(negedge sym_clk);

    for (int line = 0; line < lengths[0]; line++) begin
      cfg_scramble_bypass = sym_lines[line][62];
      cfg_scramble_root = sym_lines[line][61:44];
      line_marker = sym_lines[line][43];
      cfg_rx_enable = sym_lines[line][42];
      sym_valid = sym_lines[line][41];
      sym_sof = sym_lines[line][40];
      sym_iq = sym_lines[line][39:0];
      @(negedge sym_clk);
    end
    sym_valid = 1'b0;
    sym_sof = 1'b0;
    repeat (30) @(negedge sym_clk);

    if (out_count != lengths[1]) begin
      errors++;
      $display("data pairs: got %0d expected %0d", out_count, lengths[1]);
    end
    if (event_count != lengths[2]) begin
      errors++;
      $display("events: got %0d expected %0d", event_count, lengths[2]);
    end
    if (load_count != lengths[3]) begin
      errors++;
      $display("estimate loads: got %0d expected %0d", load_count, lengths[3]);
    end
    if (centre_count != lengths[4]) begin
      errors++;
      $display("centre captures: got %0d expected %0d", centre_count, lengths[4]);
    end
    if (!busy_seen) begin
      errors++;
      $display("st_fe_busy never asserted");
    end
    if (latency_worst != 12) begin
      errors++;
      $display("header latency %0d cycles, expected 12 as at one lane", latency_worst);
    end
    $display("FIGURE header_latency_cycles %0d (over %0d frames)", latency_worst, latency_count);
    $display("estimate loaded %0d edges and its effect symbol at the tracking stage %0d edges after its block's last symbol, margin %0d cycles (least over %0d loads)",
             ready_least, use_least, margin_least, load_count);
    $display("data pairs %0d, events %0d, loads %0d, centres %0d, mismatches %0d", out_count, event_count,
             load_count, centre_count, errors);
    if (errors != 0) begin
      $fatal(1, "two-lane front end unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
