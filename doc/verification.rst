Verification
============

The top-level testbench ``frx_tb`` (``tb/frx_tb.sv``) checks ``frx`` at its ports against the
reference model. It was written from the interface specification and the specification, not
from the RTL. It instantiates the design once as ``dut`` with its default parameters (LANES =
1), never reaches inside it, and uses no DPI and no file output. The unit testbenches under
``tb/unit`` cover what the ports cannot show, such as the header latency at the lanes. They
test the RTL in ``rtl/``. The front-end and tracking
benches hold the seed inputs at 0, and the register-port bench drives a tracking word, reads it
back sign-extended at 0x06 and expects ID 0x4652_5804.

The unit benches check LDPC_STALL in the two units that hold it, from the section LDPC stall
flag of the interface specification and its rows in Resets and Where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bench
     - Checks of the flag
   * - ``ctrl_regs``
     - STATUS bit 5 follows the flag input with the rest of the word, reads 0 with the whole
       register while ``sym_clk`` is in reset, and keeps its value over ``cfg_rst_n``. The
       clear output is high at exactly one ``sym_clk`` edge per COUNT_CLEAR write, the third
       or fourth after ``cfg_clk`` edge R+1, never on another access or a reset, and every
       counter is 0 after that edge. In 16 clears made while counter events run, events that
       reach the counters at the clear edge are lost and later ones are counted.
   * - ``dint``
     - The bench keeps its own flag, set at an edge with ``ldpc_llr_valid`` at 1 and
       ``ldpc_llr_ready`` at 0 and cleared by a one-cycle clear pulse, which wins at the same
       edge. It compares the unit's flag at every edge over 16 frames with random
       back-pressure and random clear pulses, some of them on a refused beat. The flag must
       then stay set over idle cycles and fall with the reset.
   * - ``ctrl_reset``
     - The flag is set by one refused edge before each reset, kept at edges 1 and 2 after the
       pin falls, 0 from edge 3 (at once in test mode), 0 in reset, and still 0 after the
       release while beats are taken at the first edge at which they are offered.

The rules for frames that a cut or BIST drops, the busy bits and ABORTED are checked in unit
benches, at one and two lanes each, because the locked top-level cases do not place BIST or a
cut at the edges where these rules differ.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bench
     - Checks of dropped frames
   * - ``drop``
     - Runs the whole block at its ports and reads STATUS, ABORTED, TRUNCATED, FRAMES_32APSK,
       REJECT_DUMMY and REJECT_NORMAL through the register port after every case. A 32APSK
       frame is cut after 91, 300 or 3000 symbols, a rejected header is followed by a long
       pause, and BIST of 1 to 8 cycles is swept across the edges around a ``sym_sof``, inside
       a header and as the first data symbols reach the lanes. Every case must leave STATUS at
       0x10, count exactly the frames that its timing gives and send no LLR of a dropped frame.
   * - ``dint``
     - BIST with one frame waiting at the output and the next held whole in the other set
       counts 2, a frame whose eof beat leaves at the first edge of BIST counts 0, and a frame
       dropped for a busy set in the first cycle of BIST counts in ABORTED alone.
   * - ``bch``
     - ``st_bch_busy`` stays high while the last beats wait for ``dfr_ready`` and until the
       ``dfr_eof`` beat is taken, and no deframer beat is taken while it is low. BIST counts a
       frame whose last beats wait at the port and a return whose start waits for a buffer.
       Returns with a MODCOD without a short code, and one-beat returns, are taken at one beat
       per cycle while both buffers are held. A one-beat return of MODCOD 23, 0 or 10, taken 0
       to 5 edges before ``bist_active`` is first sampled (the bench measures the distance),
       counts once: on ``ev_abort_bch`` when taken at the last two edges, on ``ev_bch_fail``
       (with ``ev_bch_len_error`` for MODCOD 10) before them. A return that fails at once
       (MODCOD 23, a one-beat MODCOD 10, or six beats of MODCOD 29) behind a return that waits
       for a buffer, with both buffers held, gives four ``ev_abort_bch`` pulses, no other event,
       no deframer beat and, for the six beats, one ``ev_bch_dropped``. On the release 4.2 RTL
       these cases gave 9 errors.

Testbench
---------

The bench plays the three neighbours of the block and the chip's controllers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Role
     - Behaviour
   * - Symbol source
     - Drives ``sym_valid``, ``sym_sof`` and ``sym_iq`` from the run's symbol stream, one word
       per cycle. Every frame is sent with the physical-layer scrambling that the receiver is
       set to, unless the run says otherwise. The stream also carries control words that
       reset, enter BIST, stall the LDPC core or access a register at a fixed point of a
       frame.
   * - LDPC core
     - Takes LLR beats with the run's ``ldpc_llr_ready`` pattern. After the last beat of a
       frame it returns that frame's hard bits, 16 a beat, as the case file gives them. It
       holds at most the run's number of frames whose return is unfinished and drops
       ``ldpc_llr_ready`` while it is full, so a slow BCH decoder backs up to the LLR port as
       it would with a real core.
   * - Deframer
     - Takes deframer beats with the run's ``dfr_ready`` pattern.
   * - Register master
     - Runs the four-phase handshake on ``cfg_clk``, one access at a time.
   * - Memory test controller
     - Drives the BIST port in the ``bist`` run.

``sym_clk`` runs at the ``+period_ns`` plusarg (8.47 ns by default) and ``cfg_clk`` at 40 ns
with a phase of 13.7 ns, so at 8.47 ns the two never share an edge. Each grade's sign-off passes
the period of its own design file: 7.69 ns for the 130 MHz grade (``design_130.json``) and
8.47 ns for the 118 MHz grade (``design.json``), so every run plays at both periods. Both resets are asserted from time
zero and released between edges. The ready and valid patterns come from a xorshift generator
seeded by ``+seed`` (default 1), so a run repeats exactly.

Every input that a task drives changes a quarter period after the edge (4 ns for
``cfg_clk``), and tasks read outputs at that point too. The always blocks that act as the LDPC
core and the deframer sample at the edge and drive with non-blocking assignments. This keeps
the order of events the same in the four-state simulator and in Verilator, which otherwise
lets a task's write at an edge reach the design in that same edge.

Checks
------

A run passes when every check below holds. It then prints ``BENCH PASS`` as its last line.
The first failed check prints ``BENCH FAIL`` with the run name, the reason and the cycle, and
ends the run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port or item
     - Check
   * - LLR port
     - Every beat equals the expected word (sof, eof, MODCOD and 24 LLRs). Frames arrive in
       order, and only frames marked optional may be missing or cut short. A held beat stays
       unchanged until it is taken.
   * - LDPC return port
     - Beats move only when ``ldpc_hard_ready`` is high. The effect of each return shows at the
       deframer and in the counters.
   * - Deframer port
     - Every beat equals the expected word (sof, eof, pass, MODCOD and 16 bits). Frames arrive
       in order, and only frames marked optional may be missing or cut short. A held beat stays
       unchanged until it is taken. Once the port registers have taken their reset values after
       ``sym_rst_n`` falls, every ``dfr_`` output but ``dfr_valid`` is 0 until the first beat or
       BIST, in every cycle.
   * - LLR read-out restart
     - After ``ldpc_llr_ready`` has refused a beat at 8 or more edges in a row, the first pause
       inside the frame that follows lasts at most 5 cycles, or 6 before beat 168 of a 16APSK
       frame. This is checked wherever such a stall occurs, and ``returns`` makes them on
       purpose. No run of the bench meets such a pause after a long stall.
   * - Output timing
     - Every output changes only at an edge of its own clock, since all outputs are
       registered. This also catches a reset that reaches an output between edges (DR-07).
   * - Resets
     - Counting edges of the domain's clock from the pin's change, ``ldpc_llr_valid``,
       ``ldpc_hard_ready`` and ``dfr_valid`` are low from the third edge after ``sym_rst_n``
       falls until the fourth edge after it rises, and so is ``cfg_ack`` for ``cfg_rst_n``.
       This is checked at every reset, the first one included. A return beat that the LDPC
       core offers over the release of ``sym_rst_n`` must move at the fifth edge, and a
       register request raised during ``cfg_rst_n`` and held over its release must be
       acknowledged after the fifth edge.
   * - BIST
     - ``ldpc_llr_valid``, ``ldpc_hard_ready`` and ``dfr_valid`` are low from the third edge
       after ``bist_en`` rises until it falls.
   * - Register port
     - ``cfg_ack`` rises after the second edge that samples the request for a ``cfg_clk``
       register, after the fifth or sixth for a read of STATUS or a counter and for a write of
       COUNT_CLEAR, and falls after the second edge without the request. ``cfg_rdata`` is 0 on
       writes. ``cfg_ack`` never rises without a request. An access that starts within
       20 ``cfg_clk`` cycles of a reset pin change is not timed.
   * - Counters
     - At the end of the run all 17 counters (0x20 to 0x30) are read and each must lie in the
       range that the case gives. STATUS must then read 0x10, with no frame in flight.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 48 26 12

   * - Run
     - Content
     - Also checks
     - Findings
   * - ``workload``
     - All 24 valid MODCODs back to back at one symbol per cycle with no gaps, 32APSK 8/9 twice
       in a row, 25 frames and 149,760 symbols. Noise at 9, 13, 17 and 21 dB Es/N0 by
       modulation, a frequency offset of 2e-6 cycles per symbol, 0 to 12 errors in each
       return. Prints the throughput figure and gives the activity for power.
     - every LLR and deframer beat, counters
     - DR-02
   * - ``backpressure``
     - Random ``ldpc_llr_ready`` (70%), ``dfr_ready`` (60%) and ``ldpc_hard_valid`` (80%), and a
       stall of ``ldpc_llr_ready`` that must drop exactly frame 2 of seven.
     - DROP_BUSY = 1, held beats
     -
   * - ``bch_errors``
     - Returns with 0 errors, 1 error on the first transmitted bit, 12 errors that include the
       first and last bit, 12 errors in the parity, 13 and 30 errors, 12 errors in QPSK 1/4.
       The symbol input has gaps. The return of frame 8 (32APSK 8/9, 12 errors) is held back
       until the LLRs of frame 9 are out, so the two returns come back to back and the
       syndromes of frame 9 build up while Berlekamp-Massey works on frame 8.
     - pass flags, corrections in failed frames, CORRECTED
     -
   * - ``bist``
     - ``bist_en`` rises while a return is half taken, an LLR frame is being read and a frame
       is in the front end. The BIST port then writes, masks, and reads back 64 words in all
       8 macros back to back, and ``bist_en`` falls so that the next ``sym_sof`` is sampled at
       the first edge at which traffic may restart.
     - no frame from before BIST reaches the deframer, BIST read data, STATUS.BIST_ACTIVE,
       ABORTED, RET_DROPPED
     - DR-01
   * - ``returns``
     - A truncated return, a long return, a missing return and a return preceded by beats
       without a start of frame, each followed by frames that must decode. ``ldpc_llr_ready``
       is low for 8 to 15 cycles in every 101, the length stepping by one from stall to stall,
       so that the read-out restarts after stalls of both even and odd length.
     - LEN_ERROR = 2, BCH_FAIL = 2, RET_DROPPED = 1
     - DR-03
   * - ``rejects``
     - One header of each rejected kind: MODCOD 0, 11, 17, 23, 28, 29 and 31, a normal-size
       TYPE, pilots off, and MODCOD 30 with both TYPE bits 0. Each is followed by a frame that
       must decode.
     - REJECT counters by cause
     - DR-04
   * - ``resets``
     - ``sym_rst_n`` alone while a return is half taken and an LLR frame is being read. The
       next ``sym_sof`` comes in the first cycle after the domain leaves reset, when the
       RX_ENABLE copy is still 0, so that frame must be skipped. ``cfg_rst_n`` alone in the
       next frame, with a request raised during the reset and held over the release.
     - STATUS reads 0 during ``sym_rst_n``, the registers intact after it, ``bist_dout`` =
       0, the reset values after ``cfg_rst_n``, counters from 0 after ``sym_rst_n``, the
       reset timing at the ports
     - DR-03, DR-07
   * - ``reset_config``
     - LLR_SHIFT and SCRAMBLE (Gold code 90001) programmed away from their reset values and
       CONTROL written. ``sym_rst_n`` alone then cuts a held return, an LLR read-out and a
       frame in the front end. The frame that starts as the domain leaves reset is skipped,
       and the two after it must come out with the programmed settings. A second
       ``sym_rst_n`` with RX_ENABLE at 0 must leave it at 0, so a frame that starts 400 cycles
       later is skipped as well. ``cfg_rst_n`` alone follows with the stream held, while the
       last frame's LLRs and return are in flight, and the two frames after it are sent with
       the default Gold code and checked under the default LLR shift.
     - CONTROL, LLR_SHIFT and SCRAMBLE read back after each reset, the reset timing at the
       ports, counters from 0 after the second ``sym_rst_n``
     - DR-07
   * - ``control``
     - RX_ENABLE off for one frame, LLR_SHIFT one step above its reset value for two frames
       (changed with RX_ENABLE at 0 and STATUS idle), and a frame cut short by the next
       ``sym_sof``. Then two misread headers: a 32APSK frame whose header says QPSK 1/2,
       which the next ``sym_sof`` cuts, and a QPSK frame whose header says 32APSK 5/6, of
       which the block decodes the first 3402 symbols and ignores the rest. Each is followed
       by frames that must decode. Then SCRAMBLE: two frames under Gold code 4711, written
       with RX_ENABLE at 0 and STATUS idle, two frames sent unscrambled with BYPASS set
       between frames, and two frames under the default Gold code, written 1500 symbols into
       the second unscrambled frame, which must still be taken unscrambled. Last, a QPSK frame
       sent under Gold code 4711 with the receiver at the default, which the LDPC core fails,
       followed by a QPSK and a 16APSK frame under the default code that must decode.
     - TRUNCATED = 2, the misread header counted as QPSK, LLRs under a changed shift and
       under each SCRAMBLE setting, the wrong-code frame's LLRs under the receiver's code,
       its count in FRAMES_QPSK and BCH_FAIL = 1
     -
   * - ``registers``
     - Every register's reset value, writes and read-back of CONTROL, LLR_SHIFT and SCRAMBLE
       with four patterns, writes to ID, STATUS, COUNT_CLEAR, the counters and five unmapped
       addresses, then one frame with STATUS read while it is in the front end, then
       COUNT_CLEAR.
     - handshake timing, counters after COUNT_CLEAR
     -

DR-05, DR-06 and DR-09 are covered by equivalence, the scan shift simulation and the clock
tree script. DR-08 needs LANES = 2, which is not built, so it has no bench case. ``workload``
covers DR-02 at LANES = 1 only.

``resets`` and ``reset_config`` are two case sets that run in turn in one simulation
(``+test=resets +then=reset_config``). When the first set has drained and its counters are
checked, both resets are asserted again and the bench clears its own state. The second set
starts when the two clocks are back at the phase that they had at time zero, which recurs every
33.88 µs at 8.47 ns, so it runs exactly as it does alone. A failure names the set in which it
occurs.

Expected counts are exact except ABORTED in ``bist`` (3 or 4). Frame 2 is in the front end
when BIST starts, and it may also have its first words in the deinterleaver, and each unit that
holds a frame counts it.

Where a frame follows an abort, a skipped frame, a truncated frame or the ignored rest of a
frame whose header promised fewer symbols, the tracking history it inherits is the front end's
own choice. The generator checks that such a frame gives the same LLRs from a fresh start, which
holds in the noise-free channels of ``bist``, ``resets``, ``reset_config``, ``control`` and
``registers``.

The LLRs of the QPSK frame read as 32APSK 5/6 are the reference model's for that header, and
the LDPC core returns a codeword of MODCOD 26 for it, as a core that converged would. The pilot
blocks fall at the same positions in every modulation, so its tracking sees real pilots.

The frame sent under Gold code 4711 is expected with the LLRs that the model gives under the
default code, about half of whose signs are wrong. The LDPC core returns the hard decisions of
those LLRs (bit 1 for a negative LLR), as a core that failed might, and the generator stops if
they pass BCH. The wrong pilots leave the frequency word at -1260 in the model, about 40 degrees
of drift by the first pilot block of the next frame. The generator checks that every nonzero LLR
sign of the two frames after it gives the sent codeword. A 16APSK frame in the first place has
717 wrong signs in the model, so a QPSK frame comes first.

Throughput figure
-----------------

``workload`` prints ``FIGURE throughput_msym_s``, which sign-off reads as
``bench_throughput_msym_s``. It is the number of symbols of correctly delivered frames divided
by the input window, in symbols per microsecond. A frame counts when every one of its LLR
beats and deframer beats has matched. The window runs from the cycle that carries the first
symbol to the cycle that carries the last symbol, inclusive, times the ``sym_clk`` period.

The stream has no gaps, so the figure equals 1000 / period (118.06 at 8.47 ns, 130.04 at
7.69 ns) exactly when no
frame is lost, and each lost frame takes its share off. The input has no back-pressure, so a
downstream stage that falls behind must drop frames, which lowers the figure. This includes
the BCH decoder, because the LDPC core holds only two frames. The run also prints the time from
the last symbol in to the last deframer beat out (3768 cycles in run R10). That
pipeline delay is left out of the window, because it does not repeat frame after frame.

Case files
----------

``tests/gen_cases.py`` writes the case files of every run into ``tests/cases/RUN/`` from the
reference model. It builds frames with ``tx.build_frame``, scrambled with the root that the
receiver is set to unless the run gives another (``root=None`` for a frame sent unscrambled),
impairs them with ``channel.impair``, takes the LLRs from the front end, lane and deinterleaver
models (as ``frx.expected_llr`` does, with the skipped frames, the LLR shift and the SCRAMBLE
setting of each frame passed on), and takes the deframer beats and BCH events from
``bch.run_returns``, checked against ``frx.expected_dfr``. A frame takes the SCRAMBLE setting
that is in force when its header passes, so a write beside the stream reaches the next frame.
Seeds are fixed, so the files are the same on every run of the generator.
``python3 tests/gen_cases.py [RUN ...]`` rewrites them.

``python3 tests/gen_cases.py --lanes 2 [RUN ...]`` writes the cases of ``frx_x2`` into
``tests/cases_x2/RUN/`` (``--out`` names another folder). They are built from the same frames
and seeds, and the model gives the same expected outputs. Each stream word then carries two
symbols, {valid, sof, iq[39:0]} with the earlier symbol in iq[19:0], and gaps drawn for a
symbol on lane 1 wait for the next cycle, so every run draws its frames as at one lane. Marks
are placed in symbols, except two that are meant in cycles and keep their distance in cycles:
the BIST exit two cycles before frame 4 of ``bist`` and the end of the stall 1000 cycles into
frame 2 of ``backpressure``. The held return of frame 8 in ``bch_errors`` waits 2300 cycles,
half of the one-lane delay, which still lets the LLRs of frame 9 out first. In
``frequency_resets`` and ``frequency_rounds`` a ``sym_rst_n`` waits for beat 100 of a frame's
LLRs, and the frame before that one must have left the deframer port by then. At two lanes that
frame lasts half as many cycles, so the stream is held for the other half before it. At two lanes
``rejects`` ends with a frame sent with header symbol 0 on lane 1 and a frame that must decode,
``backpressure`` with a deframer stall over three frames, and ``bch_errors`` with two frames
whose errors sit at the end of the code. The run ``llr_ready`` is added. Frames added at two
lanes draw from a random generator of their own, because the generator draws the error
positions of every return after the whole stream is built, so the frames before them keep the
returns of the one-lane case.

Each file holds one hexadecimal value per line after a first comment line that names the
generator. The bench reads them with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - File
     - One line per
     - Value
   * - ``sym.hex``
     - input cycle
     - {valid, sof, iq[19:0]}. A word with valid = 0 and sof = 1 is a control word instead,
       with the opcode in [19:16] and the argument in [15:0], and takes no cycle itself.
   * - ``llr.hex``
     - expected LLR beat
     - {sof, eof, modcod[4:0], data[119:0]}, 675 beats per frame
   * - ``llf.hex``
     - expected LLR frame
     - {flags[7:0], return delay in cycles[15:0], first return beat[23:0], return beats[15:0]}.
       The delay counts from the last LLR beat to the earliest start of the return, and
       returns keep their order.
   * - ``ret.hex``
     - return beat
     - {sof, eof, modcod[4:0], data[15:0]}, with any errors and faults of the run
   * - ``dfr.hex``
     - expected deframer beat
     - {sof, eof, pass, modcod[4:0], data[15:0]}
   * - ``dff.hex``
     - expected deframer frame
     - {flags[7:0], frame symbols[15:0], first beat[23:0], beats[15:0]}
   * - ``cnt.hex``
     - counter, 0x20 to 0x30
     - {lowest[31:0], highest[31:0]}, with 0xFFFFFFFF as highest for no upper bound
   * - ``par.hex``
     - run parameter
     - frames the LDPC core holds, ``ldpc_llr_ready`` %, ``dfr_ready`` %, ``ldpc_hard_valid``
       %, stall period and shortest stall in cycles (0 for no periodic stall)
   * - ``reg.hex``
     - register action
     - {role[7:0], value[31:0]}. Role 0 is RX_ENABLE, role 1 LLR_SHIFT, role 3 SCRAMBLE, and
       role 2 reads STATUS and expects value[15:8] in the bits of value[7:0].
   * - ``len.hex``
     - file
     - the number of lines of each file above, in this order

Frame flag bit 0 marks a frame that may be missing or cut short. Bit 1 makes the LDPC core
stop the frame's return halfway until the next reset or BIST entry.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Opcode
     - Control word
     - Action
   * - 1
     - sym reset
     - Waits as the argument's bits 15 and 14 ask (a held return, an LLR frame at beat 100 or
       later), asserts ``sym_rst_n`` for argument[11:0] cycles and resumes the stream in the
       cycle after the domain leaves reset.
   * - 2
     - cfg reset
     - Asserts ``cfg_rst_n`` for argument[11:0] ``cfg_clk`` cycles beside the stream, or with
       argument bit 15 with the stream held until the ``sym_clk`` copies have followed.
   * - 3
     - BIST on
     - Waits as for opcode 1, raises ``bist_en`` and starts the BIST sequence.
   * - 4
     - BIST off
     - Waits for the BIST sequence to end and drops ``bist_en``.
   * - 5, 6
     - stall on, off
     - Forces ``ldpc_llr_ready`` low, or releases it.
   * - 7
     - register write
     - Writes line argument of ``reg.hex`` with the stream held. LLR_SHIFT and SCRAMBLE are
       written with RX_ENABLE at 0 once STATUS shows no frame in flight.
   * - 8
     - wait
     - Holds the stream for argument cycles.
   * - 9
     - register beside
     - Carries out line argument of ``reg.hex`` beside the stream: a STATUS check, or a write.
   * - 10
     - register set
     - Writes line argument of ``reg.hex`` at once with the stream held, and resumes once the
       ``sym_clk`` copy has followed.

The files take 6.5 MB. ``workload`` holds 1.8 MB of them and ``control`` 1.3 MB, and the
rejected frames of ``rejects`` are cut to 540 symbols because the front end drops them at the
header anyway.

Running
-------

The ``bench`` entry of ``design.json`` lists the file, the data folder and the plusargs of the
twelve runs, which is as many as sign-off takes. Each run starts from the repository root. The
cycle counts and times below are those of the bench check on the release 1.1 RTL, and the
count of the combined run is its last cycle, which includes the wait for the clock phase:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - sym_clk cycles
     - Simulated time
   * - ``+test=workload``
     - 158,303
     - 1.34 ms
   * - ``+test=backpressure +seed=7``
     - 39,243
     - 0.33 ms
   * - ``+test=bch_errors``
     - 56,636
     - 0.48 ms
   * - ``+test=bist``
     - 29,307
     - 0.25 ms
   * - ``+test=returns``
     - 35,423
     - 0.30 ms
   * - ``+test=rejects``
     - 53,208
     - 0.45 ms
   * - ``+test=resets +then=reset_config``
     - 87,838
     - 0.74 ms
   * - ``+test=control``
     - 116,924
     - 0.99 ms
   * - ``+test=registers``
     - 15,607
     - 0.13 ms
   * - ``+test=frequency``
     - 60,740
     - 0.51 ms
   * - ``+test=frequency_resets``
     - 67,881
     - 0.58 ms
   * - ``+test=frequency_rounds``
     - 38,941
     - 0.33 ms

All twelve runs together take 32 s of processor time in Verilator, below the 40 s that sign-off
allows, and the bench check passes them in 150 s. The SRAM macros and the clock gate cell come
from the kit's Verilog models with ``FUNCTIONAL`` defined.

Status
------

In the sign-off of run R10 all ten runs pass on the RTL, and ``workload`` gives 118.06 Msym/s
with all 25 frames decoded. The coverage check of that sign-off counts 99.06% of the lines
(1,900 of 1,918) and 97.84% of the branches (905 of 925) as covered. The first integrated RTL
gave wrong LLRs after the second pilot block of a frame. That came from the sign of the
frequency term in the tracked phase, and it was corrected in the RTL.

On the release 1.1 RTL, with the twelve runs listed under Running, the bench check passes every
run and ``workload`` gives 118.06 Msym/s. The coverage check counts 99.08% of the lines (1,939
of 1,957) and 97.87% of the branches (920 of 940) as covered. The mutants check catches 29 of 30
mutants drawn over all modules and 20 of 20 in control logic, where one more was proved
equivalent. The survivor is the lane mutant of Mutant proofs below, and the mutant of the
configuration transfer's request (``frx_regs.sv`` line 294 in release 1.1, line 307 in the
present RTL) is caught by ``frequency_rounds``.

Mutants
-------

In run R10 the mutants check of sign-off catches 29 of 30 mutants drawn over all modules and 19
of 20 in control logic, with the ten runs on the RTL that descrambles. Two mutants of the first
draw change only idle SRAM pins and one of the second was proved equivalent, and sign-off
replaced all three. The draw now holds a mutant of the descrambler's saturating negation, caught
by ``registers``, and one of the request of the configuration transfer (``frx_regs.sv`` line
307 of the present RTL), caught by ``reset_config``. Five mutants had survived an earlier
revision of the bench. Three are now caught by the bench. Of the other two, one is proved
equivalent to the RTL. The other changes an output of the tracking unit, though no output of the
block in any bench run, and the tracking unit's testbench now catches it (see Mutant proofs
below). The table gives each mutant's line in the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - ``frx_bch_out.sv`` line 337, ``dfr_modcod`` without its reset
     - Caught by the check of the deframer outputs after reset, at the start of every run.
   * - ``frx_dint_rd.sv`` line 207, ``issue_end`` inverted where it holds its value
     - Caught by the restart check. ``issue_end`` then toggles while no pair is issued, so
       after a stall of odd length the read-out restarts one cycle late and the pause lasts
       6 cycles. ``returns`` makes such stalls, and ``backpressure`` has a few.
   * - ``frx_bch_bm.sv`` line 235, the ``IDLE`` match inverted for ``odd_q``
     - Caught by the back-to-back returns of ``bch_errors``. The syndromes are then reloaded
       in every cycle of Berlekamp-Massey instead of in ``IDLE``, so those of the next return
       reach frame 8, which is corrected wrongly.
   * - ``frx_lane.sv`` line 185, bit 0 of ``fold_wc * sin_c`` stuck at 0
     - Proved equivalent to ``frx_lane``, register by register. ``cos_c`` is 118 or 126 and
       ``sin_c`` is 49 or 25, so the sum is odd whenever the lost bit is 1, and taking 1 from
       an odd sum never changes ``axis_c >>> 7``, the only use of ``axis_c``.
   * - ``frx_track.sv`` line 304, ``correlation_done`` stuck at 1 for ``normal_re``
     - Not equivalent to ``frx_track``, and caught by its unit testbench. ``normal_re`` then
       follows the running correlation, so ``phasor_re`` changes while a block accumulates.
       The block's outputs do not change in any bench run. The estimator reads ``normal_re``
       only in its load cycle, when the mutant still holds the loaded value, and the header
       decoder reads the phasor only for header symbols 26 to 89, while no reference symbol
       enters.

Mutant proofs
~~~~~~~~~~~~~

Each mutant that survives is kept as a patch of one RTL file in ``tests/cases/mutants/``,
whose first line says that it is a deliberate mutant, and it is judged on the module that it
changes. ``make prove-mutants`` applies every patch of ``MUTANTS_EQUAL`` to a copy of the
design files, synthesizes the changed module alone with the flow's synthesis script and the
functional constraints, and has the equivalence tool prove that netlist equal to the original
RTL of the module and to the mutated RTL. Both proofs pair registers by name, so every
register input and every output must be the same function of the inputs and registers, and
the original and the mutated RTL then agree from any state. Only a pass of both proofs
counts. A timeout or an open result of the tool fails the target.

``make catch-mutants`` runs the unit testbench given for each patch of ``MUTANTS_CAUGHT`` on a
copy of the original files, where it must pass, and on a mutated copy, where the bench's own
check must stop it. ``make test-prove-mutants`` gives the proof the bad input
``tests/cases/checks/lane_axis_bit1.patch``, which sticks bit 1 of the same product at 0, and
passes only when the tool finds that netlist unequal to the original RTL. ``make
test-catch-mutants`` gives ``catch-mutants`` a mutant of the tracking unit that its bench
cannot see (``tests/cases/checks/track_sine_sign.patch``) and passes only when it is reported
as not caught. The lane patch touches one line with one line of context, so it still applies
while the lines around it change. The targets find the module from the file that the patch
changes, so they can be rerun as they are on a later RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 20 42 12

   * - Patch
     - Target
     - Result
     - Time
   * - ``lane_axis_bit0``
     - ``prove-mutants``
     - The mutated netlist equals the original and the mutated ``frx_lane``.
     - 18 s and 20 s
   * - ``track_normal_load``
     - ``catch-mutants``
     - The tracking bench passes on the original RTL. On the mutant ``phasor_re`` follows the
       sum from the first block on, and 139 of its 187 cycles differ.
     - under 1 s
   * - ``track_normal_load``
     - ``prove-mutants`` with ``MUTANTS_EQUAL`` set to it
     - Not equal to the original ``frx_track``. ``phasor_re[0]`` differs in a trace of 3 cycles.
     - 9 s
   * - ``lane_axis_bit1`` (bad input)
     - ``test-prove-mutants``
     - Not equal to the original ``frx_lane``. ``ln_llr[2]`` differs in a trace of 12 cycles
       from any start state.
     - 13 s
   * - ``track_sine_sign`` (bad input)
     - ``test-catch-mutants``
     - Not caught. The sine sign of the rotation word is inverted, which the tracking bench
       does not look at.
     - under 1 s

Run R10 gives the results of the first two rows and the time of the first. The other three
rows were not run in R10.

Sign-off's mutants check runs the top-level bench only, so it still lists the lane mutant as a
survivor, the only one in the draw of run R60. That draw holds no mutant of ``normal_re``, and
its mutant of ``correlation_done`` (stuck at 0, ``frx_track.sv`` line 245) is caught by the
bench. For the tracking mutant the whole block was also tried by hand, with the mutated
block synthesized as in the flow and the job of the flow's own equivalence proof, registers
free. The tool gave no answer and found no trace that reaches a port, once without a reset
after 696 s, and once after 812 s of a 900 s budget with both resets held for 4 cycles and
``scan_en`` and ``test_mode`` at 0. That the mutant changes no output of the block therefore
stays argued, not proved.

FREQUENCY register
------------------

Release 1.1 adds the FREQUENCY register. The reference model gained the seed in place, and
without seeds it is unchanged: ``tests/gen_cases.py`` rewrites the case files of all ten
release 1.0 case sets byte for byte, and those of ``frequency`` and ``frequency_resets`` as
well. For release 1.1 the bench moved ID to 0x4652_5803, took FREQUENCY (0x06) out of the
unmapped addresses (0x07 takes its place) and added the checks below. ``registers`` also
reads FREQUENCY at reset, writes it with the four patterns and reads 0 each time, because a
read returns the word of the tracking and never SEED, and last writes 0, so that its frame
loads a seed of 0 into a word that is 0 and keeps the LLRs of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Check
   * - FREQUENCY read
     - The value equals the frequency word of the model, sign-extended, at the point of the
       stream where the read is made. ``cfg_ack`` follows the timing of a ``sym_clk`` register.
   * - FREQUENCY write
     - ``cfg_ack`` follows the timing of a ``cfg_clk`` register and ``cfg_rdata`` is 0. The
       write shows in the LLRs of the frame that must load it, which the generator checks
       would differ without the load.
   * - Access at a reset release
     - A FREQUENCY write or read is made in the first ``cfg_clk`` cycle after ``sym_rst_n``
       rises, or is raised during ``cfg_rst_n`` and held over its release. There the write is
       acknowledged after the fifth edge of the release and the read after the eighth or
       ninth, with the value of the model.
   * - Access during ``sym_rst_n``
     - A FREQUENCY write armed for the reset is made after the STATUS read while the reset is
       asserted, and it must be acknowledged before the release.
   * - Word at the start of a frame
     - FREQUENCY is read at symbol 600 of a frame, before its first pilot block corrects F at
       symbol 1630. In a frame that must load a seed the value must be that seed, and in a
       frame that must load none it must be the word that the frame before left. The generator
       stops unless the model gives the same word.
   * - LLR signs
     - In a frame marked for it, the signs of the 16,200 LLRs are compared with the sent
       codeword (a zero LLR counts as wrong). Either every sign must be right, or at least
       one must be wrong.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Also checks
   * - ``frequency``
     - Noise-free frames at -5e-5 cycles per symbol. Two 32APSK 8/9 frames after reset: the
       first starts from a word of 0 and must have wrong LLR signs, and the second, which has
       learned the offset from the first, must have none. A seed written 1000 symbols into a
       frame, which that frame ignores and the next frame loads, and no further frame. Two
       writes in one frame, of which the next frame loads the second, with bits 31 to 24 set.
       A seed written with RX_ENABLE at 0, which waits through a frame that is not taken for
       the next taken frame. Last, ``sym_rst_n`` with no traffic, the seed -839
       (round(-5e-5 x 2^24)) written, and a 32APSK 8/9 frame that must have every sign right.
     - FREQUENCY before the first frame and after every frame, sign extension, LLR signs
   * - ``frequency_resets``
     - Noise-free frames at 3e-5 cycles per symbol, first seeded with 503. ``sym_rst_n``
       alone cuts an LLR read-out and a frame in the front end, twice. The first time
       FREQUENCY is read in the first ``cfg_clk`` cycle after the release and must read 0,
       and the first frame taken after it must load the last SEED written. The second time
       620 is written there, and the first frame taken loads it, once. ``cfg_rst_n`` alone
       comes 300 symbols into a frame, twice, with a FREQUENCY access held over the release.
       The first time a write at symbol 100 of that frame has its load pending, the reset
       drops it, and the read returns the word of the frame. A third ``sym_rst_n`` then shows
       that SEED is 0, because the frame after it starts from 0 and not from the dropped
       seed. The second time 350 is written over the release, and the next frame loads it.
     - FREQUENCY after every frame, the frames skipped as the ``sym_clk`` domain leaves reset,
       reset timing at the ports
   * - ``frequency_rounds``
     - Noise-free frames at -4e-5 cycles per symbol. ``sym_rst_n`` alone for 200 cycles cuts
       an LLR read-out and a frame in the front end at symbol 120. -300 is written at symbol
       100 of that frame, and -680 (round(-4e-5 x 2^24) - 9) during the reset. The frame that
       starts as the domain leaves reset is skipped, the next one must load -680, and the one
       after it loads nothing. Then, within
       one frame, three FREQUENCY writes (150, -1200 and 400), each followed by ``cfg_rst_n``
       alone whose pin falls 1, 2 and 3 ``cfg_clk`` edges after the write's acknowledge. The
       next frame must load nothing, and -660, written 1000 symbols into it, is loaded by the
       frame after it.
     - FREQUENCY at the start of the three frames that follow the resets, after every frame
       and after the last ``cfg_rst_n``, the reset values after each ``cfg_rst_n``, reset
       timing at the ports

Every write that a frame must load is made at least 12 ``cfg_clk`` cycles before that frame's
``sym_sof`` (the specification asks for 10), and every write that a frame must not load is made
at least 100 symbols after that frame's ``sym_sof``. A read beside the stream is made where the
model's word stays unchanged for the next 600 symbols, and between frames the stream is held
for 150 cycles while the read is out.

The case files add the following. Files and roles that a run does not use are left out, so
the files of the ten release 1.0 case sets are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Meaning
   * - ``cwd.hex``
     - The codeword of each frame whose signs are checked, 675 lines of 24 bits per frame
       in the order of ``llr.hex``, bit k of line j being codeword bit 24j+k. Its length is
       the tenth line of ``len.hex``.
   * - Frame flags 2 and 3
     - Bit 2 of ``llf.hex`` asks that every LLR sign be right, bit 3 that at least one be
       wrong.
   * - ``reg.hex`` roles 4 to 7
     - Role 4 writes value to FREQUENCY. Role 5 reads FREQUENCY and expects value. Roles 6
       and 7 do the same at the start of a frame, for a frame that loads value as its seed and
       for one that keeps value from the frame before.
   * - Opcode 11
     - Release access: line argument of ``reg.hex`` is made at the release of the next
       reset, in the first ``cfg_clk`` cycle after ``sym_rst_n`` rises or as the request held
       over the release of ``cfg_rst_n``.
   * - Opcode 12
     - Reset access: line argument of ``reg.hex`` is made while the next ``sym_rst_n`` is
       asserted.
   * - Opcode 13
     - Round reset: beside the stream, writes line argument[7:0] of ``reg.hex`` to FREQUENCY
       and asserts ``cfg_rst_n`` for 6 cycles, the pin falling 13 ns after the edge that is
       argument[11:8] ``cfg_clk`` edges after the one at which ``cfg_ack`` of the write rose.

Opcode 9 also carries out roles 4 to 7 beside the stream, and opcode 10 writes role 4 with the
stream held until the copy has followed.

Transfer rounds over a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frequency_rounds`` covers findings F-3 and F-4 of the design review. Each check compares with
an outcome that the interface specification states in its section Resets, and the value that
it expects is the model's, which the generator holds to the same outcome.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Finding
     - Outcome in the specification
     - Check
   * - F-3
     - After ``sym_rst_n`` alone, "the first frame taken starts from the seed of the last
       transfer to arrive before its header symbol 0 reaches the tracking", and a value
       written during the reset arrives within 10 ``cfg_clk`` cycles after it ends. The first
       transfer to arrive can have been captured before or during the reset.
     - The first frame taken starts thousands of cycles after the release. It must read -680
       at symbol 600 and have the LLRs of a load of -680, which differ from those of a load of
       -300. The frame after it must have the LLRs of no load, which differ from those of a
       second load of -680.
   * - F-4
     - After ``cfg_rst_n`` alone, "F keeps its value. The first transfer after the reset drops
       a pending load, and the seed that it carries, which may be the old one, is not
       loaded", and a FREQUENCY write after the reset is loaded as any write.
     - FREQUENCY read after the last reset returns the word of the frame. The next frame must
       read at symbol 600 the word that the frame before left, and its LLRs differ from those
       of a load of 400. The frame after it must read -660 at symbol 600.

A copy of the bench that printed the configuration transfer was used once to see what these
cases reach in the RTL. The round that waits over ``sym_rst_n`` is captured during the reset
with -300 and arrives 5 ``sym_clk`` edges after the release, and the round with -680 and its
load request arrives 33 edges after the release. The three ``cfg_rst_n`` pulses clear the
domain at the edge at which the round with the write is captured (1 edge after the
acknowledge), before that round is captured (2 edges), and after it has arrived with its load
pending (3 edges). In the first case the round after the reset delivers the written seed with
CANCEL, and in the third it drops the pending load.

``make test-bench-faults`` shows each check failing. For each patch of ``tests/cases/faults``
listed in ``faults.txt`` it copies the RTL under ``build/bench_faults``, runs the named run on
the original copy, where it must pass, and on the patched copy, where it must stop with the
listed message. The target takes about 15 s.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Patch
     - Fault
     - ``frequency_rounds`` stops with
   * - ``held_round_seed``
     - After ``sym_rst_n`` the seed of the first round to arrive is kept until a frame
       starts, so the round held over the reset wins over the newer one.
     - ``FREQUENCY reads fffffed4 in the frame that loads a seed, expected the seed fffffd58
       (line 3)``
   * - ``first_round_cancel``
     - ``seed_fresh_q`` resets to 0, so the first round after ``cfg_rst_n`` carries no
       CANCEL and a pending load survives the reset.
     - ``FREQUENCY reads 00000000 in a frame that loads no seed, expected the word kept from
       the frame before, fffffd60 (line 11)``

Two parts of the findings are not shown at the ports. A torn seed cannot be loaded, because a
round whose seed register is cleared or loaded in reset is the first round after the reset,
which carries CANCEL. A copy of the RTL whose round seed register has a reset, and one whose
register is loaded while the domain is in reset, both pass ``frequency_rounds``. That part of
F-4 therefore rests on the RTL's structure. Nor is a frame placed between the two arrivals
after ``sym_rst_n``, where it would load -300 and a later frame -680, because the specification
does not bound when the round held over the reset arrives.

LDPC stall flag
---------------

Release 2.1 added the checks of STATUS.LDPC_STALL below as a patch of the bench, which is
folded into ``tb/frx_tb.sv`` since release 3.0. The bench keeps the twelve runs, their names and
their case files, expects ID 0x4652_5804, and checks the flag. Each check comes from the section
LDPC stall flag of the interface specification and the rows of Resets and Where requests meet
that name the flag.

The bench keeps its own view of the flag from the ports. It counts every ``sym_clk`` edge at
which it sees ``ldpc_llr_valid`` at 1 and ``ldpc_llr_ready`` at 0 while ``sym_rst_n`` is high,
sets its view to 0 when ``sym_rst_n`` falls, and leaves it alone at ``cfg_rst_n``. After a
COUNT_CLEAR its view is 0, or open when a stall was seen between the request and the
acknowledge. Every STATUS read of every run then checks bit 5:

* 1 when the view was 1 as the request rose, since no clear can come while a read is out,
* 0 when the view was 0 and no stall was seen up to the acknowledge,
* 0 or 1 otherwise, and never an unknown value.

A read that ``sym_rst_n`` meets is left to the reset checks. A failure names the event that set
the view, for example ``LDPC_STALL reads 0 after a one-edge stall, expected 1``.

Stalls are made on purpose through the LDPC core's stand-in, which samples its stall request at
the edge before the one at which ``ldpc_llr_ready`` is sampled. A one-edge stall is set up a
quarter period after edge n-2 and dropped after edge n-1, once ``ldpc_llr_valid`` shows a beat
for edge n, and the bench checks that it counted a stall at edge n. To take a beat at its first
edge, ``ldpc_llr_ready`` is driven to the value of ``ldpc_llr_valid`` a quarter period after
each edge, so it is 0 while no beat is offered and 1 at the first edge of each beat. The
clearing edge of a COUNT_CLEAR is found from the rule of Where requests meet: the third
``sym_clk`` edge after ``cfg_clk`` edge R+1. Stalls are placed at that edge and two edges after
it, and not one edge after it, which the specification leaves open for a late synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - LDPC_STALL check
   * - ``registers``
     - ID reads 0x4652_5804 at reset and after a write. The frame's first LLR beat is taken at
       its first edge after ``ldpc_llr_ready`` was 0, and STATUS then reads the flag 0. A
       one-edge stall follows, and two STATUS reads return 1. The flag is still 1 at the end of
       the run, after the frame's return and deframer beats, and COUNT_CLEAR then leaves STATUS
       at 0x10.
   * - ``bist``
     - The flag must be 0 when ``bist_en`` rises. ``ldpc_llr_ready`` is 0 at edge a+1 alone,
       the last edge at which frame 1's read-out offers a beat, and a STATUS read after it
       returns 1.
   * - ``resets``
     - Before ``sym_rst_n`` cuts frame 1's read-out (at beat 299): a one-edge stall and a
       COUNT_CLEAR, after which STATUS reads 0. Then ``ldpc_llr_ready`` is held low from a
       refused beat until a STATUS read has completed, which returns 1. Then a COUNT_CLEAR with
       a one-edge stall at its clearing edge (0), and one with a stall two edges after it (1).
       ``sym_rst_n`` alone then cuts the traffic with the flag at 1, and STATUS reads 0 in the
       first ``cfg_clk`` cycle after the release and again after the settings have been read
       back. The STATUS read held over the release of ``cfg_rst_n`` reads 0.
   * - ``reset_config``
     - A one-edge stall while the last frame's LLRs are read out, then ``cfg_rst_n`` alone with
       a STATUS read held over its release, which returns 1. After each ``sym_rst_n`` STATUS
       reads 0 in the first ``cfg_clk`` cycle after the release.
   * - every run
     - Every STATUS read is checked against the bench's view. In ``backpressure``, ``returns``
       and the runs whose LDPC core falls behind, the runs' own stalls set it.

A STATUS read held over the release of ``cfg_rst_n`` takes the place of the LLR_SHIFT read of
release 2.0's bench, wherever no FREQUENCY access is armed there. LLR_SHIFT is still read back
right after it. STATUS must then show SYM_ALIVE, and the acknowledge rises after the eighth or
ninth edge of the release, as for any ``sym_clk`` register.

``make test-bench-faults`` shows each check failing. Each patch of ``tests/cases/faults`` is
applied to a copy of the RTL, which must pass the listed run unpatched and stop with the listed message once
patched. The fault patches run in the four-state simulator, and the target takes about 35 s.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Patch
     - Fault
     - Run stops with
   * - ``stall_next_state``
     - The flag takes the next state of the ``ldpc_llr_valid`` register with the ready pin
       (DR3-02).
     - ``registers``: ``LDPC_STALL reads 1 after a beat taken on its first edge after
       ldpc_llr_ready was low, expected 0``
   * - ``stall_status_bit``
     - The flag enters STATUS at bit 6.
     - ``registers``: ``LDPC_STALL reads 0 after a one-edge stall, expected 1``
   * - ``stall_clear_on_read``
     - Every access to a ``sym_clk`` register clears the flag.
     - ``registers``: ``LDPC_STALL reads 0 after a one-edge stall held over a STATUS read,
       expected 1``
   * - ``stall_old_id``
     - ID keeps release 2.0's value.
     - ``registers``: ``reset value: register 00 reads 46525803, expected 46525804``
   * - ``stall_bist_gate``
     - The flag ignores stalls once BIST is active, so the stall at edge a+1 is lost (DR3-02).
     - ``bist``: ``LDPC_STALL reads 0 after a stall at the edge before BIST entry, expected 1``
   * - ``stall_no_count_clear``
     - The counters' clear does not reach the flag.
     - ``resets``: ``LDPC_STALL reads 1 after COUNT_CLEAR, expected 0``
   * - ``stall_held_read``
     - The flag is set only when a refused beat is finally taken.
     - ``resets``: ``LDPC_STALL reads 0 after a stall held over a STATUS read, expected 1``
   * - ``stall_set_wins``
     - A stall in the clearing cycle wins over the clear.
     - ``resets``: ``LDPC_STALL reads 1 after a stall in the clearing cycle of COUNT_CLEAR,
       expected 0``
   * - ``stall_clear_level``
     - The flag is held clear while the synchronized COUNT_CLEAR request is high.
     - ``resets``: ``LDPC_STALL reads 0 after a stall two edges after the clearing cycle of
       COUNT_CLEAR, expected 1``
   * - ``stall_no_sym_reset``
     - The flag has no reset.
     - ``resets``: ``LDPC_STALL reads 1 after sym_rst_n alone, expected 0``
   * - ``stall_cfg_reset``
     - ``cfg_rst_n`` clears the flag as well.
     - ``reset_config``: ``LDPC_STALL reads 0 after cfg_rst_n alone, expected 1``

``resets`` and ``reset_config`` run alone here, as each can. A STATUS read in the first
``cfg_clk`` cycle after the ``sym_rst_n`` release can still see the reset and read 0 as a whole,
as the specification allows, so a second read follows once the settings have been read back.

On release 2.1's RTL (the sign-off's bench, coverage and mutant checks of release 2.1's
configuration at 8.47 ns), the bench check passes all twelve runs and
``workload`` gives 118.06 Msym/s. The coverage check counts 99.08% of the lines (1,946 of 1,964)
and 97.88% of the branches (924 of 944), and every line and branch of the flag is covered. The
mutants check catches 29 of 30 mutants drawn over all modules and 20 of 20 in control logic,
where one more was proved equivalent. The survivor is the lane mutant of Mutant proofs, and no
mutant of this draw falls on the flag. The twelve runs take about 22 s of processor time in
Verilator, as release 2.0's do. The added STATUS reads lengthen ``registers`` to 15,654 cycles,
``frequency`` to 60,816 and the combined reset run to 87,857.

Release 3.1
-----------

Release 3.1 changes no port behaviour, so the locked bench runs unchanged. Its clock gates change
when registers load, but a register that now holds instead of loading is read only after a load,
so the bench's twelve runs pass on the RTL and on both netlists at both periods (run R35). On the
RTL at 7.69 ns the coverage check counts 98.83% of the lines (1,940 of 1,963) and 97.54% of the
branches (910 of 933): the multiplexers that the gates replace took some of the branches that
release 3.0 counted. The mutants check catches 29 of 30 and 20 of 20, with the lane survivor of
Mutant proofs. The unit benches tie each unit's new ``scan_en`` input low and instantiate the
gate wrapper with the kit's cell model, and all ten pass.

Two lanes
---------

``frx_x2_tb`` (``tb/frx_x2_tb.sv``) checks ``frx_x2`` at its ports against the reference model
with the case files of ``tests/cases_x2``. It was written from the interface specification, the
section Two lanes in particular, and not from the two-lane RTL. It is the locked bench with the
changes below and keeps its rules: the design stands once as ``dut``, and the bench never reaches
inside it, uses no DPI, writes no file and overrides no parameter.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Two-lane bench
   * - Symbol source
     - Drives two symbols per cycle from stream words of 42 bits, {valid, sof, iq[39:0]}, the
       earlier symbol on lane 0 in ``sym_iq[19:0]``.
   * - CONTROL
     - Reads 0x0000_0101 at reset and after each reset, and bit 8 (DUAL_LANE) reads 1 after
       each of the four patterns is written, 0x0000_0000 among them.
   * - Deframer
     - Stream control words 14 and 15 force ``dfr_ready`` low and release it, as 5 and 6 do
       for ``ldpc_llr_ready``.
   * - LLR read-out
     - Replaces the restart check of ``frx``. From the first beat of a frame to its last,
       ``ldpc_llr_valid`` is high in every cycle, whatever ``ldpc_llr_ready`` does, but for one
       pause of one cycle before beat 168 or 169 of a 16APSK frame, the beat that joins columns
       0 and 1 and the one after it. This is checked in every run.
   * - Figures
     - ``workload`` prints ``FIGURE throughput_msym_s`` as at one lane, 236.13 at 8.47 ns when
       every frame is delivered. Every run prints ``FIGURE cycles`` with its last cycle, which
       sign-off reads as ``bench_cycles``.

The twelve runs are those of the locked bench, at two symbols per cycle, with two case sets
added in the ways shown below.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Plusargs
     - Content at two lanes
     - Findings
   * - ``+test=workload``
     - The 25 frames of the locked case, 149,760 symbols in 74,880 cycles without a gap.
     - DR-02
   * - ``+test=backpressure +seed=7 +then=llr_ready``
     - ``backpressure`` with the stall ending 1000 cycles into frame 2, which drops exactly
       frame 2. After frame 6 the stream is held for 6000 cycles and ``dfr_ready`` is forced low
       while three 32APSK frames come back. 4000 cycles after the last symbol of the first, with
       that frame waiting at the deframer port, STATUS must read BCH_BUSY alone (0x04 in bits 2
       to 0), and again 5000 cycles after the third, whose return then waits at the LDPC port
       because both BCH buffers are held. Every beat of the three frames must match once the
       stall ends. Then
       ``llr_ready``: eight back-to-back 32APSK frames with ``ldpc_llr_ready`` high at random
       in 70% of the cycles, every frame delivered and DROP_BUSY = 0.
     - DR6-01, DR6-02
   * - ``+test=bist``
     - ``bist_en`` falls two cycles before frame 4, so its ``sym_sof`` is sampled at edge f+3.
     - DR-01, DR6-02
   * - ``+test=rejects``
     - The locked headers, then a 32APSK frame sent with header symbol 0 on lane 1 of the
       ``sym_sof`` cycle, behind an empty symbol on lane 0, and one more empty symbol after it.
       The model reads a dummy header there, so REJECT_DUMMY = 2, and the 32APSK 8/9 frame after
       it, back on lane 0, must decode.
     - DR-04, DR-08
   * - ``+test=resets +then=reset_config``
     - Each reset alone in mid-traffic, with an access in the first cycle after it ends: a
       register read in the first ``cfg_clk`` cycle after ``sym_rst_n`` rises, a ``sym_sof`` in
       the first cycle after the domain leaves reset, a return beat that must move at the fifth
       edge, and a request held over the release of ``cfg_rst_n``.
     - DR-03, DR-07
   * - ``+test=frequency``, ``+test=frequency_resets``, ``+test=frequency_rounds``
     - As at one lane. FREQUENCY is read after every frame and must equal the model's word.
     - DR6-03
   * - ``+test=bch_errors``
     - As at one lane, with the held return waiting 2300 cycles. Two frames follow. The return
       of a 32APSK 8/9 frame (N_bch 14400, a multiple of the 16 positions that the Chien
       search takes per cycle) has the last 12 bits of its code in error and must pass. The
       return of a 32APSK 3/4 frame (N_bch 11880) lies within 12 errors of a codeword of the
       unshortened code, and one of those errors falls on position 11880, in the ignored half
       of the last beat. The locator then has 11 roots inside the code, so the frame must fail
       with those 11 bits corrected. The generator stops unless the model finds that root.
     -
   * - ``+test=returns``, ``+test=control``, ``+test=registers``
     - As at one lane.
     -

The bench cannot see on which lane an estimate is loaded. An estimate that took effect one
symbol early or late, or a pilot residual taken on the wrong lane, turns the symbols after it,
so every LLR beat of every frame is compared with the model's, and in the three frequency runs
FREQUENCY after every frame is compared with the model's word. The assertion that an estimate is
only loaded on lane 0 is part of the tracking RTL.

Two checks were seen to fail on ``frx`` through one-lane copies of the bench, made in the build
folder and run on release 3.1's RTL. With the read-out check as written, ``workload`` passes and
``returns`` stops with ``LLR frame 0 paused for 1 cycles before beat 7 after 11 refused edges in
the frame``, which is the replay that DR6-01 removes. A copy that expects DUAL_LANE stops
``registers`` with ``reset value: register 01 reads 00000001, expected 00000101``. With the
read-out check relaxed, the copy passes all twelve runs.

On the two-lane RTL of commit 7df4a52, with ``rtl/frx_llr_fifo.sv`` and ``rtl/frx_x2.sv`` added
to the files of ``design.json``, all twelve runs pass in the four-state simulator and in
Verilator, where they take 27 s of wall time together.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - sym_clk cycles
     - Result
   * - ``+test=workload``
     - 82,525
     - pass, 236.13 Msym/s, 25 frames
   * - ``+test=backpressure +seed=7 +then=llr_ready``
     - 45,250
     - pass, DROP_BUSY 1 and then 0, 8 of 8 frames
   * - ``+test=bch_errors``
     - 33,397
     - pass
   * - ``+test=bist``
     - 18,015
     - pass, ABORTED 4
   * - ``+test=returns``
     - 21,033
     - pass
   * - ``+test=rejects``
     - 32,051
     - pass, REJECT_DUMMY 2
   * - ``+test=resets +then=reset_config``
     - 55,158
     - pass
   * - ``+test=control``
     - 64,759
     - pass
   * - ``+test=registers``
     - 13,203
     - pass
   * - ``+test=frequency``
     - 38,889
     - pass
   * - ``+test=frequency_resets``
     - 43,404
     - pass
   * - ``+test=frequency_rounds``
     - 25,033
     - pass

The added cases were also seen to fail on bad inputs made in the build folder. ``llr_ready`` made
with ``ldpc_llr_ready`` high in 30% of the cycles, below the 40% that the interface specification
asks for, stops with ``unexpected LLR frame (MODCOD 27) where frame 2 was due``, and at 45% it
passes. ``rejects`` with a count file that does not count the frame on lane 1 stops with ``counter
24 reads 2, expected 1 to 1``. A copy of ``frx_track.sv`` whose lane 0 keeps the old phase in the
cycle of a load, so that the estimate takes effect on lane 1 one symbol late, stops ``frequency``,
``workload`` and ``registers`` at beat 0 of their first frame (for example ``LLR frame 0 beat 0:
got ...e7bd6f, expected ...e7bd77``).

Mutants at two lanes
~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check of ``frx_x2`` (``signoff run signoff/frx_x2.toml --only
design,bench,coverage,mutants``) first caught 28 of the 30 mutants drawn over all modules and 17
of the 20 in control logic, above both bars, and five survived. Each survivor was replayed with
the check's own mutated netlist and run commands (``+signoff_mutant=N``) in a copy of the bench,
kept in the build folder, that prints every output at every edge. Its traces over the twelve
runs were compared with those of the netlist with no mutant on. The two that change a port
behaviour that the interface specification gives now fail a run. Their changes were also made by
hand in copies of the RTL, which stop the same runs with the same messages. The table keeps the
numbers of that draw and gives each line in the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Mutant
     - Change at the ports
     - Outcome
   * - 4, ``frx_bch_syn.sv`` line 340, ``abort_q`` stuck at 1 for ``busy_q``
     - Neither BCH buffer ever counts as busy. STATUS.BCH_BUSY reads 0 while a frame past its
       syndromes waits in the decoder's output, and a third return is taken into the buffer
       whose frame is still being sent. In the first twelve runs only a STATUS poll of
       ``control`` differs, which ends sooner.
     - Caught by ``backpressure``: ``STATUS reads 00000030, expected 04 in bits 07``. Without
       the first STATUS read it stops at ``deframer frame 6 beat 8: got 1b65e0, expected
       1b2a07``, the overwritten buffer.
   * - 99 (97 in run R60), ``frx_bch_out.sv`` line 247, ``lambda_taken`` stuck at 0 for ``length_partial_q``
     - The flag of a code that ends half way into a group of 16 positions never loads and
       keeps its power-up value. At 1, the value that the check starts from, the last 8
       positions of a code whose N_bch is a multiple of 16 are not counted as roots. At 0, roots
       on the 8 positions past the end of the other codes are counted. No return of the first twelve runs
       had an error there.
     - Caught by ``bch_errors``: ``deframer frame 10 beat 889: got 5b0001, expected 7b0001``
       from 1, and ``deframer frame 11 beat 731: got 786721, expected 586721`` from 0.
   * - 11, ``frx_dint_ctl.sv`` line 77, ``rd_read[0]`` stuck at 1 in ``read_select``
     - Bank 0 of the set being read is read in every cycle of a read-out. A bank's word is
       used in the cycle after its read register loads, and an extra read loads that register
       a cycle later, so no beat changes. The extra words reach ``ldpc_llr_data`` only while
       ``ldpc_llr_valid`` is 0.
     - Not caught. The interface specification gives the LLR outputs only with a beat, so no
       value between beats can be expected.
   * - 94 (93 in runs R52 and R60), ``frx_dint_rd.sv`` line 194, ``rd_start`` stuck at 1 for ``frame_modcod``
     - The MODCOD register follows the MODCOD of the set being read in every cycle, which is
       the frame's own during its read-out. After the last beat the read set turns, so
       between frames ``ldpc_llr_modcod`` shows the MODCOD of the frame two back, or 0, with
       ``ldpc_llr_valid`` at 0.
     - Not caught, for the reason of mutant 11. No beat changes.
   * - 113 (112 in runs R52 and R60), ``frx_track.sv`` line 365, ``est_state[0]`` stuck at 1 in the state multiplexer
     - The estimator leaves IDLE for LOAD, so it repeats its last estimate every 29 cycles and
       loads the pending phase, frequency and gain again. These are used only at a load. Every
       load (frame symbol 90, and 1630 + 1476g) comes at least 10 cycles after the fresh
       estimate of its block, and neither the block's correlation, the captured phase nor the
       frequency word changes between the two, so the repeated estimate equals the fresh one.
       No output differs in any run.
     - Equivalent by this argument, which holds for any input. The sign-off's proof did not
       settle it in its time, so it stays a survivor.

With the added cases the check catches 29 of 30 over all modules and 18 of 20 in control logic,
on the same draw, and its coverage is unchanged at 98.68% of the lines (1,943 of 1,969) and
97.50% of the branches (935 of 959). The sign-off gives 28.9 s of RTL simulation for the twelve
runs, against 29.8 s before. All twelve pass in Verilator, and ``backpressure`` and
``bch_errors`` also in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - sym_clk cycles before
     - sym_clk cycles after
   * - ``+test=backpressure +seed=7 +then=llr_ready``
     - 45,250
     - 69,250
   * - ``+test=bch_errors``
     - 33,397
     - 35,956

Coverage and mutants run in continuous integration for ``frx_x2`` as for ``frx``, with their own
output folder (``build/signoff_ci_x2``).

Not covered
-----------

``frx_tb`` does not cover LANES = 2, which ``frx_x2_tb`` covers. Neither bench covers the header
latency at the lanes, scan, counter saturation, or a COUNT_CLEAR that meets a counter event. Release 2.1's bench makes a COUNT_CLEAR meet a
stall, but not a counter event. It writes 3 words per macro in BIST, and the unit bench
of the memory test covers every word. Two Gold codes besides the default are used, and one frame
is sent with a code other than the one the receiver is set to. No frame is sent scrambled while
BYPASS is set, or unscrambled while it is clear. A ROOT of 0 is written only in
``registers``, where no frame is taken under it.
