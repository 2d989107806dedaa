Deinterleaver
-------------

The deinterleaver undoes the column-row bit interleaver of ETSI EN 302 307-1, clause 5.3.3.
It gathers the LLR rows that the demapper lanes deliver into 12-LLR words, one column at a
time, writes them into one set of three 512x64 banks, and reads the finished frame out in
codeword order to the LDPC core at 24 LLRs per beat. Two bank sets are used in ping-pong, so
one frame is written while the previous one is read. Three modules make it up:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``frx_dint_wr``
     - column gathering, write sequence, word pointers, drop of a frame whose set is busy
   * - ``frx_dint_rd``
     - pair reads, column boundary alignment, output register and skid entry, replay
   * - ``frx_dint_ctl``
     - bank set states, bank request registers, abort count, status

Word layout
~~~~~~~~~~~

A frame holds 16200 LLRs. In 8PSK, 16APSK and 32APSK, symbol ``r`` carries row ``r`` of the
interleaver, and its label bit ``b`` holds codeword bit ``b*R + r``, where ``R = 16200/m``. In
8PSK rate 3/5 (MODCOD 12) the columns are read in reverse, so label bit ``b`` holds codeword
bit ``(2-b)*R + r``. QPSK is not interleaved: symbol ``k`` carries codeword bits ``2k`` and
``2k+1``.

A bank word holds 12 LLRs in bits [59:0], LLR ``i`` in bits ``[5i+4:5i]``, lowest codeword
position first. Bits [63:60] are written as 0. Words are stored column by column, and each
column starts on a new word. Word ``w`` of a frame is stored in set member ``w mod 3`` at
address ``w div 3``. Set A is banks 0, 1 and 2, set B is banks 3, 4 and 5.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Rows per column
     - Words per column
     - Words per frame
     - Column step (member, address)
   * - QPSK
     - (8100 symbols)
     - 1350
     - 1350
     - none
   * - 8PSK
     - 5400
     - 450
     - 1350
     - (0, 150)
   * - 16APSK
     - 4050
     - 338
     - 1352
     - (2, 112)
   * - 32APSK
     - 3240
     - 270
     - 1350
     - (0, 90)

In 16APSK the last word of each column holds rows 4044 to 4049 in LLRs 0 to 5 and zero padding
in LLRs 6 to 11. The highest address used is 450, within the 512 words of a bank.

Write side
~~~~~~~~~~

Each column has a shift register that takes one LLR per lane and row. A row group is 12 rows
(6 symbols in QPSK, where column 0 takes both LLRs of each symbol and the other columns are
unused). Column ``c`` is ``12 + LANES*c`` LLRs long. When a group is complete, column 0 is
written in the next cycle, and column ``c`` is written once ``c`` further rows have arrived,
when its group sits in its 12 lowest places. The extra length replaces a holding register of
five words and keeps the writes to one per cycle.

After ``ln_eof``, zero rows are shifted in every cycle until the last group has been written.
These rows complete the short last group of each 16APSK column, which gives its padding, and
move the remaining columns of the last group into place. The write side is busy for at most 10
cycles after ``ln_eof``.

The base word of group ``g`` is word ``g``. Column ``c`` of that group is word ``c*W + g``,
where ``W`` is the number of words per column, and the write pointer steps by the column step
of the table above. A bank receives at most one write per cycle. In 8PSK and 32APSK every
word of a row group goes to the same bank, in consecutive cycles.

Bank timing
~~~~~~~~~~~

Requests, write flags, addresses and write data go to the wrappers from flip-flops in
``frx_dint_ctl``. A request launched at edge ``k`` is taken by the macro at edge ``k+1``, and
read data is in the wrapper's read-data register after edge ``k+2``. All six banks share one
60-bit write data register. The address registers load without enable, because the macro
takes an address only with a request.

A bank never receives a write and a read in one cycle, because the write side only writes the
set at its write pointer, and only when that set holds no frame, and the read side only reads
the set that holds the frame being read. The testbench checks this every cycle.

Read side
~~~~~~~~~

The read side reads words ``2q`` and ``2q+1`` (pair ``q``) in one cycle. Two consecutive
words lie in different members, so the pair comes from two different banks. A frame is 675
pairs, or 676 in 16APSK. A tag with the pair number and the member of word ``2q`` follows the
request for three cycles, so it arrives with the read data. The tag selects the two words from
the six read-data registers and they are aligned into a beat, which is registered once
(``beat_data``) before the output.

In every mode but 16APSK, pair ``q`` is beat ``q``. In 16APSK each column is 675 half-words of
data (6 LLRs each) followed by one half-word of padding, which is always the last half-word of
a pair, because every column starts on an even word. The aligner keeps up to three half-words
from the previous pair (``held``) and rotates the current pair by the number of half-words
held, so that a beat is the held half-words followed by the first half-words of the pair.
The number held depends on the pair number alone:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Half-words held
     - Beat
   * - 0 to 167
     - 0
     - ``q``
   * - 168
     - 0
     - none (the column 0 end fills ``held``)
   * - 169 to 337
     - 3
     - ``q - 1``
   * - 338 to 506
     - 2
     - ``q - 1``
   * - 507 to 675
     - 1
     - ``q - 1``

The padding half-word is never selected into a beat. The rotation is two stages of 2:1
multiplexers on 30-bit half-words, and the held half-words replace the lowest positions of the
rotated pair.

Output pipeline
~~~~~~~~~~~~~~~

The LDPC port is driven by the output register, and a skid entry of one beat stands in front of
it. The pin ``ldpc_llr_ready`` drives only the load enable of the output register and the next
state of ``ldpc_llr_valid``, the skid flag, the stall flag and ``rd_pending``, which are placed
at the east pins. A beat must hold while it is valid and not ready, so the output register's
next state cannot wait a cycle for a registered copy of the ready. All other logic sees only
these flip-flops.

Every beat carries its number. The output side keeps the number of the next beat it needs.
A beat with another number is discarded. A beat with that number is stored when the skid entry
is free, and discarded otherwise. A discarded beat causes a replay: in the next cycle every
read in flight is cancelled and the read pointer returns to the pair that gave the last stored
beat. Reading that pair again refills ``held`` and gives a beat that is discarded by its
number, so the next needed beat follows with correct alignment. The read side issues no
request while the skid entry is full.

A stall of one cycle therefore costs about six cycles of output, and a long stall costs no
bank reads. A frame's set is released when its last beat is stored, so no read of that frame
is in flight when the next frame writes the set.

Drop rule and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame takes the set at the write pointer. Its first data word is due one cycle after its
first row group is complete (12 rows, or 6 symbols in QPSK). If that set still holds a frame
at that moment, the new frame is dropped whole, ``ev_drop_busy`` pulses and the write pointer
stays, so frames leave in the order they arrived. A long stall of ``ldpc_llr_ready`` costs
frames but never mixes them. An ``ln_sof`` that arrives while the previous frame's last group
is being written is also dropped and counted by ``ev_drop_busy``. Frames at the lanes are
separated by a header less the front end's holding delay, more than 30 cycles, so this does
not happen in operation. A frame that the front end cuts short ends with ``ln_cut`` instead of
``ln_eof``. The pulse abandons the frame that is being gathered, without a count because the
front end counts it in TRUNCATED, and leaves the set at the write pointer free. From the cycle
after the front end cuts the frame until then, ``ln_cut_pending`` from lane 0 keeps
``wr_active`` low, so ``st_dint_busy`` falls and a BIST in that time does not count the frame. An ``ln_sof`` in
the middle of a frame that is still being gathered also abandons that frame without a count
and starts the new one, but the cut always comes first in operation.

While ``bist_active`` is high, the deinterleaver drops every frame in flight, keeps
``ldpc_llr_valid`` low, issues no bank request and ignores ``ln_*``. ``frx_dint_ctl`` counts
the frames in flight and pulses ``ev_abort_dint`` once per frame in consecutive cycles. The
frame being written and one frame for each set that holds one are counted at the first cycle
of ``bist_active``. A frame that is dropped in that cycle because its set is busy is counted
there as the frame being written and gives no ``ev_drop_busy`` pulse. A frame whose set has
been released and whose ``ldpc_llr_eof`` beat has not been taken is counted at the second
cycle, also while the next frame is already being read.
Its eof beat can still be taken at the first edge of ``bist_active``, and the frame is then
delivered and not counted. Both sets are released and both pointers return to set A. The next
frame starts at the next ``ln_sof`` after ``bist_active`` falls.

``st_dint_busy`` is high while a frame is being written, a set holds a frame, or a beat waits
at the output.

Internal signals
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``wr_req``, ``wr_member``, ``wr_addr``, ``wr_data``
     - write side, control
     - one word write this cycle, taken into the bank registers
   * - ``wr_done``, ``wr_modcod``
     - write side, control
     - last word of the frame written; the set holds a frame
   * - ``wr_active``
     - write side, control
     - a frame is being gathered or written and has not been cut
   * - ``set_busy``
     - control, write side
     - the set at the write pointer holds a frame
   * - ``rd_start``, ``rd_set``, ``rd_modcod``
     - control, read side
     - start reading the frame in set ``rd_set``
   * - ``rd_read[2:0]``, ``rd_addr[26:0]``
     - read side, control
     - read of each member of the set, with its address
   * - ``rd_done``
     - read side, control
     - last beat stored; the set is free
   * - ``rd_pending``
     - read side, control
     - the last beat of a frame has been stored and its ``ldpc_llr_eof`` beat is still at the
       output

Window figures
~~~~~~~~~~~~~~

The shortest frame lasts 3402 cycles at LANES = 1 (32APSK). The figures below were measured
in the unit testbench, from the first row to the last word written, and from the start of the
read to the last beat stored with ``ldpc_llr_ready`` held high. The write span includes the
pilot gaps.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Data rows
     - Write span (cycles)
     - Words written
     - Read span (cycles)
   * - QPSK
     - 8100
     - 8280
     - 1350
     - 679
   * - 8PSK
     - 5400
     - 5510
     - 1350
     - 679
   * - 16APSK
     - 4050
     - 4131
     - 1352
     - 680
   * - 32APSK
     - 3240
     - 3316
     - 1350
     - 679

A set is needed again by the frame after next, about one frame time after its own frame has
been written, so a read of 680 cycles leaves about 2700 cycles for stalls at LANES = 1 and
about 1000 at LANES = 2. With ``ldpc_llr_ready`` high at random in 70% of the cycles, a read
took about 1800 cycles in the testbench, and about 1100 cycles at 90%.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of the three modules joined at LANES = 1, at the slow corner with an 8.47 ns clock:

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Registers
     - Worst slack (ns)
   * - without clock gating
     - 5335
     - 1113
     - 0.47 (layout estimate)
   * - with the flow's clock gating and kept registers
     - 4511
     - 1115
     - 1.12 (layout estimate), 1.87 (without wires)

The estimate assumes the read data arrives 1.5 ns after the clock edge from the wrappers'
registers. The column registers (350 flip-flops), the aligner with ``held``, ``beat_data``,
the skid entry and the output register (about 480 flip-flops) make up most of the area.

Verification
~~~~~~~~~~~~

The model (``frx_model.dint``) gives the codeword order, the beat packing, the stored words
and the pair-by-pair alignment of the read side. Its tests interleave random LLRs with the
standard's column-row interleaver for every MODCOD with a short frame, 8PSK rate 3/5 included,
and check the round trip, the word counts, the padding and that the aligned read gives the
same beats as the codeword order.

The unit testbench (``tb/unit/dint_tb.sv``) joins the three modules with six SRAM wrappers and
the PDK's SRAM model. It feeds 22 frames (28 at two lanes) of random LLRs of every modulation
back to back, with a 90-cycle header gap and the pilot gaps, and checks every beat against the
model. The ready is held high for the first frames, then high at random in 70% of the cycles,
then low from the start of one frame until a frame has been dropped, then high at random in 90%
of the cycles.
``bist_active`` is raised in the middle of a later frame. The testbench finds each output
frame by its first beat and checks that every frame that is not delivered is counted by
exactly one ``ev_drop_busy`` or ``ev_abort_dint`` pulse, that exactly one frame is dropped
by the stall, that a beat holds while valid and not ready, that no control output is unknown
after reset, and that no bank request or valid beat appears during ``bist_active``.

Three frames near the end raise ``bist_active`` in the cycle where a frame is dropped because
its set is busy. The ready is held low from the start of the second frame, so the first two
stay in both sets and the third is dropped at its first data word. This ``bist_active`` must
give exactly three ``ev_abort_dint`` pulses and no ``ev_drop_busy`` pulse, and the testbench
checks that the drop fell in its first cycle.

The last three frames raise ``bist_active`` twice more, each time with the last beats of a held
frame waiting at the output. The ready is held high from the first beat of a held frame until
its last beats remain, and then low. The first held frame keeps its last beat in the output
register at one lane, and its last six beats in the output FIFO and the output register at two
lanes, while the next frame is written whole into the other set and its read starts. The
``bist_active`` that follows must give exactly two ``ev_abort_dint`` pulses. The last frame is held alone
with its last beat in the output register, and the ready is high at the first edge of
``bist_active``, so the frame must be delivered and give no pulse. The testbench checks that
each state was reached before ``bist_active`` rises.
