Himlung-FRX specification
=========================

Himlung-FRX is the frame receiver of an X-band Earth-observation downlink demodulator. It takes
short FECFRAMEs with pilots (CCSDS 131.3, which adopts the physical layer of ETSI EN 302 307-1)
from the timing-recovery and frame-sync stage, decodes each frame's PL header, tracks phase and
gain, demaps the data symbols to 5-bit LLRs, deinterleaves them into codeword order for the
LDPC decoder core, and BCH-decodes the hard bits that the core returns before they go to the
deframer. It is one flat IHP SG13G2 macro with eight SRAM macros, closed at 118 MHz (8.47 ns)
at the slow corner (1.08 V, 125 C).

The port-level behaviour, the registers and the BIST port are specified in the interface
specification (doc/interface.rst). This document is the plan: units, pipeline and latencies,
memories, clocking, resets, test, floorplan and the budgets derived from them.

Data flow
---------

Symbols enter at the west edge, ``LANES`` symbols per cycle with no back-pressure. The header
decoder and tracking see every symbol. Data symbols wait in a holding buffer of 16 x ``LANES``
symbols while the header decodes, then pass through the demapper lanes into the deinterleaver
banks. A full frame is read out in codeword order to the LDPC core at the east edge, 24 LLRs per
beat. Hard bits come back from the LDPC core at the east edge, 16 per beat, are BCH-decoded, and
leave at the north edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Symbol input
     - ``frx_sym_in``
     - Input registers, frame position counters, descrambling of data and pilots, holding
       buffer
   * - Header decoder
     - ``frx_hdr_dec``
     - PLS descrambling, soft Reed-Muller decoding, MODCOD and TYPE, rejects
   * - Tracking
     - ``frx_track``
     - Phase and gain from the SOF and each pilot block, residual frequency, per-symbol
       correction factor
   * - Demapper lane
     - ``frx_lane`` (one per lane)
     - Phase and gain correction, max-log demapping to 5-bit LLRs
   * - Deinterleaver
     - ``frx_dint_wr``, ``frx_dint_rd``, ``frx_dint_ctl``
     - Transpose into 12-LLR words, bank ping-pong, codeword-order read-out
   * - BCH decoder
     - ``frx_bch_syn``, ``frx_bch_bm``, ``frx_bch_chien``, ``frx_bch_out``
     - Syndromes, Berlekamp-Massey, Chien search, correction and output
   * - Control
     - ``frx_regs``
     - Register port on ``cfg_clk``, control, counters and status, crossings
   * - Memory test
     - ``frx_bist``
     - Registered SRAM BIST port
   * - Wrappers
     - ``frx_sram_512x64``, ``frx_sram_256x64``, ``frx_clock_gate``, ``frx_sync``,
       ``frx_reset_sync``
     - SRAM with clock gate and read-data register, clock gate cell, synchronisers

Size and lanes
--------------

``LANES`` sets the symbols taken per cycle, one demapper lane each, and the Chien search's
positions per cycle (8 x ``LANES``). The requirements plan the block at about 32,000 standard
cells and accept 1 or 2 lanes once trial synthesis gives the area. The first synthesis of the
whole block at LANES = 1 gave 58,803 cells (run R01), so LANES = 1 is the value nearest the
plan and is the one built and verified. The same RTL synthesized at LANES = 2 gave 76,159
cells, for the count alone.

Frame format
------------

A frame is a PL header of 90 symbols (SOF of 26, PLS code of 64) followed by S slots of 90 data
symbols, with a pilot block of 36 symbols after every 16 slots while slots remain. Every symbol
after the header, data and pilots alike, carries the physical-layer scrambling of ETSI EN 302
307-1, clause 5.5.4, which the symbol input removes before the tracking and the lanes see it. The
Gold code is set by the register SCRAMBLE, and a bypass serves an upstream stage that has
already descrambled. A ``sym_sof`` always starts a new frame, and a frame that it cuts short is
dropped and counted, so that a header misread as a longer frame costs that frame alone.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bits per symbol
     - Slots
     - Pilot blocks
     - Frame symbols
     - Cycles at LANES = 1
   * - QPSK
     - 2
     - 90
     - 5
     - 8370
     - 8370
   * - 8PSK
     - 3
     - 60
     - 3
     - 5598
     - 5598
   * - 16APSK
     - 4
     - 45
     - 2
     - 4212
     - 4212
   * - 32APSK
     - 5
     - 36
     - 2
     - 3402
     - 3402

Every stage downstream of the header must therefore finish a frame within 3402 cycles at
LANES = 1 (1701 at LANES = 2).

.. include:: units/frontend.rst

.. include:: units/lane.rst

.. include:: units/dint.rst

.. include:: units/bch.rst

.. include:: units/control.rst

Budgets
-------

Throughput
~~~~~~~~~~

The block must take ``LANES`` symbols in every cycle with no gap, in every mode, which is
118 Msym/s at LANES = 1. The front end and the lanes are pipelines that take one symbol per lane
per cycle. The deinterleaver writes at most 5 words in 12 cycles at LANES = 1 and reads a frame in
675 beats, well inside the shortest frame of 3402 cycles. The BCH decoder takes a return in at
most 900 beats, runs Berlekamp-Massey, and searches 8 positions per cycle, so the longest code of
14400 bits costs about 1800 search cycles, overlapped with the next return's syndromes.

Header latency
~~~~~~~~~~~~~~

The MODCOD must reach the demapper lanes at most 16 cycles after the last header symbol enters
the block. The holding buffer of 16 symbols per lane sets this bound, because the first data
symbol leaves the buffer 16 cycles after it entered. The measured figure is in the front end's
section.

SRAM read path
~~~~~~~~~~~~~~

The 512x64 macro's clock to output is 6.42 ns at the slow corner (6.45 ns at a real clock slew).
With 0.25 ns of setup uncertainty, 5% OCV on the clock and data paths (about 0.37 ns) and the
scan flip-flop's setup of 0.33 ns, about 1.07 ns is left of the 8.47 ns period. Every A_DOUT bit
is therefore registered by a flip-flop in the SRAM wrapper, placed beside the macro's pin. The
SRAM clock may be advanced against these flip-flops within the skew limit.

Outline
~~~~~~~

The eight macros cover 1.087 mm2 (six 512x64 macros of 784.48 x 191.34 um and two 256x64
macros of 784.48 x 118.78 um). With the planned 32,000 standard cells at about 20 um2 each
(0.64 mm2), a starting utilization of 46% gives a core of 3.75 mm2, or 2.29 x 1.64 mm at 1.4:1.
The outline was computed from the synthesized netlist's cell area (with scan flip-flops) until
RTL freeze and is fixed since: a core of 2455.68 x 1753.92 um inside a die of 2475.84 x 1776.60
um (4.3986 mm2), which gives 46.0% starting utilization at an aspect of 1.400 (run R04).

Clock tree
~~~~~~~~~~

The ``sym_clk`` pin lies within 50 um of the southwest corner. The farthest sinks are at the
north end of the east column, about 3.8 mm of wire away. The trunk and the first two branch
levels are routed on Metal4 and Metal5 at double width and spacing (about 0.2 ns/mm against
0.44 ns/mm on Metal2 and Metal3). The insertion budget is about 1.0 ns for trunk and branches and
0.7 ns for the local tree, with at most one clock gate between the root and any flip-flop,
which leaves 1.0 ns of margin against the 2.7 ns limit. Skew must stay within 0.6 ns over every
flip-flop and SRAM clock pin. ``cfg_clk`` has a small tree in the south spine.

Static IR drop
~~~~~~~~~~~~~~

The block is flat, so the whole limit of 3% per rail (32 mV at the slow corner's 1.08 V, 36 mV at
the typical 1.2 V) belongs to it. The chip's share above TopMetal1 is outside the block.

Clocks and resets
-----------------

``sym_clk`` clocks everything but the register port, and ``cfg_clk`` clocks the register port's
side of ``frx_regs``. The two are asynchronous. Configuration reaches ``sym_clk`` and status
reaches ``cfg_clk`` only through handshakes built on ``frx_sync``.

``sym_rst_n`` and ``cfg_rst_n`` are active low. Each passes through ``frx_reset_sync``, which
synchronises assertion as well as release in three stages. The output port registers are reset
through their data inputs from the second and third stages, so they change on a clock edge and
their reset-to-output paths are timed like any other path against the port budgets. They have no
asynchronous clear, because static timing does not time a clear-to-output arc, and a clear that
the reset tree delivers late in the cycle would move a handshake output inside the neighbour's
capture window. The rest of the domain is cleared asynchronously from the third stage, just
after the port registers have taken their reset values, and the port registers leave reset one
edge after the domain. ``test_mode`` makes both follow the pin. Both clocks must run during
reset. A reset acts on its own domain alone, and while a domain is in reset its ports accept no
transfer and its valid, ready and acknowledge outputs are low.

The configuration (CONTROL, LLR_SHIFT and SCRAMBLE) crosses to ``sym_clk`` in one transfer that
repeats without end. After a reset of either domain alone the ``sym_clk`` copy therefore agrees
with the registers again within 10 ``cfg_clk`` cycles. After ``sym_rst_n`` the receive enable
copy is 0 until that transfer arrives, so the first frame taken after the reset is decoded with
the programmed settings. The interface specification states what the other domain sees
meanwhile.

Test
----

Scan is full, with clock gating throughout. Eight chains are stitched after placement: chain 7
holds the ``cfg_clk`` flip-flops and chains 0 to 6 the ``sym_clk`` flip-flops, so no chain mixes
clocks, and no chain ends on a synchroniser's first stage. The scan ports are declared in the RTL
with outputs tied low. The SRAM wrappers' gates are enabled by the access request, never by
``scan_en``, and block every edge while ``scan_en`` is high. A_MEN and A_BIST_MEN are forced low
while ``scan_en`` is high, so scan shift never clocks or writes a macro.

Floorplan
---------

The macros stand in two columns with a spine of about 0.7 mm between them. Within a column the
macros form facing pairs: the lower one is flipped so that its pins face up, and the upper one
faces down across a horizontal channel that opens into the spine. The macro obstructions cover
Metal1 to Metal4, so signals cross a macro only on Metal5, and vertical routes use the spine.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West column, bottom to top
     - Front-end band (clock entry, symbol input, header decoder, tracking), banks 0 and 1
       facing, banks 2 and 3 facing
   * - East column, bottom to top
     - LDPC output band, banks 4 and 5 facing, BCH buffers 0 and 1 facing
   * - Spine, centre
     - Transpose write buffers and read alignment network, between the four bank channels
   * - Spine, north
     - BCH decoder, deframer registers at the north pins
   * - Spine, south
     - Register port, BIST port, scan ports
   * - Channels
     - SRAM wrappers, with read-data registers beside the macro pins

The demapper lanes sit between the front-end band and the spine centre.

Pins are placed by edge: clock and symbol input on the west edge (``sym_clk`` within 50 um of
the southwest corner), LDPC ports on the east edge, the deframer on the north edge, and the
register, BIST and scan ports on the south edge. Signals use Metal1 to Metal5. The power grid
has Metal1 rails, Metal5 horizontal straps that also cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 belongs to the chip.

RTL freeze
----------

The RTL is frozen from the commit that recorded the first passing sign-off run (R04). The
outline is fixed at that point, and coverage runs in continuous integration. Every later RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
The second review of the plan changed the RTL once since (findings DR-10 and DR-11, run R07),
with the outline unchanged.
