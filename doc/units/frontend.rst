Front end
---------

The front end takes one symbol per cycle from the west pins, finds its place in the frame,
descrambles the symbols after the physical-layer header, decodes the header and estimates
phase, gain and residual frequency. It passes the data symbols of accepted frames to the
demapper lanes, each with the rotation word ``z`` that removes phase and gain. Three modules
make it up:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``frx_sym_in``
     - input registers, frame position counters, descrambler, holding buffer, output frame state,
       events
   * - ``frx_hdr_dec``
     - soft values of the 64 PLS symbols, Walsh sums, maximum search, MODCOD, TYPE and reject cause
   * - ``frx_track``
     - reference correlation, block normalisation, vectoring CORDIC, gain divider, phase accumulator,
       sine and cosine table, rotation word

Every port of the block that the front end receives (``sym_valid``, ``sym_sof``, ``sym_iq``) is
registered in ``frx_sym_in`` beside its pin. All outputs to the lanes and all events are
registered. The model of the unit is ``frx_model.frontend``, and the RTL matches it bit for bit.

Pipeline
~~~~~~~~

The input register is stage 0. Body symbols are descrambled on their way from stage 0 into
stage 1 and into the tracking reference, without a stage of their own. The holding buffer is a
shift register of ten stages that advances every cycle, so a gap in ``sym_valid`` travels
through it as a bubble. The header decoder taps stage 1, the phase accumulator works between
stages 8 and 9, the sine and cosine table between stages 9 and 10, and the rotation product and
the output frame state load the ``fe_*`` registers from stage 10.

.. list-table::
   :header-rows: 1

   * - Edge after the one that samples header symbol 89
     - Step
   * - 1
     - symbol 89 in stage 1, products of the soft value registered
   * - 3
     - soft value registered, Walsh sums of the b7 = 0 hypothesis updated
   * - 4
     - b7 = 1 sums updated, first group of eight metrics registered
   * - 5 to 8
     - four steps of eight metrics, running maximum
   * - 10
     - MODCOD, accept and cause registered
   * - 11
     - symbol 90 (the first data symbol) in stage 10, state latched when symbol 89 passed it
   * - 12
     - ``fe_valid``, ``fe_sof`` and ``fe_modcod`` asserted

The MODCOD therefore reaches the lanes 12 cycles after header symbol 89 is sampled at the pins,
against the specification's limit of 16. The unit testbench measures this figure on every
accepted frame, with the source giving symbol 90 in the cycle after symbol 89. A gap in the
source at that point delays ``fe_sof`` by the length of the gap.

Frame position
~~~~~~~~~~~~~~

A position counter restarts at every ``sym_sof`` and advances on every valid symbol. Header
symbols are positions 0 to 89. After the header, a group counter runs over groups of 1476
symbols, 1440 data symbols (16 slots) followed by a pilot block of 36. Group positions 0 to 1439
are data and 1440 to 1475 are pilots. The frame ends with its last data symbol, which always
falls inside a group's data part, so the group counter needs no frame length. The position of
each symbol travels through the holding buffer as tag bits.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Slots S
     - Pilot blocks
     - Data symbols
     - Frame symbols
   * - QPSK
     - 90
     - 5
     - 8100
     - 8370
   * - 8PSK
     - 60
     - 3
     - 5400
     - 5598
   * - 16APSK
     - 45
     - 2
     - 4050
     - 4212
   * - 32APSK
     - 36
     - 2
     - 3240
     - 3402

Descrambling
~~~~~~~~~~~~

Every symbol after the PL header, pilots included, is scrambled by the complex sequence of
ETSI EN 302 307-1, clause 5.5.4, which restarts at the first symbol after each header.
``frx_sym_in`` removes it before the tracking reference (``ref_iq``) and before the holding
buffer, so the tracking, the lanes and the model's ``data`` all see descrambled symbols. Header
symbols pass unchanged, and the header decoder reads them from the input register.

Two 18-bit registers, X and Y, hold the x and y sequences, bit k being x(i+k) and y(i+k) for
body symbol i. Every valid header symbol loads X with ``cfg_scramble_root`` and Y with all ones,
and every valid body symbol steps both registers once (``LANES`` steps per cycle). A step
shifts toward bit 0 and feeds x(i+7) + x(i) into X[17] and y(i+10) + y(i+7) + y(i+5) + y(i)
into Y[17]. The rotation of symbol i is R = 2 z(i+131072) + z(i), with z(i) = X[0] + Y[0]
(sums modulo 2). The late term needs no register of its own. Because t^131072 modulo each
feedback polynomial is a fixed sum of lower powers, it is a fixed sum of register bits:

``z(i+131072) = X[4] + X[6] + X[15] + Y[5] + Y[6] + Y[8] + Y[9] + Y[10] + Y[11] + Y[12] + Y[13] + Y[14] + Y[15]``

The received symbol is multiplied by j^-R. Negation saturates, so -(-512) gives 511, in the RTL
and in the model.

.. list-table::
   :header-rows: 1

   * - R
     - I out
     - Q out
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

R is worked out one symbol ahead, from the state that the registers take at the same edge, and
kept in a 2-bit register per lane, so only the swap and the negation lie between the input
register and ``ref_iq``. The negation forms each bit as the bit itself exclusive-or any lower
bit, which avoids a carry chain on that path.

.. list-table::
   :header-rows: 1

   * - Input
     - Width
     - Meaning
   * - ``cfg_scramble_root``
     - 18
     - start state of X, bit k = x(k) at the first body symbol (1 after reset, Gold code 0)
   * - ``cfg_scramble_bypass``
     - 1
     - 1: body symbols pass unchanged, for a source that already descrambles (0 after reset)

Both inputs come from the SCRAMBLE register through ``frx_regs``. They are taken on every
header symbol, so a frame is descrambled with the values present while its header symbol 89 is
in the input register, and a change during the body takes effect with the next header. Gold
code n has as its root the state of x after n steps from x(0) = 1, x(1) = ... = x(17) = 0
(Gold code 1000 gives ``0x05522``).

Header decoder
~~~~~~~~~~~~~~

The 26 SOF symbols are correlated with their known pi/2-BPSK values. The correlation ``C`` is
normalised to a block exponent ``s`` and an 11-bit mantissa ``C'`` (see Tracking), and the phasor
``P = C' >> 6`` (5-bit components) rotates the PLS symbols. For PLS symbol ``n`` (header symbol
``26 + n``), with pattern ``p = 1 + j`` for even ``n`` and ``p = -1 + j`` for odd ``n``, the soft
value is

``r[n] = sat31((Re(y) * Re(q) + Im(y) * Im(q)) >> (s + 6 + h)),  q = (-1)^s[n] * p * P``

where ``s[n]`` is the scrambling bit and ``h`` is 1 when the larger mantissa component is 724 or
more. The extra shift keeps the nominal soft value between about 2.5 and 10 for any input
amplitude. Positive values favour bit 0. The pair values are ``v0[i] = r[2i] + r[2i+1]`` for
b7 = 0 and ``v1[i] = r[2i] - r[2i+1]`` for b7 = 1.

Sixteen add/subtract units accumulate the Walsh sums of each half of the 32 pairs,
``X[a] = sum over i < 16`` and ``Y[a] = sum over i >= 16`` of ``(-1)^popcount(a & i) v[i]``
(a = 0 to 15), for both hypotheses in alternate cycles. The two hypothesis banks form a ring of
two. On every update the bank at the units is written into the other place and the other bank
moves to the units, so the units never select between banks. At pair 16 the two first-half banks
are shifted into a store of the same size.

The Walsh sum of the full code is ``X[a] + Y[a]`` for a4 = 0 and ``X[a] - Y[a]`` for a4 = 1, so
its larger magnitude is ``|X[a]| + |Y[a]|``, with a4 = 1 exactly when the two signs differ and
b6 = 1 when ``X[a]`` is negative. The search takes eight candidates per cycle in four steps:
b7 = 0 with a = 0 to 7, b7 = 1 with a = 0 to 7, b7 = 0 with a = 8 to 15 and b7 = 1 with a = 8 to
15. The ring keeps turning during the search, so each step reads the second-half sums from one
fixed place. The result is the first maximum in the order of ``k = 16 b7 + a``. Within a step the
lower a wins a tie, a later step wins only with a larger metric, and the third step also wins a
tie against the second, because its indices are lower. The Walsh index gives
``MODCOD = b1..b5 = a0 a1 a2 a3 a4``.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
   * - ``r[n]``
     - signed 6 bit, -31 to 31
   * - ``v0``, ``v1``
     - signed 7 bit
   * - ``X``, ``Y``
     - signed 11 bit, at most 992
   * - metric
     - unsigned 11 bit, at most 1984

Accepted frames are short with pilots (TYPE = 3) and MODCOD 1 to 10, 12 to 16, 18 to 22 or 24
to 27. Every other header is rejected with the lowest cause that applies:

.. list-table::
   :header-rows: 1

   * - Cause (``ev_reject`` bit)
     - Header
   * - 0
     - MODCOD 0 (dummy frame)
   * - 1
     - MODCOD 11, 17, 23 or 28 (no short code)
   * - 2
     - MODCOD 29 to 31 (reserved)
   * - 3
     - b6 = 0 (normal FECFRAME)
   * - 4
     - b7 = 0 (no pilots)

Tracking
~~~~~~~~

Each reference block gives one estimate. The SOF block uses its pi/2-BPSK values and every
pilot block of an accepted frame uses ``1 + j``. The correlation ``C = sum y * conj(ref)`` (17-bit
components) is normalised by the smallest ``s`` for which the larger component magnitude,
shifted right by ``s``, is at most 1023, giving ``C' = C >>> s``. A vectoring CORDIC of 12 steps
on ``4 * C'`` gives the phase (16 bits per turn) and the magnitude ``x``. A restoring divider of
15 steps then gives the gain

``g = min(2047, (floor(8 * G_N / x) + 2^s) >> (s + 1))``, and ``g = 2047`` when ``s = 0``,

where ``G_N = round(131072 * N * sqrt(2) * K)`` with ``K = 1.64676`` the CORDIC gain, so
``G_26 = 7936493`` and ``G_36 = 10988990``. For a unit-energy symbol received with amplitude
``A`` this is ``g = 512 * 256 / A``. The estimate is ready about 30 cycles after the block's last
symbol.

``C'``, ``s`` and ``h`` are loaded in the cycle after the block's last symbol and hold until the
next block ends, also while that block accumulates. The header decoder reads its phasor and
shift from these registers, and reset sets them to 0, which gives a phasor of 0 and a shift of 6.

The phase accumulator ``theta`` (24 bits per turn) advances by the frequency word ``f`` (signed
24 bit) on every valid symbol at stage 8, in every frame and between frames. When the middle
symbol of a block passes (SOF position 13, pilot group position 1458), the predicted phase at the
block centre, ``theta - f/2``, is captured. The residual ``e`` is the wrapped difference between
the measured phase and that prediction. Each estimate takes effect 65 symbols after the last
symbol of its block (position 90 for the SOF, group position 64 for pilot blocks), which is long
after the estimate is ready. There ``theta`` steps by ``e``, the gain takes the new ``g``, and after
a pilot block ``f`` steps by ``e >> 11``. The SOF never changes ``f``, because the time since the
previous block is not known across frames. The loop gain of 2^-11 per residual is 0.72 for the
1476-symbol pilot spacing and 0.75 for the 1535 symbols from the SOF to the first pilot block.
Reset clears ``theta``, ``f`` and ``g``.

For each symbol the table index is ``theta`` rounded to 9 bits. A quarter-wave table of 129
entries (``round(512 * cos(2 pi k / 512))``) gives ``c`` and ``s``, and

``zr = (g * c + 256) >> 9``, ``zi = (-g * s + 256) >> 9``,

both within -2047 to 2047 without saturation. One table of 128 entries gives the pair
``round(512 * cos(2 pi k / 512))`` and ``round(512 * cos(2 pi (128 - k) / 512))``, and the quadrant
chooses which is the cosine and which the sine and sets their signs. The products are formed on
the magnitudes ``m`` (0 to 512), and the sign is applied after the shift, which gives the same
values because ``(256 - g * m) >> 9 = -((g * m + 255) >> 9)``.

Frame rules
~~~~~~~~~~~

A frame is taken when ``cfg_rx_enable`` is 1 in the cycle in which its ``sym_sof`` is in the
input register and ``bist_active`` was 0 in the cycle before. A frame that is not taken produces
no output and no event. Its symbols still advance ``theta``.

.. list-table::
   :header-rows: 1

   * - Case
     - Lanes
     - Event
   * - header accepted
     - every data symbol, ``fe_sof`` on the first and ``fe_eof`` on the last
     - ``ev_frame_mod`` by modulation
   * - header rejected
     - nothing
     - ``ev_reject`` by cause
   * - ``sym_sof`` before header symbol 89
     - nothing
     - ``ev_truncated``
   * - ``sym_sof`` after header symbol 89 of an accepted frame, before its last symbol
     - data symbols up to the cut, without ``fe_eof``, then ``fe_cut``
     - ``ev_frame_mod``, then ``ev_truncated``
   * - ``bist_active`` while a frame is in flight
     - nothing from then on, without ``fe_eof``
     - ``ev_abort_fe``

A truncated or aborted frame can have reached the lanes in part, because the holding buffer is
far shorter than a frame. It never ends with ``fe_eof``. A truncated frame ends instead with a
pulse of ``fe_cut``, registered with ``ev_truncated`` when the cutting ``sym_sof`` leaves stage
10, and the deinterleaver drops the frame when the pulse reaches it through the lanes. An
aborted frame is dropped by every unit on ``bist_active`` itself. A header whose frame is cut
after symbol 89 is still decoded and counted.

Every cycle of ``bist_active`` returns the output state to idle and clears the take tags of the
input register and the holding buffer, together with the pending estimate loads for the
tracking. A frame dropped there never reaches the output state or the tracking again, however
short the BIST, so it loads no seed if its header symbol 0 has not reached stage 8, and no
estimate of its pilot blocks is applied. Each frame dropped is counted by one ``ev_abort_fe``
pulse, in consecutive cycles from the first cycle of ``bist_active``. These are the frame at the
output state and every taken ``sym_sof`` in the input register or the buffer. A header decision
or a cut that the output state makes in a cycle before ``bist_active`` is counted as usual. While
``bist_active`` is high no frame is taken, and the first ``sym_sof`` after it falls starts the
next frame.

``st_fe_busy`` is high while a taken ``sym_sof`` is in the holding buffer or the output state
holds a frame, that is from the cycle after the ``sym_sof`` enters stage 1 until the header is
rejected, the last data symbol is sent, the frame is cut or BIST drops it.

Size
~~~~

Cells are counted by synthesis of each module alone at the slow corner (1.08 V, 125 C) without
clock gating, so every register with a load condition carries its own multiplexer. The synthesis
trades spare time for area and always ends close to the period, so the modules are also built at
7.97 ns to keep 0.5 ns for placement. Both builds meet their period.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells at 8.47 ns
     - Cells at 7.97 ns
     - Registers
   * - ``frx_sym_in``
     - 1134
     - 1136
     - 452
   * - ``frx_hdr_dec``
     - 5942
     - 5988
     - 916
   * - ``frx_track``
     - 4555
     - 4548
     - 356

The descrambler adds 39 registers to ``frx_sym_in`` (X, Y, the bypass and the two bits of R).
Synthesis of the module alone also keeps 20 more for ``hdr_iq``, which it had merged with the
first buffer stage while both held the raw symbol. With the clock gating of the block flow, the
load multiplexers give way to gates. The storage of the Walsh sums (704 register bits) is the
largest single cost, followed by the two rotation products and the 24-bit phase arithmetic.

Verification
~~~~~~~~~~~~

The model tests (``model/tests/test_frontend.py``) build headers with their own encoder and
check every one of the 128 codewords, decoding at 0 dB SNR with amplitude, phase and frequency
offsets, the reject causes, the gain and phase estimates, and tracking over several frames with a
positive and with a negative frequency offset. A second testbench (``tb/unit/fe_hdr_tb.sv``) drives the header decoder alone with 2000 headers
from ``tb/unit/fe_hdr_vectors.py``, with random gaps between symbols. A third of them have tied
metrics, which checks the search order against the model. The unit testbench
(``tb/unit/fe_tb.sv``) runs the three modules on vectors from
``tb/unit/fe_vectors.py``. These vectors hold frames of all four modulations with noise, phase and
frequency offset and random gaps in ``sym_valid``, a rejected MODCOD 28 header, a header without
pilots, a frame cut in its data, a frame cut in its header and a frame sent with
``cfg_rx_enable`` low. A second part follows with no gaps and a negative frequency offset, so
that ``f`` turns negative. It holds a QPSK frame with five pilot blocks, a 32APSK frame, and a
rejected header, a frame cut in its data and a frame cut in its header, each followed directly
by a good frame. A third part sends two frames loud enough for the outer 32APSK ring to clip.
This testbench keeps ``bist_active`` low.
The generator stops with an error if ``f`` never changes sign at a block centre, or if no
sample of -512 in an accepted frame is negated by the descrambler.

Most frames are scrambled with Gold code 0. Three accepted frames are scrambled with Gold code
1000 or 262142, and two frames are sent unscrambled and received with ``cfg_scramble_bypass``
set. The settings on the bench's inputs change to those of the next frame from body symbol 91
on, so every frame must keep the values that it took with its header. The bench compares every
``fe_*`` value of every data symbol and every event pulse with the model, checks that no
control output is unknown after reset, and prints the header latency. It reads the vectors from
``build/fe``, or from the folder given by ``+vectors=DIR``.

The frame drops that span the front end, the lanes and the deinterleaver are checked at the
ports of the whole block by ``tb/unit/drop_tb.sv``, at one and two lanes, with headers from
``tb/unit/drop_vectors.py``. Through the register port it reads STATUS and the counters ABORTED,
TRUNCATED, FRAMES_32APSK, REJECT_DUMMY and REJECT_NORMAL after every case, and it counts the LLR
beats. The cases are a 32APSK frame cut after 91, 300 or 3000 symbols by a dummy frame or by a
frame that is not taken, a rejected header followed by a long pause, BIST in a header and
between a header and its first data symbol, BIST of 1 or 2 cycles from 9 to 21 edges after the
edge that samples header symbol 89, and BIST of 1, 2, 4 or 8 cycles from two edges before to 8
edges after the edge that samples ``sym_sof``. Every case must leave STATUS at 0x10 and count
exactly the frames that its timing gives.

A fourth testbench (``tb/unit/track_tb.sv``) drives the tracking unit alone with four
directed reference blocks: two pilot blocks of opposite sign, the second with a gap of 7
cycles, then an odd, negated SOF block and another pilot block, each starting in the cycle
after the last symbol of the block before. In every cycle it checks the phasor and
``soft_shift`` against the values of the last finished block, worked out by hand.

Limits
~~~~~~

The front end takes ``LANES`` symbols per cycle, with ``LANES`` = 1 in ``frx`` and 2 in
``frx_x2``, and both are delivered. At two lanes the header decoder takes each
PLS pair in one cycle, the tracking turns and correlates both lanes, and the descrambler gives
lane l the rotation of step l (specification, Two-lane derivative). The unit testbenches
``tb/unit/fe_x2_tb.sv`` and ``fe_hdr_x2_tb.sv`` run the front end at two lanes, and the
top-level bench runs ``frx_x2``, which is synthesized, laid out and signed off. No other value
of ``LANES`` is supported.
