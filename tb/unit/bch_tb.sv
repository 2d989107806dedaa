`timescale 1ns / 1ps

module bch_tb #(
  parameter int LANES = 1
);

  localparam int MAX_RETURN = 40000;
  localparam int MAX_OUTPUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_active = 1'b0;

  always #4.235 clk = ~clk;

  // ports
  logic              ldpc_hard_valid;
  logic              ldpc_hard_ready;
  logic              ldpc_hard_sof;
  logic              ldpc_hard_eof;
  logic [4:0]        ldpc_hard_modcod;
  logic [15:0]       ldpc_hard_data;
  logic              dfr_valid;
  logic              dfr_ready;
  logic              dfr_sof;
  logic              dfr_eof;
  logic              dfr_pass;
  logic [4:0]        dfr_modcod;
  logic [15:0]       dfr_data;
  logic [1:0]        buf_req;
  logic [1:0]        buf_write;
  logic [2*8-1:0]    buf_addr;
  logic [2*64-1:0]   buf_wdata;
  logic [2*64-1:0]   buf_rdata;
  logic              ev_bch_pass;
  logic              ev_bch_fail;
  logic [4:0]        ev_bch_corrected;
  logic              ev_bch_len_error;
  logic              ev_bch_dropped;
  logic              ev_abort_bch;
  logic              st_bch_busy;

  // unit wiring as in the top level
  logic              bch_wr_valid;
  logic              bch_wr_buffer;
  logic [7:0]        bch_wr_addr;
  logic [63:0]       bch_wr_data;
  logic              bch_syn_valid;
  logic              bch_syn_taken;
  logic [12*14-1:0]  bch_syn_values;
  logic [3:0]        bch_syn_code;
  logic [4:0]        bch_syn_modcod;
  logic              bch_syn_buffer;
  logic              bch_release_valid;
  logic              bch_release_buffer;
  logic              bch_frame_fail;
  logic              bch_lambda_valid;
  logic              bch_lambda_taken;
  logic [13*14-1:0]  bch_lambda;
  logic [3:0]        bch_lambda_degree;
  logic [4:0]        bch_lambda_length;
  logic [3:0]        bch_lambda_code;
  logic [4:0]        bch_lambda_modcod;
  logic              bch_lambda_buffer;
  logic              bch_search_step;
  logic              bch_flags_valid;
  logic [8*LANES-1:0] bch_flags;

  frx_bch_syn u_bch_syn (
    .scan_en (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_port_n       (rst_n),
    .bist_active      (bist_active),
    .ldpc_hard_valid  (ldpc_hard_valid),
    .ldpc_hard_ready  (ldpc_hard_ready),
    .ldpc_hard_sof    (ldpc_hard_sof),
    .ldpc_hard_eof    (ldpc_hard_eof),
    .ldpc_hard_modcod (ldpc_hard_modcod),
    .ldpc_hard_data   (ldpc_hard_data),
    .wr_valid         (bch_wr_valid),
    .wr_buffer        (bch_wr_buffer),
    .wr_addr          (bch_wr_addr),
    .wr_data          (bch_wr_data),
    .syn_valid        (bch_syn_valid),
    .syn_taken        (bch_syn_taken),
    .syn_values       (bch_syn_values),
    .syn_code         (bch_syn_code),
    .syn_modcod       (bch_syn_modcod),
    .syn_buffer       (bch_syn_buffer),
    .release_valid    (bch_release_valid),
    .release_buffer   (bch_release_buffer),
    .frame_fail       (bch_frame_fail),
    .ev_bch_len_error (ev_bch_len_error),
    .ev_bch_dropped   (ev_bch_dropped),
    .ev_abort_bch     (ev_abort_bch),
    .st_bch_busy      (st_bch_busy)
  );

  frx_bch_bm u_bch_bm (
    .scan_en (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .syn_valid     (bch_syn_valid),
    .syn_taken     (bch_syn_taken),
    .syn_values    (bch_syn_values),
    .syn_code      (bch_syn_code),
    .syn_modcod    (bch_syn_modcod),
    .syn_buffer    (bch_syn_buffer),
    .lambda_valid  (bch_lambda_valid),
    .lambda_taken  (bch_lambda_taken),
    .lambda        (bch_lambda),
    .lambda_degree (bch_lambda_degree),
    .lambda_length (bch_lambda_length),
    .lambda_code   (bch_lambda_code),
    .lambda_modcod (bch_lambda_modcod),
    .lambda_buffer (bch_lambda_buffer)
  );

  frx_bch_chien #(.LANES(LANES)) u_bch_chien (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (bch_lambda_taken),
    .lambda      (bch_lambda),
    .step        (bch_search_step),
    .flags_valid (bch_flags_valid),
    .flags       (bch_flags)
  );

  frx_bch_out #(.LANES(LANES)) u_bch_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_port_n       (rst_n),
    .bist_active      (bist_active),
    .lambda_valid     (bch_lambda_valid),
    .lambda_taken     (bch_lambda_taken),
    .lambda_degree    (bch_lambda_degree),
    .lambda_length    (bch_lambda_length),
    .lambda_code      (bch_lambda_code),
    .lambda_modcod    (bch_lambda_modcod),
    .lambda_buffer    (bch_lambda_buffer),
    .search_step      (bch_search_step),
    .flags_valid      (bch_flags_valid),
    .flags            (bch_flags),
    .wr_valid         (bch_wr_valid),
    .wr_buffer        (bch_wr_buffer),
    .wr_addr          (bch_wr_addr),
    .wr_data          (bch_wr_data),
    .buf_req          (buf_req),
    .buf_write        (buf_write),
    .buf_addr         (buf_addr),
    .buf_wdata        (buf_wdata),
    .buf_rdata        (buf_rdata),
    .release_valid    (bch_release_valid),
    .release_buffer   (bch_release_buffer),
    .frame_fail       (bch_frame_fail),
    .dfr_valid        (dfr_valid),
    .dfr_ready        (dfr_ready),
    .dfr_sof          (dfr_sof),
    .dfr_eof          (dfr_eof),
    .dfr_pass         (dfr_pass),
    .dfr_modcod       (dfr_modcod),
    .dfr_data         (dfr_data),
    .ev_bch_pass      (ev_bch_pass),
    .ev_bch_fail      (ev_bch_fail),
    .ev_bch_corrected (ev_bch_corrected)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    frx_sram_256x64 u_bchbuf (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .req        (buf_req[b]),
      .write      (buf_write[b]),
      .addr       (buf_addr[8*b +: 8]),
      .wdata      (buf_wdata[64*b +: 64]),
      .bist_en    (1'b0),
      .bist_block (bist_active),
      .bist_hold  (1'b0),
      .bist_men   (1'b0),
      .bist_wen   (1'b0),
      .bist_ren   (1'b0),
      .bist_addr  (8'd0),
      .bist_din   (64'd0),
      .bist_bm    (64'd0),
      .rdata      (buf_rdata[64*b +: 64])
    );
  end

  // vectors
  logic [31:0] returns [MAX_RETURN];
  logic [23:0] expected [MAX_OUTPUT];
  logic [31:0] returns_bist [8000];
  logic [23:0] expected_bist [4000];
  logic [31:0] counts [13];
  logic [31:0] returns_hold [4000];
  logic [23:0] expected_hold [2000];
  logic [31:0] hold_counts [16];
  logic [31:0] returns_abort [2000];
  logic [31:0] abort_counts [7];

  string folder;
  int errors = 0;
  int received;
  int checked;

  // return driver, valid never waits for ready
  int          send_index;
  int          send_total;
  int          idle_count;
  int          source;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldpc_hard_valid <= 1'b0;
      idle_count <= 0;
    end else begin
      int          index;
      logic [31:0] word;
      index = send_index;
      if (ldpc_hard_valid && ldpc_hard_ready) begin
        index = send_index + 1;
        send_index <= index;
      end
      if (!ldpc_hard_valid || ldpc_hard_ready) begin
        ldpc_hard_valid <= 1'b0;
        if (index < send_total) begin
          word = source == 3 ? returns_abort[index] : source == 2 ? returns_hold[index] :
                 source == 1 ? returns_bist[index] : returns[index];
          if (idle_count >= int'(word[30:23])) begin
            ldpc_hard_valid <= 1'b1;
            {ldpc_hard_sof, ldpc_hard_eof, ldpc_hard_modcod, ldpc_hard_data} <= word[22:0];
            idle_count <= 0;
          end else begin
            idle_count <= idle_count + 1;
          end
        end
      end
    end
  end

  // deframer back-pressure
  logic [15:0] lfsr = 16'hACE1;
  logic        ready_always;
  int          stall_at = 32'h7FFF_FFFF;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  assign dfr_ready = checked < stall_at && (ready_always || lfsr[2:0] > 3'd1);

  // checker
  logic        checking;
  logic        bist_phase;
  logic        bist_done;
  logic        hold_phase;
  int          count_pass;
  int          count_fail;
  int          count_len_error;
  int          count_dropped;
  int          count_abort;
  int          count_corrected;
  longint      cycle;
  longint      last_eof_cycle;
  longint      period_sum;
  int          periods;
  longint      return_eof_cycle;
  longint      latency_max;
  int          busy_low;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      count_pass <= count_pass + int'(ev_bch_pass);
      count_fail <= count_fail + int'(ev_bch_fail);
      count_len_error <= count_len_error + int'(ev_bch_len_error);
      count_dropped <= count_dropped + int'(ev_bch_dropped);
      count_abort <= count_abort + int'(ev_abort_bch);
      count_corrected <= count_corrected + int'(ev_bch_corrected);
    end
    if (ldpc_hard_valid && ldpc_hard_ready && ldpc_hard_eof) begin
      return_eof_cycle <= cycle;
    end
    if (dfr_valid && dfr_ready) begin
      received <= received + 1;
      if (bist_phase && bist_done && !checking && dfr_sof) begin
        checking <= 1'b1;
      end
      if (bist_phase && bist_done && !checking && !dfr_sof) begin
        errors++;
        $error("a beat of an aborted frame left after bist");
      end
      if (checking || bist_phase && bist_done && dfr_sof) begin
        logic [23:0] want;
        logic [23:0] got;
        want = hold_phase ? expected_hold[checked] : bist_phase ? expected_bist[checked] : expected[checked];
        got = {dfr_sof, dfr_eof, dfr_pass, dfr_modcod, dfr_data};
        if (got !== want) begin
          errors++;
          if (errors < 10) begin
            $error("deframer beat %0d: got %06h, want %06h", checked, got, want);
          end
        end
        checked <= checked + 1;
      end
      if (dfr_eof && ready_always && !bist_phase) begin
        if (last_eof_cycle > 0) begin
          period_sum <= period_sum + (cycle - last_eof_cycle);
          periods <= periods + 1;
        end
        last_eof_cycle <= cycle;
        if (cycle - return_eof_cycle > latency_max) begin
          latency_max <= cycle - return_eof_cycle;
        end
      end
    end
  end

  // a frame stays busy until its last beat is taken
  always @(posedge clk) begin
    if (rst_n && dfr_valid && dfr_ready && !st_bch_busy) begin
      errors++;
      $error("deframer beat taken while st_bch_busy is low");
    end
  end

  // return port timing of the failed returns
  longint      failed_first_cycle;
  longint      failed_last_cycle;
  longint      failed_event_cycle;

  always @(posedge clk) begin
    if (hold_phase && ldpc_hard_valid && ldpc_hard_ready && send_index == int'(hold_counts[8])) begin
      failed_first_cycle <= cycle;
    end
    if (hold_phase && ldpc_hard_valid && ldpc_hard_ready && send_index == int'(hold_counts[9])) begin
      failed_last_cycle <= cycle;
    end
    if (hold_phase && ev_bch_fail && failed_first_cycle > 0 && failed_event_cycle == 0) begin
      failed_event_cycle <= cycle;
    end
  end

  // edges of the last start of frame taken and of the first cycle of bist
  longint      sof_taken_cycle;
  longint      bist_first_cycle;
  logic        bist_seen;

  always @(posedge clk) begin
    bist_seen <= bist_active;
    if (ldpc_hard_valid && ldpc_hard_ready && ldpc_hard_sof) begin
      sof_taken_cycle <= cycle;
    end
    if (bist_active && !bist_seen) begin
      bist_first_cycle <= cycle;
    end
  end

  // protocol at the deframer port
  logic        held_valid;
  logic [23:0] held_beat;

  always @(posedge clk) begin
    held_valid <= dfr_valid && !dfr_ready && !bist_active;
    held_beat <= {dfr_sof, dfr_eof, dfr_pass, dfr_modcod, dfr_data};
    if (rst_n && held_valid && !bist_active
        && (!dfr_valid || held_beat !== {dfr_sof, dfr_eof, dfr_pass, dfr_modcod, dfr_data})) begin
      errors++;
      $error("deframer beat changed while refused");
    end
  end

  // berlekamp-massey cycles, syndromes taken to locator ready
  longint      taken_cycle;
  longint      bm_cycles_max;
  logic        lambda_valid_q;

  always @(posedge clk) begin
    lambda_valid_q <= bch_lambda_valid;
    if (bch_syn_taken) begin
      taken_cycle <= cycle;
    end
    if (bch_lambda_valid && !lambda_valid_q && cycle - taken_cycle > bm_cycles_max) begin
      bm_cycles_max <= cycle - taken_cycle;
    end
  end

  // no unknown control output once out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({ldpc_hard_ready, dfr_valid, buf_req, buf_write, ev_bch_pass, ev_bch_fail,
                             ev_bch_corrected, ev_bch_len_error, ev_bch_dropped, ev_abort_bch,
                             st_bch_busy})) begin
      errors++;
      $error("unknown control output");
    end
    if (rst_n && dfr_valid && $isunknown({dfr_sof, dfr_eof, dfr_pass, dfr_modcod, dfr_data})) begin
      errors++;
      $error("unknown deframer beat");
    end
  end

  // ports idle during bist
  always @(posedge clk) begin
    if (bist_active && $past(bist_active) && (ldpc_hard_ready || dfr_valid)) begin
      errors++;
      $error("port active during bist");
    end
  end

  task automatic expect_count(string name, int got, int want);
    if (got != want) begin
      errors++;
      $error("%s: got %0d, want %0d", name, got, want);
    end else begin
      $display("%s %0d", name, got);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/bch";
    end
    $readmemh({folder, "/ret.hex"}, returns);
    $readmemh({folder, "/dfr.hex"}, expected);
    $readmemh({folder, "/ret_bist.hex"}, returns_bist);
    $readmemh({folder, "/dfr_bist.hex"}, expected_bist);
    $readmemh({folder, "/bch_len.hex"}, counts);
    $readmemh({folder, "/ret_hold.hex"}, returns_hold);
    $readmemh({folder, "/dfr_hold.hex"}, expected_hold);
    $readmemh({folder, "/hold_len.hex"}, hold_counts);
    $readmemh({folder, "/ret_abort.hex"}, returns_abort);
    $readmemh({folder, "/abort_len.hex"}, abort_counts);

    send_index = 0;
    send_total = counts[0];
    source = 0;
    hold_phase = 1'b0;
    failed_first_cycle = 0;
    failed_last_cycle = 0;
    failed_event_cycle = 0;
    ready_always = 1'b0;
    checking = 1'b1;
    bist_phase = 1'b0;
    bist_done = 1'b0;
    received = 0;
    checked = 0;
    cycle = 0;
    last_eof_cycle = 0;
    period_sum = 0;
    periods = 0;
    latency_max = 0;
    return_eof_cycle = 0;
    taken_cycle = 0;
    bm_cycles_max = 0;
    {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // returns of every size, errors, back-pressure
    fork
      begin
        wait (checked >= int'(counts[2]));
        ready_always = 1'b1;
      end
      begin
        wait (checked >= int'(counts[1]));
      end
    join
    repeat (50) @(posedge clk);

    expect_count("deframer beats", checked, counts[1]);
    expect_count("returns sent", send_index, counts[0]);
    expect_count("ev_bch_pass", count_pass, counts[3]);
    expect_count("ev_bch_fail", count_fail, counts[4]);
    expect_count("ev_bch_len_error", count_len_error, counts[5]);
    expect_count("ev_bch_dropped", count_dropped, counts[6]);
    expect_count("ev_bch_corrected sum", count_corrected, counts[7]);
    if (periods > 0) begin
      $display("FIGURE bch_cycles_per_frame_14400 %0d", period_sum / periods);
      $display("FIGURE bch_latency_eof_to_eof_14400 %0d", latency_max);
    end
    $display("FIGURE bch_bm_cycles %0d", bm_cycles_max);
    // the longest code must leave within the shortest frame time, 3402 symbols
    if (periods == 0 || period_sum / periods > 3402 / LANES) begin
      errors++;
      $error("frame period of the longest code %0d cycles, more than the shortest frame's %0d",
             periods == 0 ? 0 : period_sum / periods, 3402 / LANES);
    end
    if (bm_cycles_max > 400) begin
      errors++;
      $error("berlekamp-massey takes %0d cycles, more than 400", bm_cycles_max);
    end
    if (st_bch_busy) begin
      errors++;
      $error("busy after the last frame");
    end

    // bist in mid-traffic: one frame in the search, the next half received
    {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
    @(posedge clk);
    source = 1;
    send_index = 0;
    send_total = counts[8] + counts[9];
    bist_phase = 1'b1;
    checking = 1'b0;
    checked = 0;
    wait (send_index == 1200);
    @(posedge clk);
    bist_active <= 1'b1;
    repeat (30) @(posedge clk);
    bist_active <= 1'b0;
    bist_done = 1'b1;
    wait (checked >= int'(counts[10]));
    repeat (50) @(posedge clk);
    expect_count("bist deframer beats", checked, counts[10]);
    expect_count("bist ev_abort_bch", count_abort, 2);
    expect_count("bist ev_bch_dropped", count_dropped, 1);
    expect_count("bist ev_bch_pass", count_pass, counts[11]);
    expect_count("bist ev_bch_fail", count_fail, 0);
    expect_count("bist ev_bch_corrected sum", count_corrected, counts[12]);

    // last beats of a frame refused for 1000 cycles, then bist
    @(posedge clk);
    source = 2;
    send_index = 0;
    send_total = hold_counts[0];
    bist_phase = 1'b0;
    hold_phase = 1'b1;
    checking = 1'b1;
    checked = 0;
    @(negedge clk);
    stall_at = hold_counts[4] - 3;
    {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
    wait (checked == stall_at);
    busy_low = 0;
    repeat (1000) begin
      @(posedge clk);
      busy_low += int'(!st_bch_busy);
    end
    expect_count("cycles without st_bch_busy, 3 beats refused", busy_low, 0);
    @(posedge clk);
    bist_active <= 1'b1;
    repeat (10) @(posedge clk);
    bist_active <= 1'b0;
    repeat (20) @(posedge clk);
    expect_count("ev_abort_bch, 3 beats refused", count_abort, 1);
    expect_count("ev_bch_pass and ev_bch_fail, 3 beats refused", count_pass + count_fail, 0);

    // last two beats refused for 300 cycles, then taken
    @(negedge clk);
    stall_at = hold_counts[4] - 3 + hold_counts[5] - 2;
    send_total = hold_counts[1];
    wait (checked == stall_at);
    busy_low = 0;
    repeat (300) begin
      @(posedge clk);
      busy_low += int'(!st_bch_busy);
    end
    expect_count("cycles without st_bch_busy, 2 beats refused", busy_low, 0);
    @(negedge clk);
    stall_at = 32'h7FFF_FFFF;
    wait (checked == int'(hold_counts[4] - 3 + hold_counts[5]));
    repeat (10) @(posedge clk);
    if (st_bch_busy) begin
      errors++;
      $error("busy after the refused frame left");
    end
    expect_count("ev_bch_pass, 2 beats refused", count_pass, hold_counts[6]);

    // both buffers held, a third return waiting for one, then bist
    @(negedge clk);
    stall_at = checked;
    {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
    send_total = hold_counts[2];
    wait (send_index > int'(hold_counts[3]));
    repeat (50) @(posedge clk);
    if (ldpc_hard_ready) begin
      errors++;
      $error("ldpc_hard_ready high with both buffers held");
    end
    $display("beats of the waiting return taken %0d", send_index - int'(hold_counts[3]));
    @(posedge clk);
    bist_active <= 1'b1;
    repeat (10) @(posedge clk);
    bist_active <= 1'b0;
    repeat (20) @(posedge clk);
    expect_count("ev_abort_bch, both buffers held and a return waiting", count_abort, 3);
    wait (send_index == int'(hold_counts[2]));
    repeat (20) @(posedge clk);
    expect_count("ev_bch_dropped, rest of the waiting return", count_dropped, 1);
    expect_count("ev_bch_pass and ev_bch_fail, both buffers held", count_pass + count_fail, 0);

    // returns that fail at once while both buffers are held
    @(negedge clk);
    {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
    send_total = hold_counts[7];
    repeat (3000) begin
      if (failed_last_cycle > 0) begin
        break;
      end
      @(posedge clk);
    end
    if (failed_last_cycle == 0) begin
      errors++;
      $error("failed returns held at the return port: %0d of %0d beats taken", send_index - int'(hold_counts[8]),
             hold_counts[9] - hold_counts[8] + 1);
    end else begin
      expect_count("cycles from the first to the last failed beat", int'(failed_last_cycle - failed_first_cycle),
                   hold_counts[9] - hold_counts[8]);
      $display("cycles from the sof beat of a failed return to ev_bch_fail %0d", failed_event_cycle - failed_first_cycle);
      if (failed_event_cycle - failed_first_cycle > 8) begin
        errors++;
        $error("ev_bch_fail %0d cycles after the sof beat of a failed return", failed_event_cycle - failed_first_cycle);
      end
    end
    repeat (20) @(posedge clk);
    expect_count("ev_bch_fail, failed returns with both buffers held", count_fail, 3);
    expect_count("ev_bch_len_error, failed returns with both buffers held", count_len_error, 1);
    expect_count("ev_bch_dropped, failed returns with both buffers held", count_dropped, 2);
    @(negedge clk);
    stall_at = 32'h7FFF_FFFF;
    wait (checked >= int'(hold_counts[10]));
    repeat (50) @(posedge clk);
    expect_count("held deframer beats", checked, hold_counts[10]);
    expect_count("held ev_bch_pass", count_pass, hold_counts[11]);
    expect_count("held ev_bch_fail", count_fail, hold_counts[12]);
    expect_count("held ev_bch_len_error", count_len_error, hold_counts[13]);
    expect_count("held ev_bch_dropped", count_dropped, hold_counts[14]);
    expect_count("held ev_bch_corrected sum", count_corrected, hold_counts[15]);
    if (st_bch_busy) begin
      errors++;
      $error("busy after the held frames");
    end

    // a one-beat return that fails at once, taken 0 to 5 edges before bist is first sampled;
    // it is counted once, in ev_abort_bch when bist drops it before it has failed
    hold_phase = 1'b0;
    checking = 1'b0;
    source = 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        string name;
        @(negedge clk);
        {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
        send_index = kind;
        send_total = kind + 1;
        repeat (offset + 1) @(negedge clk);
        bist_active <= 1'b1;
        repeat (10) @(posedge clk);
        bist_active <= 1'b0;
        repeat (30) @(posedge clk);
        name = $sformatf("modcod %0d taken %0d edges before bist", returns_abort[kind][20:16], offset);
        expect_count({name, ", edges measured"}, int'(bist_first_cycle - sof_taken_cycle), offset);
        expect_count({name, ", ev_abort_bch"}, count_abort, int'(offset < 2));
        expect_count({name, ", ev_bch_fail"}, count_fail, int'(offset >= 2));
        expect_count({name, ", ev_bch_len_error"}, count_len_error, int'(offset >= 2 && kind == 2));
        expect_count({name, ", ev_bch_pass"}, count_pass, 0);
        if (st_bch_busy) begin
          errors++;
          $error("%s: busy after bist", name);
        end
      end
    end

    // two returns held on the buffers, a return waiting for one and a return that fails at once
    // behind it, then bist: all four counted in ev_abort_bch
    for (int form = 0; form < 3; form++) begin
      int first;
      int received_before;
      string name;
      name = $sformatf("failed return of modcod %0d behind a waiting return",
                       returns_abort[abort_counts[2 * form + 1]][20:16]);
      @(negedge clk);
      stall_at = checked;
      {count_pass, count_fail, count_len_error, count_dropped, count_abort, count_corrected} = '0;
      received_before = received;
      first = int'(abort_counts[2 * form + 1]);
      send_index = int'(abort_counts[2 * form]);
      send_total = int'(abort_counts[2 * form + 2]);
      wait (send_index == first + 1);
      repeat (4000) @(posedge clk);
      expect_count({name, ", beats taken"}, send_index, first + 1);
      if (ldpc_hard_ready) begin
        errors++;
        $error("%s: ldpc_hard_ready high with a return waiting", name);
      end
      @(negedge clk);
      bist_active <= 1'b1;
      repeat (10) @(posedge clk);
      bist_active <= 1'b0;
      @(negedge clk);
      stall_at = 32'h7FFF_FFFF;
      wait (send_index == send_total);
      repeat (30) @(posedge clk);
      expect_count({name, ", ev_abort_bch"}, count_abort, 4);
      expect_count({name, ", ev_bch_fail"}, count_fail, 0);
      expect_count({name, ", ev_bch_len_error"}, count_len_error, 0);
      expect_count({name, ", ev_bch_pass"}, count_pass, 0);
      expect_count({name, ", ev_bch_dropped"}, count_dropped, int'(send_total - first > 1));
      expect_count({name, ", deframer beats after bist"}, received - received_before, 0);
      if (st_bch_busy) begin
        errors++;
        $error("%s: busy after bist", name);
      end
    end

    if (errors == 0) begin
      $display("PASS bch_tb");
    end else begin
      $error("FAIL bch_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $error("timeout: checked %0d, sent %0d", checked, send_index);
    $finish;
  end

endmodule
