`timescale 1ns/1ps

module ctrl_regs_tb #(
  parameter int LANES = 1
);

  localparam real SYM_HALF = 4.235;
  localparam real CFG_HALF = 20.0;
  localparam logic [15:0] LLR_DEFAULT = 16'hABBD;
  localparam logic [31:0] SCRAMBLE_DEFAULT = 32'h0000_0001;
  localparam int COUNTERS = 17;
  localparam logic [31:0] ID_VALUE = 32'h4652_5804;
  // CONTROL[8] DUAL_LANE reads LANES - 1 and ignores writes
  localparam logic [31:0] DUAL_LANE = 32'(LANES - 1) << 8;

  logic        sym_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        sym_rst_n_raw = 1'b0;
  logic        cfg_rst_n_raw = 1'b0;
  logic        rst_sym_n;
  logic        rst_cfg_n;
  logic        rst_port_sym_n;
  logic        rst_port_cfg_n;
  logic        test_mode = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  logic        cfg_rx_enable;
  logic [15:0] cfg_llr_shift;
  logic [17:0] cfg_scramble_root;
  logic        cfg_scramble_bypass;

  logic [3:0]  ev_frame_mod = '0;
  logic [4:0]  ev_reject = '0;
  logic        ev_truncated = 1'b0;
  logic        ev_abort_fe = 1'b0;
  logic        ev_abort_dint = 1'b0;
  logic        ev_abort_bch = 1'b0;
  logic        ev_drop_busy = 1'b0;
  logic        ev_bch_pass = 1'b0;
  logic        ev_bch_fail = 1'b0;
  logic [4:0]  ev_bch_corrected = '0;
  logic        ev_bch_len_error = 1'b0;
  logic        ev_bch_dropped = 1'b0;
  logic        st_fe_busy = 1'b0;
  logic        st_dint_busy = 1'b0;
  logic        st_bch_busy = 1'b0;
  logic        bist_active = 1'b0;
  logic        ldpc_stall = 1'b0;
  logic        count_clear;
  logic        frame_start = 1'b0;
  logic [23:0] trk_frequency = 24'hF0_1234;
  logic        cfg_seed_load;
  logic [23:0] cfg_seed;

  int          errors = 0;
  int          checks = 0;
  logic [31:0] expected [COUNTERS];
  bit          events_on = 1'b0;
  int          step_add [COUNTERS];

  // asynchronous clocks, the symbol clock starts with an odd phase
  initial begin
    #1.37;
    forever #SYM_HALF sym_clk = ~sym_clk;
  end

  always #CFG_HALF cfg_clk = ~cfg_clk;

  frx_reset_sync u_rst_sym (
    .clk        (sym_clk),
    .rst_n_raw  (sym_rst_n_raw),
    .test_mode  (test_mode),
    .rst_n_sync (rst_sym_n),
    .port_rst_n (rst_port_sym_n)
  );

  frx_reset_sync u_rst_cfg (
    .clk        (cfg_clk),
    .rst_n_raw  (cfg_rst_n_raw),
    .test_mode  (test_mode),
    .rst_n_sync (rst_cfg_n),
    .port_rst_n (rst_port_cfg_n)
  );

  frx_regs #(
    .LLR_SHIFT_DEFAULT (LLR_DEFAULT),
    .LANES             (LANES)
  ) u_regs (
    .scan_en (1'b0),
    .cfg_clk          (cfg_clk),
    .rst_cfg_n        (rst_cfg_n),
    .rst_port_n       (rst_port_cfg_n),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .sym_clk          (sym_clk),
    .rst_sym_n        (rst_sym_n),
    .cfg_rx_enable    (cfg_rx_enable),
    .cfg_llr_shift    (cfg_llr_shift),
    .cfg_scramble_root   (cfg_scramble_root),
    .cfg_scramble_bypass (cfg_scramble_bypass),
    .ev_frame_mod     (ev_frame_mod),
    .ev_reject        (ev_reject),
    .ev_truncated     (ev_truncated),
    .ev_abort_fe      (ev_abort_fe),
    .ev_abort_dint    (ev_abort_dint),
    .ev_abort_bch     (ev_abort_bch),
    .ev_drop_busy     (ev_drop_busy),
    .ev_bch_pass      (ev_bch_pass),
    .ev_bch_fail      (ev_bch_fail),
    .ev_bch_corrected (ev_bch_corrected),
    .ev_bch_len_error (ev_bch_len_error),
    .ev_bch_dropped   (ev_bch_dropped),
    .st_fe_busy       (st_fe_busy),
    .st_dint_busy     (st_dint_busy),
    .st_bch_busy      (st_bch_busy),
    .bist_active      (bist_active),
    .ldpc_stall       (ldpc_stall),
    .count_clear      (count_clear),
    .cfg_seed_load    (cfg_seed_load),
    .cfg_seed         (cfg_seed),
    .frame_start      (frame_start),
    .trk_frequency    (trk_frequency)
  );

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  function automatic logic [31:0] saturate(input logic [31:0] count, input int add);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(add);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // port rules: no acknowledge in reset or without a request
  always @(posedge cfg_clk) begin
    #1;
    if (!rst_cfg_n && cfg_ack !== 1'b0) begin
      fail("cfg_ack high while the cfg domain is in reset");
    end
    if (rst_cfg_n !== 1'bx && cfg_ack === 1'bx) begin
      fail("cfg_ack unknown");
    end
  end

  // the port registers are at their reset values after every edge that samples the port reset
  // low, and after the first edge that follows the domain's release, which samples idle logic
  logic        domain_at_last_edge = 1'bx;

  always @(posedge cfg_clk) begin
    logic port_now;
    logic domain_before;
    port_now = rst_port_cfg_n;
    domain_before = domain_at_last_edge;
    domain_at_last_edge = rst_cfg_n;
    #0.5;
    if (port_now === 1'b0 || domain_before === 1'b0) begin
      checks++;
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg port registers %b %h, expected 0 (port reset %b, domain before %b)",
                       cfg_ack, cfg_rdata, port_now, domain_before));
      end
    end
  end

  // port outputs change on cfg_clk edges only, never through an asynchronous clear
  realtime     cfg_edge_time = -1.0;
  int          port_changes = 0;

  always @(posedge cfg_clk) cfg_edge_time = $realtime;

  always @(cfg_ack or cfg_rdata) begin
    if ($realtime > 0.0) begin
      port_changes++;
      if ($realtime != cfg_edge_time) begin
        fail($sformatf("cfg_ack or cfg_rdata changed at %0.3f ns, off a cfg_clk edge", $realtime));
      end
    end
  end

  // accesses that a sym reset cut in the handshake
  int          sym_aborts = 0;
  int          cut_zero = 0;
  int          cut_value = 0;

  always @(posedge cfg_clk) begin
    if (u_regs.state_q == u_regs.ACCESS_SYM && !u_regs.sym_ack_sync && !u_regs.sym_alive_sync) begin
      sym_aborts++;
    end
  end

  // count_clear is sampled between edges, so that the edge it acts on is the next rising one;
  // every pulse must come from a COUNT_CLEAR write and leave every counter at 0 after its edge
  logic        clear_level = 1'b0;
  bit          clear_allowed = 1'b0;
  int          clear_edges = 0;
  bit          counts_before_clear = 1'b0;

  always @(negedge sym_clk) clear_level = count_clear;

  always @(posedge sym_clk) begin
    if (clear_level === 1'b1) begin
      clear_edges++;
      counts_before_clear = |u_regs.count_q;

      // events driven before the previous edge reach the counters at this edge and are lost
      for (int index = 0; index < COUNTERS; index++) begin
        expected[index] = 32'(step_add[index]);
      end
      if (!clear_allowed) begin
        fail("count_clear high without a COUNT_CLEAR write");
      end
      #0.2;
      for (int index = 0; index < COUNTERS; index++) begin
        if (u_regs.count_q[index] !== '0) begin
          fail($sformatf("counter %0d is %0d after the count_clear edge", index, u_regs.count_q[index]));
        end
      end
    end else if (rst_sym_n === 1'b1 && clear_level !== 1'b0) begin
      fail("count_clear unknown");
    end
  end

  // acknowledge latency in cfg_clk edges after the request is raised, by kind of register
  int          local_min = 1000;
  int          local_max = 0;
  int          sym_min = 1000;
  int          sym_max = 0;
  bit          measure = 1'b0;
  int          copy_max = 0;

  // four-phase master; a negative timeout waits without limit
  task automatic access(input logic is_write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int timeout = 200);
    int cycles;
    @(posedge cfg_clk);
    #2;
    cfg_req = 1'b1;
    cfg_write = is_write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    clear_allowed = is_write && addr == 8'h03;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && (timeout < 0 || cycles < timeout));
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("access to %02h hangs", addr));
    end
    rdata = cfg_rdata;
    if (measure) begin
      if ((addr == 8'h04 && !is_write) || (addr >= 8'h20 && addr <= 8'h30 && !is_write) || (addr == 8'h03 && is_write)) begin
        sym_min = cycles < sym_min ? cycles : sym_min;
        sym_max = cycles > sym_max ? cycles : sym_max;
      end else begin
        local_min = cycles < local_min ? cycles : local_min;
        local_max = cycles > local_max ? cycles : local_max;
      end
    end
    #2;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < 20);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stays high after cfg_req falls");
    end
    clear_allowed = 1'b0;
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    checks++;
    if (rdata !== value) begin
      fail($sformatf("%s (%02h) reads %h, expected %h", name, addr, rdata, value));
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, addr, value, rdata);
    checks++;
    if (rdata !== 32'd0) begin
      fail($sformatf("write to %02h returns %h", addr, rdata));
    end
  endtask

  task automatic check_counters(input string when);
    for (int index = 0; index < COUNTERS; index++) begin
      check_read(8'h20 + 8'(index), expected[index], $sformatf("counter %0d %s", index, when));
    end
  endtask

  task automatic clear_expected();
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = '0;
    end
  endtask

  // the sym copies must reach the cfg values within 16 cfg cycles
  function automatic logic [31:0] scramble_copy();
    return {cfg_scramble_bypass, 13'd0, cfg_scramble_root};
  endfunction

  task automatic check_sym_copies(input logic rx_enable, input logic [15:0] llr_shift, input logic [31:0] scramble,
                                  input string when);
    int cycles;
    cycles = 0;
    while ((cfg_rx_enable !== rx_enable || cfg_llr_shift !== llr_shift || scramble_copy() !== scramble)
           && cycles < 16) begin
      @(posedge cfg_clk);
      cycles++;
    end
    checks++;
    copy_max = cycles > copy_max ? cycles : copy_max;
    if (cfg_rx_enable !== rx_enable || cfg_llr_shift !== llr_shift || scramble_copy() !== scramble) begin
      fail($sformatf("sym copies %b %h %h, expected %b %h %h %s", cfg_rx_enable, cfg_llr_shift, scramble_copy(),
                     rx_enable, llr_shift, scramble, when));
    end
  endtask

  // random events on sym_clk, counted by the bench
  always @(posedge sym_clk) begin
    #0.5;
    for (int index = 0; index < COUNTERS; index++) begin
      step_add[index] = 0;
    end
    ev_frame_mod = '0;
    ev_reject = '0;
    ev_truncated = 1'b0;
    ev_abort_fe = 1'b0;
    ev_abort_dint = 1'b0;
    ev_abort_bch = 1'b0;
    ev_drop_busy = 1'b0;
    ev_bch_pass = 1'b0;
    ev_bch_fail = 1'b0;
    ev_bch_corrected = '0;
    ev_bch_len_error = 1'b0;
    ev_bch_dropped = 1'b0;
    if (events_on) begin
      if ($urandom_range(3) == 0) begin
        ev_frame_mod[$urandom_range(3)] = 1'b1;
      end
      if ($urandom_range(7) == 0) begin
        ev_reject[$urandom_range(4)] = 1'b1;
      end
      ev_truncated = ($urandom_range(9) == 0);
      ev_abort_fe = ($urandom_range(5) == 0);
      ev_abort_dint = ($urandom_range(5) == 0);
      ev_abort_bch = ($urandom_range(5) == 0);
      ev_drop_busy = ($urandom_range(11) == 0);
      ev_bch_pass = ($urandom_range(2) == 0);
      ev_bch_fail = !ev_bch_pass && ($urandom_range(3) == 0);
      ev_bch_corrected = 5'($urandom_range(31));
      ev_bch_len_error = ev_bch_fail && ($urandom_range(1) == 0);
      ev_bch_dropped = ($urandom_range(13) == 0);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        step_add[bit_index] = int'(ev_frame_mod[bit_index]);
      end
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        step_add[4 + bit_index] = int'(ev_reject[bit_index]);
      end
      step_add[9] = int'(ev_truncated);
      step_add[10] = int'(ev_drop_busy);
      step_add[11] = int'(ev_abort_fe) + int'(ev_abort_dint) + int'(ev_abort_bch);
      step_add[12] = int'(ev_bch_pass);
      step_add[13] = int'(ev_bch_fail);
      step_add[14] = ev_bch_pass ? int'(ev_bch_corrected) : 0;
      step_add[15] = int'(ev_bch_len_error);
      step_add[16] = int'(ev_bch_dropped);
      for (int index = 0; index < COUNTERS; index++) begin
        expected[index] = saturate(expected[index], step_add[index]);
      end
    end
  end

  task automatic run_events(input int cycles);
    @(posedge sym_clk);
    events_on = 1'b1;
    repeat (cycles) @(posedge sym_clk);
    events_on = 1'b0;
    repeat (2) @(posedge sym_clk);
  endtask

  task automatic check_status(input logic [3:0] bits);
    @(posedge sym_clk);
    #0.5;
    {bist_active, st_bch_busy, st_dint_busy, st_fe_busy} = bits;
    check_read(8'h04, {26'd0, ldpc_stall, 1'b1, bits}, $sformatf("status %b, ldpc_stall %b", bits, ldpc_stall));
  endtask

  // a COUNT_CLEAR write clears at exactly one sym_clk edge, the third after cfg_clk edge R+1 or the
  // fourth, where R is the first edge that samples the request
  int          clear_offset_min = 1000;
  int          clear_offset_max = 0;

  task automatic timed_clear(input string when);
    int edges_before;
    int sym_edges;
    edges_before = clear_edges;
    sym_edges = 0;
    fork
      write(8'h03, 32'd1);
      begin
        repeat (3) @(posedge cfg_clk);
        if (clear_edges != edges_before) begin
          fail($sformatf("%s: counters cleared before cfg_clk edge R+1", when));
        end
        while (clear_edges == edges_before && sym_edges < 12) begin
          @(posedge sym_clk);
          #0.1;
          sym_edges++;
        end
      end
    join
    checks++;
    clear_offset_min = sym_edges < clear_offset_min ? sym_edges : clear_offset_min;
    clear_offset_max = sym_edges > clear_offset_max ? sym_edges : clear_offset_max;
    if (clear_edges != edges_before + 1) begin
      fail($sformatf("%s: %0d count_clear edges for one write", when, clear_edges - edges_before));
    end else if (sym_edges < 3 || sym_edges > 4) begin
      fail($sformatf("%s: clear at sym_clk edge %0d after cfg_clk edge R+1, expected 3 or 4", when, sym_edges));
    end
  endtask

  task automatic sym_reset(input real low_ns);
    sym_rst_n_raw = 1'b0;
    #(low_ns);
    sym_rst_n_raw = 1'b1;
  endtask

  task automatic cfg_reset(input real low_ns);
    cfg_rst_n_raw = 1'b0;
    #(low_ns);
    cfg_rst_n_raw = 1'b1;
  endtask

  // the ID read is held with cfg_ack high while cfg_rst_n falls, stays low and rises, and the
  // request is kept up throughout, so the first edge that may answer it is visible
  task automatic expect_port(input string when, input logic port_n, input logic domain_n, input logic ack,
                             input logic [31:0] rdata);
    checks++;
    if (rst_port_cfg_n !== port_n || rst_cfg_n !== domain_n || cfg_ack !== ack || cfg_rdata !== rdata) begin
      fail($sformatf("%s: port reset %b domain reset %b cfg_ack %b cfg_rdata %h, expected %b %b %b %h", when,
                     rst_port_cfg_n, rst_cfg_n, cfg_ack, cfg_rdata, port_n, domain_n, ack, rdata));
    end
  endtask

  task automatic port_reset_edges(input logic bypass);
    string mode;
    mode = bypass ? "test mode" : "function mode";
    test_mode = bypass;
    @(posedge cfg_clk);
    #2;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = '0;
    repeat (3) @(posedge cfg_clk);
    #2;
    expect_port({mode, ", request held"}, 1'b1, 1'b1, 1'b1, ID_VALUE);

    // assertion
    #10;
    cfg_rst_n_raw = 1'b0;
    if (bypass) begin
      #1;
      expect_port({mode, ", pin low, before the next edge"}, 1'b0, 1'b0, 1'b1, ID_VALUE);
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 1 after the pin falls"}, 1'b0, 1'b0, 1'b0, 32'd0);
    end else begin
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 1 after the pin falls"}, 1'b1, 1'b1, 1'b1, ID_VALUE);
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 2, stage 2 low"}, 1'b0, 1'b1, 1'b1, ID_VALUE);
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 3, ports reset and domain cleared"}, 1'b0, 1'b0, 1'b0, 32'd0);
    end
    repeat (4) begin
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", in reset"}, 1'b0, 1'b0, 1'b0, 32'd0);
    end

    // release, the request still held
    #10;
    cfg_rst_n_raw = 1'b1;
    if (bypass) begin
      #1;
      expect_port({mode, ", pin high, before the next edge"}, 1'b1, 1'b1, 1'b0, 32'd0);
    end else begin
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 1 after the pin rises"}, 1'b0, 1'b0, 1'b0, 32'd0);
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 2 after the pin rises"}, 1'b0, 1'b0, 1'b0, 32'd0);
      @(posedge cfg_clk);
      #0.5;
      expect_port({mode, ", edge 3, domain released"}, 1'b1, 1'b1, 1'b0, 32'd0);
    end
    @(posedge cfg_clk);
    #0.5;
    expect_port({mode, ", first edge of the port registers, idle logic"}, 1'b1, 1'b1, 1'b0, 32'd0);
    @(posedge cfg_clk);
    #0.5;
    expect_port({mode, ", held request answered"}, 1'b1, 1'b1, 1'b1, ID_VALUE);

    #2;
    cfg_req = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #2;
    expect_port({mode, ", request dropped"}, 1'b1, 1'b1, 1'b0, ID_VALUE);
    test_mode = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  initial begin
    logic [31:0] rdata;
    int          first_ok;

    clear_expected();
    #200;
    sym_rst_n_raw = 1'b1;
    cfg_rst_n_raw = 1'b1;

    // reset values
    measure = 1'b1;
    check_read(8'h00, ID_VALUE, "id");
    check_read(8'h01, DUAL_LANE | 32'd1, "control");
    check_read(8'h02, {16'd0, LLR_DEFAULT}, "llr_shift");
    check_read(8'h03, 32'd0, "count_clear");
    check_read(8'h04, 32'h10, "status");
    check_read(8'h05, SCRAMBLE_DEFAULT, "scramble");
    check_counters("after reset");
    check_read(8'h06, {{8{trk_frequency[23]}}, trk_frequency}, "frequency word, sign-extended");
    check_read(8'h07, 32'd0, "unmapped 07");
    check_read(8'h31, 32'd0, "unmapped 31");
    check_read(8'hFF, 32'd0, "unmapped ff");
    check_sym_copies(1'b1, LLR_DEFAULT, SCRAMBLE_DEFAULT, "after reset");

    // control registers
    write(8'h01, 32'hFFFF_FFFE);
    write(8'h02, 32'h1234_A5C3);
    check_sym_copies(1'b0, 16'hA5C3, SCRAMBLE_DEFAULT, "right after the write");
    check_read(8'h01, DUAL_LANE, "control written");
    if (LANES == 2) begin
      write(8'h01, 32'h0000_0000);
      check_read(8'h01, DUAL_LANE, "control written with zeros");
    end
    check_read(8'h02, 32'h0000_A5C3, "llr_shift written");
    check_sym_copies(1'b0, 16'hA5C3, SCRAMBLE_DEFAULT, "after writes");

    // scramble: root and bypass, other bits read 0
    write(8'h05, 32'hFFFF_FFFF);
    check_read(8'h05, 32'h8003_FFFF, "scramble all ones");
    check_sym_copies(1'b0, 16'hA5C3, 32'h8003_FFFF, "after scramble all ones");
    write(8'h05, 32'h7FFE_A5A5);
    check_read(8'h05, 32'h0002_A5A5, "scramble root only");
    check_sym_copies(1'b0, 16'hA5C3, 32'h0002_A5A5, "after scramble root only");
    write(8'h05, 32'h8001_2345);
    check_sym_copies(1'b0, 16'hA5C3, 32'h8001_2345, "right after the scramble write");
    check_read(8'h05, 32'h8001_2345, "scramble written");
    check_read(8'h02, 32'h0000_A5C3, "llr_shift after scramble writes");

    // read-only and unmapped writes are ignored
    write(8'h00, 32'hDEAD_BEEF);
    write(8'h04, 32'hFFFF_FFFF);
    write(8'h21, 32'h0000_0055);
    write(8'h77, 32'h0000_0055);
    check_read(8'h00, ID_VALUE, "id after write");
    check_read(8'h04, 32'h10, "status after write");
    check_read(8'h05, 32'h8001_2345, "scramble after ignored writes");
    check_counters("after ignored writes");

    // status bits
    for (int bits = 1; bits < 16; bits = bits * 2) begin
      check_status(4'(bits));
    end
    check_status(4'hF);
    check_status(4'h0);

    // counters
    run_events(3000);
    check_counters("after events");

    // reads while events run stay between the counts before and after
    fork
      run_events(400);
      begin
        logic [31:0] count_before;
        repeat (3) @(posedge cfg_clk);
        count_before = expected[12];
        access(1'b0, 8'h2C, 32'd0, rdata);
        checks++;
        if (rdata < count_before || rdata > expected[12]) begin
          fail($sformatf("pass count %0d read in flight outside %0d..%0d", rdata, count_before, expected[12]));
        end
      end
    join
    check_counters("after reads in flight");

    // counter clear
    write(8'h03, 32'd1);
    clear_expected();
    check_counters("after clear");

    // the clear edge, with events running up to it
    for (int round = 0; round < 16; round++) begin
      run_events(50 + 7 * round);
      fork
        run_events(60);
        timed_clear($sformatf("clear %0d", round));
      join
      checks++;
      if (!counts_before_clear) begin
        fail($sformatf("clear %0d: counters were 0 before the count_clear edge", round));
      end
      if (round % 4 == 3) begin
        check_counters($sformatf("after timed clear %0d", round));
      end
    end
    check_counters("after timed clears");

    // LDPC_STALL in STATUS, taken with the rest of the word
    ldpc_stall = 1'b1;
    check_status(4'h0);
    check_status(4'hF);
    check_status(4'h5);
    ldpc_stall = 1'b0;
    check_status(4'h5);
    check_status(4'h0);
    ldpc_stall = 1'b1;
    check_read(8'h04, 32'h30, "status with ldpc_stall, read twice");
    check_read(8'h04, 32'h30, "status with ldpc_stall, read twice");
    ldpc_stall = 1'b0;
    check_read(8'h04, 32'h10, "status with ldpc_stall low");

    // saturation
    run_events(200);
    force u_regs.count_q[14] = 32'hFFFF_FF00;
    force u_regs.count_q[0] = 32'hFFFF_FFFE;
    #1;
    release u_regs.count_q[14];
    release u_regs.count_q[0];
    expected[14] = 32'hFFFF_FF00;
    expected[0] = 32'hFFFF_FFFE;
    run_events(400);
    check_read(8'h20, 32'hFFFF_FFFF, "frames qpsk saturated");
    check_read(8'h2E, 32'hFFFF_FFFF, "corrected saturated");
    write(8'h03, 32'd0);
    clear_expected();
    check_counters("after second clear");

    // sym reset alone: counters cleared, control kept, sym copies repaired
    measure = 1'b0;
    run_events(500);
    sym_reset(300.0);
    clear_expected();
    check_read(8'h02, 32'h0000_A5C3, "llr_shift after sym reset");
    check_read(8'h05, 32'h8001_2345, "scramble after sym reset");
    check_counters("after sym reset");
    check_sym_copies(1'b0, 16'hA5C3, 32'h8001_2345, "after sym reset");
    write(8'h01, 32'd1);
    sym_rst_n_raw = 1'b0;
    #100;
    checks++;
    if (cfg_rx_enable !== 1'b0 || cfg_llr_shift !== LLR_DEFAULT || scramble_copy() !== SCRAMBLE_DEFAULT) begin
      fail($sformatf("sym copies %b %h %h in sym reset, expected 0 and the reset values",
                     cfg_rx_enable, cfg_llr_shift, scramble_copy()));
    end
    sym_rst_n_raw = 1'b1;
    check_sym_copies(1'b1, 16'hA5C3, 32'h8001_2345, "after second sym reset");

    // accesses while sym is held in reset complete with zero
    run_events(300);
    sym_rst_n_raw = 1'b0;
    clear_expected();
    #100;
    check_read(8'h04, 32'd0, "status in sym reset");
    ldpc_stall = 1'b1;
    check_read(8'h04, 32'd0, "status in sym reset, ldpc_stall high");
    ldpc_stall = 1'b0;
    check_read(8'h2C, 32'd0, "pass count in sym reset");
    write(8'h03, 32'd1);
    check_read(8'h01, DUAL_LANE | 32'd1, "control in sym reset");
    check_read(8'h00, ID_VALUE, "id in sym reset");

    // first cycle after the sym reset ends: zero or the value, never a hang
    @(posedge cfg_clk);
    sym_rst_n_raw = 1'b1;
    access(1'b0, 8'h04, 32'd0, rdata);
    checks++;
    if (rdata !== 32'd0 && rdata !== 32'h10) begin
      fail($sformatf("status right after sym reset reads %h", rdata));
    end
    check_read(8'h04, 32'h10, "status after sym reset");

    // sym reset cutting a counter read, at every offset over the access
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] count_before;
      run_events(100);
      count_before = expected[12];
      fork
        access(1'b0, 8'h2C, 32'd0, rdata);
        begin
          #(3.0 + offset * 5.3);
          sym_reset(170.0);
        end
      join
      clear_expected();
      checks++;
      if (rdata === 32'd0) begin
        cut_zero++;
      end else begin
        cut_value++;
      end
      if (rdata !== 32'd0 && rdata !== count_before) begin
        fail($sformatf("read cut by sym reset at %0d returns %0d, expected 0 or %0d", offset, rdata, count_before));
      end
      check_read(8'h2C, 32'd0, "pass count after cut");
    end

    // sym reset cutting a counter clear
    for (int offset = 0; offset < 40; offset++) begin
      run_events(100);
      fork
        write(8'h03, 32'd1);
        begin
          #(3.0 + offset * 7.1);
          sym_reset(170.0);
        end
      join
      clear_expected();
      check_counters("after clear cut by sym reset");
    end

    // cfg reset alone: control back to defaults, counters kept
    run_events(500);
    write(8'h02, 32'h0000_5A5A);
    write(8'h01, 32'd0);
    check_sym_copies(1'b0, 16'h5A5A, 32'h8001_2345, "before cfg reset");
    ldpc_stall = 1'b1;
    cfg_reset(100.0);
    check_read(8'h04, 32'h30, "status after cfg reset, ldpc_stall kept");
    ldpc_stall = 1'b0;
    check_read(8'h01, DUAL_LANE | 32'd1, "control after cfg reset");
    check_read(8'h02, {16'd0, LLR_DEFAULT}, "llr_shift after cfg reset");
    check_read(8'h05, SCRAMBLE_DEFAULT, "scramble after cfg reset");
    check_sym_copies(1'b1, LLR_DEFAULT, SCRAMBLE_DEFAULT, "after cfg reset");
    check_counters("after cfg reset");

    // cfg reset cutting a sym read: the held request completes after the release
    for (int offset = 0; offset < 30; offset++) begin
      fork
        access(1'b0, 8'h2C, 32'd0, rdata, -1);
        begin
          #(3.0 + offset * 9.7);
          cfg_reset(80.0 + offset);
        end
      join
      checks++;
      if (rdata !== expected[12]) begin
        fail($sformatf("read cut by cfg reset at %0d returns %0d, expected %0d", offset, rdata, expected[12]));
      end
    end

    // cfg reset cutting a control write: either the write or the default stands
    for (int offset = 0; offset < 12; offset++) begin
      fork
        write(8'h02, 32'h0000_3C3C);
        begin
          #(3.0 + offset * 7.0);
          cfg_reset(60.0);
        end
      join
      access(1'b0, 8'h02, 32'd0, rdata);
      checks++;
      if (rdata !== 32'h0000_3C3C && rdata !== {16'd0, LLR_DEFAULT}) begin
        fail($sformatf("llr_shift after cut write reads %h", rdata));
      end
      check_sym_copies(1'b1, rdata[15:0], SCRAMBLE_DEFAULT, "after cut write");
    end

    // first cycle after the cfg reset ends
    cfg_rst_n_raw = 1'b0;
    #100;
    @(posedge cfg_clk);
    #2;
    cfg_rst_n_raw = 1'b1;
    check_read(8'h2C, expected[12], "pass count right after cfg reset");
    cfg_rst_n_raw = 1'b0;
    #100;
    @(posedge cfg_clk);
    #2;
    cfg_rst_n_raw = 1'b1;
    wait (rst_cfg_n === 1'b1);
    #1;
    check_read(8'h00, ID_VALUE, "id in the first cycle after cfg reset");

    // both resets
    write(8'h05, 32'h8000_0F0F);
    check_sym_copies(1'b1, LLR_DEFAULT, 32'h8000_0F0F, "before both resets");
    fork
      sym_reset(200.0);
      cfg_reset(200.0);
    join
    clear_expected();
    check_counters("after both resets");
    check_read(8'h05, SCRAMBLE_DEFAULT, "scramble after both resets");
    check_sym_copies(1'b1, LLR_DEFAULT, SCRAMBLE_DEFAULT, "after both resets");

    // cfg port registers around a cfg reset, edge by edge, with a read of ID held over it
    port_reset_edges(1'b0);
    port_reset_edges(1'b1);

    $display("ctrl_regs_tb: reads cut by a sym reset: %0d gave 0, %0d the value; %0d handshakes aborted", cut_zero, cut_value, sym_aborts);
    if (sym_aborts == 0) begin
      fail("no handshake was cut by a sym reset");
    end
    $display("ctrl_regs_tb: acknowledge after %0d to %0d cfg_clk edges (cfg registers), %0d to %0d (sym registers)", local_min, local_max, sym_min, sym_max);
    $display("ctrl_regs_tb: %0d count_clear edges, timed clears at sym_clk edge %0d to %0d after cfg_clk edge R+1",
             clear_edges, clear_offset_min, clear_offset_max);
    $display("ctrl_regs_tb: sym copies settled at most %0d cfg_clk cycles after the acknowledge or reset", copy_max);
    $display("ctrl_regs_tb: %0d changes of cfg_ack or cfg_rdata, every one on a cfg_clk edge", port_changes);
    $display("ctrl_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
