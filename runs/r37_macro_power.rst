R37: SRAM macro power with every access counted
================================================

Sign-off's power check prices each macro access by the probabilities of A_MEN, A_WEN and A_REN
taken as independent (specification, Power), while at every edge of a gated macro clock A_MEN
is 1 and A_REN is the complement of A_WEN. It therefore counts about a tenth of the accesses,
and the integration notes handed the chip 1.11 mW for the eight macros at 130 MHz. This run
counted the accesses on the workload and priced them at the Liberty's energies. No layout was
built, and the RTL is release 3.1's (commit 8972ad1, unchanged at the head).

``make macro-power``, with ``POWER_SIGNOFF`` naming the sign-off folder of release run R36, ran
the bench's ``workload`` on the RTL at 7.69 ns and at 8.47 ns with a monitor bound to both SRAM
wrappers, and read sign-off's power list of each grade from that folder. Each run took about 17 s and
passed the bench (130.04 and 118.06 Msym/s). ``make test-macro-power`` then gave the script two
bad inputs.

::

    macro power frx_130: 7.69 ns, 158,382 cycles in 1,217,957.7 ns, Liberty typ_1p20V_25C, estimate beside sign-off's power list
    u_bank_0.u_macro    5,853   5,853   0           0            932,260        67,304          0.736        0.128    0.0004      0.864        0.180
    u_bchbuf_1.u_macro  2,117   2,117   0           0            140,506        8,414           0.203        0.020    0.0002      0.223        0.026
    total               38,156  38,156  0           0            5,874,572      416,650         4.668        0.805    0.0028      5.475        1.110
    macro power frx_130: macros 5.475 mW (sign-off 1.110 mW); block 50.88 mW with the accesses counted in full (sign-off 46.51 mW)
    macro power frx_130: 0.132 mW of the estimate rests on A_BIST_REN, A_BIST_WEN, unknown in the run and taken at their largest energy
    macro power frx: macros 4.974 mW (sign-off 1.008 mW); block 46.23 mW with the accesses counted in full (sign-off 42.27 mW)
    MACRO POWER PASS

Counts
------

The counts are the same at both grades. Every macro clock edge is a write or a read with A_MEN
at 1, and no edge both writes and reads.

================  ========================  =============  ==============
macro             writes and reads, each    A_DIN toggles  A_ADDR toggles
================  ========================  =============  ==============
``u_bank_0``      5,853                     932,260        67,304
``u_bank_1``      5,853                     932,260        67,376
``u_bank_2``      5,850                     932,260        67,448
``u_bank_3``      5,402                     932,260        65,706
``u_bank_4``      5,402                     932,260        65,652
``u_bank_5``      5,400                     932,260        65,692
``u_bchbuf_0``    2,279                     140,506        9,058
``u_bchbuf_1``    2,117                     140,506        8,414
================  ========================  =============  ==============

The banks' 67,520 edges are the 33,760 writes and 33,760 reads of the specification. The counts
agree with the activity that sign-off annotated from its gate-level run of the same workload:
23,412 A_CLK toggles on ``u_bank_0`` (11,706 edges), 67,304 A_ADDR toggles, and 932,292 A_DIN
toggles against the RTL's 932,260.

Before and after
----------------

=======================  ========================  ========================
figure (mW)              7.69 ns                   8.47 ns
=======================  ========================  ========================
macros, sign-off         1.110                     1.008
macros, estimate         5.475                     4.974
of which accesses        4.668                     4.240
of which input pins      0.805                     0.731
of which leakage         0.003                     0.003
block, sign-off          46.51                     42.27
block, estimate          50.88                     46.23
=======================  ========================  ========================

The estimate adds 4.37 mW at 130 MHz and 3.97 mW at 118 MHz, as the specification expected.
Sign-off's 1.110 mW is about the estimate's input pins and leakage (0.808 mW) and 0.30 mW of
accesses, 6% of the 4.668 mW counted here, so the difference lies in the accesses. The
per-macro tables are in the integration notes.

Failure inputs
--------------

::

    macro power frx_130: no count for u_bchbuf_1.u_macro in the workload run
    MACRO POWER FAIL: a count or a Liberty table could not be read
    macro power frx_130: tests/cases/checks/sram_no_clock_power.lib: RM_IHPSG13_1P_256x64_c2_bm_bist pin A_CLK has no internal power table
    MACRO POWER FAIL: a count or a Liberty table could not be read

The first input is the 130 MHz count without the lines of ``u_bchbuf_1``, the second the whole
count priced with a small Liberty whose 256x64 clock pin has no internal power.

Not checked
-----------

The estimate rests on the typical Liberty of an abstract SRAM model and on a zero-delay RTL
simulation, so it holds no glitches and no corner but the typical one. A_BIST_WEN and A_BIST_REN
have no reset and are unknown throughout the workload. Their energy at each A_BIST_CLK edge is
taken at its largest (2.13 pJ a bank), which is 0.13 mW of the 130 MHz figure and may be 0 in
silicon. The switching of the A_DOUT nets (0.004 mW in sign-off's list) is left out. The count
was not run on a netlist, and the sign-off figures were not recomputed. The two-lane top
``frx_x2`` and its bench do not exist yet, so the script's ``--top``, ``--bench`` and
``--plusarg`` options were run only with their defaults.
