`timescale 1ns/1ps

module ctrl_reset_tb;

  localparam real HALF = 4.235;
  localparam int PORT_BITS = 98;
  localparam logic [PORT_BITS-1:0] READY_BIT = PORT_BITS'(1) << 89;

  logic         clk = 1'b0;
  logic         rst_raw_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         rst_n;
  logic         rst_port_n;

  always #HALF clk = ~clk;

  frx_reset_sync u_rst (
    .clk        (clk),
    .rst_n_raw  (rst_raw_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n),
    .port_rst_n (rst_port_n)
  );

  // memory read data is a fixed pattern, the port registers only need to be loaded from it
  logic [383:0] bank_rdata;
  logic [127:0] buf_rdata;

  assign bank_rdata = {6{64'h0123_4567_89AB_CDEF}};
  assign buf_rdata = {2{64'hA5C3_5A3C_F00F_9669}};

  // deinterleaver read side
  logic         rd_start = 1'b0;
  logic [2:0]   rd_read;
  logic [26:0]  rd_addr;
  logic         rd_done;
  logic         rd_pending;
  logic         ldpc_llr_valid;
  logic         ldpc_llr_ready = 1'b1;
  logic         ldpc_llr_sof;
  logic         ldpc_llr_eof;
  logic [4:0]   ldpc_llr_modcod;
  logic [119:0] ldpc_llr_data;
  logic         llr_stall;

  frx_dint_rd u_dint_rd (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_port_n      (rst_port_n),
    .bist_active     (1'b0),
    .rd_start        (rd_start),
    .rd_set          (1'b0),
    .rd_modcod       (5'd4),
    .rd_read         (rd_read),
    .rd_addr         (rd_addr),
    .rd_done         (rd_done),
    .rd_pending      (rd_pending),
    .bank_rdata      (bank_rdata),
    .ldpc_llr_valid  (ldpc_llr_valid),
    .ldpc_llr_ready  (ldpc_llr_ready),
    .ldpc_llr_sof    (ldpc_llr_sof),
    .ldpc_llr_eof    (ldpc_llr_eof),
    .ldpc_llr_modcod (ldpc_llr_modcod),
    .ldpc_llr_data   (ldpc_llr_data),
    .stall_clear     (1'b0),
    .llr_stall       (llr_stall)
  );

  // syndrome side, only its ready register matters here
  logic         ldpc_hard_valid = 1'b0;
  logic         ldpc_hard_ready;
  logic         syn_valid;
  logic         wr_valid;
  logic         wr_buffer;
  logic [7:0]   wr_addr;
  logic [63:0]  wr_data;

  frx_bch_syn u_bch_syn (
    .scan_en (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_port_n       (rst_port_n),
    .bist_active      (1'b0),
    .ldpc_hard_valid  (ldpc_hard_valid),
    .ldpc_hard_ready  (ldpc_hard_ready),
    .ldpc_hard_sof    (1'b1),
    .ldpc_hard_eof    (1'b0),
    .ldpc_hard_modcod (5'd1),
    .ldpc_hard_data   (16'hFFFF),
    .wr_valid         (wr_valid),
    .wr_buffer        (wr_buffer),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .syn_valid        (syn_valid),
    .syn_taken        (1'b0),
    .syn_values       (),
    .syn_code         (),
    .syn_modcod       (),
    .syn_buffer       (),
    .release_valid    (1'b0),
    .release_buffer   (1'b0),
    .frame_fail       (),
    .ev_bch_len_error (),
    .ev_bch_dropped   (),
    .ev_abort_bch     (),
    .st_bch_busy      ()
  );

  // output side, with a locator of degree 0 and a search that finds no root
  logic         lambda_valid = 1'b0;
  logic         lambda_taken;
  logic         search_step;
  logic         flags_valid = 1'b0;
  logic         dfr_valid;
  logic         dfr_ready = 1'b1;
  logic         dfr_sof;
  logic         dfr_eof;
  logic         dfr_pass;
  logic [4:0]   dfr_modcod;
  logic [15:0]  dfr_data;

  frx_bch_out #(
    .LANES (1)
  ) u_bch_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_port_n       (rst_port_n),
    .bist_active      (1'b0),
    .lambda_valid     (lambda_valid),
    .lambda_taken     (lambda_taken),
    .lambda_degree    (4'd0),
    .lambda_length    (5'd0),
    .lambda_code      (4'd0),
    .lambda_modcod    (5'd1),
    .lambda_buffer    (1'b0),
    .search_step      (search_step),
    .flags_valid      (flags_valid),
    .flags            (8'd0),
    .wr_valid         (1'b0),
    .wr_buffer        (1'b0),
    .wr_addr          (8'd0),
    .wr_data          (64'd0),
    .buf_req          (),
    .buf_write        (),
    .buf_addr         (),
    .buf_wdata        (),
    .buf_rdata        (buf_rdata),
    .release_valid    (),
    .release_buffer   (),
    .frame_fail       (1'b0),
    .dfr_valid        (dfr_valid),
    .dfr_ready        (dfr_ready),
    .dfr_sof          (dfr_sof),
    .dfr_eof          (dfr_eof),
    .dfr_pass         (dfr_pass),
    .dfr_modcod       (dfr_modcod),
    .dfr_data         (dfr_data),
    .ev_bch_pass      (),
    .ev_bch_fail      (),
    .ev_bch_corrected ()
  );

  always @(posedge clk) flags_valid <= search_step;

  // memory test port, read back from the fixed pattern
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_ren = 1'b0;
  logic [63:0]  bist_dout;
  logic         bist_active;

  frx_bist u_bist (
    .scan_en (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_port_n    (rst_port_n),
    .bist_en       (bist_en),
    .bist_sel      (3'd0),
    .bist_men      (bist_men),
    .bist_wen      (1'b0),
    .bist_ren      (bist_ren),
    .bist_addr     (9'd0),
    .bist_din      (64'd0),
    .bist_bm       (64'd0),
    .bist_dout     (bist_dout),
    .bist_active   (bist_active),
    .mem_bist_en   (),
    .mem_bist_hold (),
    .mem_bist_men  (),
    .mem_bist_wen  (),
    .mem_bist_ren  (),
    .mem_bist_addr (),
    .mem_bist_din  (),
    .mem_bist_bm   (),
    .bank_rdata    (bank_rdata),
    .buf_rdata     (buf_rdata)
  );

  // every output port register that has a reset value
  logic [PORT_BITS-1:0] ports;

  assign ports = {ldpc_llr_valid, ldpc_llr_sof, ldpc_llr_eof, ldpc_llr_modcod, ldpc_hard_ready,
                  dfr_valid, dfr_sof, dfr_eof, dfr_pass, dfr_modcod, dfr_data, bist_dout};

  int errors = 0;
  int checks = 0;
  int port_changes = 0;
  int rule_checks = 0;

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // ports change on clock edges only, never through an asynchronous clear
  realtime edge_time = -1.0;

  always @(posedge clk) edge_time = $realtime;

  always @(ports) begin
    if ($realtime > 0.0) begin
      port_changes++;
      if ($realtime != edge_time) begin
        fail($sformatf("port registers changed at %0.3f ns, off a clock edge", $realtime));
      end
    end
  end

  // after an edge that samples the port reset low, every port register is at its reset value;
  // after the first edge past the domain's release they hold what the idle logic gives, which is
  // the reset value for all but ldpc_hard_ready
  logic domain_at_last_edge = 1'bx;

  always @(posedge clk) begin
    logic port_now;
    logic domain_before;
    port_now = rst_port_n;
    domain_before = domain_at_last_edge;
    domain_at_last_edge = rst_n;
    #0.2;
    if (port_now === 1'b0 && ports !== '0) begin
      fail($sformatf("port registers %h after an edge in port reset", ports));
    end
    if (domain_before === 1'b0 && (ports & ~READY_BIT) !== '0) begin
      fail($sformatf("port registers %h on the first edge after the domain's reset", ports));
    end
    if (port_now === 1'b0 || domain_before === 1'b0) begin
      rule_checks++;
    end
  end

  // stimulus
  typedef enum {
    HOLD_FIRST,
    HOLD_LAST,
    FLOW
  } hold_t;

  hold_t hold = FLOW;

  always @(posedge clk) begin
    logic taken;
    taken = lambda_taken && rst_n;
    #0.5;
    case (hold)
      HOLD_FIRST: begin
        ldpc_llr_ready = 1'b0;
        dfr_ready = 1'b0;
      end
      HOLD_LAST: begin
        ldpc_llr_ready = !(ldpc_llr_valid && ldpc_llr_eof);
        dfr_ready = !(dfr_valid && dfr_eof);
      end
      default: begin
        ldpc_llr_ready = 1'b1;
        dfr_ready = 1'b1;
      end
    endcase
    if (taken) begin
      lambda_valid = 1'b0;
    end
  end

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  task automatic bist_read();
    step();
    bist_en = 1'b1;
    repeat (3) step();
    bist_men = 1'b1;
    bist_ren = 1'b1;
    step();
    bist_men = 1'b0;
    bist_ren = 1'b0;
    step();
    bist_en = 1'b0;
    repeat (8) step();
  endtask

  task automatic start_frames(input hold_t mode);
    hold = mode;
    step();
    rd_start = 1'b1;
    lambda_valid = 1'b1;
    step();
    rd_start = 1'b0;
  endtask

  task automatic wait_ports(input string when, input logic [PORT_BITS-1:0] mask, input logic [PORT_BITS-1:0] value);
    int cycles;
    cycles = 0;
    while ((ports & mask) !== value && cycles < 3000) begin
      step();
      cycles++;
    end
    checks++;
    if ((ports & mask) !== value) begin
      fail($sformatf("%s: port registers %h, expected %h under mask %h", when, ports, value, mask));
    end
  endtask

  task automatic expect_edge(input string when, input logic port_n, input logic domain_n,
                             input logic [PORT_BITS-1:0] value);
    checks++;
    if (rst_port_n !== port_n || rst_n !== domain_n || ports !== value) begin
      fail($sformatf("%s: port reset %b domain reset %b ports %h, expected %b %b %h", when, rst_port_n, rst_n,
                     ports, port_n, domain_n, value));
    end
  endtask

  // the stall flag belongs to the domain, not to the port registers
  task automatic expect_stall(input string when, input logic value);
    checks++;
    if (llr_stall !== value) begin
      fail($sformatf("%s: llr_stall %b, expected %b", when, llr_stall, value));
    end
  endtask

  // the pin falls and rises between edges; during the reset every input asks for a transfer
  task automatic reset_edges(input string name);
    logic [PORT_BITS-1:0] held;
    step();
    held = ports;
    if ((held & ~READY_BIT) == '0) begin
      fail({name, ": nothing to reset"});
    end
    expect_stall({name, ", one edge refused before the reset"}, 1'b1);
    #3;
    rst_raw_n = 1'b0;
    if (test_mode) begin
      #0.5;
      expect_edge({name, ", pin low, before the next edge"}, 1'b0, 1'b0, held);
      expect_stall({name, ", pin low, before the next edge"}, 1'b0);
      step();
      expect_edge({name, ", edge 1 after the pin falls"}, 1'b0, 1'b0, '0);
    end else begin
      step();
      expect_edge({name, ", edge 1 after the pin falls"}, 1'b1, 1'b1, held);
      expect_stall({name, ", edge 1 after the pin falls"}, 1'b1);
      step();
      expect_edge({name, ", edge 2, stage 2 low"}, 1'b0, 1'b1, held);
      expect_stall({name, ", edge 2, stage 2 low"}, 1'b1);
      step();
      expect_edge({name, ", edge 3, ports reset and domain cleared"}, 1'b0, 1'b0, '0);
    end
    expect_stall({name, ", domain cleared"}, 1'b0);

    hold = FLOW;
    ldpc_hard_valid = 1'b1;
    lambda_valid = 1'b1;
    rd_start = 1'b1;
    bist_en = 1'b1;
    bist_men = 1'b1;
    bist_ren = 1'b1;
    repeat (5) begin
      step();
      expect_edge({name, ", in reset"}, 1'b0, 1'b0, '0);
      expect_stall({name, ", in reset"}, 1'b0);
    end

    #3;
    rst_raw_n = 1'b1;
    if (test_mode) begin
      #0.5;
      expect_edge({name, ", pin high, before the next edge"}, 1'b1, 1'b1, '0);
    end else begin
      step();
      expect_edge({name, ", edge 1 after the pin rises"}, 1'b0, 1'b0, '0);
      step();
      expect_edge({name, ", edge 2 after the pin rises"}, 1'b0, 1'b0, '0);
      step();
      expect_edge({name, ", edge 3, domain released"}, 1'b1, 1'b1, '0);
    end
    step();
    expect_edge({name, ", first edge of the port registers, idle logic"}, 1'b1, 1'b1, READY_BIT);
    expect_stall({name, ", first edge of the port registers"}, 1'b0);

    rd_start = 1'b0;
    ldpc_hard_valid = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (3000) step();
    expect_stall({name, ", frames taken at once after the reset"}, 1'b0);
  endtask

  // a pin sampled low at one edge only still runs the whole sequence
  task automatic short_pulse();
    logic [PORT_BITS-1:0] held;
    held = ports;
    #3;
    rst_raw_n = 1'b0;
    step();
    #2;
    rst_raw_n = 1'b1;
    expect_edge("short pulse, edge 1", 1'b1, 1'b1, held);
    step();
    expect_edge("short pulse, edge 2", 1'b0, 1'b1, held);
    expect_stall("short pulse, edge 2", 1'b1);
    step();
    expect_edge("short pulse, edge 3", 1'b0, 1'b0, '0);
    expect_stall("short pulse, edge 3", 1'b0);
    step();
    expect_edge("short pulse, edge 4, domain released", 1'b1, 1'b1, '0);
    step();
    expect_edge("short pulse, edge 5, idle logic", 1'b1, 1'b1, READY_BIT);
    hold = FLOW;
    repeat (3000) step();
  endtask

  localparam logic [PORT_BITS-1:0] FIRST_MASK = {1'b1, 1'b1, 1'b0, 5'h1F, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 5'h1F, 16'hFFFF,
                                                 64'hFFFF_FFFF_FFFF_FFFF};
  localparam logic [PORT_BITS-1:0] FIRST_VALUE = {1'b1, 1'b1, 1'b0, 5'd4, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 5'd1, 16'h9669,
                                                  64'h0123_4567_89AB_CDEF};
  localparam logic [PORT_BITS-1:0] LAST_MASK = {1'b1, 1'b0, 1'b1, 5'h00, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 5'h00, 16'h0000,
                                                64'd0};
  localparam logic [PORT_BITS-1:0] LAST_VALUE = {1'b1, 1'b0, 1'b1, 5'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 5'd0, 16'h0000,
                                                 64'd0};

  initial begin
    repeat (6) step();
    rst_raw_n = 1'b1;
    repeat (6) step();

    // first beats held at both output ports
    bist_read();
    start_frames(HOLD_FIRST);
    wait_ports("first beats held", FIRST_MASK, FIRST_VALUE);
    reset_edges("first beats");

    // last beats held, with eof and pass
    bist_read();
    start_frames(HOLD_LAST);
    wait_ports("last beats held", LAST_MASK, LAST_VALUE);
    reset_edges("last beats");

    bist_read();
    start_frames(HOLD_FIRST);
    wait_ports("first beats held before a short pulse", FIRST_MASK, FIRST_VALUE);
    short_pulse();

    // test mode: the pin acts at once on the domain, the port registers still wait for an edge
    test_mode = 1'b1;
    bist_read();
    start_frames(HOLD_FIRST);
    wait_ports("first beats held in test mode", FIRST_MASK, FIRST_VALUE);
    reset_edges("test mode");
    test_mode = 1'b0;

    if (rule_checks < 30 || port_changes < 20) begin
      fail($sformatf("too little checked: %0d edges in or just after reset, %0d port changes", rule_checks,
                     port_changes));
    end
    $display("ctrl_reset_tb: %0d edge checks, %0d edges in or just after reset, %0d port changes, all on clock edges",
             checks, rule_checks, port_changes);
    $display("ctrl_reset_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #500us;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
