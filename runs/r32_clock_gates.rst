R32: clock gates for the idle registers
========================================

Run R31 found nearly every register of the block clocked on every edge while most of them hold:
synthesis had gated 203 bits. Run alone on the header decoder, synthesis with the same settings
put in 126 gates for 751 bits, but in the flat build of the block the enables of the idle units
stay multiplexers, whatever the gating settings, register keeping or power weight that were tried
(``tools/README.rst`` keeps the trials and their log lines). The gates were therefore written
into the RTL, behind the clock gate wrapper ``frx_clock_gate``, with ``scan_en`` as test enable,
one gate for each load condition:

==============================  ====  ====================================================
gate                            bits  enable
==============================  ====  ====================================================
u_dint_ctl.u_write_gate         60    ``wr_req``, a bank write this cycle
u_regs.u_count_gate             544   a counter clear or any event register set
u_hdr_dec.u_product_gate        40    ``hdr_valid``
u_hdr_dec.u_soft_gate           12    ``product_valid``
u_hdr_dec.u_pair_gate           18    ``soft_valid``
u_hdr_dec.u_ring_gate           352   ``ring_shift``
u_hdr_dec.u_half_gate           352   first-half load (pair 16 updated)
u_hdr_dec.u_metric_gate         106   ``search_active``
u_hdr_dec.u_best_gate           18    ``metric_valid``
u_bch_bm.u_data_gate            616   a frame being solved, or syndromes taken in IDLE
u_bch_syn.u_syndrome_gate       168   ``proc_valid_q``
u_bch_syn.u_gather_gate         64    ``proc_write_q``
u_bist.u_pin_gate               142   the ``bist_en`` pin
u_bist.u_access_gate            142   a BIST access in stage 1
u_bist.u_dout_gate              64    a read-back or the port reset
==============================  ====  ====================================================

Each gate answers lines of R31's list of registers clocked while their data holds:
``u_regs.count_q`` (544 bits, 3.01 mW) the count gate, ``u_hdr_dec.first_half`` (352, 1.52 mW)
the half gate, ``ring_head`` and ``ring_tail`` (352, 1.54 mW) the ring gate, ``u_hdr_dec.metric``
(88, 0.45 mW) the metric gate, ``u_bch_bm.shifted_q``, ``locator_q`` and ``odd_q`` (532,
2.88 mW) the data gate, ``u_bch_syn.syndrome_q`` (168, 0.83 mW) and ``gather_q`` (64, 0.28 mW)
their gates, the BIST's stage and read-back registers (320, 1.80 mW) its three gates, and
``u_dint_ctl.write_data`` (60, 0.43 mW, and the banks' A_DIN energy) the write gate. The header
decoder's input and product stages load on every edge in release 3.0 and were not in the list's
first rows, but their unit holds its data in 97.4% of register-cycles.

Registers that loaded on every edge (the header decoder's product, soft and metric stages, the
Berlekamp-Massey data path in IDLE, the BIST pin registers) now load only when the value is read
afterwards, so their contents differ only in cycles in which nothing reads them. No register was
removed and every cycle count is unchanged. The locked bench passed on the RTL at 7.69 ns
(130.04 Msym/s), and the ten unit benches passed with ``scan_en`` tied low.

The database was built by the whole flow with release 3.0's clock script, and the power was read
by sign-off's power check alone (``--only power``) on it.

Gain by unit
------------

The changed units are disjoint, so each change's gain is its unit's sum of sign-off's power of
each instance (repair and hold buffers counted to the unit they serve):

=================  ===========  =======  =======
unit               release 3.0  R32      change
=================  ===========  =======  =======
u_hdr_dec          4.772        0.577    -4.195
u_bch_bm           3.600        0.541    -3.059
u_regs             4.015        1.005    -3.010
u_bist             2.080        0.146    -1.934
u_dint_ctl         2.394        1.336    -1.058
u_bch_syn          2.354        1.498    -0.856
six banks          3.265        1.385    -1.880
clock tree         19.045       12.219   -6.826
rest of the block  27.227       27.397   +0.170
total              68.752       46.104   -22.648
=================  ===========  =======  =======

The banks' gain is the write data's: their A_DIN pins now toggle only on writes, and the macro
figure fell from 2.99 to 1.11 mW. The tree's gain is the buffers behind the new gates, which stop
with them. The rest of the block, whose RTL did not change, moved by 0.17 mW, so every change is
kept. Gating efficiency rose from 0% to 97.4% in the header decoder, 88.9% in Berlekamp-Massey,
94.6% in the BIST, 67.1% in the register port (its configuration-side registers clock on
``cfg_clk``), 49.8% in the syndrome unit and 32.1% in the deinterleaver control.

======================  ===========  ======
figure (7.69 ns)        release 3.0  R32
======================  ===========  ======
power_mw                68.75        46.10
clock_power_mw          19.24        12.44
sequential_power_mw     36.43        23.15
combinational_power_mw  10.10        9.40
macro_power_mw          2.99         1.11
synthesized cells       56,375       53,384
clock gates             49           64
======================  ===========  ======

The tracking's estimators were gated next (commit 9b98717): the correlation registers behind
``u_track.u_correlation_gate`` (35 bits, enabled by a reference symbol) and the CORDIC and
divider registers behind ``u_track.u_estimate_gate`` (77 bits, enabled while they compute). On a
second rebuild with the same clock script the unit's sum fell from 1.887 to 1.495 mW (-0.392 mW,
gating efficiency 30.8%) and the total rose from 46.10 to 46.41 mW: the rest of the block moved by
+0.69 mW, +0.76 mW of it in the tree that the old script built again with two more gates, and
-0.07 mW elsewhere, more than the unit gained. In continuous integration at that commit the
equivalence of the synthesized netlist with the RTL then found no answer within its 600 s budget:
57 compare points, all in ``u_track.correlation_re`` and ``correlation_im``, stayed undecided,
where the RTL without these gates is proved in about a minute. Sign-off's own equivalence check
had passed on the same RTL (run R33). With a gain of 0.39 mW against a rest that moved by more
(design review DR5-05), and a proof that the project's check could not settle, the two gates were
taken out again (commit 0ba5b19). The release keeps the other fifteen.

What failed
-----------

The tree missed its aims. Release 3.0's script hung each new gate two levels above the leaves of
the nearest tap and let the builder make a tree of one to four levels behind it, so the gated
registers came late and the ungated ones of the retimed taps early:

==============================  ==============  ======
figure (routed, slow corner)    release 3.0     R32
==============================  ==============  ======
insertion                       1.823 ns        2.450 ns
skew                            0.368 ns        1.044 ns
port spread                     0.271 ns        0.866 ns
==============================  ==============  ======

The skew is over the specification's 0.6 ns limit, so this database was not signed off. Setup
and hold met in the flow (+0.29 and +0.07 ns after routing), and the clock stage was changed as
design review DR5-01 asks (run R33).
