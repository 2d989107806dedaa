`timescale 1ns/1ps

module dint_tb #(
  parameter int LANES = 1
);

  localparam int MAX_FRAMES = 32;
  localparam int MAX_ROWS = 1 << 18;
  localparam int BEATS = 675;
  localparam int STALL_FRAME = 5;
  localparam int BIST_FRAME = 12;
  localparam int BIST_ROW = 200;
  // beats of a held frame refused until bist, all that the output holds at two lanes
  localparam int HELD_BEATS = (LANES == 1) ? 1 : 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  // lanes side
  logic                ln_valid = 1'b0;
  logic                ln_sof = 1'b0;
  logic                ln_eof = 1'b0;
  logic [4:0]          ln_modcod = 5'd0;
  logic [25*LANES-1:0] ln_llr = '0;
  logic                bist_active = 1'b0;

  // ldpc side
  logic         ldpc_llr_valid;
  logic         ldpc_llr_ready = 1'b0;
  logic         ldpc_llr_sof;
  logic         ldpc_llr_eof;
  logic [4:0]   ldpc_llr_modcod;
  logic [119:0] ldpc_llr_data;
  logic         stall_clear = 1'b0;
  logic         llr_stall;

  // banks
  logic [5:0]   bank_req;
  logic [5:0]   bank_write;
  logic [53:0]  bank_addr;
  logic [383:0] bank_wdata;
  logic [383:0] bank_rdata;

  logic ev_drop_busy;
  logic ev_abort_dint;
  logic st_dint_busy;

  // between the units
  logic        dint_set_busy;
  logic        dint_wr_req;
  logic [1:0]  dint_wr_member;
  logic [8:0]  dint_wr_addr;
  logic [59:0] dint_wr_data;
  logic        dint_wr_done;
  logic [4:0]  dint_wr_modcod;
  logic        dint_wr_active;
  logic [2:0]  dint_rd_read;
  logic [26:0] dint_rd_addr;
  logic        dint_rd_done;
  logic        dint_rd_pending;
  logic        dint_rd_start;
  logic        dint_rd_set;
  logic [4:0]  dint_rd_modcod;

  frx_dint_wr #(
    .LANES (LANES)
  ) u_dint_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .ln_valid     (ln_valid),
    .ln_sof       (ln_sof),
    .ln_eof       (ln_eof),
    .ln_cut       (1'b0),
    .ln_cut_pending (1'b0),
    .ln_modcod    (ln_modcod),
    .ln_llr       (ln_llr),
    .set_busy     (dint_set_busy),
    .wr_req       (dint_wr_req),
    .wr_member    (dint_wr_member),
    .wr_addr      (dint_wr_addr),
    .wr_data      (dint_wr_data),
    .wr_done      (dint_wr_done),
    .wr_modcod    (dint_wr_modcod),
    .wr_active    (dint_wr_active),
    .ev_drop_busy (ev_drop_busy)
  );

  frx_dint_rd #(
    .LANES (LANES)
  ) u_dint_rd (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_port_n      (rst_n),
    .bist_active     (bist_active),
    .rd_start        (dint_rd_start),
    .rd_set          (dint_rd_set),
    .rd_modcod       (dint_rd_modcod),
    .rd_read         (dint_rd_read),
    .rd_addr         (dint_rd_addr),
    .rd_done         (dint_rd_done),
    .rd_pending      (dint_rd_pending),
    .bank_rdata      (bank_rdata),
    .ldpc_llr_valid  (ldpc_llr_valid),
    .ldpc_llr_ready  (ldpc_llr_ready),
    .ldpc_llr_sof    (ldpc_llr_sof),
    .ldpc_llr_eof    (ldpc_llr_eof),
    .ldpc_llr_modcod (ldpc_llr_modcod),
    .ldpc_llr_data   (ldpc_llr_data),
    .stall_clear     (stall_clear),
    .llr_stall       (llr_stall)
  );

  frx_dint_ctl u_dint_ctl (
    .scan_en (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .wr_req        (dint_wr_req),
    .wr_member     (dint_wr_member),
    .wr_addr       (dint_wr_addr),
    .wr_data       (dint_wr_data),
    .wr_done       (dint_wr_done),
    .wr_modcod     (dint_wr_modcod),
    .wr_active     (dint_wr_active),
    .set_busy      (dint_set_busy),
    .rd_read       (dint_rd_read),
    .rd_addr       (dint_rd_addr),
    .rd_done       (dint_rd_done),
    .rd_pending    (dint_rd_pending),
    .rd_start      (dint_rd_start),
    .rd_set        (dint_rd_set),
    .rd_modcod     (dint_rd_modcod),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .ev_abort_dint (ev_abort_dint),
    .st_dint_busy  (st_dint_busy)
  );

  for (genvar i = 0; i < 6; i++) begin : g_bank
    frx_sram_512x64 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .req        (bank_req[i]),
      .write      (bank_write[i]),
      .addr       (bank_addr[9*i +: 9]),
      .wdata      (bank_wdata[64*i +: 64]),
      .bist_en    (1'b0),
      .bist_block (1'b0),
      .bist_hold  (1'b0),
      .bist_men   (1'b0),
      .bist_wen   (1'b0),
      .bist_ren   (1'b0),
      .bist_addr  (9'd0),
      .bist_din   (64'd0),
      .bist_bm    (64'd0),
      .rdata      (bank_rdata[64*i +: 64])
    );
  end

  // vectors from the model
  logic [27:0]  frame_info [MAX_FRAMES];
  logic [24:0]  row_values [MAX_ROWS];
  logic [119:0] beat_values [MAX_FRAMES*BEATS];
  int           frames;
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/dint";
    $readmemh({vectors, "/frames.hex"}, frame_info);
    $readmemh({vectors, "/rows.hex"}, row_values);
    $readmemh({vectors, "/beats.hex"}, beat_values);
    frames = 0;
    while (frames < MAX_FRAMES && !$isunknown(frame_info[frames]) && frame_info[frames] != 28'd0)
      frames++;
    if (frames == 0)
      $fatal(1, "no vectors in %s", vectors);
  end

  int errors = 0;
  int drops = 0;
  int aborts = 0;
  int delivered = 0;
  int started = 0;
  int frames_sent = 0;
  int input_frame = -1;
  int dropped_frame = -1;
  bit feeding_done = 0;
  int held_taken = 0;
  int held_limit = 0;
  bit ready_at_bist = 0;
  bit drop_hold = 0;
  int drops_at_bist = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // lanes side: header gap, data rows, a pilot gap after every 16 slots, LANES rows a cycle
  initial begin
    int row_base;
    row_base = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    for (int f = 0; f < frames; f++) begin
      int rows;
      logic [4:0] modcod;
      modcod = frame_info[f][20:16];
      rows = int'(frame_info[f][15:0]);
      repeat (90 / LANES) @(posedge clk);
      input_frame = f;
      if (f + 1 < frames && frame_info[f + 1][24])
        drop_hold = 1;
      for (int r = 0; r < rows; r += LANES) begin
        if (r > 0 && r % 1440 == 0) begin
          ln_valid <= 1'b0;
          repeat (36 / LANES) @(posedge clk);
        end
        ln_valid <= 1'b1;
        ln_sof <= r == 0;
        ln_eof <= r + LANES >= rows;
        ln_modcod <= modcod;
        for (int l = 0; l < LANES; l++)
          ln_llr[25*l +: 25] <= row_values[row_base + r + l];
        @(posedge clk);
        if (f == BIST_FRAME && r == BIST_ROW) begin
          ln_valid <= 1'b0;
          bist_active <= 1'b1;
          repeat (40) @(posedge clk);
          bist_active <= 1'b0;
          break;
        end
        // bist in the cycle where the marked frame is dropped at its first word
        if (frame_info[f][24] && r + LANES == ((modcod <= 5'd11) ? 6 : 12)) begin
          int drops_before;
          int aborts_before;
          drops_before = drops;
          aborts_before = aborts;
          ln_valid <= 1'b0;
          bist_active <= 1'b1;
          repeat (40) @(posedge clk);
          bist_active <= 1'b0;
          drop_hold = 0;
          if (drops_at_bist != 1)
            report("no busy drop in the first cycle of bist");
          // the two held frames and the dropped one, each counted once and by bist alone
          if (drops - drops_before != 0 || aborts - aborts_before != 3)
            report($sformatf("busy drop at bist counted %0d busy drops and %0d aborts, expected 0 and 3",
                             drops - drops_before, aborts - aborts_before));
          break;
        end
        // bist after a marked frame, with the last beats of a held frame waiting at the output
        if (frame_info[f][21] && r + LANES >= rows) begin
          bit alone;
          int aborts_before;
          int delivered_before;
          alone = frame_info[f][22];
          ln_valid <= 1'b0;
          ln_eof <= 1'b0;
          clears_on = 1'b0;
          for (int w = 0; w < 3000 && !(held_taken > 0 && held_taken == held_limit); w++)
            @(posedge clk);
          repeat (20) @(posedge clk);
          if (!(ldpc_llr_valid && held_taken == held_limit && !dint_wr_active && st_dint_busy
                && u_dint_ctl.busy != 2'b11 && (u_dint_ctl.busy == 2'b00) == alone))
            report($sformatf("held frame %0s: state before bist not reached",
                             alone ? "alone" : "beside a frame"));
          aborts_before = aborts;
          delivered_before = delivered;
          // a held frame alone gives its last beat at the first edge of bist_active
          if (alone) begin
            #1 ready_at_bist = 1'b1;
            @(posedge clk);
          end
          bist_active <= 1'b1;
          repeat (40) @(posedge clk);
          bist_active <= 1'b0;
          if (aborts - aborts_before != (alone ? 0 : 2))
            report($sformatf("bist over a held frame %0s aborted %0d frames, expected %0d",
                             alone ? "alone" : "beside a frame", aborts - aborts_before, alone ? 0 : 2));
          if (delivered - delivered_before != (alone ? 1 : 0))
            report($sformatf("bist over a held frame %0s: %0d frames delivered",
                             alone ? "alone" : "beside a frame", delivered - delivered_before));
        end
      end
      ln_valid <= 1'b0;
      ln_sof <= 1'b0;
      ln_eof <= 1'b0;
      row_base += rows;
      frames_sent++;
    end
    feeding_done = 1;
    clears_on = 1'b0;
  end

  // ldpc side: free flow, random back-pressure, one long stall that must cost a frame
  int stall_release = -1;

  // the last frames of a two-lane run come back to back in 32APSK with ready in 70% of the cycles
  bit share_phase = 0;

  always @(posedge clk) begin
    // a held frame flows with ready high until only its last beats remain
    if (ldpc_llr_valid && ldpc_llr_ready) begin
      if (ldpc_llr_sof) begin
        held_taken = 0;
        for (int k = 0; k < frames; k++) begin
          if (frame_info[k][22] && ldpc_llr_data === beat_values[k*BEATS]) begin
            held_taken = 1;
            held_limit = BEATS - (frame_info[k][21] ? 1 : HELD_BEATS);
          end
        end
      end else if (held_taken > 0) begin
        held_taken++;
      end
    end
    if (bist_active)
      held_taken = 0;

    if (input_frame >= 0 && frame_info[input_frame][23])
      share_phase = 1;
    if (held_taken > 0 || drop_hold)
      share_phase = 0;
    if (ready_at_bist) begin
      ldpc_llr_ready <= 1'b1;
      ready_at_bist = 1'b0;
    end else if (held_taken > 0 && held_taken >= held_limit) begin
      ldpc_llr_ready <= 1'b0;
    end else if (held_taken > 0) begin
      ldpc_llr_ready <= 1'b1;
    end else if (drop_hold) begin
      ldpc_llr_ready <= 1'b0;
    end else if (share_phase) begin
      ldpc_llr_ready <= ($urandom % 10) < 7;
    end else if (stall_release > 0) begin
      ldpc_llr_ready <= 1'b0;
      stall_release <= stall_release - 1;
    end else if (started == STALL_FRAME + 1 && drops == 0) begin
      ldpc_llr_ready <= 1'b0;
      if (ev_drop_busy)
        stall_release <= 100;
    end else if (started < 2 || (started >= STALL_FRAME + 2 && started < STALL_FRAME + 5)) begin
      ldpc_llr_ready <= 1'b1;
    end else if (started <= STALL_FRAME) begin
      ldpc_llr_ready <= ($urandom % 10) < 7;
    end else begin
      ldpc_llr_ready <= ($urandom % 10) < 9;
    end
  end

  // beat check
  int  next_frame = 0;
  int  current = -1;
  int  beat = 0;
  bit  in_frame = 0;
  bit  held_valid = 0;
  logic [127:0] held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({ldpc_llr_valid, ldpc_llr_sof, ldpc_llr_eof, ldpc_llr_modcod, st_dint_busy,
                      ev_drop_busy, ev_abort_dint, bank_req, bank_write}))
        report("control output unknown");

      if (ev_drop_busy) begin
        drops++;
        dropped_frame = input_frame;
      end
      if (ev_abort_dint)
        aborts++;

      if (held_valid && !bist_active
          && {ldpc_llr_valid, ldpc_llr_sof, ldpc_llr_eof, ldpc_llr_modcod, ldpc_llr_data} !== held_beat)
        report("beat changed while valid and not ready");
      held_valid = ldpc_llr_valid && !ldpc_llr_ready;
      held_beat = {ldpc_llr_valid, ldpc_llr_sof, ldpc_llr_eof, ldpc_llr_modcod, ldpc_llr_data};

      if (ldpc_llr_valid && ldpc_llr_ready) begin
        if (ldpc_llr_sof) begin
          int found;
          found = -1;
          if (in_frame)
            report($sformatf("sof at beat %0d of frame %0d", beat, current));
          for (int k = next_frame; k < frames && k < next_frame + 4 && found < 0; k++) begin
            if (beat_values[k*BEATS] === ldpc_llr_data && frame_info[k][20:16] == ldpc_llr_modcod)
              found = k;
          end
          if (found < 0) begin
            report($sformatf("first beat matches no frame from %0d", next_frame));
          end else begin
            current = found;
            next_frame = found + 1;
            in_frame = 1;
            beat = 0;
            started++;
          end
        end
        if (in_frame) begin
          if (ldpc_llr_data !== beat_values[current*BEATS + beat])
            report($sformatf("frame %0d beat %0d: %h, expected %h", current, beat, ldpc_llr_data,
                             beat_values[current*BEATS + beat]));
          if (ldpc_llr_modcod != frame_info[current][20:16])
            report($sformatf("frame %0d beat %0d: modcod %0d", current, beat, ldpc_llr_modcod));
          if (ldpc_llr_eof != (beat == BEATS - 1))
            report($sformatf("frame %0d beat %0d: eof %b", current, beat, ldpc_llr_eof));
          if (ldpc_llr_sof != (beat == 0))
            report($sformatf("frame %0d beat %0d: sof %b", current, beat, ldpc_llr_sof));
          beat++;
          if (ldpc_llr_eof) begin
            in_frame = 0;
            delivered++;
          end
        end else if (!ldpc_llr_sof) begin
          report("beat outside a frame");
        end
      end

      // a frame cut by bist is never completed
      if (bist_active)
        in_frame = 0;
    end
  end

  // stall flag: set by a beat offered and refused at an edge, a clear at that edge wins
  logic stall_flag = 1'b0;
  int   stall_sets = 0;
  int   stall_clears = 0;
  int   clears_on_stall = 0;
  bit   clears_on = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_flag <= 1'b0;
    end else begin
      if (llr_stall !== stall_flag)
        report($sformatf("llr_stall %b, expected %b", llr_stall, stall_flag));
      if (stall_clear) begin
        if (stall_flag)
          stall_clears++;
        if (ldpc_llr_valid && !ldpc_llr_ready)
          clears_on_stall++;
        stall_flag <= 1'b0;
      end else if (ldpc_llr_valid && !ldpc_llr_ready) begin
        if (!stall_flag)
          stall_sets++;
        stall_flag <= 1'b1;
      end
    end
  end

  // one-cycle clear pulses, some of them on an edge that refuses a beat
  always @(posedge clk) begin
    #0.5;
    stall_clear = 1'b0;
    if (clears_on && rst_n) begin
      if (ldpc_llr_valid && !ldpc_llr_ready)
        stall_clear = ($urandom % 40) == 0;
      else
        stall_clear = ($urandom % 400) == 0;
    end
  end

  // bank rules
  logic bist_seen = 1'b0;

  always @(posedge clk) begin
    bist_seen <= bist_active;
    if (rst_n) begin
      if (|(u_dint_ctl.write_select & u_dint_ctl.read_select))
        report("write and read to one bank in one cycle");
      if (bist_seen && (bank_req != 6'd0 || ldpc_llr_valid))
        report("bank request or valid beat during bist");
      if (bist_active && !bist_seen && u_dint_wr.drop_busy)
        drops_at_bist++;
      // every word of a group written before the next group completes
      if (u_dint_wr.group_done && u_dint_wr.write_busy && !(u_dint_wr.wr_req && u_dint_wr.column_end))
        report($sformatf("group of modcod %0d complete before its column %0d of the group before",
                         u_dint_wr.frame_modcod, u_dint_wr.write_column));
    end
  end

  // window figures
  int  cycle = 0;
  int  write_start = 0;
  int  read_start = 0;
  int  rewinds = 0;
  int  stalled = 0;

  always @(posedge clk) begin
    cycle++;
    if (ln_valid && ln_sof)
      write_start = cycle;
    if (dint_wr_done)
      $display("frame modcod %0d written in %0d cycles", dint_wr_modcod, cycle - write_start);
    if (dint_rd_start)
      read_start = cycle;
    if (dint_rd_done)
      $display("frame modcod %0d read in %0d cycles", u_dint_rd.frame_modcod, cycle - read_start);
    if (u_dint_rd.rewind)
      rewinds++;
    if (ldpc_llr_valid && !ldpc_llr_ready)
      stalled++;
  end

  // two lanes: each pair read once, a ready core never idle inside a frame, no drop at 70% ready
  int  share_cycles = 0;
  int  share_ready = 0;
  int  share_drops = 0;
  int  share_read_max = 0;
  int  fill_max = 0;
  int  frames_checked = 0;

  if (LANES == 2) begin : g_two_lanes
    int  pairs = 0;
    int  idle = 0;
    bit  in_window = 0;
    bit  apsk16 = 0;

    always @(posedge clk) begin
      if (rst_n) begin
        if (dint_rd_start)
          pairs = 0;
        else if (u_dint_rd.issue)
          pairs++;
        if (dint_rd_done) begin
          if (pairs != (u_dint_rd.apsk16 ? 676 : 675))
            report($sformatf("frame modcod %0d read with %0d pairs", u_dint_rd.frame_modcod, pairs));
          if (share_phase && cycle - read_start > share_read_max)
            share_read_max = cycle - read_start;
        end

        if (in_window && ldpc_llr_ready && !ldpc_llr_valid)
          idle++;
        if (ldpc_llr_valid && ldpc_llr_ready && ldpc_llr_sof) begin
          in_window = 1;
          idle = 0;
          apsk16 = ldpc_llr_modcod >= 5'd18 && ldpc_llr_modcod <= 5'd23;
        end
        if (ldpc_llr_valid && ldpc_llr_ready && ldpc_llr_eof && in_window) begin
          in_window = 0;
          frames_checked++;
          // the 16APSK pair at the column boundary yields no beat
          if (idle > (apsk16 ? 1 : 0))
            report($sformatf("frame modcod %0d: %0d cycles of a ready core without a beat",
                             ldpc_llr_modcod, idle));
        end
        if (bist_active)
          in_window = 0;

        if (u_dint_rd.g_fifo.u_fifo.count > fill_max)
          fill_max = u_dint_rd.g_fifo.u_fifo.count;
        if (share_phase) begin
          share_cycles++;
          share_ready += int'(ldpc_llr_ready);
          share_drops += int'(ev_drop_busy);
        end
      end
    end
  end

  // end of run
  initial begin
    int idle;
    wait (feeding_done);
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      idle = (st_dint_busy || ldpc_llr_valid) ? 0 : idle + 1;
    end
    $display("frames %0d, delivered %0d, dropped busy %0d (frame %0d), aborted %0d",
             frames, delivered, drops, dropped_frame, aborts);
    $display("stalled beats %0d, replays %0d", stalled, rewinds);
    if (LANES == 2) begin
      $display("fifo filled to %0d, %0d frames checked for a ready core left idle", fill_max, frames_checked);
      $display("back to back 32APSK: ready in %0d of %0d cycles, longest read %0d cycles, %0d dropped",
               share_ready, share_cycles, share_read_max, share_drops);
      if (fill_max != 5)
        report($sformatf("fifo filled to %0d, expected 5", fill_max));
      if (share_cycles == 0 || share_read_max == 0 || share_drops != 0)
        report("back to back 32APSK frames dropped or not run");
    end

    // the flag stays set over idle cycles until the unit is reset
    if (!stall_flag)
      report("no stall flag left set at the end of the traffic");
    repeat (20) @(posedge clk);
    #1;
    if (llr_stall !== 1'b1)
      report($sformatf("llr_stall %b after idle cycles, expected 1", llr_stall));
    rst_n <= 1'b0;
    #1;
    if (llr_stall !== 1'b0)
      report($sformatf("llr_stall %b in reset", llr_stall));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    #1;
    if (llr_stall !== 1'b0)
      report($sformatf("llr_stall %b after reset", llr_stall));
    $display("stall flag set %0d times, cleared %0d times while set, %0d clears on a refused beat",
             stall_sets, stall_clears, clears_on_stall);
    if (stall_sets < 2 || stall_clears < 2 || clears_on_stall < 1)
      report("too few stall flag sets or clears");
    if (drops != 1)
      report($sformatf("expected exactly one busy drop, saw %0d", drops));
    if (aborts < 1)
      report("bist aborted no frame");
    if (delivered + drops + aborts != frames)
      report($sformatf("%0d frames unaccounted", frames - delivered - drops - aborts));
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
