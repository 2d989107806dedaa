R35: record run of release 3.1
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 894f4ea rebuilt the block from
its RTL to GDS and the views at 7.69 ns, signed off the one routed database at both grades and
ran the project's own checks (05:08 to 06:31 on 15 cores, beside a run of continuous
integration). It wrote both configurations' figures into ``runs/signoff.csv``, committed as
8972ad1. The RTL has the fifteen gates of run R32 without the tracking's two, the clock stage of
run R33 and the spare groups with three tie-lows (run R34).

::

    frx_130: SIGNOFF PASS frx_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    frx: SIGNOFF PASS frx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals: power_mw 46.5 (at most 61.9)
    verif, verif-reset-gates, clock-report, reset-paths, exceptions, ir, test-ir, current-density,
    test-current-density, prove-mutants, catch-mutants, check-floorplan, full-nets, mode-timing,
    lef-compare: pass

Power
-----

==============  ==================  ==================  ==================  ==================
group (mW)      release 3.0, 7.69   release 3.1, 7.69   release 3.0, 8.47   release 3.1, 8.47
==============  ==================  ==================  ==================  ==================
registers       36.43               23.20               33.09               21.08
tree buffers    19.05               12.97               17.30               11.79
logic           9.57                8.53                8.70                7.75
macros          2.99                1.11                2.71                1.01
hold cells      0.52                0.45                0.48                0.41
clock gates     0.19                0.26                0.18                0.24
total           68.75               46.51               62.46               42.27
==============  ==================  ==================  ==================  ==================

The 130 MHz grade draws 32.3% less than release 3.0, against the goal's 10%. By unit at 7.69 ns
the header decoder fell by 4.18 mW, Berlekamp-Massey by 3.07, the counters by 3.01, the BIST by
1.93, the deinterleaver control by 1.14, the syndrome unit by 0.87 and each bank by 0.31 (its
A_DIN pins), the tree by 6.08 mW. The units whose RTL did not change moved by -0.08 mW together
(symbol input +0.02, lane -0.06, read side +0.08, write side -0.04, Chien -0.02, tracking -0.06,
output 0.00). Gating efficiency is 97.4% in the header decoder, 94.6% in the BIST, 88.9% in
Berlekamp-Massey, 67.1% in the register port, 49.8% in the syndrome unit and 32.1% in the
deinterleaver control.

``make power-corners`` gave, with sign-off's activity on the flow's parasitics of each corner:

=========  ======================  ======================
corner     130 MHz grade (mW)      118 MHz grade (mW)
=========  ======================  ======================
typical    47.47 (sign-off 46.51)  43.13 (sign-off 42.27)
slow       38.67                   35.15
fast       58.59                   53.24
=========  ======================  ======================

Timing and tree
---------------

=====================================  ===========  ===========
figure                                 release 3.0  release 3.1
=====================================  ===========  ===========
setup, func, slow, 7.69 / 8.47 ns      +0.308 /     +0.410 /
                                       +1.088       +1.190
hold, func, fast                       +0.136       +0.101
hold, shift, fast                      +0.161       +0.110
port skew, ``sym_clk``, slow           0.280        0.246
insertion (clock report)               1.823        1.931
skew, with the SRAM advance            0.368        0.397
port registers' spread                 0.271        0.351
512x64 advance                         0.131-0.279  0.217-0.363
=====================================  ===========  ===========

The worst hold is ``u_bch_syn.gather_q[2]`` into ``u_bchbuf_0``'s A_DIN at the fast corner, a
register now behind its gate, with +0.101 ns against the flow's hold margin of 0.1 ns (design
review DR5-04). The banks' A_DIN pins, which the write data now loads only on a write, keep
+0.156 ns of hold at the fast corner (``u_dint_ctl.write_data[28]`` into ``u_bank_4``). The
worst setup into a gate's enable at 7.69 ns is +1.338 ns, from the ``bist_en`` pin into
``u_bist.u_pin_gate``. The flow read setup at +0.138 ns after the ECO stage, against the
sign-off's +0.410 ns. Banks 4 and 5 now carry the most advance (0.36 ns), and the port
registers' spread rose to 0.351 ns, within the 0.5 ns aim.

Other figures
-------------

- 53,376 cells synthesized (release 3.0: 56,367), 73,842 placed with 1,974 spares, 50.8% of
  the core routed; DRC 0 (main rules), LVS clean, antenna 0.
- Scan chains of 970, 970, 970, 970, 970, 970 and 967 ``sym_clk`` flip-flops and 212 ``cfg_clk``
  ones, every chain shifted through; header latency 12 cycles; throughput 130.04 and
  118.06 Msym/s.
- Coverage 98.83% of lines and 97.54% of branches; mutants 29 of 30 and 20 of 20.
- Static drop: sign-off 0.081% at 7.69 ns; ``make ir`` 0.530% on ``VDD`` and 0.669% on ``VSS``
  at the flow's estimate of 124 mW at the slow corner, which assumes 0.2 toggles a cycle on
  every net and so does not see the gating.
- Current density: worst ratio 0.226 of the kit's limit.
- Spares: 94 groups of 21 cells, every standard cell within 144.7 um of a group, every tie at 8
  loads or fewer; LEF outline and 509 pins equal to release 2.0's.
