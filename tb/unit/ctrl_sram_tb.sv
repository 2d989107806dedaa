`timescale 1ns/1ps

module ctrl_sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata_bank;
  logic [63:0] rdata_buffer;
  int          errors = 0;

  always #4.235 clk = ~clk;

  frx_sram_512x64 u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (req),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .bist_en    (1'b0),
    .bist_block (1'b0),
    .bist_hold  (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (9'd0),
    .bist_din   (64'd0),
    .bist_bm    (64'd0),
    .rdata      (rdata_bank)
  );

  frx_sram_256x64 u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (req),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata),
    .bist_en    (1'b0),
    .bist_block (1'b0),
    .bist_hold  (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'd0),
    .bist_din   (64'd0),
    .bist_bm    (64'd0),
    .rdata      (rdata_buffer)
  );

  function automatic logic [63:0] pattern(input int index);
    return {32'hA5C3_0000 | 32'(index), ~32'(index * 32'h9E37_79B9)};
  endfunction

  // drive from the clock edge, as a flop would
  task automatic access(input logic is_write, input int index);
    @(posedge clk);
    #0.2;
    req = 1'b1;
    write = is_write;
    addr = 9'(index);
    wdata = is_write ? pattern(index) : 64'hx;
  endtask

  task automatic idle();
    @(posedge clk);
    #0.2;
    req = 1'b0;
    write = 1'b0;
    addr = 'x;
    wdata = 'x;
  endtask

  // expected read data, two edges after the launch
  logic        expect_valid_1 = 1'b0;
  logic        expect_valid_2 = 1'b0;
  logic [63:0] expect_data_1;
  logic [63:0] expect_data_2;
  logic [63:0] last_read;
  int          reads_checked = 0;

  always @(posedge clk) begin
    expect_valid_1 <= req & ~write;
    expect_data_1 <= pattern(int'(addr));
    expect_valid_2 <= expect_valid_1;
    expect_data_2 <= expect_data_1;
  end

  always @(posedge clk) begin
    #0.1;
    if (expect_valid_2) begin
      last_read = expect_data_2;
      reads_checked++;
    end
    if (rst_n && reads_checked > 0 && (rdata_bank !== last_read || rdata_buffer !== last_read)) begin
      $error("bank %h buffer %h expected %h", rdata_bank, rdata_buffer, last_read);
      errors++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // every address written, then read back to back
    for (int index = 0; index < 256; index++) begin
      access(1'b1, index);
    end
    for (int index = 0; index < 256; index++) begin
      access(1'b0, index);
    end

    // data holds through writes and idle cycles
    access(1'b1, 3);
    idle();
    repeat (4) @(posedge clk);

    // scan shift must not write
    @(posedge clk);
    #0.2;
    scan_en = 1'b1;
    req = 1'b1;
    write = 1'b1;
    addr = 9'd7;
    wdata = 64'd0;
    repeat (4) @(posedge clk);
    #0.2;
    scan_en = 1'b0;
    req = 1'b0;
    write = 1'b0;
    access(1'b0, 7);
    idle();
    repeat (4) @(posedge clk);

    if (reads_checked != 257) begin
      $error("%0d reads checked, expected 257", reads_checked);
      errors++;
    end
    $display("ctrl_sram_tb: %0d reads checked, %0d errors", reads_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
