Himlung-FRX interface specification
===================================

Himlung-FRX takes ``LANES`` symbols per ``sym_clk`` cycle from the timing-recovery and
frame-sync stage, sends LLRs in codeword order to the LDPC decoder core, takes the core's hard
bits back, and sends the BCH-decoded information bits to the deframer. A register port on
``cfg_clk`` controls it and reports counters and status, and a BIST port gives the chip's memory
test controller access to the eight SRAM macros. It is delivered as two macros built from the
same RTL:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``LANES``
     - Symbols per cycle
     - Symbol clock
   * - ``frx`` (RTL top ``frx``)
     - 1
     - 1
     - 8.47 ns, or 7.69 ns for the grade ``frx_130``
   * - ``frx_x2`` (RTL top ``frx_x2``, which holds ``frx`` with ``LANES`` = 2)
     - 2
     - 2
     - 8.47 ns

This document specifies what is seen at the ports and registers of both. Where the macros
differ, the text says so, and `Two lanes`_ lists every difference. The frame format, header
rules and decoding are specified in the sections of the specification named below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed by it
   * - ``sym_clk``
     - 8.47 ns (118 MHz)
     - symbol, LDPC, deframer and BIST ports
   * - ``cfg_clk``
     - 40 ns (25 MHz), asynchronous to ``sym_clk``
     - register port

Every input is sampled and every output is launched on the rising edge of its clock. Inputs and
outputs are registered next to their pins. In scan shift both clocks run at 40 ns with
``scan_en`` = 1 and ``test_mode`` = 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sym_clk``
     - in
     - 1
     -
     - symbol clock
   * - ``sym_rst_n``
     - in
     - 1
     - async
     - reset of the ``sym_clk`` domain, active low
   * - ``sym_valid``
     - in
     - 1
     - sym
     - the cycle carries ``LANES`` symbols
   * - ``sym_sof``
     - in
     - 1
     - sym
     - with ``sym_valid``: header symbol 0 is on lane 0
   * - ``sym_iq``
     - in
     - 20 x LANES
     - sym
     - lane l: I in [20l+19:20l+10], Q in [20l+9:20l], signed 10 bit (20 bits in ``frx``, 40 in
       ``frx_x2``)
   * - ``ldpc_llr_valid``
     - out
     - 1
     - sym
     - an LLR beat is offered
   * - ``ldpc_llr_ready``
     - in
     - 1
     - sym
     - the LDPC core takes the beat
   * - ``ldpc_llr_sof``, ``ldpc_llr_eof``
     - out
     - 1, 1
     - sym
     - first (beat 0) and last (beat 674) beat of a frame
   * - ``ldpc_llr_modcod``
     - out
     - 5
     - sym
     - MODCOD of the frame, on every beat
   * - ``ldpc_llr_data``
     - out
     - 120
     - sym
     - 24 LLRs, see `LLRs to the LDPC core`_
   * - ``ldpc_hard_valid``
     - in
     - 1
     - sym
     - a hard-bit beat is offered
   * - ``ldpc_hard_ready``
     - out
     - 1
     - sym
     - frx takes the beat
   * - ``ldpc_hard_sof``, ``ldpc_hard_eof``
     - in
     - 1, 1
     - sym
     - first and last beat of a return
   * - ``ldpc_hard_modcod``
     - in
     - 5
     - sym
     - MODCOD echoed by the core, read with ``ldpc_hard_sof``
   * - ``ldpc_hard_data``
     - in
     - 16
     - sym
     - 16 hard bits, see `Hard bits from the LDPC core`_
   * - ``dfr_valid``
     - out
     - 1
     - sym
     - a deframer beat is offered
   * - ``dfr_ready``
     - in
     - 1
     - sym
     - the deframer takes the beat
   * - ``dfr_sof``, ``dfr_eof``
     - out
     - 1, 1
     - sym
     - first and last beat of a frame
   * - ``dfr_pass``
     - out
     - 1
     - sym
     - on the ``dfr_eof`` beat: the BCH codeword decoded, 0 on other beats
   * - ``dfr_modcod``
     - out
     - 5
     - sym
     - MODCOD of the frame, on every beat
   * - ``dfr_data``
     - out
     - 16
     - sym
     - 16 information bits, see `Deframer`_
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - reset of the ``cfg_clk`` domain, active low
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - access request
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - access acknowledge, ``cfg_rdata`` valid while high
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1: write, 0: read
   * - ``cfg_addr``
     - in
     - 8
     - cfg
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - read data (0 for a write)
   * - ``bist_en``
     - in
     - 1
     - sym
     - BIST mode, see `BIST port`_
   * - ``bist_sel``
     - in
     - 3
     - sym
     - memory: 0 to 5 deinterleaver banks 0 to 5, 6 and 7 BCH buffers 0 and 1
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1, 1, 1
     - sym
     - access, write and read enables
   * - ``bist_addr``
     - in
     - 9
     - sym
     - word address (bit 8 is ignored for the BCH buffers)
   * - ``bist_din``, ``bist_bm``
     - in
     - 64, 64
     - sym
     - write data and bit mask (1: the bit is written)
   * - ``bist_dout``
     - out
     - 64
     - sym
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode: each synchronised reset follows its pin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains 0 to 7 (chain 7 on ``cfg_clk``), stitched after placement

The port budgets are counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - Symbol input
     - 3.4 ns
     -
   * - LDPC ports, both directions
     - 3.8 ns
     - 3.8 ns
   * - Deframer
     - 4.2 ns
     - 4.2 ns (25 fF load)
   * - Register port
     - 20 ns
     - 20 ns
   * - BIST port
     - 4.2 ns
     - 4.2 ns
   * - Scan, and every port in scan shift
     - 20 ns
     - 20 ns

Transfer rules
--------------

Symbols have no back-pressure. A cycle with ``sym_valid`` = 1 carries ``LANES`` symbols, lane 0
first in time, and a cycle with ``sym_valid`` = 0 carries nothing. Gaps can occur anywhere.

The LLR, hard-bit and deframer ports use valid/ready. A beat moves on a rising edge of
``sym_clk`` at which valid and ready are both high. The sender never waits for ready before it
raises valid, and while valid is high and ready is low it holds the beat and all its side bits
unchanged. Ready may rise and fall at any time. While valid is low, the data and side bits of
the port carry no meaning and may change.

The register port is a four-phase request/acknowledge port:

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable,
   and holds all four until ``cfg_ack`` is high.
2. frx raises ``cfg_ack`` with ``cfg_rdata`` valid. For a write, ``cfg_rdata`` is 0.
3. The master drops ``cfg_req``.
4. frx drops ``cfg_ack``. The master raises no new request before ``cfg_ack`` is low.

``cfg_ack`` rises after the second ``cfg_clk`` edge that samples ``cfg_req`` high for a register
on ``cfg_clk``, and after the fifth (the sixth if a synchroniser resolves late) for a register on
``sym_clk``. It falls after the second edge that samples ``cfg_req`` low. The master must hold
``cfg_req`` until the acknowledge. ``cfg_ack`` is never high without ``cfg_req``.

Symbol input
------------

``sym_sof`` marks header symbol 0 of a frame and is valid only with ``sym_valid``. At
``LANES`` = 2 it marks header symbol 0 on lane 0. The upstream stage aligns every frame so that
its header symbol 0 falls on lane 0, because all frame lengths are even and one misplaced frame
would shift every later one. The frame format, the PL header, the accepted MODCODs and the five
reject causes are specified in the sections Frame format and Front end of the specification.

Every symbol after the 90 header symbols, data and pilots alike, arrives with the physical-layer
scrambling of ETSI EN 302 307-1, clause 5.5.4, and frx removes it. The Gold sequence restarts
with the first symbol after each header, from the x-register state in SCRAMBLE.ROOT. A frame is
descrambled with the SCRAMBLE copy that is present when its header symbol 89 is taken. With
SCRAMBLE.BYPASS = 1 the symbols after the header are used as they arrive, for an upstream stage
that has already descrambled them.

The Gold code that a frame was sent with cannot be checked by frx. The header carries only the
fixed PLS scrambling, so a frame sent with another Gold code than the one that SCRAMBLE.ROOT
gives has its header decoded as usual, and its data and pilots are then descrambled with the
wrong sequence. The frame is counted under its modulation and leaves as 675 LLR beats, and no
register or port shows the wrong code. Its LLRs are the ones that the reference model gives for
the received symbols under the receiver's ROOT, so they are wrong but repeatable. The LDPC core
will fail to decode it, and the BCH decoder takes whatever hard bits the core returns as for any
other frame. The wrong pilots also move the frequency word of the tracking, which the next frame
inherits until its own pilot blocks correct it.

``sym_sof`` always starts a new frame. A frame whose ``sym_sof`` arrives before the previous
frame's last symbol truncates that frame: the truncated frame is dropped whole and counted in
TRUNCATED, and the new frame is decoded as usual. This also holds when noise turns a header into
a valid MODCOD with a longer frame than the one sent, so that the next ``sym_sof`` arrives early.
Only the damaged frame is lost.

.. list-table::
   :header-rows: 1

   * - Reject cause
     - Header
   * - 0 dummy
     - MODCOD 0
   * - 1 no short code
     - MODCOD 11, 17, 23, 28
   * - 2 reserved
     - MODCOD 29 to 31
   * - 3 normal size
     - PLS bit b6 = 0 (normal FECFRAME)
   * - 4 pilots off
     - PLS bit b7 = 0 (no pilots)

A header is counted under the lowest cause that applies. A rejected, truncated or aborted frame
never produces LLRs.

LLRs to the LDPC core
---------------------

A frame leaves as 675 beats of 24 LLRs, in LDPC codeword order:

* ``ldpc_llr_data[5k+4:5k]`` is the LLR of codeword bit 24j+k in beat j (k = 0 to 23).
* An LLR is signed 5 bit, positive when bit 0 is more likely, saturated to -15 to +15.
* ``ldpc_llr_sof`` is high on beat 0, ``ldpc_llr_eof`` on beat 674, and ``ldpc_llr_modcod`` is
  valid on every beat.

A frame whose bank set is still being read when its first data word is due is dropped whole and
counted in DROP_BUSY, so a long stall of ``ldpc_llr_ready`` costs frames but never corrupts
one. The codeword order of each modulation is specified in the section Deinterleaver of the
specification. In port terms, in both macros, the first data word is due at the 19th edge after
the edge that samples frame symbol 101 (95 in QPSK), and gaps in ``sym_valid`` after that
symbol do not move it. The set is the one of the kept frame before last, and the frame is kept
when that set is freed at the 18th edge or earlier. A frame whose first data word falls due at
edge a+1 of a BIST entry (see `BIST port`_) or later is dropped by BIST and counted in ABORTED,
not in DROP_BUSY. The set is freed as follows:

* In ``frx`` the set is freed when its frame's beat 674 enters the output register or the skid
  entry, which is at the latest the edge after which that beat is first offered.
* In ``frx_x2`` the set is freed when the last bank read is issued into the output FIFO, which
  is the fifth edge after the edge that takes the frame's beat 668. While the core is ready,
  this is the edge after which beat 674 is first offered.

In ``frx``, when ``ldpc_llr_ready`` has been high since 20 cycles before a frame's first beat,
``ldpc_llr_valid`` stays high from that beat to the last, except for one cycle in a 16APSK
frame, where one bank read of the column alignment carries no beat. The read-out restarts from
the banks after a stall. When ``ldpc_llr_ready`` has refused a beat at 8 or more edges in a row
and is then high, the port first sends the beat it holds and the next one. ``ldpc_llr_valid``
is then low for at most 5 cycles before the beat after them is offered, or 6 cycles when that is
beat 168 of a 16APSK frame. After fewer than 8 refused edges, ``ldpc_llr_valid`` is low for at
most 6 cycles while the core is ready, or 7 before beat 168 of a 16APSK frame.

In ``frx_x2`` the beats read from the banks wait in an output FIFO, and a bank read is started
only when the FIFO has room for its beat. A refused beat is therefore offered again at the next
edge, and each refused edge delays the frame by one beat time and no more. While the core is
ready, ``ldpc_llr_valid`` stays high from a frame's first beat to its last, except for one cycle
in a 16APSK frame, where one bank read of the column alignment carries no beat.

For no frame to be dropped, the read of a frame must end before its bank set is needed for the
frame after next, so the core must take 675 beats in about one frame time. With back-to-back
32APSK frames, the shortest, that is 675 beats in 1,701 cycles in ``frx_x2``, so the core must
be ready in at least 40% of the cycles, spread over the frame. ``frx`` has 3,402 cycles for the
same 675 beats, but every refused beat there costs the restart above. The stall margins are
derived in the section Deinterleaver of the specification.

Hard bits from the LDPC core
----------------------------

The core returns the N_bch information bits of the LDPC codeword (the BCH codeword in
transmission order), 16 per beat:

* ``ldpc_hard_data[k]`` is bit 16j+k of beat j.
* A return has ceil(N_bch/16) beats. A half-full last beat (N_bch = 3240, 5400, 9720, 11880,
  12600 and 13320) carries its 8 bits in [7:0], and frx ignores [15:8].
* ``ldpc_hard_sof`` is high on beat 0 with ``ldpc_hard_modcod``, and ``ldpc_hard_eof`` on the
  last beat. frx takes the code length from ``ldpc_hard_modcod``.

A return whose beat count differs from its MODCOD's fails and is counted in LEN_ERROR and in
BCH_FAIL. Beats that arrive without a start of frame (after a reset, or after a failed or
aborted return, until the next ``ldpc_hard_sof``) are dropped, and each such return is counted
in RET_DROPPED at its ``ldpc_hard_eof``. ``ldpc_hard_ready`` falls while a return that needs a
BCH buffer waits for one to be free. A return that fails at once (a MODCOD without a short code)
needs no buffer, so its beats are taken at one per cycle and discarded.

Deframer
--------

A frame leaves as ceil(K_bch/16) beats:

* ``dfr_data[k]`` is information bit 16j+k of beat j.
* A half-full last beat (K_bch = 6312, 7032, 10632 and 14232) has ``dfr_data[15:8]`` = 0.
* ``dfr_sof`` is high on beat 0. ``dfr_eof`` and ``dfr_pass`` are on the last beat, and
  ``dfr_pass`` is 0 on every other beat. ``dfr_modcod`` is valid on every beat.

After a reset of the ``sym_clk`` domain, ``dfr_sof``, ``dfr_eof``, ``dfr_pass``, ``dfr_modcod``
and ``dfr_data`` are 0 until the first beat, unless BIST starts before it.

Corrections found by the Chien search are applied to the output bits even when the frame fails.
The code sizes and the pass rule are specified in the section BCH decoder of the specification.

Registers
---------

Every address holds one 32-bit register. A read of an address not listed returns 0, and a write
to it, or to a read-only register, is ignored and acknowledged. Bits not listed read 0.
Registers on ``sym_clk`` are read through a handshake into that domain (see `Where requests
meet`_).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 18 40

   * - Address
     - Name
     - Access
     - Clock
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - cfg
     - 0x4652_5804
     - fixed value ("FRX", version 4). Release 2.0 reads 0x4652_5803 (version 3).
   * - 0x01
     - CONTROL
     - RW
     - cfg
     - 0x0000_0001 (``frx``), 0x0000_0101 (``frx_x2``)
     - [0] RX_ENABLE: 1 accepts new frames, taken at the next ``sym_sof``. [8] DUAL_LANE
       (read-only): ``LANES`` - 1, so 0 in ``frx`` and 1 in ``frx_x2``. A write to it is
       ignored.
   * - 0x02
     - LLR_SHIFT
     - RW
     - cfg
     - 0x0000_ABBD
     - [3:0] QPSK, [7:4] 8PSK, [11:8] 16APSK, [15:12] 32APSK: arithmetic right shift of the
       demapper's distance difference before saturation (reset 13, 11, 11 and 10)
   * - 0x03
     - COUNT_CLEAR
     - WO
     - sym
     - reads 0
     - a write of any value sets every counter to 0 before it is acknowledged, and clears
       LDPC_STALL. A read returns 0 and is acknowledged as a register on ``cfg_clk``.
   * - 0x04
     - STATUS
     - RO
     - sym
     - 0x0000_0010
     - [0] FE_BUSY, [1] DINT_BUSY, [2] BCH_BUSY (a frame in flight in that unit, in the BCH
       decoder from its ``ldpc_hard_sof`` beat until its ``dfr_eof`` beat is taken), [3]
       BIST_ACTIVE, [4] SYM_ALIVE (1, the whole register reads 0 while ``sym_clk`` is in reset),
       [5] LDPC_STALL (the LDPC core refused an LLR beat, see `LDPC stall flag`_)
   * - 0x05
     - SCRAMBLE
     - RW
     - cfg
     - 0x0000_0001
     - [17:0] ROOT: start state of the x register of the physical-layer scrambling sequence,
       bit k = x(k) (1 for Gold code 0), [31] BYPASS: 1 leaves the symbols after the header
       unchanged
   * - 0x06
     - FREQUENCY
     - W: SEED, R: F
     - W cfg, R sym
     - 0
     - Write: [23:0] SEED, the seed of the tracking's frequency word, [31:24] ignored. Read:
       [31:0] F, the frequency word, sign-extended from 24 bits (see `Frequency word`_)
   * - 0x20 to 0x23
     - FRAMES_QPSK, FRAMES_8PSK, FRAMES_16APSK, FRAMES_32APSK
     - RO
     - sym
     - 0
     - headers accepted, by modulation
   * - 0x24 to 0x28
     - REJECT_DUMMY, REJECT_NO_SHORT, REJECT_RESERVED, REJECT_NORMAL, REJECT_NO_PILOTS
     - RO
     - sym
     - 0
     - headers rejected, by cause 0 to 4
   * - 0x29
     - TRUNCATED
     - RO
     - sym
     - 0
     - frames cut short by an early ``sym_sof`` and dropped
   * - 0x2A
     - DROP_BUSY
     - RO
     - sym
     - 0
     - frames dropped because their bank set was still being read
   * - 0x2B
     - ABORTED
     - RO
     - sym
     - 0
     - frames dropped by BIST entry, one per frame in each unit that held it
   * - 0x2C
     - BCH_PASS
     - RO
     - sym
     - 0
     - frames decoded with ``dfr_pass`` = 1
   * - 0x2D
     - BCH_FAIL
     - RO
     - sym
     - 0
     - frames sent with ``dfr_pass`` = 0, and returns that fail their checks (a length error
       or a MODCOD without a short code), which send nothing
   * - 0x2E
     - CORRECTED
     - RO
     - sym
     - 0
     - corrected bits (information and parity) of the frames that passed
   * - 0x2F
     - LEN_ERROR
     - RO
     - sym
     - 0
     - returns whose beat count differed from their MODCOD's
   * - 0x30
     - RET_DROPPED
     - RO
     - sym
     - 0
     - returns dropped for lack of a start of frame

The counters are 32 bits wide and saturate at 0xFFFF_FFFF. The reset value of LLR_SHIFT is the
reference model's ``LLR_SHIFT_DEFAULT``. Note that CONTROL, LLR_SHIFT and SCRAMBLE read back the
``cfg_clk`` registers. Their ``sym_clk`` copies are sent again and again in one transfer, and
follow no earlier than 40 + 2 x 8.47 = 56.9 ns and no later than 10 ``cfg_clk`` cycles after
edge A, the ``cfg_clk`` edge at which ``cfg_ack`` of the write rises. Because the lanes use
LLR_SHIFT as it arrives, it should be changed only while RX_ENABLE is 0 and STATUS shows no
frame in flight.
SCRAMBLE is taken with each header. FREQUENCY is written on ``cfg_clk`` and read from
``sym_clk``, and SEED cannot be read back.

The ROOT of Gold code n is the x-register state after n steps from x(0) = 1 and x(1) to x(17) =
0. The reference model computes it (``root_from_code``).

Frequency word
--------------

The tracking follows the residual carrier frequency with a frequency word F, a signed 24-bit
number in units of 2^-24 cycles per symbol. One step is Rs / 2^24 Hz at a symbol rate of Rs
(7.03 Hz at 118 Msym/s), and F covers -2^23 to 2^23 - 1 steps. Positive F means that the
received symbols turn from +I towards +Q (counterclockwise) from one symbol to the next, as they
do when the received carrier is above its nominal frequency, and the tracking removes that turn.
Each pilot block of an accepted frame corrects F, and a frame starts from the F that the frames
before it left unless a seed is loaded. FREQUENCY is present from ID version 3.

A read of FREQUENCY returns F sign-extended to 32 bits, as the tracking holds it in one
``sym_clk`` cycle, taken when the read request reaches that domain. It is acknowledged as a
register on ``sym_clk``.

A write stores ``cfg_wdata[23:0]`` in SEED and requests one load. It is acknowledged as a
register on ``cfg_clk``. SEED and the load request cross to ``sym_clk`` in the repeating transfer
of the configuration. The ``sym_clk`` copy of SEED follows SEED with every transfer, and a load
takes the copy as it stands.

A taken frame loads the seed when a load is pending at the moment its header symbol 0 reaches the
tracking, and the load is then no longer pending. A frame that BIST drops before that moment,
because its ``sym_sof`` was sampled from edge a-7 to edge a (see `BIST port`_), leaves the load
pending. Header symbol 0 still advances the phase by the
old F, and every later symbol by the seed, until the frame's first pilot block corrects F. A read
in that time returns the seed. Frames that are not taken leave the load pending. A rejected or
truncated frame uses the load like any other taken frame. A pilot block corrects F at the 65th
symbol after its last one (symbol 1630 of the frame for the first block), if the frame is still
running there (neither cut nor dropped by BIST), and a rejected frame has no pilot blocks
processed. A correction whose 65th symbol is sampled from edge a-7 to edge a of a BIST entry is
not applied. The next frame therefore starts from the seed only when the loading frame was
rejected, truncated before its symbol 1630, or dropped by BIST before its first correction was
applied.

Loads are decided in the ``sym_clk`` domain. Let edge A be the ``cfg_clk`` edge at which
``cfg_ack`` of the write rises, and edge S the ``sym_clk`` edge that samples a frame's
``sym_sof``. The load request travels in the first transfer round captured after edge A, at the
``cfg_clk`` edge after A at the earliest, and reaches ``sym_clk`` at the third ``sym_clk`` edge
after that capture. It therefore arrives no earlier than 40 + 2 x 8.47 = 56.9 ns after edge A, and
no later than 10 ``cfg_clk`` cycles after it. The tracking takes header symbol 0 at edge S+9, and
the frame loads if the request has arrived by edge S+8, which is 8 x 8.47 = 67.8 ns after edge S.
For each write this gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge S
     - Load
   * - 10 ``cfg_clk`` cycles or more after edge A
     - this frame, unless an earlier taken frame has made the load
   * - 2 ``sym_clk`` cycles or more before edge A
     - not this frame, which keeps its word, but a later taken frame
   * - in between
     - this frame or the next taken one, once

A frame whose ``sym_sof`` is sampled up to 10.8 ns before edge A can still load the seed, and the
bound of 2 ``sym_clk`` cycles (16.9 ns) leaves the rest as margin for the synchroniser.

A write whose round arrives before the load of an earlier write has been made replaces the seed,
and the two give one load of the later value. Otherwise the writes are loaded in turn by
successive taken frames. What the resets do to F, SEED and a pending load is given in
`Resets`_.

To have the first frame after the receiver is enabled start from the seed, FREQUENCY should be
written before RX_ENABLE is set to 1. Transfer rounds arrive in order, so the seed then reaches
``sym_clk`` no later than RX_ENABLE does. RX_ENABLE resets to 1, so after ``cfg_rst_n`` this
means writing CONTROL to 0 first. After ``sym_rst_n`` FREQUENCY should be written again if the
seed must be current.

LDPC stall flag
---------------

STATUS.LDPC_STALL is present from ID version 4 (release 2.1), and release 2.0 reads 0 in bit 5.
It tells software whether the LDPC core has held the LLR stream back since the counters were
last cleared, which no counter shows.

The flag is set at a ``sym_clk`` edge at which ``ldpc_llr_valid`` is 1 and ``ldpc_llr_ready`` is
0. It stays set over traffic and reads until a COUNT_CLEAR write or ``sym_rst_n`` clears it, and
``cfg_rst_n`` leaves it as it is. Both terms are taken at the same edge, so:

* one edge with a beat offered and refused sets the flag,
* a beat taken at the first edge at which it is offered sets nothing, even when
  ``ldpc_llr_ready`` was 0 at the edges before,
* a refused beat at edge a+1 of BIST entry (see `BIST port`_), the last edge at which a beat is
  offered, sets the flag. BIST neither sets nor clears it otherwise.

The flag enters the STATUS word on ``sym_clk`` and crosses to ``cfg_clk`` in the word captured
for the read, as the other STATUS bits do. A read during a stall therefore completes as any STATUS
read, and returns 1 when a refused beat came at an edge before the request reached ``sym_clk``.
How the flag meets a COUNT_CLEAR and the resets is given in `Resets`_ and `Where requests meet`_.

BIST port
---------

``bist_en`` puts all eight macros in BIST mode. The port is registered in two stages. Let edge a
be the first ``sym_clk`` edge that samples ``bist_en`` high and edge f the first that samples it
low again.

* From edge a+1 on, ``ldpc_llr_valid``, ``ldpc_hard_ready`` and ``dfr_valid`` are low and
  STATUS.BIST_ACTIVE is 1. The functional units stop by edge a+2, and the frames then in flight
  are dropped and counted in ABORTED. A beat that moved at edge a+1 or earlier belongs to its
  frame as usual, so a frame that had started at the LDPC or deframer port ends there without
  its eof beat. Functional traffic restarts at the first ``sym_sof`` sampled after edge f+2.
* A ``sym_sof`` sampled at edge a is taken, and its frame is then dropped and counted in
  ABORTED. None sampled from edge a+1 to edge f+2 is taken.
* A header is decided at the 11th edge after the edge that samples header symbol 89, and a cut
  is made at the 11th edge after the edge that samples the cutting ``sym_sof``. A decision or
  cut made at edge a or earlier is counted in FRAMES, REJECT or TRUNCATED as usual. An accepted
  frame then counts in ABORTED as well, once for the front end and once more for the
  deinterleaver when edge a is the 18th edge after the edge that samples data symbol 90, or
  later. A rejected or cut frame counts nowhere else. A cut not yet made at edge a is never
  made, and the frame that it would have cut counts in ABORTED instead of TRUNCATED, once for
  each unit that held it.
* An access whose ``bist_men`` is sampled high at edge n is carried out if and only if
  ``bist_en`` is sampled high at edges n-1, n and n+1. The controller therefore starts one
  cycle after raising ``bist_en`` and ends one cycle before dropping it. Other accesses are
  ignored.
* ``bist_wen`` writes ``bist_din`` to the bits where ``bist_bm`` is 1. ``bist_ren`` reads. With
  both high the macro writes and returns the word as stored, where bits with ``bist_bm`` = 0
  keep their old value.
* Read latency is 4 cycles: the word read by an access sampled at edge n is on ``bist_dout``
  after edge n+4. ``bist_dout`` holds it until the next read's word arrives, and is 0 after
  ``sym_rst_n``.
* One access per cycle is allowed, to any memory, including back-to-back accesses to one memory.
* ``bist_en`` held high through ``sym_rst_n`` starts BIST again, with edge a at the fourth edge
  after the pin rises.

The macro datasheet forbids an access on the clock edge before and the edge after A_BIST_EN
changes. frx closes every macro clock on those two edges, which fall at edges a+1 and a+2 on
entry and f+1 and f+2 on exit.

Resets
------

Each reset acts on its own domain. Both clocks must run while either reset is asserted. A reset
pin is synchronised and acts in two steps, so that no port accepts a transfer while the logic
behind it is in reset. Counting edges of the domain's clock from the pin's change:

* The output port registers of the domain are reset through their data inputs, so they take
  their reset values at the third edge after the pin falls. ``ldpc_llr_valid``,
  ``ldpc_hard_ready``, ``dfr_valid`` and ``cfg_ack`` are then low, and every output changes on a
  clock edge within its port budget.
* The rest of the domain is cleared just after that same edge and leaves reset at the third edge
  after the pin rises. A transfer that moves at the third edge after the pin falls is taken by
  logic that is not yet in reset, and is then lost with the rest of the domain's state.
* The output port registers leave reset at the fourth edge after the pin rises, when they first
  sample the idle logic. The first transfer can move at the fifth edge.

With ``test_mode`` = 1 both steps follow the pin directly.

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Reset
     - Its own domain
     - What the other domain sees
   * - ``cfg_rst_n`` alone
     - CONTROL, LLR_SHIFT, SCRAMBLE and SEED return to their reset values. An access in
       progress is abandoned, ``cfg_ack`` is low and no request is taken. A request still held
       when the reset ends is then served in full, and a FREQUENCY write after the reset is
       loaded as any write.
     - The counters, status and BIST keep running, and LDPC_STALL keeps its value.
       ``cfg_rx_enable`` and ``cfg_llr_shift``
       keep their values until the reset values arrive through the normal transfer, within 10
       ``cfg_clk`` cycles after the reset ends. F keeps its value. The first transfer after the
       reset drops a pending load, and the seed that it carries, which may be the old one, is
       not loaded. A taken frame whose header symbol 0 reaches the tracking before that
       transfer arrives can still load the old seed once.
   * - ``sym_rst_n`` alone
     - Every counter is 0, every unit drops its frame, ``ldpc_llr_valid``, ``ldpc_hard_ready``
       and ``dfr_valid`` are low, BIST stages, ``bist_dout`` and LDPC_STALL are 0. The RX_ENABLE
       copy is 0
       until the first transfer arrives after the reset ends. The LLR_SHIFT copy returns to its
       reset value and the seed copy to 0 until then. F is 0, and one load is pending, requested
       by the reset itself and not by a write. The first transfer to arrive can have been
       captured before or during the reset, because its request is held until it is
       acknowledged. A value written during the reset, or within about one round before its
       release, then arrives with the next transfer, within 10 ``cfg_clk`` cycles after the
       reset ends. The first frame taken starts from the seed of the last transfer to arrive
       before its header symbol 0 reaches the tracking. That is the last SEED written unless a
       write came in that time, and such a write is then loaded under its own load request,
       possibly by a later taken frame.
     - CONTROL, LLR_SHIFT, SCRAMBLE and SEED keep their values. An access to a ``sym_clk``
       register (a FREQUENCY read included) while the reset is seen completes with
       ``cfg_rdata`` = 0, and a COUNT_CLEAR is lost (the counters are 0 anyway). An access
       that the reset cuts completes with 0 or with the value read before the reset. An access
       started within about 3 ``cfg_clk`` cycles of the release can still see the reset and
       read 0.
   * - Both
     - As above in each domain.
     - Every register is at its reset value once both domains are out of reset and one
       transfer has completed. F and SEED are 0, the first transfer drops the load that the
       ``sym_clk`` reset requested, and the first frame starts from F = 0 unless FREQUENCY is
       written after the resets.

``sym_rst_n`` must be held low for at least 4 ``cfg_clk`` cycles (160 ns) for the register port
to see it. A shorter pulse resets the ``sym_clk`` domain all the same, but an access that it cuts
may then return any value, and it may complete after the release with the value read then.

Two lanes
---------

``frx_x2`` has the ports, registers, resets, BIST port and register timing of ``frx``, with these
differences:

* ``sym_iq`` is 40 bits wide. Lane 0 is in [19:0] and lane 1 in [39:20], and lane 0 is the
  earlier symbol. ``sym_valid`` covers both lanes.
* Every cycle carries two symbols, so a frame lasts half as many cycles. The frame lengths of
  8370, 5598, 4212 and 3402 symbols (QPSK, 8PSK, 16APSK, 32APSK) take 4185, 2799, 2106 and 1701
  cycles.
* CONTROL.DUAL_LANE reads 1.
* The LLR port has the output FIFO described in `LLRs to the LDPC core`_, and the core must be
  ready in at least 40% of the cycles for back-to-back 32APSK frames.
* The deframer port can carry a beat in every cycle, because the Chien search takes 16 positions
  per cycle.

Header symbol 0 must be on lane 0. Because every frame length, slot, pilot block and the header
are even in symbols, frames that follow one another without a gap stay on lane 0. A frame whose
header symbol 0 falls on lane 1 of the cycle that carries ``sym_sof`` is read one symbol early,
so its header is decoded from the wrong symbols. The result is the one that the reference model
gives for the symbols as they were read: for such a shifted header it is normally a reject,
counted under its cause, and otherwise a MODCOD that the frame was not sent with. Either way the
frame produces no correct LLRs, and the next frame aligned to lane 0 is decoded as usual.

What the interface ties to cycles is the same in both macros: the header latency (the MODCOD
reaches the demapper lanes 12 cycles after the cycle that carries header symbol 89, within the
specification's 16), the BIST edges a, a+1, a+2, f+1 and f+2 and the restart at the first
``sym_sof`` after edge f+2, the register port's acknowledge edges, the reset steps, and the load
window of `Frequency word`_ (the tracking takes header symbol 0 at edge S+9). Rules that count
symbols also stay as they are: a pilot block corrects F at the 65th symbol after its last, which
is frame symbol 1630 for the first block, and the tracking's estimates take effect at the
symbols that the reference model gives in both macros.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - COUNT_CLEAR and a counter event or an LDPC stall
     - The counters and LDPC_STALL are cleared at one ``sym_clk`` edge, the third after
       ``cfg_clk`` edge R+1, where edge R is the first that samples the write's request (the
       fourth if the synchroniser resolves late). An event that reaches the counters at that
       edge is lost, and so is a refused LLR beat at that edge, which leaves LDPC_STALL at 0.
       Later events count from 0, and a later refused beat sets the flag.
   * - A read of a counter or STATUS and updates in ``sym_clk``
     - The read returns the whole 32-bit value of one ``sym_clk`` cycle, taken when the request
       reaches that domain. Events of the cycle before are not yet included, because events are
       registered once before they are counted.
   * - A write of CONTROL or LLR_SHIFT and frames in flight
     - RX_ENABLE is taken by the front end at the next ``sym_sof``. LLR_SHIFT is used as it
       arrives (see `Registers`_).
   * - A FREQUENCY write and a frame start
     - The frame loads the seed, keeps its word, or does either, by the window given in
       `Frequency word`_. Each load request is used by one frame.
   * - A FREQUENCY read and a change of F at a load or a pilot block
     - The read returns F of one ``sym_clk`` cycle, before or after the change.
   * - A FREQUENCY write and a write of CONTROL, LLR_SHIFT or SCRAMBLE
     - All cross in the same repeating transfer, and rounds arrive in the order in which they
       were captured, so a value written later never reaches ``sym_clk`` earlier. Each then
       takes effect by its own rule. A seed and an RX_ENABLE of 1 that arrive in the same round
       act at the same ``sym_sof``.
   * - A FREQUENCY write and either reset
     - See `Resets`_. A pending load is dropped by ``cfg_rst_n`` and not by ``sym_rst_n``.
   * - A STATUS read and an LDPC stall
     - The read returns LDPC_STALL with the rest of the word of one ``sym_clk`` cycle, so it is
       1 if a beat was refused at an edge before the request reached ``sym_clk``. A read
       while ``ldpc_llr_ready`` is held low completes as usual and does not clear the flag.
   * - Register access and BIST
     - Independent. STATUS.BIST_ACTIVE reads 1 when the read's copy is taken at a ``sym_clk``
       edge from a+1 to f+2, with the edges defined in `BIST port`_.
   * - BIST and functional traffic on a memory
     - BIST wins. A functional request taken at a macro edge from a+1 to f+2 is ignored, and
       the units drop their frames, so no frame is sent with data from BIST.
   * - An LDPC return and ``sym_rst_n``
     - ``ldpc_hard_ready`` is low while the ``sym_clk`` domain is in reset. After it, beats are
       dropped until the next ``ldpc_hard_sof``, and that return is counted in RET_DROPPED.
   * - An LDPC return and BIST
     - ``ldpc_hard_ready`` is low while BIST is active. The return in progress is dropped and
       counted in ABORTED, its remaining beats after BIST are dropped as after a reset, and the
       next return with ``ldpc_hard_sof`` is decoded. A return that would fail at once (a
       MODCOD without a short code, or its start and end of frame on one beat) also counts in
       ABORTED when BIST drops it before it has failed.
   * - A register access and either reset
     - See `Resets`_.
