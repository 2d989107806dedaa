BCH decoder
-----------

The BCH decoder takes the hard information bits of each LDPC codeword back from the LDPC core,
corrects up to 12 errors with the short FECFRAME BCH code of ETSI EN 302 307-1, clause 5.3.1,
and sends the information bits to the deframer with a pass or fail verdict. It is built from four
units on ``sym_clk``:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``frx_bch_syn``
     - return port registers and skid buffer, frame length check, the 12 odd syndromes at
       16 bits per cycle, gathering of the information beats into 64-bit buffer words
   * - ``frx_bch_bm``
     - binary inversionless Berlekamp-Massey algorithm, scaling of the locator to the first
       transmitted position
   * - ``frx_bch_chien``
     - search of 8 x ``LANES`` positions per step
   * - ``frx_bch_out``
     - buffer reads, correction, deframer beats, verdict and events, the port of the two
       BCH buffers

The field is GF(2^14) with the primitive polynomial x^14 + x^5 + x^3 + x + 1. The generator
polynomial is the product of the minimal polynomials of alpha^1 to alpha^23 and has degree 168.
Field elements are 14-bit words in the polynomial basis, bit i holding the coefficient of
alpha^i. The package ``frx_gf_pkg`` holds the field arithmetic and the code size table.

Operation
~~~~~~~~~

Bit 16j+k of a codeword in transmission order is ``ldpc_hard_data[k]`` of beat j. The first
transmitted bit is the coefficient of x^(N-1). Each frame takes its code size from
``ldpc_hard_modcod`` on its ``ldpc_hard_sof`` beat:

.. list-table::
   :header-rows: 1

   * - rate
     - MODCOD
     - K
     - N
     - return beats
     - deframer beats
   * - 1/4
     - 1
     - 3072
     - 3240
     - 203
     - 192
   * - 1/3
     - 2
     - 5232
     - 5400
     - 338
     - 327
   * - 2/5
     - 3
     - 6312
     - 6480
     - 405
     - 395
   * - 1/2
     - 4
     - 7032
     - 7200
     - 450
     - 440
   * - 3/5
     - 5, 12
     - 9552
     - 9720
     - 608
     - 597
   * - 2/3
     - 6, 13, 18
     - 10632
     - 10800
     - 675
     - 665
   * - 3/4
     - 7, 14, 19, 24
     - 11712
     - 11880
     - 743
     - 732
   * - 4/5
     - 8, 20, 25
     - 12432
     - 12600
     - 788
     - 777
   * - 5/6
     - 9, 15, 21, 26
     - 13152
     - 13320
     - 833
     - 822
   * - 8/9
     - 10, 16, 22, 27
     - 14232
     - 14400
     - 900
     - 890

Syndromes
   Each odd syndrome S(j), j = 1, 3, ..., 23, takes one beat per cycle by 16 Horner steps,
   S <- S alpha^(16j) + sum of bit k times alpha^(j(15-k)). Bits [15:8] of a half-full last beat
   are taken as zero, so the syndromes are those of the codeword followed by eight zeros, of
   length N' = 16 ceil(N/16). Even syndromes are never stored: S(2j) = S(j)^2 is formed by up to
   four squarings when the algorithm reads it.

Berlekamp-Massey
   The binary form runs 12 steps, one for each odd syndrome. Step r forms the discrepancy
   d = sum over i = 0..12 of Lambda_i S(2r+1-i), with S of index 0 or less taken as zero, then
   Lambda <- gamma Lambda + d x B. When d is not zero and L <= r, B becomes x times the old
   Lambda, gamma becomes d and L becomes 2r+1-L; otherwise B becomes x^2 B. Lambda and B start
   at 1, gamma at 1 and L at 0. Lambda and B are 13-coefficient registers, and higher terms are
   dropped, which only happens in frames that fail. Two general multipliers serve the whole
   algorithm, one coefficient a cycle, while both polynomials rotate through a fixed register.
   Both take their operands straight from registers: the first multiplies Lambda_0 by a factor
   register that holds the syndrome during the discrepancy and gamma during the update, the
   second multiplies d by the B coefficient. The syndrome read is pipelined. The index
   2r+1-i is decoded into an odd syndrome and a number of squarings in one cycle, and the
   squared syndrome is read into the factor register in the next, so the discrepancy takes
   15 cycles and the update 13.

Scaling
   The search starts at transmitted position 0, where the locator is evaluated at
   beta = alpha^-(N'-1). Thirteen more cycles multiply Lambda_k by beta^k, with beta taken from a
   table of ten constants, one for each code size. During the scaling beta is held in the
   discrepancy register and beta^k in both the factor register and the B coefficient register,
   so the same two multipliers give Lambda_k beta^k and beta^(k+1) without operand muxes.

Search
   The search holds twelve registers T_k = Lambda_k beta^k alpha^(8kc) for step c and a copy of
   Lambda_0. Position 8c+m (m = 0..7) is a root when Lambda_0 + sum of T_k alpha^(km) is zero.
   The terms of even m are formed by constant multipliers from T_k, and those of odd m by one
   more constant multiplier by alpha^k from the even term before them, so no sum has more than
   two multipliers in front of its XOR tree. Each register drives five constant multipliers
   (alpha^k, alpha^2k, alpha^4k, alpha^6k and alpha^8k) and its sum. The eight sums are
   registered before the zero test, and the flags are registered after it, so a flag arrives
   exactly two cycles after its step is issued. The next T_k = T_k alpha^(8k) is one constant
   multiplier from the register.

Correction and output
   The information bits wait in one of the two 256 x 64 BCH buffers. The syndrome unit writes
   beats 0 to ceil(K/16)-1 of a frame, four to a word, beat 4w+q in bits [16q+15:16q] of word w.
   The output unit reads a frame from the other buffer. It reads word w+1 in the same cycle as
   it issues the last step of word w, so that the word lands in the read register of the wrapper
   just after that step is consumed, and no copy of the word is kept. Each flag is added to its
   information bit, beats leave as soon as their 16 positions are searched, and bits at or
   beyond position K are sent as zero. The last beat waits until all N positions, the 168 parity
   positions included, have been searched, and carries ``dfr_eof`` and the verdict.

Verdict
~~~~~~~

A frame passes when L <= 12, the degree of Lambda equals L, and the search found exactly L roots
among the N transmitted positions. A frame without errors has L = 0 and passes. Corrections
found by the search are applied to the output even when the frame fails. The corrected count
on ``ev_bch_corrected`` is the number of roots, information and parity positions together, and
is given with ``ev_bch_pass`` only. Because a locator of degree 12 or less has at most 12 roots,
the count never exceeds 12.

Schedule
~~~~~~~~

Returns are taken at one beat per cycle. The search issues one step per cycle while the
deframer keeps up, which gives one deframer beat every two cycles at ``LANES`` = 1. Cycle counts
at ``LANES`` = 1, measured in the unit testbench:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - syndromes
     - one per return beat (900 for N = 14400)
   * - hand-off to Berlekamp-Massey
     - 3
   * - Berlekamp-Massey with scaling
     - 350 (12 steps of 28 cycles, 13 of scaling, 1 to start)
   * - first buffer read before the search
     - 1
   * - search
     - N/8 (1800 for N = 14400), plus 2 for the flag pipeline
   * - frame period, back-to-back returns of N = 14400
     - 1804

The search of one frame overlaps the return and the syndromes of the next one, and the
Berlekamp-Massey algorithm of a frame runs while the previous frame is still searched, so the
period is set by the search. The period of 1804 cycles is well within the 3402 cycles of the
shortest frame. From the last return beat of a frame to its last deframer beat takes 2159
cycles when the decoder is idle (1259 at ``LANES`` = 2), and up to 3061 cycles (1261) when a
frame waits for the whole search of the one before it, as the second of two returns sent back
to back to an idle decoder does. Every later frame of a back-to-back stream takes 2709 cycles
(1259).

A frame owns its buffer from its first write until the deframer takes its ``dfr_eof`` beat.
A start of frame waits in the skid buffer until the next buffer is free and the syndromes of
the previous frame have been taken by the Berlekamp-Massey unit. ``ldpc_hard_ready`` then falls
once the skid buffer holds three beats. A start of frame that fails at once, because its MODCOD
has no short code or it carries ``ldpc_hard_eof`` as well, needs no buffer and never waits.

Ports
~~~~~

Every output is driven by a register. ``ldpc_hard_valid`` and the return data are registered
at the pins before any logic, and ``ldpc_hard_ready`` comes from a register, so a beat may still
arrive in the cycle after ready falls. The three-entry skid buffer takes it.

``dfr_ready`` drives only the load enables of the deframer output registers and of one skid
register behind them, because a refused beat must hold in the very next cycle and the input
arrives late. The beat FIFO moves on registered state alone: it gives a beat to the output
stage only while the skid register is empty. A beat that leaves the FIFO while the deframer
refuses waits in the skid register and goes out next. While ``dfr_ready`` stays high the skid
register is never used and the beats leave as they would without it.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - use
   * - ``ldpc_hard_valid``, ``ldpc_hard_ready``
     - in, out
     - 1
     - return handshake
   * - ``ldpc_hard_sof``, ``ldpc_hard_eof``
     - in
     - 1
     - first and last beat of a return
   * - ``ldpc_hard_modcod``
     - in
     - 5
     - MODCOD of the return, read on the ``ldpc_hard_sof`` beat
   * - ``ldpc_hard_data``
     - in
     - 16
     - codeword bits, bit 16j+k in bit k
   * - ``dfr_valid``, ``dfr_ready``
     - out, in
     - 1
     - deframer handshake
   * - ``dfr_sof``, ``dfr_eof``
     - out
     - 1
     - first and last beat of a frame
   * - ``dfr_pass``
     - out
     - 1
     - verdict, on the ``dfr_eof`` beat only
   * - ``dfr_modcod``
     - out
     - 5
     - MODCOD of the frame, on every beat
   * - ``dfr_data``
     - out
     - 16
     - information bits, bit 16j+k in bit k, zero beyond K
   * - ``buf_req``, ``buf_write``
     - out
     - 2
     - request and write, one bit for each BCH buffer
   * - ``buf_addr``
     - out
     - 2 x 8
     - word address for each buffer
   * - ``buf_wdata``, ``buf_rdata``
     - out, in
     - 2 x 64
     - write and read data for each buffer, read latency 2
   * - ``bist_active``
     - in
     - 1
     - first BIST register stage, aborts traffic

Events
~~~~~~

Events are one-cycle pulses from registers.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``ev_bch_pass``, ``ev_bch_fail``
     - after the ``dfr_eof`` beat of a decoded frame is accepted
   * - ``ev_bch_corrected[4:0]``
     - with ``ev_bch_pass``, zero otherwise
   * - ``ev_bch_len_error``
     - after the beat that shows the length mismatch, with a pulse of ``ev_bch_fail``
   * - ``ev_bch_fail`` for a MODCOD without a short code
     - after its ``ldpc_hard_sof`` beat
   * - ``ev_bch_dropped``
     - after the ``ldpc_hard_eof`` beat of a return without a start of frame
   * - ``ev_abort_bch``
     - one pulse for each frame in flight and each return waiting to fail at once at the
       second edge of ``bist_active``, on successive cycles from its fourth cycle
   * - ``st_bch_busy``
     - level, while a frame is in flight

Decoder failures and failed returns share ``ev_bch_fail``. When both fall in one cycle, the
failure of the return is held and given in the next cycle without a decoder failure.

Failed and dropped returns
~~~~~~~~~~~~~~~~~~~~~~~~~~

A return that fails its checks is dropped whole and never reaches the deframer. The deframer
sees only complete frames of the expected length.

- A MODCOD without a short code (0, 11, 17, 23 and 28 to 31) fails the return. Its beats are
  discarded up to its ``ldpc_hard_eof``.
- A return whose ``ldpc_hard_eof`` comes before the beat count of its MODCOD fails with a length
  error at that beat.
- A return without ``ldpc_hard_eof`` on its last expected beat fails with a length error at that
  beat. Its further beats are discarded up to the next ``ldpc_hard_eof`` or ``ldpc_hard_sof``.
- A ``ldpc_hard_sof`` inside a return ends it with a length error, and the new return starts
  with that beat one cycle later.
- Beats that arrive outside a return, after a reset, after a failed return's end or after a
  BIST abort, are dropped up to the next ``ldpc_hard_sof``. Each such run ending in
  ``ldpc_hard_eof`` gives one ``ev_bch_dropped``.

``ldpc_hard_ready`` stays high while beats are discarded, so the core is never held by a
failed return.

A frame is in flight from the cycle after its ``ldpc_hard_sof`` beat is taken until the deframer
takes its ``dfr_eof`` beat. That includes a start of frame that waits in the pin register or the
skid buffer, and a frame whose last beats wait in the beat FIFO, the skid register or the
deframer port. A return that fails at once is not in flight. It waits in the pin register and
the skid buffer only until the parser reaches it, but BIST can drop it there, and the abort then
counts it on ``ev_abort_bch`` like a frame in flight. Every such return whose start of frame
was taken therefore counts once, on ``ev_bch_fail`` or on ``ev_abort_bch``.

While ``bist_active`` is high, every frame in flight is dropped and counted on
``ev_abort_bch``, the skid buffer is emptied, ``ldpc_hard_ready`` and ``dfr_valid`` are low from
the first edge that sees it, and no buffer request is made. A frame that was being sent to the
deframer ends without its ``dfr_eof`` beat. After ``bist_active`` falls, the decoder starts
clean with the next ``ldpc_hard_sof``, and the rest of an aborted return is dropped as above.

``bist_active`` reaches every unit of the block, so only the port registers (``ldpc_hard_ready``,
``dfr_valid``, ``buf_req`` and ``buf_write``) take it directly. Each of the syndrome,
Berlekamp-Massey and output units registers its own copy and stops on that copy, one edge
later. In the first cycle of ``bist_active`` a unit can therefore still take a beat, start or
finish a frame, or raise an event for it. Such a frame is dropped at the next edge like any
other frame in flight, and the frames counted on ``ev_abort_bch`` are those held at that edge.
A ``dfr_eof`` beat that the deframer takes in the first cycle of ``bist_active`` still gives
``ev_bch_pass`` or ``ev_bch_fail``. Because every unit stops on a copy of the same age, a
``bist_active`` pulse of a single cycle also drops every frame in flight whole, and no beat of
an aborted frame reaches the deframer after it.

Reference model
~~~~~~~~~~~~~~~

``frx_model.bch`` follows the hardware step by step: padded odd syndromes, the same
Berlekamp-Massey steps with 13-coefficient registers, the scaled locator and the search over
the N positions. Its output bits, verdict and corrected count equal the hardware's in passing
and failing frames. ``run_returns`` applies the rules of the section above to a stream of return
beats and gives the expected deframer beats and event counts. The model tests check the
generator polynomial, round trips of every code size with 0, 1 and 12 errors, errors at the
ends of the codeword, failure with 13 to 28 errors, agreement with a plain textbook decoder of
all 24 steps, and the stream rules.

Verification
~~~~~~~~~~~~

The unit testbench ``tb/unit/bch_tb.sv`` drives the four units with both buffer wrappers and the
macro models of the PDK. Its vectors come from ``tb/unit/bch_vectors.py``, which uses the model.
It checks every deframer beat and every event count against the model, and that a refused beat
holds, that no control output is unknown after reset, and that the ports stay idle during BIST.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - orphan beats
     - four beats without a start of frame after reset
   * - every code size
     - 0, 12 and 13 to 17 errors, back to back, and four more MODCODs of other modulations
   * - return errors
     - a truncated return, a long return, a start of frame inside a return, MODCOD 11
   * - gaps
     - random idle cycles inside and between returns
   * - back-pressure
     - ``dfr_ready`` low about a quarter of the time, then always high
   * - throughput
     - six returns of N = 14400 back to back with up to 12 errors
   * - BIST
     - ``bist_active`` for 30 cycles with one frame in the search and the next one half
       received, then a frame with 12 errors
   * - last beats refused
     - ``dfr_ready`` low with 3 beats of a frame left for 1000 cycles, ``st_bch_busy`` high
       throughout, then ``bist_active`` for 10 cycles and one ``ev_abort_bch``. Then a frame with
       2 beats left for 300 cycles, busy until its ``dfr_eof`` beat is taken
   * - return waiting for a buffer
     - ``dfr_ready`` low, two frames held in both buffers and the start of a third in the skid
       buffer, then ``bist_active`` for 10 cycles and three ``ev_abort_bch``, and the rest of the
       third return dropped
   * - failed returns while both buffers are held
     - a return of MODCOD 29 (221 beats), a one-beat return of MODCOD 29, three beats without a
       start of frame, a one-beat return of MODCOD 1 and two more beats without a start of frame,
       all taken at one beat per cycle, with ``ev_bch_fail`` at most 8 cycles after the first
       ``ldpc_hard_sof`` beat

It also fails on a beat that reaches the deframer after BIST before the first ``dfr_sof``,
on a deframer beat taken while ``st_bch_busy`` is low, and on a Berlekamp-Massey run longer
than the budget of 400 cycles.

The bench passes in the four-state simulator and in Verilator at ``LANES`` = 1. With ``LANES``
= 2 it also passes in the four-state simulator, with a frame period of 1044 cycles for
back-to-back returns of N = 14400 against the 1701 cycles of the shortest frame. That build is
the BCH decoder of ``frx_x2``, which is synthesized, laid out and signed off with the rest of
that macro. The bench's latency figure (``bch_latency_eof_to_eof_14400``) subtracts the latest
return's ``ldpc_hard_eof``, which is usually the next frame's, so it gives 2709 and 1259 and
misses the 3061 and 1261 cycles of the second frame. A ``bist_active`` pulse of one cycle is
not in the bench.

Size and timing
~~~~~~~~~~~~~~~

Each unit was synthesized alone for the slow corner (1.08 V, 125 C) at 8.47 ns, with 0.25 ns
of setup uncertainty, inputs and outputs at a fifth of the period, ideal clocks and wires by
fanout, at ``LANES`` = 1. Slack is that of the worst path of the unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - worst slack (ns)
     - worst path
   * - ``frx_bch_syn``
     - 3183
     - 412
     - 2.41
     - ``write_select_q`` to ``proc_write_q``
   * - ``frx_bch_bm``
     - 3799
     - 655
     - 1.66
     - syndrome read into the factor register
   * - ``frx_bch_chien``
     - 4552
     - 304
     - 2.07
     - ``load`` to the search registers
   * - ``frx_bch_out``
     - 1547
     - 282
     - 0.97
     - ``flags_valid`` to the beat FIFO
   * - total
     - 13081
     - 1653
     -
     -

The four units synthesized together, with the block's port delays, ``bist_active`` arriving
4.5 ns after the clock edge and hierarchy kept, give 13428 cells and a worst slack of 1.69 ns,
on the ``load`` net from the Berlekamp-Massey state through the output unit to the 182 search
registers. Placement typically costs 0.6 to 1 ns against these figures. The ``load`` and
``search_step`` nets each drive the enables of 182 search registers, and their buffer trees
should be watched after placement.
