`timescale 1ns/1ps

module ctrl_bist_tb;

  localparam real HALF = 4.235;

  logic         sym_clk = 1'b0;
  logic         rst_sym_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         bist_en = 1'b0;
  logic [2:0]   bist_sel = '0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [63:0]  bist_din = '0;
  logic [63:0]  bist_bm = '0;
  logic [63:0]  bist_dout;
  logic         bist_active;

  logic         mem_bist_en;
  logic         mem_bist_hold;
  logic [7:0]   mem_bist_men;
  logic         mem_bist_wen;
  logic         mem_bist_ren;
  logic [8:0]   mem_bist_addr;
  logic [63:0]  mem_bist_din;
  logic [63:0]  mem_bist_bm;

  logic [5:0]   bank_req = '0;
  logic [5:0]   bank_write = '0;
  logic [53:0]  bank_addr = '0;
  logic [383:0] bank_wdata = '0;
  logic [383:0] bank_rdata;
  logic [1:0]   buf_req = '0;
  logic [1:0]   buf_write = '0;
  logic [15:0]  buf_addr = '0;
  logic [127:0] buf_wdata = '0;
  logic [127:0] buf_rdata;

  int           errors = 0;
  int           cycle = 0;
  bit           traffic_on = 1'b0;
  bit           traffic_writes = 1'b1;
  int           functional_reads = 0;
  int           functional_blocked = 0;
  int           bist_reads = 0;
  int           bist_ignored = 0;
  int           macro_edges = 0;
  int           latency_seen = -1;

  logic [63:0]  mirror [8][512];

  always #HALF sym_clk = ~sym_clk;

  frx_bist u_bist (
    .scan_en (1'b0),
    .clk           (sym_clk),
    .rst_n         (rst_sym_n),
    .rst_port_n    (rst_sym_n),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout),
    .bist_active   (bist_active),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_hold (mem_bist_hold),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .bank_rdata    (bank_rdata),
    .buf_rdata     (buf_rdata)
  );

  frx_sram_512x64 u_bank_0 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[8:0]),
    .wdata      (bank_wdata[63:0]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[0]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[63:0])
  );

  frx_sram_512x64 u_bank_1 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[17:9]),
    .wdata      (bank_wdata[127:64]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[1]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[127:64])
  );

  frx_sram_512x64 u_bank_2 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[26:18]),
    .wdata      (bank_wdata[191:128]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[2]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[191:128])
  );

  frx_sram_512x64 u_bank_3 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[35:27]),
    .wdata      (bank_wdata[255:192]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[3]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[255:192])
  );

  frx_sram_512x64 u_bank_4 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[4]),
    .write      (bank_write[4]),
    .addr       (bank_addr[44:36]),
    .wdata      (bank_wdata[319:256]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[4]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[319:256])
  );

  frx_sram_512x64 u_bank_5 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (bank_req[5]),
    .write      (bank_write[5]),
    .addr       (bank_addr[53:45]),
    .wdata      (bank_wdata[383:320]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[5]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (bank_rdata[383:320])
  );

  frx_sram_256x64 u_bchbuf_0 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (buf_req[0]),
    .write      (buf_write[0]),
    .addr       (buf_addr[7:0]),
    .wdata      (buf_wdata[63:0]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[6]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr[7:0]),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (buf_rdata[63:0])
  );

  frx_sram_256x64 u_bchbuf_1 (
    .clk        (sym_clk),
    .rst_n      (rst_sym_n),
    .scan_en    (scan_en),
    .req        (buf_req[1]),
    .write      (buf_write[1]),
    .addr       (buf_addr[15:8]),
    .wdata      (buf_wdata[127:64]),
    .bist_en    (mem_bist_en),
    .bist_block (bist_active),
    .bist_hold  (mem_bist_hold),
    .bist_men   (mem_bist_men[7]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr[7:0]),
    .bist_din   (mem_bist_din),
    .bist_bm    (mem_bist_bm),
    .rdata      (buf_rdata[127:64])
  );

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  function automatic int depth(input int memory);
    return memory < 6 ? 512 : 256;
  endfunction

  function automatic logic [63:0] rdata_of(input int memory);
    return memory < 6 ? bank_rdata[64 * memory +: 64] : buf_rdata[64 * (memory - 6) +: 64];
  endfunction

  // pin and request history, indexed by the edge that samples them
  logic         pin_en [int];
  logic         pin_men [int];
  logic         pin_wen [int];
  logic         pin_ren [int];
  logic [2:0]   pin_sel [int];
  logic [8:0]   pin_addr [int];
  logic [63:0]  pin_din [int];
  logic [63:0]  pin_bm [int];
  logic [63:0]  expect_dout [int];
  logic [7:0]   func_read [int];
  logic [63:0]  func_expect [int][8];

  function automatic logic pin_en_at(input int edge_number);
    return pin_en.exists(edge_number) ? pin_en[edge_number] : 1'b0;
  endfunction

  // reference: every edge, in the order the macros see it
  always @(posedge sym_clk) begin
    logic [7:0] read_now;
    int         access_edge;
    logic [63:0] value;
    cycle++;
    pin_en[cycle] = bist_en;
    pin_men[cycle] = bist_men;
    pin_wen[cycle] = bist_wen;
    pin_ren[cycle] = bist_ren;
    pin_sel[cycle] = bist_sel;
    pin_addr[cycle] = bist_addr;
    pin_din[cycle] = bist_din;
    pin_bm[cycle] = bist_bm;

    if (rst_sym_n) begin
      // stage timing against the pin
      if (bist_active !== (pin_en_at(cycle - 1) | pin_en_at(cycle - 2) | pin_en_at(cycle - 3))) begin
        fail("bist_active out of step with bist_en");
      end
      if (mem_bist_en !== pin_en_at(cycle - 2)) begin
        fail("stage 2 enable out of step with bist_en");
      end

      // functional accesses taken at this edge
      read_now = '0;
      for (int memory = 0; memory < 8; memory++) begin
        logic req;
        logic write;
        int   address;
        logic [63:0] wdata;
        if (memory < 6) begin
          req = bank_req[memory];
          write = bank_write[memory];
          address = int'(bank_addr[9 * memory +: 9]);
          wdata = bank_wdata[64 * memory +: 64];
        end else begin
          req = buf_req[memory - 6];
          write = buf_write[memory - 6];
          address = int'(buf_addr[8 * (memory - 6) +: 8]);
          wdata = buf_wdata[64 * (memory - 6) +: 64];
        end
        if (req && scan_en) begin
          continue;
        end else if (req && bist_active) begin
          functional_blocked++;
        end else if (req && write) begin
          mirror[memory][address] = wdata;
        end else if (req) begin
          read_now[memory] = 1'b1;
          func_expect[cycle][memory] = mirror[memory][address];
        end
      end
      func_read[cycle] = read_now;

      // bist access sampled two edges ago reaches the macro now
      access_edge = cycle - 2;
      if (pin_men.exists(access_edge) && pin_men[access_edge] && pin_en_at(access_edge)) begin
        if (pin_en_at(access_edge - 1) && pin_en_at(access_edge + 1)) begin
          int memory;
          int address;
          memory = int'(pin_sel[access_edge]);
          address = int'(pin_addr[access_edge]) % depth(memory);
          if (pin_wen[access_edge]) begin
            mirror[memory][address] = (mirror[memory][address] & ~pin_bm[access_edge]) | (pin_din[access_edge] & pin_bm[access_edge]);
          end
          if (pin_ren[access_edge]) begin
            expect_dout[access_edge] = mirror[memory][address];
          end
        end else begin
          bist_ignored++;
        end
      end

      // functional read data two edges after the macro edge
      if (func_read.exists(cycle - 2)) begin
        for (int memory = 0; memory < 8; memory++) begin
          if (func_read[cycle - 2][memory]) begin
            value = func_expect[cycle - 2][memory];
            functional_reads++;
            if (rdata_of(memory) !== value) begin
              fail($sformatf("functional read of memory %0d: %h, expected %h", memory, rdata_of(memory), value));
            end
          end
        end
      end

      // bist read data, sampled at edge n, is on bist_dout after edge n + 4
      if (expect_dout.exists(cycle - 5)) begin
        bist_reads++;
        if (bist_dout !== expect_dout[cycle - 5]) begin
          fail($sformatf("bist read of edge %0d: %h, expected %h", cycle - 5, bist_dout, expect_dout[cycle - 5]));
        end
      end
      for (int back = 1; back <= 6; back++) begin
        if (latency_seen < 0 && expect_dout.exists(cycle - back) && bist_dout === expect_dout[cycle - back]
            && expect_dout[cycle - back] !== 64'd0) begin
          latency_seen = back - 1;
        end
      end
    end
  end

  // independent watch on the macro clocks around each change of the stage 2 enable
  realtime enable_change = -100.0;
  realtime macro_edge_time [8];

  initial begin
    for (int memory = 0; memory < 8; memory++) begin
      macro_edge_time[memory] = -100.0;
    end
  end

  always @(mem_bist_en) begin
    enable_change = $realtime;
    for (int memory = 0; memory < 8; memory++) begin
      if (rst_sym_n && macro_edge_time[memory] == $realtime) begin
        fail($sformatf("memory %0d clocked on the edge that changes its bist enable", memory));
      end
    end
  end

  task automatic macro_edge(input int memory);
    macro_edge_time[memory] = $realtime;
    macro_edges++;
    if (!rst_sym_n) begin
      return;
    end
    if ($realtime == enable_change || ($realtime - enable_change > 2 * HALF - 0.5 && $realtime - enable_change < 2 * HALF + 0.5)) begin
      fail($sformatf("memory %0d clocked next to a bist enable change", memory));
    end
    if (scan_en) begin
      fail($sformatf("memory %0d clocked in scan shift", memory));
    end
  endtask

  always @(posedge u_bank_0.macro_clk) macro_edge(0);
  always @(posedge u_bank_1.macro_clk) macro_edge(1);
  always @(posedge u_bank_2.macro_clk) macro_edge(2);
  always @(posedge u_bank_3.macro_clk) macro_edge(3);
  always @(posedge u_bank_4.macro_clk) macro_edge(4);
  always @(posedge u_bank_5.macro_clk) macro_edge(5);
  always @(posedge u_bchbuf_0.macro_clk) macro_edge(6);
  always @(posedge u_bchbuf_1.macro_clk) macro_edge(7);

  // functional traffic, launched after the edge as from flops
  int fill_address = -1;

  always @(posedge sym_clk) begin
    #0.5;
    for (int memory = 0; memory < 8; memory++) begin
      logic req;
      logic write;
      int   address;
      logic [63:0] wdata;
      if (fill_address >= 0) begin
        req = 1'b1;
        write = 1'b1;
        address = fill_address % depth(memory);
        wdata = {32'(memory), 32'(address)} ^ 64'h0F0F_0000_0000_F0F0;
      end else begin
        req = traffic_on && ($urandom_range(1) == 0);
        write = traffic_writes && ($urandom_range(2) == 0);
        address = $urandom_range(depth(memory) - 1);
        wdata = {$urandom, $urandom};
      end
      if (memory < 6) begin
        bank_req[memory] = req;
        bank_write[memory] = write;
        bank_addr[9 * memory +: 9] = 9'(address);
        bank_wdata[64 * memory +: 64] = wdata;
      end else begin
        buf_req[memory - 6] = req;
        buf_write[memory - 6] = write;
        buf_addr[8 * (memory - 6) +: 8] = 8'(address);
        buf_wdata[64 * (memory - 6) +: 64] = wdata;
      end
    end
  end

  // bist pin driver
  task automatic bist_idle();
    @(posedge sym_clk);
    #0.5;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic bist_access(input int memory, input int address, input logic write, input logic read,
                             input logic [63:0] din, input logic [63:0] bm);
    @(posedge sym_clk);
    #0.5;
    bist_men = 1'b1;
    bist_sel = 3'(memory);
    bist_wen = write;
    bist_ren = read;
    bist_addr = 9'(address);
    bist_din = din;
    bist_bm = bm;
  endtask

  function automatic logic [63:0] bist_pattern(input int memory, input int address, input int pass);
    logic [63:0] word;
    word = {32'hB157_0000 | 32'(memory << 12) | 32'(address), ~(32'(address) * 32'h9E37_79B9)};
    return pass[0] ? ~word : word;
  endfunction

  task automatic set_bist_en(input logic value);
    @(posedge sym_clk);
    #0.5;
    bist_en = value;
  endtask

  task automatic bist_session(input int pass);
    // the first sampled edge of bist_en ignores an access
    @(posedge sym_clk);
    #0.5;
    bist_en = 1'b1;
    bist_men = 1'b1;
    bist_sel = 3'd0;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_addr = 9'd5;
    bist_din = 64'hDEAD_DEAD_DEAD_DEAD;
    bist_bm = '1;

    // write and read back every word of every macro
    for (int memory = 0; memory < 8; memory++) begin
      for (int address = 0; address < depth(memory); address++) begin
        bist_access(memory, address, 1'b1, 1'b0, bist_pattern(memory, address, pass), '1);
      end
    end
    for (int memory = 0; memory < 8; memory++) begin
      for (int address = 0; address < depth(memory); address++) begin
        bist_access(memory, address, 1'b0, 1'b1, 64'd0, 64'd0);
      end
    end

    // masked write with write-through read, then a plain read
    bist_access(3, 17, 1'b1, 1'b1, 64'h0123_4567_89AB_CDEF, 64'h00FF_00FF_0F0F_F0F0);
    bist_access(7, 200, 1'b0, 1'b1, 64'd0, 64'd0);
    bist_access(3, 17, 1'b0, 1'b1, 64'd0, 64'd0);
    bist_idle();
    repeat (6) @(posedge sym_clk);

    // an access on the last edge before bist_en is seen low is ignored
    bist_access(6, 9, 1'b1, 1'b0, 64'hBAD0_BAD0_BAD0_BAD0, '1);
    #0.1;
    @(posedge sym_clk);
    #0.5;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge sym_clk);
    #0.5;
    rst_sym_n = 1'b1;

    // functional fill and check
    for (int address = 0; address < 512; address++) begin
      fill_address = address;
      @(posedge sym_clk);
    end
    fill_address = -1;
    traffic_on = 1'b1;
    traffic_writes = 1'b0;
    repeat (300) @(posedge sym_clk);
    traffic_writes = 1'b1;
    repeat (300) @(posedge sym_clk);

    // bist entry and exit in mid-traffic
    bist_session(0);
    repeat (400) @(posedge sym_clk);
    traffic_writes = 1'b0;
    repeat (1500) @(posedge sym_clk);
    traffic_writes = 1'b1;
    bist_session(1);
    repeat (1500) @(posedge sym_clk);

    // scan shift never clocks a macro
    #0.5;
    scan_en = 1'b1;
    repeat (50) @(posedge sym_clk);
    #0.5;
    traffic_on = 1'b0;
    scan_en = 1'b0;
    repeat (10) @(posedge sym_clk);

    if (bist_reads < 3584 || bist_ignored < 4 || functional_blocked == 0 || functional_reads < 1000) begin
      fail($sformatf("too little checked: %0d bist reads, %0d ignored, %0d blocked", bist_reads, bist_ignored, functional_blocked));
    end
    if (latency_seen != 4) begin
      fail($sformatf("bist read latency %0d cycles, expected 4", latency_seen));
    end
    $display("ctrl_bist_tb: %0d bist reads, %0d bist accesses ignored at the enable edges, %0d functional reads, %0d functional requests blocked, %0d macro edges",
             bist_reads, bist_ignored, functional_reads, functional_blocked, macro_edges);
    $display("ctrl_bist_tb: bist read latency %0d cycles from the sampling edge", latency_seen);
    $display("ctrl_bist_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
