R31: where release 3.0's power goes
===================================

Release 3.0 draws 68.75 mW at 7.69 ns and 62.46 mW at 8.47 ns on the sustained workload (sign-off's
power check, typical corner, runs R29 and R30). This run split those figures. No layout was built:
``scripts/power_split.py`` read the power check's instance list, its activity annotation and the
routed netlist that it timed, all from release run R30's sign-off folders of ``frx_130`` and ``frx``.

Sign-off's own figures
----------------------

=================  =========  =========
figure (mW)        7.69 ns    8.47 ns
=================  =========  =========
total              68.75      62.46
internal           52.04      47.27
switching          16.70      15.17
leakage            0.02       0.02
clock              19.24      17.48
sequential         36.43      33.09
combinational      10.10      9.17
macro              2.99       2.71
=================  =========  =========

The two grades differ by the ratio of their periods (68.75 x 7.69 / 8.47 = 62.42), so the power
is dynamic. The split below is that of 7.69 ns; the one at 8.47 ns has the same shares to 0.1%.

By group and unit
-----------------

============  ======  ======
group         mW      share
============  ======  ======
registers     36.43   53.0%
tree buffers  19.05   27.7%
logic         9.57    13.9%
macros        2.99    4.3%
hold cells    0.52    0.8%
clock gates   0.19    0.3%
============  ======  ======

Tree buffers are the instances named by the clock stage (``clock_*`` and the builder's
``clkbuf_*``). Repair and hold buffers at the top level are counted to the unit that drives them.

===========  =========  =====  =====  =========  ==================
unit         registers  mW     data   stopped    held while clocked
===========  =========  =====  =====  =========  ==================
u_lane_0     694        10.39  21.9%  0.0%       78.1%
u_hdr_dec    917        4.77   2.6%   0.0%       97.4%
u_sym_in     450        4.27   32.8%  0.0%       67.2%
u_regs       899        4.02   0.1%   6.6%       93.3%
u_bch_bm     655        3.60   2.0%   0.0%       98.0%
u_dint_rd    578        3.25   4.3%   0.0%       95.7%
u_dint_wr    391        3.01   20.7%  0.0%       79.3%
u_dint_ctl   147        2.39   16.2%  0.0%       83.8%
u_bch_syn    414        2.35   3.3%   0.0%       96.7%
u_bch_chien  304        2.19   6.6%   0.0%       93.4%
u_bist       368        2.08   0.0%   0.0%       100.0%
u_track      356        1.94   1.4%   0.0%       98.6%
u_bch_out    300        1.51   1.9%   8.0%       90.1%
===========  =========  =====  =====  =========  ==================

"Data" is the share of register-cycles in which a register's output changes, "stopped" the gating
efficiency (register-cycles with a stopped clock over all register-cycles), and "held while
clocked" their difference. Every unit but the banks clocks nearly every register on every edge.
Synthesis had put 35 gates in front of 203 bits only; run alone on the header decoder, the same
settings gave 126 gates for 751 bits, so the flat build leaves the enables of the idle units as
multiplexers (the synthesis log lines are kept in ``tools/README.rst``).

The registers with most bits held while clocked, at 7.69 ns:

==============================  ====  =====  ==========
register                        bits  data   mW
==============================  ====  =====  ==========
u_regs.count_q                  544   0.0%   3.01
u_hdr_dec.first_half            352   0.0%   1.52
u_dint_wr.g_column.column       350   22.1%  2.48
u_bch_bm.shifted_q, locator_q   364   0.7%   2.06
u_hdr_dec.ring_head, ring_tail  352   0.5%   1.54
u_bch_chien.term_q              168   5.4%   0.90
u_bch_bm.odd_q                  168   5.6%   0.82
u_bch_syn.syndrome_q            168   5.6%   0.83
u_dint_rd skid, beat, port      360   4.9%   1.77
u_bist stages and read-back     320   0.0%   1.80
u_hdr_dec.metric                88    0.2%   0.45
u_bch_syn.gather_q              64    1.4%   0.28
u_dint_ctl.write_data           60    34.1%  0.43
==============================  ====  =====  ==========

The column registers of the deinterleaver write and the port registers of the read side work on
every symbol, so they are left alone (design review DR5-03).

Macros against the Liberty energies
-----------------------------------

======================  ============  =============  =======
macro                   clocked edges A_DIN toggles  mW
======================  ============  =============  =======
u_bank_0 to u_bank_2    11,700        3,243,985      0.493
u_bank_3 to u_bank_5    10,800        3,243,985      0.485
u_bchbuf_0, u_bchbuf_1  4,558, 4,234  140,540        0.027
======================  ============  =============  =======

The banks' 67,520 clocked edges are the workload's 33,760 writes and as many reads. At the
Liberty's typical energies (80.0 pJ a write, 68.9 pJ a read) they come to 4.13 mW over the
workload's 1.218 ms, and the buffers' 4,384 words to 0.41 mW. Each bank's 3.24 million A_DIN
toggles cost 0.23 pJ a rising and 0.10 pJ a falling edge, 0.44 mW a bank, and the power check's
0.49 mW a bank is nearly all of that. The check weights the clock energy of each access by the
probabilities of A_MEN, A_WEN and A_REN taken as independent (0.074, 0.037 and 0.963 on u_bank_0),
while at each clock edge of a gated macro A_MEN is 1 and A_REN is the complement of A_WEN. It
therefore counts 0.05 mW a bank for accesses that the Liberty puts at 0.72 mW. Release 3.0's and
3.1's figures carry the same under-count of about 4 mW, so the comparison between them holds, but
the block's real draw at 7.69 ns is nearer 73 mW.

What followed
-------------

The changes of run R32 took, in this order, the write data (which loads on every edge, drives the
A_DIN pins of all six banks and changes on 34% of edges), the counters, the header decoder, the
Berlekamp-Massey data path, the syndrome and gather registers and the BIST registers.
