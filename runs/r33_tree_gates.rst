R33: the clock tree takes the new gates
=======================================

Run R32 put release 3.0's clock script on the RTL with the new gates: each gate hung two levels
above the leaves of its nearest tap, and the builder made a tree of one to four levels behind it,
so the gated registers came late, the retimed taps' ungated ones early, and skew reached 1.044 ns
(design review DR5-01). The RTL at commit 9b98717 has 51 ``sym_clk`` gates, 17 of them new, some
with 350 to 616 flip-flops whose places span two or three taps. The release takes the tracking's
two gates out again (run R32), so its RTL has 49.

The clock stage (``flow/cts.tcl``) was changed as the review asks:

- a gate whose flip-flops lie in several taps is split before the trees are built, one copy per
  tap with the same GATE and SCE nets, placed at its flip-flops' centre and named after the
  original with the tap appended (``u_regs.u_count_gate.u_icg_spine_0``);
- each logic gate first hangs as deep as its own built tree leaves room for, the gate counted as
  one level, and is then timed and moved to the level that brings its flip-flops' mean arrival
  nearest its tap's mean, for at most three rounds, never back to a level it left;
- a level without a net with room gets a feed buffer from the level above instead of the gate
  going a level off, and the builder's single-load root below a gate is removed;
- the SRAM gates keep their set places, the SRAM gate now in its read gate's tap, because the new
  gates moved the split of the taps and ``u_bank_1``'s advance had fallen to 0.037 ns;
- the delay buffers on early taps are timed only after every gate hangs, and no trunk or balance
  buffer was resized;
- the stage stops with an error when insertion passes 2.0 ns, or skew or port spread 0.5 ns, when
  a gate's test enable is not ``scan_en``, or when a flip-flop would lie behind two gates.

``flow/clock_figures.tcl`` holds the measurements, so that the stage and ``make clock-report``
measure alike; the report prints a line per gate with its tap, level, own depth and its
flip-flops' mean against the tap's ungated mean, and fails on a gate clocked through another.
The stage was seen stopping ("the tree misses 1 of its aims") with an insertion aim of 1.8 ns, and
the report's gate check on a copy of the routed database with one gate moved below another.

Nine gates were split into 15 copies, seven feed buffers were added and 33 gates moved, nearly all
one level up to the top of their tap. Every one of the 1,277 clock nets has eight loads or fewer.
The whole flow at 7.69 ns (``make eco``, eight threads) then gave:

==============================  ============  ==============  ==========
figure (slow corner)            release 3.0   R32 (old stage)  R33
==============================  ============  ==============  ==========
insertion, routed               1.823 ns      2.450 ns        1.907 ns
skew, routed                    0.368 ns      1.044 ns        0.374 ns
port spread, routed             0.271 ns      0.866 ns        0.179 ns
512x64 advance                  0.131-0.279   0.269-0.326     0.176-0.303
clock stage estimate            ..            ..              1.894, 0.402, 0.257 ns
setup / hold after the ECO      ..            +0.29 / +0.07   +0.23 / +0.14 ns
==============================  ============  ==============  ==========

The latest flip-flop is ``u_regs.count_q[439]`` at 1.907 ns. The deepest gates still come late
at the top of their tap, because their own trees (three levels and the gate) are deeper than the
tap leaves room for: ``u_bch_syn.u_syndrome_gate`` by 0.251 ns, ``u_bch_bm.u_data_gate`` (east
copy) by 0.228 ns and ``u_regs.u_count_gate`` by 0.226 ns against their taps' means. Every gate
enable met setup after the stage's repair (worst +1.235 ns estimated, +0.980 ns routed from
``u_bist.enable_stage1_q`` to ``u_bank_2.u_gate``), so no enable was taken from an earlier stage.

Sign-off's equivalence and structure checks passed on the split gates in a four-thread trial of
the same script (``--only equiv,structure``). The same figures came from the four-thread trial
and the eight-thread flow.

What is left
------------

The top net of the tap ``spine_0`` has eight loads, so a later gate there could take no feed
buffer and would stay late. The 256x64 buffers keep an advance of -0.06 ns, as in release 3.0.
