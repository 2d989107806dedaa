`timescale 1ns / 1ps

module macro_monitor #(
  parameter int    ADDR_BITS = 9,
  parameter string CELL = ""
) (
  input logic                 clk,
  input logic                 a_clk,
  input logic                 a_men,
  input logic                 a_wen,
  input logic                 a_ren,
  input logic [ADDR_BITS-1:0] a_addr,
  input logic [63:0]          a_din,
  input logic                 a_dly,
  input logic [63:0]          a_bm,
  input logic                 a_bist_clk,
  input logic                 a_bist_en,
  input logic                 a_bist_men,
  input logic                 a_bist_wen,
  input logic                 a_bist_ren,
  input logic [ADDR_BITS-1:0] a_bist_addr,
  input logic [63:0]          a_bist_din,
  input logic [63:0]          a_bist_bm
);

  localparam int PINS = 14;
  localparam string PIN_NAMES [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM",
                                         "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                                         "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};

  // counts by "PIN EDGE STATE", the state naming the pins that the Liberty's conditions read
  longint counts [string];
  longint cycles = 0;

  logic [63:0] previous [PINS];
  logic [63:0] current [PINS];
  logic        clock_last = 1'bx;
  logic        bist_clock_last = 1'bx;
  string       clock_state = "A_MEN=x,A_WEN=x,A_REN=x";
  string       bist_clock_state = "A_BIST_MEN=x,A_BIST_WEN=x,A_BIST_REN=x";

  initial begin
    foreach (previous[pin]) previous[pin] = 'x;
  end

  function automatic void add(string key, longint count);
    if (count == 0) return;
    if (counts.exists(key)) counts[key] += count;
    else counts[key] = count;
  endfunction

  // pins are taken once a cycle, at the falling edge of the free clock, when every pin driven from
  // the symbol clock has settled, so that zero-delay steps within one instant count as no toggle
  always @(negedge clk) begin
    string enables;
    cycles++;
    current[0] = 64'(a_men);
    current[1] = 64'(a_wen);
    current[2] = 64'(a_ren);
    current[3] = 64'(a_addr);
    current[4] = a_din;
    current[5] = 64'(a_dly);
    current[6] = a_bm;
    current[7] = 64'(a_bist_en);
    current[8] = 64'(a_bist_men);
    current[9] = 64'(a_bist_wen);
    current[10] = 64'(a_bist_ren);
    current[11] = 64'(a_bist_addr);
    current[12] = a_bist_din;
    current[13] = a_bist_bm;
    enables = $sformatf("A_MEN=%b,A_BIST_MEN=%b", a_men, a_bist_men);
    for (int pin = 0; pin < PINS; pin++) begin
      add({PIN_NAMES[pin], " rise ", enables}, $countones(~previous[pin] & current[pin]));
      add({PIN_NAMES[pin], " fall ", enables}, $countones(previous[pin] & ~current[pin]));
      previous[pin] = current[pin];
    end
    clock_state = $sformatf("A_MEN=%b,A_WEN=%b,A_REN=%b", a_men, a_wen, a_ren);
    bist_clock_state = $sformatf("A_BIST_MEN=%b,A_BIST_WEN=%b,A_BIST_REN=%b", a_bist_men, a_bist_wen, a_bist_ren);
  end

  // macro clock edges, with the enables of the cycle that ends at the edge
  always @(a_clk) begin
    if (clock_last === 1'b0 && a_clk === 1'b1) add({"A_CLK rise ", clock_state}, 1);
    if (clock_last === 1'b1 && a_clk === 1'b0) add({"A_CLK fall ", clock_state}, 1);
    clock_last = a_clk;
  end

  always @(a_bist_clk) begin
    if (bist_clock_last === 1'b0 && a_bist_clk === 1'b1) add({"A_BIST_CLK rise ", bist_clock_state}, 1);
    if (bist_clock_last === 1'b1 && a_bist_clk === 1'b0) add({"A_BIST_CLK fall ", bist_clock_state}, 1);
    bist_clock_last = a_bist_clk;
  end

  final begin
    $display("macro_power %m cell %s", CELL);
    $display("macro_power %m cycles %0d time_ns %.3f", cycles, $realtime);
    foreach (counts[key]) $display("macro_power %m %s %0d", key, counts[key]);
  end

endmodule

module macro_scope;

  final $display("macro_scope %m");

endmodule
