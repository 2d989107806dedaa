Demapper lane
-------------

``frx_lane`` takes one data symbol per cycle, removes the phase and gain with the
rotation that the tracking unit supplies, and computes max-log LLRs for every label
bit of QPSK, 8PSK, 16APSK or 32APSK. One instance serves each lane. The constellations,
labels and ring ratios are those of ETSI EN 302 307-1, clause 5.4, at unit average
energy. The reference model is ``model/frx_model/lane.py``, and the RTL matches it bit
for bit.

Ports
~~~~~

====================  =====  ===  ===============================================
signal                width  dir  meaning
====================  =====  ===  ===============================================
``sym_clk``           1      in   symbol clock
``rst_sym_n``         1      in   synchronized reset, active low
``bist_active``       1      in   BIST entry, clears the control pipeline
``fe_valid``          1      in   a data symbol is present
``fe_sof``            1      in   first data symbol of a frame
``fe_eof``            1      in   last data symbol of a frame
``fe_cut``            1      in   the frame being sent was cut short
``fe_modcod``         5      in   MODCOD of the frame
``fe_iq``             20     in   I in [19:10], Q in [9:0], signed
``fe_rot``            24     in   zr in [23:12], zi in [11:0], signed
``cfg_llr_shift``     16     in   LLR shift, 4 bits per modulation
``ln_valid``          1      out  ``fe_valid`` delayed by 6 cycles
``ln_sof``            1      out  ``fe_sof`` delayed, qualified by valid
``ln_eof``            1      out  ``fe_eof`` delayed, qualified by valid
``ln_cut``            1      out  ``fe_cut`` delayed by 6 cycles
``ln_cut_pending``    1      out  ``fe_cut`` or a cut in any stage
``ln_modcod``         5      out  ``fe_modcod`` delayed
``ln_llr``            25     out  LLR of label bit b in [5b+4:5b]
====================  =====  ===  ===============================================

The control outputs are reset. Every cycle of ``bist_active`` clears the valid, sof, eof and
cut stages, so no row of a frame that BIST drops leaves the lane after ``bist_active`` falls.
``ln_llr`` is a data register without reset and is meaningful only with ``ln_valid``. Bits b at or above the number of bits per symbol are
zero. The top level connects lane 0 as ``u_lane_0``. At two lanes the second one is
``g_lane_1.u_lane_1`` and its control outputs are left open.

Correction
~~~~~~~~~~

The corrected symbol is y' = round(y z / 512), with rounding by adding 256 before an
arithmetic shift by 9, and each component is saturated to -1023..1023. A unit-energy
point then lies at radius 256.

Constellation tables
~~~~~~~~~~~~~~~~~~~~

Every constellation is held in polar form: a ring radius per MODCOD and a table of
unit directions. A point p lies at radius r in the direction (C, S)/128, where C and S
are the rounded cosine and sine of its angle times 128. The metric of a point is

   m = r (r - 2P) = r^2 - 2rP,   P = floor((C u + S v) / 128),

which is ``|y' - p|^2 - |y'|^2`` in the scale of 256 per unit amplitude, with the
magnitude of p taken as r. Here (u, v) is the symbol in the frame of the ring. D_v is the least metric over the
points whose label bit b equals v, and the LLR is sat15((D_1 - D_0) >> shift).
Positive values favour a zero bit, and saturation is symmetric at plus and minus 15.

Ring radii at 256 per unit average energy:

==========  ======  ======  ======
MODCOD      ring a  ring b  ring c
==========  ======  ======  ======
1 to 10     256
12 to 16                    256
18 (2/3)    92      291
19 (3/4)    102     290
20 (4/5)    105     289
21 (5/6)    107     289
22 (8/9)    111     289
24 (3/4)    62      176     327
25 (4/5)    67      181     325
26 (5/6)    70      184     323
27 (8/9)    74      188     321
==========  ======  ======  ======

Ring a carries the four points at odd multiples of 45 degrees (QPSK, the inner ring of
16APSK, the first ring of 32APSK). Ring b carries twelve points at odd multiples of 15
degrees. Ring c carries the 32APSK outer ring and 8PSK. It is demapped in a frame turned
by 11.25 degrees for 32APSK and -22.5 degrees for 8PSK, with
u = floor((C y'_I - S y'_Q) / 128) and v = floor((S y'_I + C y'_Q) / 128), where S is
negative for 8PSK.

Direction constants of the first quadrant:

=======  ===  ===
degrees  C    S
=======  ===  ===
11.25    126  25
15       124  33
22.5     118  49
33.75    106  71
45       91   91
=======  ===  ===

The remaining angles follow by symmetry (S of an angle equals C of its complement,
and other quadrants change signs only). The radii are the rounded exact values, so
every ring ratio holds to within the rounding of the inner radius.

Demapping by quadrant folding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the frame of each ring the labels are symmetric about both axes: one label bit gives
the left half and one the lower half, and the other bits depend only on the position
inside the quadrant. 32APSK ring c and 8PSK have this symmetry only in the turned frame,
which is why that ring has its own frame. For 8PSK, label bit 1 gives the left half and
bit 2 the lower half of that frame, and bit 0 is 1 for the point nearer the vertical
axis. The symbol is therefore folded into the first
quadrant (x = ``|u|``, w = ``|v|``), and because the direction constants are exactly symmetric,
the projection of the folded symbol onto a first-quadrant direction is the largest
projection over the four mirror images. The nearest point on the other side of an axis is
always the mirror of the first-quadrant point next to that axis. Thirteen candidates
cover every subset:

====  ===============================================================
ring  candidates
====  ===============================================================
a     45 degrees, its mirror to the other half, its mirror to the other vertical half
b     15, 45, 75 degrees, the mirror of 75 across the vertical axis, the mirror of 15
      across the horizontal axis
c     near the axis, inner, inner across the diagonal, left mirror, lower mirror
====  ===============================================================

For 32APSK ring c the quadrant's four points at 11.25, 33.75, 56.25 and 78.75 degrees
carry label bit 0 as 1, 0, 1, 0 and the last label bit as 0, 0, 1, 1. The slot for bit 0
equal to 1 holds the nearer of 11.25 and 56.25 degrees, and the slot for bit 0 equal to 0
the nearer of 33.75 and 78.75. Each choice is made on the exact sign of the difference of
the two projections (55x - 81w and 81x - 55w), in parallel with the projections, so it
always keeps the larger floored projection. The diagonal side sets the last label bit,
whose other half is represented by its point next to the diagonal. For 8PSK the two
slots hold the points at 22.5 and 67.5 degrees of the turned frame. Each candidate costs one multiply
2rP, to which the square of the radius is added as one more row of the same adder tree,
so no adder stands before the multiplier. Each D_v is then the least of one term per ring,
selected by the modulation, the half-plane signs and the diagonal side. The model instead
takes the least metric over every point of the constellation, so the testbench checks the
folding as well as the arithmetic.

Pipeline and widths
~~~~~~~~~~~~~~~~~~~

=====  ====================================================  ======================================
stage  work                                                  registers
=====  ====================================================  ======================================
1      complex product and rounding constant, modulation     2 x 14 bits, modulation (2 bits)
2      saturation, main fold, product into the ring c frame  x, w (2 x 10 bits), u, v (2 x 12 bits)
3      ring c fold, 13 projections, diagonal side, choices   12 projections of 12 bits
4      radius and square lookup, r^2 - 2rP                   13 metrics of 21 bits
5      subset minimums, D_1 - D_0                            5 differences of 22 bits
6      shift and saturation                                  ``ln_llr``
=====  ====================================================  ======================================

The latency is 6 cycles from a symbol at the inputs to its LLRs at the outputs, for
every modulation. Gaps in ``fe_valid`` pass through the pipeline unchanged. The
modulation is decoded from ``fe_modcod`` into its own 2-bit pipeline register in stage 1,
so the ring c constants in stages 2 and 3 and the term selection in stage 5 start at a
register. The radii and their squares are looked up from the MODCOD register at the
start of stage 4 and are not piped. Ring b at 45 degrees shares the ring a projection,
because both use (91, 91).

In stage 5 the least of three terms is taken with its three comparisons side by side,
so every D_v is two comparators deep. The five differences are registered in place of
the ten distances. Metrics lie between -880,000 and +440,000,
so 21 bits hold them, and an unused term is set to 2^20 - 1. ``cfg_llr_shift`` is read in
stage 6 and is expected to be static while frames are demapped.

The header latency measurement probes ``sof_q[0]`` and ``modcod_q[0]``, the stage 1
control registers, in the RTL and in the netlist, so these names must stay.

LLR scale and default shifts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift for modulation k is ``cfg_llr_shift[4k+3:4k]`` (0 QPSK, 1 8PSK, 2 16APSK,
3 32APSK). The reset value is ``LLR_SHIFT_DEFAULT`` in the model constants, written to
the register as 0xABBD:

==========  =====  ===============================  ==================================
modulation  shift  least D_1 - D_0 of a noiseless   resulting least LLR magnitude
                   point
==========  =====  ===============================  ==================================
QPSK        13     131,584                          15 (16 before saturation)
8PSK        11     37,888                           15 (18 before saturation)
16APSK      11     16,928 to 21,964                 8 to 10
32APSK      10     7,688 to 9,024                   7 to 8
==========  =====  ===============================  ==================================

All bits of a PSK symbol are equally protected, so the shift places a noiseless symbol
just past saturation and noise moves the LLR down from there. The APSK bits are not
equally protected: the differences of one noiseless symbol spread over a factor of up
to 6 (16APSK) or 9 (32APSK) between its bits. Their shifts place the weakest bit of a noiseless symbol at about
half scale, so that its LLR still grades the noise while the stronger bits saturate.

Accuracy
~~~~~~~~

The rounded radii, the 1/128 direction constants and the floor of each projection
move the metric differences away from the exact constellation by at most about 2,000
for QPSK, 8PSK and 16APSK and 2,900 for 32APSK, for symbols within radius 565. That is
below one LLR step for the PSK modes and up to about three steps of the 32APSK
default. Noise at the 32APSK operating points is far larger.

Synthesis
~~~~~~~~~

The lane was synthesized alone at the slow corner (1.08 V, 125 C) with a clock of
8.47 ns, 0.25 ns setup uncertainty, 5% derates on cells and wires, and 0.5 ns of input
and output delay. Slack is from the netlist timing with ideal clocks and wires
estimated by fan-out. It is given at the synthesis default aim and with synthesis aimed
at 0.78 of the period, which leaves room for the wires and buffers of placement.

=====================  ======  =========  ==========  ==========  ===========
RTL and aim            cells   registers  area (um2)  worst (ns)  stage
=====================  ======  =========  ==========  ==========  ===========
5 stages, default      16,253  733        184,406     -1.26       1
6 stages, default      15,111  677        168,494     -0.90       3
5 stages, 0.78         17,188  733        194,257     +0.11       3
6 stages, 0.78         15,750  677        174,267     +0.83       1
=====================  ======  =========  ==========  ==========  ===========

At the default aim synthesis spends every spare nanosecond on area and meets its own
layout estimate with about 0.1 ns left, so the netlist timing misses by about 1 ns
whatever the depth of the logic. At 0.88 and at 0.78 of the period the 5-stage lane
stops at about 1.0 ns of estimated spare time, and its netlist timing at +0.11 ns.
The 6-stage lane reaches +0.83 ns on its worst path at 0.78 of the period and is still
smaller than the 5-stage lane at the default aim. Its worst slack per stage at that aim:

=====  ======  ==================================
stage  slack   worst endpoint
=====  ======  ==================================
1      +0.83   ``s1_im`` from ``fe_iq``
2      +1.06   ``s2_u``, ``s2_v``
3      +0.97   ``s3_ci``, ``s3_cx``
4      +1.08   metrics
5      +1.14   ``s5_difference``
6      +1.31   ``ln_llr``
=====  ======  ==================================

Verification
~~~~~~~~~~~~

``model/tests/test_lane.py`` checks the radius and direction tables against the ring
ratios and angles, the LLR signs of every noiseless point of every MODCOD at four
rotations against a floating-point max-log demapper, the accuracy figure above, the
default shifts and the symmetric saturation.

The unit testbench ``tb/unit/lane_tb.sv`` plays the vectors that
``tb/unit/lane_vectors.py`` writes to ``build/lane/`` and compares every output with the
model: every noiseless point of every valid MODCOD at two rotations, saturation corners
of the input and of the rotation, random symbols with random and extreme rotations,
random shift values, and gaps in ``fe_valid``.
