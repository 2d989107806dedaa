Reference model
===============

The reference model in ``model/frx_model`` computes, frame by frame, what the block must
deliver at its LDPC and deframer ports. It is written in Python 3.11 with NumPy and has no
notion of cycles. Each receiver unit has its own model file, written by the owner of that unit
and matched bit for bit by its RTL. The transmitter, the channel and the top-level model that
chains the unit models are described here. The testbench's case generator calls these three.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constants.py``
     - MODCOD table, frame sizes, BCH sizes, ring ratios, labels, SOF and PLS constants, default
       scrambling root
   * - ``scrambler.py``
     - physical-layer scrambling sequence, scrambling and descrambling
   * - ``tx.py``
     - transmitter of a short FECFRAME with pilots
   * - ``channel.py``
     - phase, frequency, amplitude, noise and 10-bit quantisation
   * - ``frontend.py``
     - descrambling, header decoder and tracking
   * - ``lane.py``
     - demapper
   * - ``dint.py``
     - deinterleaver and LDPC beat packing
   * - ``bch.py``
     - BCH encoder and decoder, return and deframer beat packing
   * - ``frx.py``
     - top-level model

Transmitter
-----------

``tx.build_frame(modcod, seed)`` builds one PLFRAME from header symbol 0, with pilots on, as
specified in ETSI EN 302 307-1, clauses 5.3 to 5.5. It returns a dictionary with the keys
below.

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``symbols``
     - complex symbols of the whole frame, unit average energy, scrambled after the header
   * - ``info``
     - the K_bch information bits
   * - ``bch``
     - the N_bch bits of the BCH codeword, in transmission order
   * - ``ldpc``
     - the 16200 bits of the LDPC codeword, which are the BCH codeword and stand-in parity
   * - ``modcod``
     - MODCOD of the payload
   * - ``pls_modcod``, ``type``
     - MODCOD and TYPE sent in the PLS code
   * - ``root``
     - scrambling root of the frame, or None when it is sent unscrambled

A NumPy generator seeded with ``seed`` draws the K_bch information bits first and then the
16200 - N_bch parity bits, so a seed fixes the frame. The LDPC code itself lies outside the
block, and its parity bits are random stand-ins. The testbench's LDPC core returns the BCH
codeword that it was given. Information bits can also be passed in with ``info_bits``.

The BCH code is systematic. The generator polynomial is the product of the minimal
polynomials of alpha^1, alpha^3, ..., alpha^23 over GF(2^14), with the primitive polynomial
x^14 + x^5 + x^3 + x + 1, and has degree 168. Its coefficients, x^168 first, are
``0x14062dbea9869b262cd23a39069528fe7d7d11905a5``. The first transmitted bit is the
coefficient of x^(N-1), which is the first information bit, and the 168 parity bits follow,
highest power first. The frame is encoded with ``bch.encode``. ``tx.bch_encode`` is a second,
independent encoder that the tests compare with it.

The bit interleaver writes the LDPC codeword into the columns of an R x m array and reads it
out by rows, with R = 16200 / m. Row r becomes data symbol r, and column b becomes label bit
b, where bit 0 is the most significant bit of the label. QPSK is not interleaved.

.. list-table::
   :header-rows: 1

   * - Modulation
     - m
     - R
     - Codeword bit on label bit b of data symbol r
   * - QPSK
     - 2
     - 
     - 2r + b
   * - 8PSK rate 3/5
     - 3
     - 5400
     - (2 - b) R + r
   * - 8PSK other rates
     - 3
     - 5400
     - b R + r
   * - 16APSK
     - 4
     - 4050
     - b R + r
   * - 32APSK
     - 5
     - 3240
     - b R + r

Each label is mapped to the point of clause 5.4, with the labels and angles of
``constants.py``. The rings of 16APSK and 32APSK stand in the standard's ratios for the code
rate, and the inner radius R1 is scaled so that the average energy over all points is 1. With
gamma = R2/R1 this gives R1 = sqrt(16 / (4 + 12 gamma^2)) for 16APSK, and with
gamma1 = R2/R1 and gamma2 = R3/R1 it gives
R1 = sqrt(32 / (4 + 12 gamma1^2 + 16 gamma2^2)) for 32APSK.

.. list-table::
   :header-rows: 1

   * - Rate
     - 16APSK R1, R2
     - 32APSK R1, R2, R3
   * - 2/3
     - 0.3606, 1.1358
     -
   * - 3/4
     - 0.3971, 1.1317
     - 0.2423, 0.6881, 1.2768
   * - 4/5
     - 0.4109, 1.1301
     - 0.2603, 0.7080, 1.2677
   * - 5/6
     - 0.4182, 1.1292
     - 0.2721, 0.7184, 1.2627
   * - 8/9
     - 0.4336, 1.1272
     - 0.2897, 0.7357, 1.2542

The PL header holds the 26 SOF bits and the 64 scrambled PLS code bits, sent in pi/2-BPSK.
Header bit b on symbol k is sent as (1 - 2b)(1 + j)/sqrt(2) on even k and as
(1 - 2b)(-1 + j)/sqrt(2) on odd k. The PLS code carries MODCOD in b1 to b5 (b1 first) and
TYPE in b6 and b7, and ``type`` is 2 b6 + b7, so 3 means a short frame with pilots.

The data symbols fill slots of 90 symbols, and a pilot block of 36 symbols of (1 + j)/sqrt(2)
follows every 16 slots while slots remain. Pilot block k occupies symbols 1530 + 1476k to
1565 + 1476k of the frame.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Slots
     - Pilot blocks
     - Frame length (symbols)
   * - QPSK
     - 90
     - 5
     - 8370
   * - 8PSK
     - 60
     - 3
     - 5598
   * - 16APSK
     - 45
     - 2
     - 4212
   * - 32APSK
     - 36
     - 2
     - 3402

Every symbol after the header, data and pilots alike, is then scrambled with
``scrambler.scramble`` and the root given as ``root``, ``SCRAMBLE_ROOT_DEFAULT`` (Gold code 0)
unless another is given. ``root=None`` sends the frame unscrambled.

The header fields can be overridden with ``pls_modcod`` and ``pls_type`` to build frames that
the block must reject. The payload is then still built for ``modcod``, with pilots and the
short frame's length, whatever the header says. ``modcod`` itself must have a short frame, so
MODCOD 0, 11, 17, 23 and 28 to 31 can be sent only through ``pls_modcod``.

Scrambler
---------

``scrambler.py`` follows ETSI EN 302 307-1, clause 5.5.4. The x and y sequences start from
x(0) = 1, x(1) = ... = x(17) = 0 and y(0) = ... = y(17) = 1, with
x(i+18) = x(i+7) + x(i) and y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i) (modulo 2). A root is
the 18-bit start state of the x register, bit k being x(k) at the first symbol after the header,
and y always starts from all ones. Symbol i after the header is rotated by j^R(i), with
R(i) = 2 z(i+131072) + z(i) and z(i) = x(i) + y(i), and i restarts with every frame.

The register bits that give z(i+131072) are derived as t^131072 modulo
t^18 + t^7 + 1 for x and modulo t^18 + t^10 + t^7 + t^5 + 1 for y, which is the way the RTL
forms the late term. They are not typed in.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``root_from_code(n)``
     - root of Gold code n, the state of x after n steps (1 for code 0)
   * - ``taps()``
     - register bits of x and of y whose sum is z(i+131072), as two tuples
   * - ``sequence(root, length)``
     - R(i) for i = 0 to length - 1
   * - ``scramble(symbols, root)``
     - the complex symbols after a header, each multiplied by j^R(i)
   * - ``descramble(i, q, r)``
     - the sample (i, q) multiplied by j^-r, with -(-512) saturated to 511
   * - ``descramble_frame(samples, root)``
     - a received frame with every sample after the header descrambled, unchanged for
       ``root=None``

Channel
-------

``channel.impair(symbols, seed, phase_rad, freq_cycles_per_symbol, amplitude, snr_db)``
turns a list of symbols into the 10-bit samples that the block receives. Symbol n of the list
is scaled by ``amplitude`` and rotated by phase_rad + 2 pi f n, so the phase keeps advancing
over consecutive frames passed in one list. When ``snr_db`` is given, complex Gaussian noise
with Es/N0 = ``snr_db`` against a unit-energy symbol is added, drawn from a generator seeded
with ``seed``. Each component is rounded to the nearest integer (halves upward) and saturated
to -512..511. At the usual amplitude of 160 the outer 32APSK ring lies at about 205, which
leaves room for noise below saturation.

Top-level model
---------------

``frx.expected_llr(frames_iq)`` runs the list of received frames through
``frontend.run_frontend``, which first descrambles the symbols after each header. It demaps
every data symbol with ``lane.demap`` and the rotation that the front end gives for it, and
deinterleaves and packs the frame with ``dint.deinterleave`` and ``dint.ldpc_beats``.
Register defaults are used unless ``llr_shift`` is given. Tracking state carries over from one
frame of the list to the next, as it does in the block after a reset. Each frame gives a dictionary with ``accepted``, ``reject_cause``, ``modcod``,
``truncated``, ``taken`` and ``beats``, the 675 values of ``ldpc_llr_data``. A rejected,
truncated or skipped frame has no beats. The optional ``take`` list is passed to the front end.
It holds 0 for a frame that the block does not take because ``cfg_rx_enable`` was low or BIST
was active at its ``sym_sof``. The optional ``scramble`` list, also passed to the front end,
holds for each frame the root of the SCRAMBLE register at its header, or None where the bypass
is set. Without it every frame is descrambled with ``SCRAMBLE_ROOT_DEFAULT``.
``frx.llr_from_beats`` unpacks beats into signed LLRs in codeword order.

The optional ``seeds`` list, passed to the front end as well, gives the FREQUENCY loads of
release 1.1. Entry n is a seed (24-bit two's complement, wrapped) whose load has been
requested before frame n starts, or None. A request waits for the next taken frame, and a
second request before that replaces the value. The taken frame loads the seed at its header
symbol 0: that symbol still advances the phase by the old frequency word, and every later
symbol by the seed until the first pilot block corrects it. A frame that is rejected or
truncated uses the load all the same. Each result gives ``seed`` (the value loaded, or None)
and ``frequency``, the word that the frame leaves. The front end's results also give
``frequency_before`` and ``frequency_changes``, the symbol positions at which the word
changed with the new values, and ``frontend.frequency_at(result, position)`` gives the word as
it stands after that symbol, which is what a FREQUENCY read returns. A reset is modelled by a
new call, whose tracker starts with a word of 0, and after ``sym_rst_n`` the first taken frame
loads the last seed written, so the caller gives that seed to the first frame of the list.

``frx.expected_dfr(bits, modcod)`` decodes a returned BCH codeword with ``bch.decode`` and
gives the deframer beats from ``bch.dfr_beats``, with ``pass`` and ``corrected``.

The unit modules are imported when these functions are first called, so the transmitter and
channel work without them.

Tests
-----

``model/tests/test_tx.py`` checks the transmitter and channel on their own. The interleaver is
compared with a literal column-write, row-read array and inverted by searching for the label
bit of every codeword bit. The header bits are recovered from the symbols and matched with a
PLS code built from the bit strings of the generator rows, and a correlation over all 128
MODCOD and TYPE pairs picks the one that was sent. Every constellation has energy 1 and the
standard's ring ratios, and the frame lengths and pilot positions are those of the table
above. Codewords are checked to vanish at alpha^1 to alpha^24.

``model/tests/test_scrambler.py`` builds x and y from their recurrences over two periods and
checks that the derived register bits give z(i+131072) at every i of a period, that
``root_from_code`` agrees with stepping x, and that ``sequence`` agrees with the definition for
Gold codes 0, 1, 1000 and 262142. Descrambling undoes scrambling, and the -512 cases saturate.
A scrambled frame gives exactly the LLRs of the same frame sent unscrambled and received with
the bypass. A frame received with the wrong root, or with the bypass, is still taken, because
the header is not scrambled, but about half its LLR signs are wrong and its pilots no longer
add up.

``model/tests/test_frx.py`` runs frames through the channel (phase 0.3 rad, frequency
5e-6 cycles per symbol, amplitude 160, no noise) and the top-level model. For every frame the
sign of each LLR must match the LDPC codeword bit (positive for 0, never zero), and the BCH
decode of the hard bits must pass with no correction and give back the information bits. It
also covers a sequence with two rejected headers, a truncated frame, a skipped frame, a QPSK
frame at Es/N0 = 12 dB, and twelve bit errors corrected by the decoder.

Every one of the 24 MODCODs with a short frame passes the end-to-end check: 1 to 10, 12 to 16,
18 to 22 and 24 to 27. Frequency offsets are tracked from the first pilot block on, and the
frequency estimate starts at zero after a reset. The first frame after a reset therefore holds
only a small offset. In 32APSK 8/9 (MODCOD 27) at 2e-5 cycles per symbol, 38 data symbols
between rows 1303 and 1502, around the first pilot block, come out with wrong LLR signs, and
the first frame is clean at 1.5e-5. The frames that follow are clean up to 1e-4 cycles per
symbol in 8PSK, 16APSK and 32APSK.

``model/tests/test_frequency.py`` covers the seed. A seeded frame has the seed as its word
from symbol 0, symbol 0 steps by the old word and symbol 1 by the seed, and its rotation words
equal those of a tracker that held the seed from the start of the frame, because the SOF
estimate removes the phase of symbol 0's step again. A seed requested before a frame that is
not taken goes to the next taken frame, and a rejected frame uses its load. For 32APSK 8/9
without noise, at phase 0.3 rad and amplitude 160, the first frame is clean unseeded at
+-1.5e-5 cycles per symbol and not at +-2e-5, and with the seed round(f x 2^24) it is clean at
5e-5, -5e-5 and 1e-4, where it fails unseeded (about 900 to 1,900 wrong signs). A seed 252
steps (1.5e-5) off still gives a clean frame, and 336 steps (2e-5) off does not. The second and
third frames at 5e-5 and +-1e-4 are clean unseeded. In the same setting the first frame was
clean up to 1.8e-5 and failed from 1.9e-5, and later frames stayed clean up to 3e-4, failing
at 4e-4, where the phase moves by more than half a turn between pilot blocks.
