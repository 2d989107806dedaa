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
positions per cycle (8 x ``LANES``). The requirements estimated the block at about 32,000
standard cells and accept 1 or 2 lanes once trial synthesis gives the area. LANES = 1 is the
value nearest the estimate and is the one built and verified. The same RTL synthesized at
LANES = 2 gave 76,159 cells, for the count alone.

The planned size is the measured one. At LANES = 1 the block synthesizes to 56,094 standard
cells and eight SRAM macros, 1.75 times the estimate. The table comes from the synthesis of run
R09, whose totals the synthesis of run R10 reproduced exactly (56,094 cells, 6,890 registers
and 812,849 um2):

.. list-table:: Standard cells by unit, synthesis of run R09
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
     - Area (um2)
     - Part of all cells
   * - Symbol input
     - ``u_sym_in``
     - 1,103
     - 450
     - 27,774
     - 2.0%
   * - Header decoder
     - ``u_hdr_dec``
     - 6,210
     - 917
     - 93,860
     - 11.1%
   * - Tracking
     - ``u_track``
     - 4,625
     - 356
     - 57,482
     - 8.2%
   * - Demapper lanes
     - ``u_lane_0``
     - 17,046
     - 694
     - 187,240
     - 30.4%
   * - Deinterleaver
     - ``u_dint_ctl``, ``u_dint_rd``, ``u_dint_wr``
     - 5,470
     - 1,115
     - 93,178
     - 9.8%
   * - BCH decoder
     - ``u_bch_bm``, ``u_bch_chien``, ``u_bch_out``, ``u_bch_syn``
     - 14,204
     - 1,673
     - 218,216
     - 25.3%
   * - Registers
     - ``u_regs``
     - 4,317
     - 791
     - 71,843
     - 7.7%
   * - Memory test
     - ``u_bist``
     - 1,281
     - 368
     - 26,535
     - 2.3%
   * - SRAM wrappers
     - ``u_bank_0``, ``u_bank_1``, ``u_bank_2``, ``u_bank_3``, ``u_bank_4``, ``u_bank_5``, ``u_bchbuf_0``, ``u_bchbuf_1``
     - 1,813
     - 520
     - 36,281
     - 3.2%
   * - Reset synchronisers
     - ``u_rst_cfg``, ``u_rst_sym``
     - 12
     - 6
     - 348
     - 0.0%
   * - Top level
     - ``frx``
     - 13
     - 0
     - 91
     - 0.0%
   * - Total
     -
     - 56,094
     - 6,890
     - 812,849
     - 100.0%

The 8 SRAM macros add 1,086,975 um2. Of the 49,196 cells without a unit in their name, 273 feed
more than one unit.

Synthesis flattens the block and keeps hierarchical names on registers, clock gates and macros
only. Every other cell is counted with the unit whose named cells it feeds, and a cell that
feeds several units with the unit that feeds it. Area is the Liberty area at the slow corner,
before the flip-flops become scan flip-flops. ``scripts/count_cells.py --units RUN`` prints the
table from the synthesized netlist (``build/flow/synth/frx.v``), and ``--groups INSTANCE``
divides one instance by register group in the same way, which gives the figures below.

The estimate was made before the units were designed and was not divided among them. Three
units hold 43,188 cells, three quarters of the count: the demapper lane, the front end
(symbol input, header decoder and tracking, 11,938 cells) and the BCH decoder. Each has to
finish its arithmetic for one symbol or one return beat in every cycle, so no multiplier or
adder is shared over cycles.

The demapper lane computes 13 candidate metrics for every symbol in six stages. Stage 4 takes
about 5,280 cells. Each of its metrics multiplies a 12-bit projection by a 9-bit ring radius,
which changes with the MODCOD and so can't be reduced to shifts, and subtracts twice the
product from the 17-bit square of the radius. Stage 5 takes about 4,630 cells for the ten least-of-three
selections over 21-bit metrics and the five 22-bit differences, and stage 1 about 1,970 for
the complex product (four 10 x 12-bit multiplications). The fold and the turn into the ring c
frame (stage 2) take about 1,070 cells and the LLR shift and saturation about 890. The
rest of the lane's cells feed more than one stage.

In the front end, the header decoder (6,210 cells) keeps the Walsh sums of both hypotheses and
the store of first-half sums in 704 register bits, which with the 16 add/subtract units that
update them take about 3,280 cells. Its search forms eight 11-bit metrics ``|X| + |Y|`` per
cycle and their maximum (about 1,500 cells). Tracking (4,625 cells) forms the rotation word of
every symbol from two 11 x 10-bit products of the gain and the table magnitudes (about 1,060
cells). Its 24-bit phase accumulator, frequency word, captured phase and residual take about
1,270 cells, the 16-bit vectoring CORDIC, whose shifts change at every step, about 680, the
17-bit complex correlation about 440 and the gain divider about 180. The symbol input (1,103
cells) is mostly the holding buffer, which holds 200 of its 450 registers.

The BCH decoder (14,204 cells) is large for the same reason. The Chien search multiplies 12
locator terms by fixed powers of alpha in GF(2^14) for 8 positions in every cycle and sums
them (about 4,820 cells), Berlekamp-Massey holds the 13-term locator and its shifted copy with
two full GF(2^14) multipliers, and the syndromes take 16 bits per beat into 12 sums of 14 bits
(about 2,170 cells). Among the other units, the registers' 17 saturating event counters of 32
bits take about 3,030 cells.

The cells average 14.5 um2, against the 20 um2 assumed with the estimate, so the cell area of
0.813 mm2 is 1.27 times the estimated 0.64 mm2 while the count is 1.75 times.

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
     - Cycles at LANES = 2
   * - QPSK
     - 2
     - 90
     - 5
     - 8370
     - 8370
     - 4185
   * - 8PSK
     - 3
     - 60
     - 3
     - 5598
     - 5598
     - 2799
   * - 16APSK
     - 4
     - 45
     - 2
     - 4212
     - 4212
     - 2106
   * - 32APSK
     - 5
     - 36
     - 2
     - 3402
     - 3402
     - 1701

Every stage downstream of the header must therefore finish a frame within 3402 cycles at
LANES = 1 (1701 at LANES = 2).

.. include:: units/frontend.rst

Frequency seed
~~~~~~~~~~~~~~

Release 1.1 added the register FREQUENCY as an ECO to the frozen design, and release 2.0
holds it in the RTL. A write seeds the tracking's frequency word ``f`` (F in the interface
specification) at the start of a later frame, and a read returns ``f``. The change touches
``frx_regs``, ``frx_track``, ``frx_sym_in`` and the top level.

On ``cfg_clk`` a write stores SEED in ``seed_q`` (reset 0) and sets ``seed_written_q``, and
``cfg_rst_n`` sets ``seed_fresh_q``. Each transfer round takes ``seed_q`` into ``xfer_seed_q``,
``seed_written_q`` into ``xfer_seed_load_q`` (LOAD) and ``seed_fresh_q`` into
``xfer_seed_cancel_q`` (CANCEL), and clears both flags. A write stored at the edge of a take sets
``seed_written_q`` again, so its load goes with the next round together with its value. On
``sym_clk`` every arriving round updates the seed copy ``seed_sym_q`` (reset 0). The flag
``seed_pending_q`` resets to 1, which is the load that ``sym_rst_n`` requests, and on each
arrival becomes LOAD when CANCEL is set and LOAD or its old value otherwise.

``frx_sym_in`` marks header symbol 0 of a taken frame that BIST has not dropped as it reaches
the tracking at stage 8 (``trk_start``). In that symbol's cycle ``frx_track`` loads ``f`` with
``seed_sym_q`` if ``seed_pending_q`` is set, while the phase still advances by the old ``f``, and
the pending flag clears. A round that arrives at the same edge is not seen by that frame and leaves the flag at
its LOAD. A FREQUENCY read goes through the access handshake like a STATUS read.
``sym_frequency_q`` takes ``f`` at the edge at which the request reaches ``sym_clk``, and the
``cfg_clk`` side answers with it sign-extended. Like ``sym_rdata_q`` it has no reset.

The seed matters for the first frame after a reset, before any pilot block has corrected ``f``.
In the reference model, without noise and at 32APSK 8/9, which has the least margin, a frame
decodes with every LLR sign right when the word it starts from is within 251 steps (1.5e-5
cycles per symbol) of the true offset, and it does not at 335 steps (2e-5). Later frames at
the same offset have learned it from the pilot blocks and decode up to 1e-4 cycles per symbol
(1,677 steps). An unseeded first frame therefore tolerates an offset of 251 steps, and a seeded
one an error of 251 steps around its seed.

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
SRAM clock may be advanced against these flip-flops within the skew limit. The wrapper's SRAM
clock gate is placed before global placement in the third row out from the macro, at the A_CLK
pin, and held there. Global placement does not see the clock net, so the gate would otherwise
follow its enable logic. In run R55 it did so in ``frx_x2`` and stood 900 um from
``u_bank_0``, whose clock then came 3.1 ns after the pin, against the clock stage's aim of 2.2 ns.

Outline
~~~~~~~

The eight macros cover 1.087 mm2 (six 512x64 macros of 784.48 x 191.34 um and two 256x64
macros of 784.48 x 118.78 um). The measured cells take 0.913 mm2 once their flip-flops are scan
flip-flops, so cells and macros need 2.000 mm2, and a starting utilization of 46% asks for a
core of 4.35 mm2, or 2.47 x 1.76 mm at 1.4:1.

The outline was computed in the same way from each synthesized netlist until RTL freeze and
is fixed since (run R04): a core of 2455.68 x 1753.92 um (4.307 mm2) inside a die of 2475.84
x 1776.60 um (4.3986 mm2), at an aspect of 1.400. The measured count fits it. For release 2.0
the floorplan check of run R19 gives a starting utilization of 46.7% (923,657 um2 of cells and
1,086,975 um2 of macros), within the 2 points that it allows around 46%. On the final layout of
run R19, with the spare cells, sign-off counts 50.7% of the core in cells and macros (release
1.1: 50.1%). For release 3.0 the floorplan check of run R29 gives 46.7% (923,274 um2 of
cells and 1,086,975 um2 of macros), and sign-off counts 51.0% on its final layout, with the
spare groups' delay cells, the ID's tie row and the tree's buffers.

Clock tree
~~~~~~~~~~

The ``sym_clk`` pin lies within 50 um of the southwest corner. The farthest sinks are at the
north end of the east column, about 3.8 mm of wire away. The trunk and the first two branch
levels are routed on Metal4 and Metal5 at double width and spacing (about 0.2 ns/mm against
0.44 ns/mm on Metal2 and Metal3). The insertion budget is about 1.0 ns for trunk and branches and
0.7 ns for the local tree, with at most one clock gate between the root and any flip-flop,
which leaves 1.0 ns of margin against the 2.7 ns limit. Skew must stay within 0.6 ns over every
flip-flop and SRAM clock pin. ``cfg_clk`` has a small tree in the south spine. No tree is built
below a ``cfg_clk`` gate, so the clock stage moves each one to the mean of its flip-flops before
the tree is built (run R47 found one 290 um from its six flip-flops, with 225 ps of clock slew
against sign-off's 150 ps).

Release 2.0's tree was one level deeper than release 1.1's (2.175 ns of insertion against
1.639 ns). Run R26 reproduced both trees from their placements and changed one input at a time:
0.08 ns of the difference is the clock script's scaled wires, about 0.2 ns is the scaled wire
model of the tree step, and the level and about 0.23 ns come from the spare groups, without which
the stock builder makes release 2.0's tree in 9 levels again.

Release 3.0 builds the tree from the data flow instead (``flow/cts.tcl``). The ungated sinks are
sorted into taps by place: the bands of each macro column between the macros' centers and four
bands of the spine, a band of fewer than 16 sinks joining its nearest tap, and a tap of more than
600 sinks halved across its longer side. A trunk of ``sg13g2_buf_16`` repeaters, one every 800 um,
runs from the southwest pin to two hub buffers at the spine center, and a branch runs from a hub
to each tap buffer. Trunk and branches carry double width and spacing on Metal4 and Metal5.

A gate whose flip-flops lie in several taps is split into one gate per tap before any local tree
is built. Each copy shares the gate's enable and test enable, is placed at the center of its
flip-flops and takes the gate's name with the tap's appended (``u_regs.u_count_gate.u_icg_spine_0``).
The original keeps its largest share. The tree builder then makes the local trees below the taps
and below every gate that does not drive a macro, at most four levels, and ``cfg_clk`` has its
own. Where the builder's root buffer below a gate drives only the top buffer of the tree, the root
buffer is removed. Each gate stands beside the buffer that it drives.

The SRAM wrapper gates keep their places (the SRAM gate is placed beside its macro's A_CLK pin,
section SRAM read path), because sign-off's read timing rests on them. A 512x64
read gate hangs at the top of the tap nearest to it and its SRAM gate one level lower in the same
tap, which advances the macro clock against its read-data flops. A 256x64 gate hangs one level
above the leaves. Every other gate first hangs as deep as the buffer levels of its own tree allow,
with the gate counted as one level. It is then timed where it hangs and moved to the level whose
net brings the mean arrival of its flip-flops nearest to the mean of its tap's ungated sinks, for
at most three rounds and never back to a level that it left. A gate takes the nearest net of its
level with fewer than 8 loads. Where the level has none, a feed buffer of the level's kind, driven
from the level above, gives it a net of that depth. A tree buffer that drives a gate becomes an
``sg13g2_buf_16``. Only then do early taps wait behind ``sg13g2_buf_2`` cells on their branch, each
kept only if the re-timed tap comes nearer the latest tap's mean arrival without any sink passing
the latest, so that the gates take the tree's margin before the balance does.

The clock tree stage measures the tree on its estimated wires as the clock report measures the
routed one, and stops with an error when insertion, skew or the spread of the port registers
misses its aim in the table below. It also stops when a gate's test enable does not come from
``scan_en``, or when a flip-flop would have more than one gate between it and the root.

.. list-table:: ``sym_clk`` tree at the slow corner on routed wires scaled by 1.12 (runs R35, R29 and R19)
   :header-rows: 1

   * - Figure
     - Aim
     - Release 3.1
     - Release 3.0
     - Release 2.0
   * - insertion, every flip-flop and SRAM clock pin
     - 2.1 ns (2.0 ns up to release 4.2)
     - 1.931 ns
     - 1.823 ns
     - 2.175 ns
   * - skew, flip-flop spread with the SRAM advance
     - 0.5 ns
     - 0.397 ns
     - 0.368 ns
     - 0.398 ns
   * - spread of the 434 registers at the ports
     - 0.5 ns
     - 0.351 ns
     - 0.271 ns
     - not measured
   * - advance of the 512x64 clocks on their read-data flops
     - as the read needs
     - 0.217 to 0.363 ns
     - 0.131 to 0.279 ns
     - none planned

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
repeats without end. From release 1.1 the same transfer carries the frequency seed with its LOAD
and CANCEL bits (``xfer_seed_q``, ``xfer_seed_load_q`` and ``xfer_seed_cancel_q``, see Frequency
seed). After a reset of either domain alone the ``sym_clk`` copy therefore agrees with the
registers again within 10 ``cfg_clk`` cycles. After ``sym_rst_n`` the receive enable copy is 0
until a transfer arrives, so no frame is taken before the configuration has arrived. A round
captured before or during that reset is held by its request and delivered after the release,
so a value written during the reset, or within about one round before its release, arrives with
the round after it. The interface specification states what the other domain sees meanwhile.

``xfer_seed_q`` has no reset and is not loaded while the ``cfg_clk`` domain is in reset, nor at
the first edge after it (``seed_running_q`` is 0 until then), so a ``cfg_rst_n`` in mid-round cannot tear the 24-bit seed that the
``sym_clk`` side may still take. The first round after that reset carries CANCEL, so its seed,
which may be the old one, is never loaded.

Reset distribution
------------------

Each domain's clear net runs from its synchronizer's select, the ``test_mode`` multiplexer behind
the third stage, to the asynchronous clear of every register of the domain that has a reset.
``sym_clk`` has 1,444 such flip-flops in ``frx`` and 1,468 in ``frx_x2``, and ``cfg_clk`` has 118
in both. ``scan_en`` reaches the scan enable of every flip-flop and clock gate (7,095 loads in
``frx``, 8,772 in ``frx_x2``, run R60), and ``test_mode`` reaches both selects and the port reset gates.
The port reset (``port_rst_n``) leaves each synchronizer through logic gates to about 20 gates
beside the port registers. It is a data path, timed at the full period against the port
registers' setup, and design repair buffers it like any other data net.

Up to release 4.0 no stage planned these nets. Placement's design repair split each one into
nets of at most 8 loads and buffered it against slew wherever it ran long, which laid the
``sym_clk`` clear net of ``frx_x2`` as 441 buffers in 36 levels with strings of up to 10
buffers that each drove only the next. Its release reached the latest clear pin 6.0 ns after
the clock edge at the synchronizer, on an 8.47 ns period (run R44).

Trees
~~~~~

The placement stage builds the clear nets of both synchronizers, ``scan_en`` and ``test_mode``
as buffer trees (``flow/reset_synchronizers.tcl`` and ``flow/reset_tree.tcl``). Before global
placement the three stages of each synchronizer and its select are placed in one run of sites
on the row nearest the synchronizer's reset pin and fixed there. ``u_rst_sym`` sits 38 um from
``sym_rst_n`` in the southwest corner and ``u_rst_cfg`` 11 um from ``cfg_rst_n`` on the south
edge. The clear pins leave their nets during global placement and join them again after it, so that
the clear net, which carries no data, does not draw the cleared flip-flops towards the select
fixed at the edge.

The trees are built after setup repair with ideal clocks, where the loads have found their
places. The script finds each root by query: the outputs of the cells that read a
synchronizer's last two stages, of which the one that reaches clear pins is the clear net, and
the nets behind the input buffers of ``scan_en`` and ``test_mode``. It takes out every buffer
and inverter below a root and keeps each load with the number of inverters that stood above it.

* The loads are cut into leaves across the longer side of their spread, into as few leaves of
  at most 7 loads as their count allows, and a leaf is cut further while its loads spread over
  more than 150 um (half perimeter). Each leaf gets an ``sg13g2_buf_4`` at the mean of its loads.
* The leaf buffers are grouped in the same way into groups of at most 8, level by level, each
  group's buffer at the mean of the buffers that it drives, until one group is left. Its buffer,
  the top of the tree, stands at the centre of the loads' spread. A branch buffer is an
  ``sg13g2_buf_4`` up to 200 um of spread, an ``sg13g2_buf_8`` up to 600 um and an
  ``sg13g2_buf_16`` beyond.
* Below the top, a group whose mean falls on a macro or its halo is cut further, because its
  buffer would be moved to the macro's edge and drive the loads on the far side across the
  macro. A branch that such a cut leaves with one child takes no buffer, and the child joins
  the next level as it is, so that the cut adds no repeater to a string. Before this rule a
  level-1 buffer of ``frx`` stood at the top edge of ``u_bchbuf_0``'s halo and drove four leaves
  about 400 um below it, beyond ``u_bchbuf_0`` and ``u_bank_5``. Their inputs saw a slew of
  0.54 ns, and the tree missed its aim at placement by 0.40 ns (run R54).
* A branch longer than 500 um gets an ``sg13g2_buf_8`` repeater at each 500 um step, because
  the signal layers' resistance of about 2.1 ohm per um would make a longer run slower than
  the repeater. Without them the top buffer of ``frx`` drove five branches of about 1.2 mm, and the
  farthest took 0.92 ns (run R46).
* A trunk of ``sg13g2_buf_8`` repeaters runs from the select to the top buffer, one beside the
  select and one at each further 800 um. The trunk is 2.1 mm long in ``frx`` and 2.3 mm in
  ``frx_x2``, so three repeaters.
* Loads that read the net inverted hang below an ``sg13g2_inv_4`` of their own at their mean
  (5 readers of ``scan_en`` in ``frx`` and 14 in ``frx_x2`` in run R60). A load on a clear net
  that is not a clear pin, the port reset gate that reads the select's output, stays on the
  select's net.

Every net and buffer of a tree is marked don't-touch. Later stages time the trees as they are
built and repair leaves them alone. Without the mark, setup repair sized the buffers down
wherever recovery had slack, and design repair buffered the nets again into strings (run R45).
Every leaf keeps one of the cell library's 8 loads free, so a spare flip-flop can join any leaf
(section Full reset and scan-enable nets). The clock stage gives each copy of a
split clock gate the test enable of the nearest ``scan_en`` leaf that still has a free load,
lifting the mark for that one connection.

Aims
~~~~

The release of a reset leaves the synchronizer's last stage on a clock edge and must pass the
recovery check at each clear pin against the next edge there::

    L_sync + D + t_rec  <=  T + L_flop - u

``L_sync`` and ``L_flop`` are the clock's own arrivals at the synchronizer and at the flip-flop,
``D`` is the tree's delay from the clock edge at the synchronizer's last stage to the clear pin
(clock to output, select, trunk and tree), ``t_rec`` is the recovery time and ``u`` the setup
uncertainty of 0.25 ns. The clock tree holds ``L_sync - L_flop`` within the skew limit of
0.6 ns, and the library gives ``sg13g2_sdfrbpq_1`` a recovery time of 0.2 to 0.4 ns at the
slow corner for the slews that a tree drives. A tree with ``D`` up to ``T - 1.25`` ns would
therefore meet recovery with no margin left. The aim gives the tree half of that:

    D  <=  (T - 1.25 ns) / 2

This is 3.22 ns at 7.69 ns, 3.61 ns at 8.47 ns and 19.38 ns on ``cfg_clk``. The other half is
left for the routed wires, the derates, the repair of the logic around the trees and a clock
that comes out later at the synchronizer than planned. A tree also must not hold a run of more
than 4 repeaters that each drive only the next, which the trunk's three repeaters and the top
buffer fill. Removal and recovery must be met in both modes at every corner.

The placement stage measures these aims with ideal clocks and the clock stage again on its
tree, both on the estimated wires, and each stops with an error on a missed aim, as the clock
stage does on its own aims. ``make reset-tree`` (``flow/reset_report.tcl``) measures the routed
database at the slow, typical and fast corners, each in a session of its own, and fails on a
missed aim (checks, section Reset distribution).

.. list-table:: Reset distribution on the routed databases, before (run R44, on the databases of release run R43), in release 4.2 (run R52) and in release 4.3 (run R60)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``frx``, R44
     - ``frx``, R52
     - ``frx``, R60
     - ``frx_x2``, R44
     - ``frx_x2``, R52
     - ``frx_x2``, R60
   * - ``sym_clk`` clear net: buffers, levels, longest string
     - 292, 16, 9
     - 318, 10, 4
     - 346, 10, 4
     - 441, 36, 10
     - 353, 10, 4
     - 349, 10, 4
   * - tree delay ``D`` to the latest clear pin at the slow corner, aim
     - 5.034 ns, 3.22 ns
     - 2.443 ns, 3.22 ns
     - 2.441 ns, 3.22 ns
     - 6.009 ns, 3.61 ns
     - 2.539 ns, 3.61 ns
     - 2.553 ns, 3.61 ns
   * - recovery slack, ``func``, slow / typical / fast
     - +2.199 / +4.235 / +5.419 ns
     - +4.703 / +5.751 / +6.327 ns
     - +4.680 / +5.699 / +6.270 ns
     - +2.028 / +4.434 / +5.749 ns
     - +5.331 / +6.431 / +7.039 ns
     - +5.370 / +6.458 / +7.066 ns
   * - removal slack, ``func``, slow / typical / fast
     - +0.808 / +0.438 / +0.247 ns
     - +1.566 / +0.930 / +0.591 ns
     - +1.662 / +1.021 / +0.665 ns
     - +0.875 / +0.495 / +0.300 ns
     - +1.623 / +0.977 / +0.608 ns
     - +1.508 / +0.902 / +0.564 ns
   * - removal slack, ``shift``, slow / typical / fast
     - +1.539 / +0.912 / +0.548 ns
     - +1.537 / +0.913 / +0.572 ns
     - +1.408 / +0.887 / +0.557 ns
     - +2.349 / +1.403 / +0.880 ns
     - +1.565 / +0.940 / +0.604 ns
     - +1.632 / +0.979 / +0.611 ns
   * - ``cfg_clk`` clear net: buffers, levels, longest string, ``D``
     - 27, 5, 2, 1.733 ns
     - 22, 3, 1, 1.505 ns
     - 22, 3, 1, 1.453 ns
     - 34, 4, 2, 1.530 ns
     - 24, 3, 1, 1.392 ns
     - 21, 3, 1, 1.548 ns
   * - ``scan_en``: buffers, levels, longest string
     - 1,268, 25, 5
     - 1,292, 11, 3
     - 1,300, 11, 4
     - 1,535, 26, 12
     - 1,610, 12, 3
     - 1,600, 10, 4
   * - ``test_mode``: buffers, levels, longest string
     - 1, 1, 1
     - 7, 3, 2
     - 8, 3, 2
     - 4, 3, 2
     - 8, 3, 2
     - 8, 3, 2

The port reset nets are left to repair as data nets. With the synchronizer in the southwest
corner, repair reaches the 2 gates that read ``frx``'s port reset net through 3 buffers in 3
levels with a string of 3 (run R60), where it reached 16 loads through 6 buffers in 5 levels with
a string of 3 in run R52 and used 5 buffers with a string of 2 in R44. In run R52 the worst path
of the port reset, from ``u_rst_sym.stage3_q`` to ``u_bist.dout_q[62]``, kept 0.881 ns of setup
slack at 7.69 ns on the flow's extraction at the slow corner. Run R60 did not report this path
again.

Timing exceptions
-----------------

Every path inside one clock domain is timed at that clock's period in both modes. Exceptions
cover only the crossings between ``sym_clk`` and ``cfg_clk`` and the two reset pins, and case
settings hold the test inputs. Sign-off counts 14 exceptions in run R50, four case settings and
ten path exceptions. The path exceptions cover 2,724 endpoints when each one's endpoints are
added up, so an endpoint under a bound and under the matching hold exception counts twice.

.. list-table:: Exceptions of the functional mode (``constraints/func.sdc``)
   :header-rows: 1
   :widths: 28 9 38 25

   * - Exception
     - Endpoints
     - Endpoints covered
     - Written reason
   * - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode`` (lines 14 and 15)
     - none
     - a constant, not a path
     - scan stays idle, so shift paths and the reset bypass are left to the shift mode
   * - ``set_max_delay 3.0 -ignore_clock_latency -from`` ``sym_rst_n`` and ``cfg_rst_n``
       (line 82)
     - 6
     - D of ``u_rst_sym.stage1_q`` and ``u_rst_cfg.stage1_q``, and two gate inputs of each
       synchronizer's ``test_mode`` bypass, where ``test_mode`` = 0 ends the path
     - the reset pins are asynchronous and reach only the first stage of their own
       synchronizer, so their delay is bounded to the synchronizer beside the pin
   * - ``set_false_path -hold`` from the same pins (line 83)
     - 6
     - as line 82
     - as line 82, and hold is not checked
   * - ``set_max_delay`` of one ``sym_clk`` period ``-ignore_clock_latency`` from
       ``cfg_clk`` to ``sym_clk`` (line 87)
     - 643
     - ``u_regs``: the 17 event counters ``count_q`` (544), cleared by a request held on
       ``cfg_clk``, and the enables of their clock gate and its two branch gates (3), the read
       word ``sym_rdata_q`` (32), the configuration copies ``llr_shift_sym_q`` (16),
       ``scramble_root_sym_q`` (18), ``rx_enable_sym_q`` and ``scramble_bypass_sym_q``, the seed
       copy ``seed_sym_q`` (24) and its pending flag ``seed_pending_q``, and the first stages of
       ``u_sync_sym_req`` and ``u_sync_xfer_req``. ``u_dint_rd``: the LDPC stall flag
       ``stall_q``, cleared by the same request as the counters
     - configuration and status cross through two-flop synchronizers and held data, so each
       path is bounded to one symbol clock period
   * - ``set_false_path -hold`` from ``cfg_clk`` to ``sym_clk`` (line 88)
     - 643
     - as line 87
     - as line 87, and hold is not checked
   * - ``set_max_delay`` of one ``sym_clk`` period ``-ignore_clock_latency`` from
       ``sym_clk`` to ``cfg_clk`` (line 89)
     - 35
     - ``u_regs``: the port read data ``rdata_q`` (32) and the first stages of
       ``u_sync_alive``, ``u_sync_sym_ack`` and ``u_sync_xfer_ack``
     - as line 87
   * - ``set_false_path -hold`` from ``sym_clk`` to ``cfg_clk`` (line 90)
     - 35
     - as line 89
     - as line 87, and hold is not checked

.. list-table:: Exceptions of the shift mode (``constraints/shift.sdc``)
   :header-rows: 1
   :widths: 28 9 38 25

   * - Exception
     - Endpoints
     - Endpoints covered
     - Written reason
   * - ``set_case_analysis 1`` on ``scan_en`` and on ``test_mode`` (lines 13 and 14)
     - none
     - a constant, not a path
     - scan shift with the reset synchronizers bypassed
   * - ``set_max_delay`` of one shift period (40 ns) ``-ignore_clock_latency`` from
       ``cfg_clk`` to ``sym_clk`` (line 48)
     - 643
     - as line 87 of the functional mode
     - functional data still crosses the clocks through the scan flip-flops' data inputs,
       which ``scan_en`` deselects, so what remains is bounded to one shift period
   * - ``set_false_path -hold`` from ``cfg_clk`` to ``sym_clk`` (line 49)
     - 643
     - as line 48
     - as line 48, and hold is not checked
   * - ``set_max_delay`` of one shift period ``-ignore_clock_latency`` from ``sym_clk`` to
       ``cfg_clk`` (line 50)
     - 35
     - as line 89 of the functional mode
     - as line 48
   * - ``set_false_path -hold`` from ``sym_clk`` to ``cfg_clk`` (line 51)
     - 35
     - as line 50
     - as line 48, and hold is not checked

The shift mode has no exception on the reset pins, because ``test_mode`` = 1 passes them
straight to the flip-flops and they are timed as ``sym_clk`` and ``cfg_clk`` inputs with the
tester's half period.

In shift the banks' macro clocks stay stopped (section Test), so the A_DOUT pins of the six
512x64 macros hold their last read, and the D pins of the 384 read-data flip-flops
(``u_bank_*.rdata_q``), whose only data comes from those pins, have no clocked path. They need
none, because the flip-flops take ``SCD`` while ``scan_en`` is high, but the timer lists them as
unconstrained endpoints of the shift mode. No constraint can state them truly. A clocked arrival
would need a clock at the macros' A_CLK, which would say that shift clocks the macros and would
time their inputs under a clock that never reaches them. An input delay on the A_DOUT pins gives
both checks of each D pin about 20 ns of slack in shift, but the sign-off's constraints check
bars an input delay on an inner pin, and failed on all 384 pins (run R34). A maximum delay or a
false path to the D pins gives them no arrival, so the timer still lists them. The constraints
read check of ``make views`` therefore lets through an endpoint only when every start of its
fan-in is a listed SRAM macro without a clock in the mode, counts those endpoints, and fails on
any other unconstrained endpoint. The scan shift check holds the premise on the routed netlist,
because it fails when a macro clock pin moves while ``scan_en`` is high.

``make exceptions`` (``flow/exceptions.tcl``) shows from the timer that no path launched and
captured by ``sym_clk`` lies under an exception. It loads the routed database in the layout tool
at the slow corner, once for each mode, and reads the mode's constraints with the path
exceptions held back. Each exception is then applied alone as a maximum or minimum delay of
1000 ns over its own ``-from``, ``-through`` and ``-to`` points, on the side that it constrains
(setup, hold or both). No real path of either mode comes near a slack of 500 ns, so the paths
above it are exactly those that the exception covers. The script counts their endpoints and
fails, with a line starting ``exceptions:`` and exit code 1, when one of them is launched and
captured by ``sym_clk``. It also fails when the exceptions that it records differ in number
from those in the file, when no path runs from ``sym_clk`` to ``sym_clk``, when an exception
covers no endpoint, and on clock groups, which it can't apply in this way. The path from
``sym_rst_n`` to ``u_rst_sym.stage1_q`` is launched by ``sym_clk`` only in the timer's terms,
because the pin's input delay gives the bound a reference edge. The script reports paths from
the asynchronous pins of the flow settings (``asynchronous_ports``) apart and does not fail on
them.

.. list-table:: ``make exceptions`` on the routed database of run R50
   :header-rows: 1

   * - Mode
     - Endpoints timed from ``sym_clk`` to ``sym_clk``
     - Path exceptions
     - Endpoints covered, added up
     - ``sym_clk`` to ``sym_clk`` paths covered
   * - func
     - 17,037
     - 6
     - 1,368
     - 0
   * - shift
     - 14,937
     - 4
     - 1,356
     - 0

Each exception covers the same number of endpoints as the sign-off of run R50 records for it,
and the two modes add up to its 2,724. Each mode takes about 5 s. The bad input of ``make test-exceptions``
(``tests/cases/checks/exceptions_bad.v`` and ``exceptions_bad.sdc``) holds a false path between
two ``sym_clk`` flip-flops beside a bounded crossing and a bounded reset pin. The check reports
the path from ``launch_reg/Q`` to ``capture_reg/D`` on both sides and exits 1.

Test
----

Scan is full, with clock gating throughout. Eight chains are stitched after placement: chain 7
holds the ``cfg_clk`` flip-flops and chains 0 to 6 the ``sym_clk`` flip-flops, so no chain mixes
clocks, and no chain ends on a synchroniser's first stage. The scan ports are declared in the RTL
with outputs tied low. The SRAM wrappers' gates are enabled by the access request, never by
``scan_en``, and block every edge while ``scan_en`` is high. A_MEN and A_BIST_MEN are forced low
while ``scan_en`` is high, so scan shift never clocks or writes a macro. The spare flip-flops
(section Spare cells) stay off the chains until an ECO uses them.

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

Layout stages
-------------

Each stage reads the database of the one before and saves its own, so a run restarts from the
stage whose inputs changed. Synthesis maps the RTL at the slow corner. The floorplan stage fixes
the outline, places the macros and pins, swaps the flip-flops for scan flip-flops and builds the
power grid. Placement places and repairs the cells, adds the spare cells (section Spare cells),
builds the reset, scan-enable and test-mode trees (section Reset distribution) and stitches
the chains by location. The clock tree stage builds the ``sym_clk`` trunk and tree
and repairs setup and hold at both corners. Routing repairs design rules, setup and hold once
more on the global routes, adds antenna diodes, routes in detail and fills.

Sign-off extracts the routed wires at nominal capacitance and times the slow corner with that
capacitance multiplied by 1.12 and the fast corner with it multiplied by 0.88. Every stage from
placement on does the same with its own wires: placement, the clock tree and global routing
estimate them with the platform's layer resistance and capacitance at each corner, the
capacitance scaled by the corner's factor, and repair against those estimates. Routing ends by
extracting the routed wires and scaling a copy for each corner (``flow/spef_scale.py``). Weak
cells that drive long wires are the most sensitive to the factor: in run R09, before the stages
scaled their wires, sign-off read 305 fF on a buffer whose limit is 300 fF.

The last stage is an ECO on the routed database. It extracts and scales the wires as routing
does, repairs capacitance, setup and hold on them with small margins, and routes again only the
nets of the cells that it changed or moved. When hold then comes out under half its margin of
0.1 ns on the rerouted wires, the stage repeats the round once. A port path of ``frx`` came out
at +0.011 ns after the first round (run R47), and the second round brought it to +0.152 ns (run
R48). In run R60 one round left hold at +0.121 ns in ``frx`` and +0.139 ns in ``frx_x2`` (run
R52: +0.151 and +0.139 ns). The DEF, netlist and parasitics of this stage are the ones handed
off and signed off. From placement on, every stage loads both modes, the
functional constraints at the slow and fast corners and the shift constraints in scenes of their
own at the same corners, so that one repair covers the scan links from ``scan_in`` and between
chain flops as well as the functional paths. Each stage reports its worst setup slack at the
slow corner and its worst hold slack at the fast corner in both modes, and the run records set
them beside sign-off's.

Spare cells
-----------

A change after tape-out must be possible in the metal layers alone, which can connect existing
cells but place none. The block therefore carries groups of unused cells spread over the
standard-cell area. A metal-only ECO takes its cells from the group nearest to the registers
that it changes and wires them on Metal1 to Metal5.

Group
~~~~~

A group holds what such an ECO usually needs beside one register: a few gates of new logic, a
register with its clock, drive for a longer wire or a full net, and antenna diodes for its
longer routes.

.. list-table:: Cells of a group
   :header-rows: 1
   :widths: 12 22 8 58

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv``, ``nand2``, ``nor2``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - new logic
   * - ``aoi21``, ``oai21``, ``mux2``, ``xor2``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - new logic
   * - ``wirebuf``
     - ``sg13g2_buf_2``
     - 1
     - a longer wire
   * - ``fanoutbuf``
     - ``sg13g2_buf_1``
     - 1
     - a reset or scan-enable net that already carries 8 loads
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, of the scan flip-flop kind that synthesis gives every register after the scan
       swap
   * - ``clkbuf``
     - ``sg13g2_buf_4``
     - 1
     - the clock of the spare flip-flop, from a branch net of the tree
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a link into or out of a used spare flip-flop
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - a rerouted gate input that breaks the antenna ratio
   * - ``tielo``
     - ``sg13g2_tielo``
     - 3
     - the inputs of the group that wait low
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - the inputs of the group that wait high

The buffers are of the kinds that repair uses in this block. All 814 reset and scan-enable nets
that fanout repair filled to 8 loads are driven by ``sg13g2_buf_1``. Most of the wire buffers
that design repair adds at placement are ``sg13g2_buf_1`` (2,213) and ``sg13g2_buf_2`` (732),
and the stronger of the two is taken for the wire. The clock buffer is of the tree's leaf kind,
as 813 of the 927 leaf buffers (``clkbuf_leaf_*``) of the clock tree database are
``sg13g2_buf_4``. Liberty's fanout limit of 8 also binds the leaves, so a leaf has no room for
another flip-flop, and the group's own clock buffer hangs on a branch net above them instead. A
metal-only ECO cannot place a diode, and a gate input rerouted about 200 um from its driver on
Metal2 can exceed the kit's antenna ratio, so each group has two.

The delay cell is the kind that hold repair adds in this flow. Of the hold cells in the routed
database of release 2.1, 324 are ``sg13g2_dlygate4sd3_1``, 330 ``sg13g2_dlygate4sd1_1`` and 161
``sg13g2_dlygate4sd2_1``, and the longest of the three is taken because a group has one. Its input
is tied low, its output is left open, and it is marked like the other gates. The chain trace and
the floorplan check pass a scan link through a delay cell, so a used one on a spare flip-flop's
scan link keeps the chain whole.

A group takes 63.84 um of row (241.3 um2), packed in three rows of at most 25 um. Every input is
tied, 24 of them low (the two diodes and the delay cell among them) and 8 high. Each gate input
waits at the value that lets the other inputs of its gate through, so an ECO that uses part of a
gate moves only the pins that it uses. The NAND2 inputs and the AND inputs of the AOI21 (``A1``,
``A2``) are high, the NOR2 inputs and the OR inputs of the OAI21 (``A1``, ``A2``) are low, and
``B1`` takes the opposite value of its gate's pair. The other inputs are low. The flip-flop's clock,
data, scan data and scan enable are low and its reset is high (inactive). Outputs are left open. A
spare thus adds no clock sink, no chain member and no switching.

The cell library's Liberty gives every output a fanout limit of 8 (``default_max_fanout``), and
the sign-off's electrical check applies it to every net but the tie nets, which the timer leaves
out. The ties are held to it all the same. The three tie-lows share the low inputs in the order
of the group's layout, 8 each, and the tie-high drives the 8 high ones. Each tie is thus at the
limit, and the floorplan check fails on any tie cell of the block that drives more than its
Liberty allows.

Grid and reach
~~~~~~~~~~~~~~

The placed design of commit 6ce30d1 holds a median of 537 standard cells and 62 registers in a 200 um square of
the core, and at most 2,668 cells and 238 registers. A group within about 150 um of every cell
keeps the new wires of a change near a register to about 300 um, to the group and back, which a
gate of the group or its wire buffer can drive and one diode can protect. A pitch of 200 um
divides the core (2455.68 x 1753.92 um) into 12 x 9 grid cells of 204.6 x 194.9 um, and a group
at the middle of each grid cell leaves no point of the core farther than half the diagonal,
141.3 um, from a group.

``flow/spares.tcl`` runs in the placement stage after global placement and the first design
repair, and before the first detailed placement. It finds the rows, the macros with their 5 um
halos, the placement blockages and the fixed read-data flip-flops by query. A group whose
footprint does not fit at its grid point, with 10 um of clearance from these, moves to the
nearest place with room within half a grid cell. Then every third row is sampled at 10 um, and
the farthest spot on the rows that lies more than 150 um from every group gets a group of its
own, until none is left.

.. list-table:: Spare groups, placed database of commit 6ce30d1 (utilization, farthest cell), run R19,
   and run R34 (cells, area)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Grid points, with room at the point, moved, without room
     - 108, 76, 17, 15 (over macros)
   * - Groups added where rows lay over 150 um from a group
     - 1 (north end of the spine, beside ``u_bchbuf_1``, 160 um)
   * - Groups, cells
     - 94, 1,974 (21 a group since run R34)
   * - Cell area of the spares
     - 22,684 um2, 0.53% of the core (release 3.0's 19 cells a group: 21,319 um2)
   * - Utilization after placement, without and with spares
     - 49.4%, 49.9%
   * - Farthest standard cell from a group (floorplan check, limit 150 um)
     - 147.3 um (R19: 145.2 um)

Names
~~~~~

An ECO finds the spares by name. Every spare is named ``spare_GROUP_KIND_N``, with the group's
index, the kind of the table above and a number from 1 within the kind (``spare_12_nand2_1``,
``spare_12_nand2_2``). The tie nets are ``spare_GROUP_low``, ``spare_GROUP_low_2`` and
``spare_GROUP_low_3``, on ``tielo_1`` to ``tielo_3``, and ``spare_GROUP_high``. Groups are
numbered by grid line from the south, and from the west within a line. ``make full-nets`` prints
the centre of each group.

Marking and later stages
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created on legal sites and fixed (``FIRM``), so no later detailed placement moves
them. Gates, buffers, diodes, ties and the four tie nets are marked don't-touch, so no repair
resizes, removes or buffers them. The flip-flop is only fixed, because the tree builder stops on
a marked flip-flop (ODB-0370). Nothing in the flow removes a flip-flop, and with its clock on a
tie net the spare flip-flop is neither a clock sink nor a timed endpoint. The flow's setup check
lists the spare clock pins as unclocked, and the sign-off's constraint checks pass with them
(early run). Tie fanout repair runs
only before the spares exist. Antenna repair and filler placement add cells beside the spares
and move none. The scan stitching skips the prefix and prints the number of spare flip-flops
that it left out.

Through the clock tree, routing and ECO stages of the release database (run R19), all 1,692
spares kept their cell, place, orientation and connections, and the tree builder accepted the
unmarked flip-flops. The ECO stage changed 19 cells, none of them a spare. The floorplan check
passes on the routed database (farthest cell 145.2 um), and the sign-off passed with the
spares in it. Its electrical check, like the flow's design-rule reports, does not hold the tie
nets to the fanout limit.

Use in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~

New logic takes the gates of the nearest group. Each used input is cut from its tie, and the
unused inputs of a used gate stay tied. Every tie of a group already drives 8 inputs, so an ECO
that needs a constant takes it from a tie of its value that has lost a load to the change, and
never adds a ninth. The floorplan check run on the changed layout holds this.

A spare flip-flop is connected as the table shows.

.. list-table:: Pins of a used spare flip-flop
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Connection
   * - ``CLK``
     - The output of the group's clock buffer, whose input joins a branch net of the register's
       clock within reach (a net that drives leaf buffers). Setup and hold of the new register
       are then timed like those of any flip-flop.
   * - ``D``
     - The new logic.
   * - ``RESET_B``
     - A reset net of the register's domain with fewer than 8 loads, from release 4.1 a leaf of
       the domain's clear tree. Where every such net within reach carries 8, the group's fanout
       buffer takes over one load of a full net. The tree's nets are marked don't-touch, so the
       ECO lifts the mark for the connection it makes. Its input
       joins the net in that load's place, and its output drives that load and the new
       flip-flop, so the net keeps 8 loads and the buffer has 2.
   * - ``SCE``
     - A scan-enable net, by the same rule.
   * - ``SCD``, ``Q``
     - The chain of the register's clock, which the used spare joins in the same ECO between two
       neighbouring flip-flops that are not the two stages of a synchronizer.

A used spare keeps its name. The sign-off's frozen comparison pairs cells by name, and it counted
a spare flip-flop renamed after its register as one cell added and one removed (run R21), where a
metal-only change adds and removes none. The chip's flow also follows the spares of a base by
name from one metal release to the next, so a renamed spare would look used up and gone. The
equivalence check pairs a used spare flip-flop with its RTL register by function, and the ECO's
record names the register that each spare serves.

The scan checks and the floorplan check tell a used spare by its connections: a spare counts as
used once one of its inputs has left its group's tie nets, and a spare flip-flop once its clock
has. A used spare counts with the design's cells, so a used flip-flop must be on a chain. An
unused spare flip-flop on a chain fails both checks, and an unused spare with an input off its
ties fails the floorplan check. A rerouted input that breaks the antenna ratio takes one of the
group's diodes off the tie-low net.

A metal-only release on this base may change the wires and vias of Metal1 to Metal5 only, but
the grid's Metal5 straps lie on that layer too, beside the signals. The sign-off's frozen
``layers`` key can hold only whole layers, so neither it nor a layer-by-layer mask comparison
holds the straps. Such a release must compare the supply nets' own shapes on Metal5 (the
special nets of the DEF, or the Metal5 shapes on ``VDD`` and ``VSS``) with the base, and the
delay cell of each group mends hold on a spare flip-flop's new links, whose clock arrival the
stage must report before the links are routed.

Full reset and scan-enable nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fanout repair splits every reset and scan-enable net into nets of at most 8 loads, and a full
net has no room for a new register. ``make full-nets`` (``flow/full_nets.py``) counts, for each
group, the reset and scan-enable nets with a load within 150 um of its centre. The table gives
its figures on the placed and on the final database of run R19.

.. list-table:: Reset and scan-enable nets near the groups, run R19
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Reset, placed
     - Scan enable, placed
     - Reset, final
     - Scan enable, final
   * - Nets, of them with 8 loads
     - 276, 123
     - 1,120, 605
     - 299, 107
     - 1,136, 590
   * - Full nets within 150 um of a group, median and range
     - 0 (0 to 35)
     - 11 (0 to 53)
     - 0 (0 to 31)
     - 10.5 (0 to 52)
   * - Groups with only full nets within 150 um
     - 1
     - 5
     - 1
     - 5
   * - Groups with no such net within 150 um
     - 42
     - 8
     - 42
     - 8

At every group but one, a used spare flip-flop finds a net with room for at least one of its
reset and scan enable, so it needs the fanout buffer for one net at most. Group 9, at (1951.7,
107.7) um in the south-east corner, sees one reset net and one scan-enable net in reach, both
full. A flip-flop there takes the fanout buffer for one and the wire buffer for the other, or a
net with room from beyond 150 um. At the 42 groups without a reset net in reach, a reset brought
from farther takes the group's wire buffer. ``make full-nets SPARE_DEF=build/flow/final/frx.def``
repeats the count on a release's final database, and a sign-off run prints it with the project's
own checks.

From release 4.1 the clear and scan-enable nets are trees whose leaves hold at most 7 loads
(section Reset distribution), so every leaf has room for a spare flip-flop. ``make full-nets``
fails when a group that sees reset or scan-enable nets within 150 um sees only full ones. The
scan-enable leaves that reach 8 loads are those that the clock stage gave a clock gate's copy.
The leaves stay among their loads, where repair's strings used to cross empty areas, so more
groups see no reset net at all, and those take a reset from farther as above.

.. list-table:: Reset and scan-enable nets near the groups on the final databases, release run
   R43 (release 4.0), run R52 (release 4.2) and run R60 (release 4.3)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``frx``, R43
     - ``frx``, R52
     - ``frx``, R60
     - ``frx_x2``, R43
     - ``frx_x2``, R52
     - ``frx_x2``, R60
   * - Reset nets, of them with 8 loads
     - 293, 106
     - 281, 0
     - 295, 0
     - 391, 30
     - 306, 0
     - 297, 0
   * - Scan-enable nets, of them with 8 loads
     - 1,180, 512
     - 1,110, 12
     - 1,104, 8
     - 1,441, 683
     - 1,370, 13
     - 1,334, 17
   * - Groups that see only full reset or only full scan-enable nets
     - 2 and 1
     - 0 and 0
     - 0 and 0
     - 0 and 1
     - 0 and 0
     - 0 and 0
   * - Groups that see no reset or no scan-enable net
     - 36 and 9
     - 42 and 11
     - 39 and 5
     - 45 and 12
     - 57 and 11
     - 56 and 11

ID version row
~~~~~~~~~~~~~~

The version byte of ID (bits 7 to 0, 0x04 in this release) comes from a row of tie cells, so a
metal-only release can change it. ``frx_version_ties`` holds a ``sg13g2_tiehi`` (``u_high``) and a
``sg13g2_tielo`` (``u_low``) for every bit, and the bit is wired to the one that gives its value.
The other output is left open. A new version moves one via per changed bit, from one tie's output
to the other's, and the ECO's RTL patch changes the low byte of ``ID_VALUE`` to match.

.. list-table:: Version row for ID version 4
   :header-rows: 1
   :widths: 30 35 35

   * - Bit
     - Wired to
     - Open
   * - 2
     - ``u_regs.u_version.g_bit[2].u_high``
     - ``g_bit[2].u_low``
   * - 7 to 3, 1, 0
     - ``g_bit[N].u_low``
     - ``g_bit[N].u_high``

Synthesis keeps all 16 cells and their nets, which carry the ``keep`` attribute in the RTL. The
floorplan marks them don't-touch before tie fanout repair, which would otherwise replace each tie
that has a reader with a new one beside that reader and delete the open ones.
``flow/version_row.tcl`` runs right after global placement. It places the 16 cells as one row on
the legal site nearest the mean position of the gates that read the byte, in the registers' area
at the south edge, with bit 0 at the west end and each bit's tie-high abutting its tie-low, and
fixes them (``FIRM``) before detailed placement and before the spares, which keep their
clearance from it. The row is 30.72 um long (116.1 um2). The floorplan check requires the 16
cells, the pairs abutting, each bit's net on the tie of the value in ``ID_VALUE`` and the other
output open, and it fails on ``tests/cases/checks/version_row_wrong.def``.


Release 2.1
-----------

Release 2.1 added STATUS bit 5 (LDPC_STALL) and ID version 4 in metal alone on release 2.0's
routed database, using 21 spare cells (runs R21 to R23, commit b9079c7). Release 3.0 holds that
function in its RTL: the patches of release 2.1 are folded into ``rtl/`` and ``tb/`` byte for
byte, and the flag register ``u_dint_rd.stall_q`` is an ordinary register of the new base.

130 MHz grade
-------------

Release 3.0 is one routed database signed off at two grades of the symbol clock. The flow
closes it at the faster grade, and the slower grade's period only adds margin, because no limit
other than the period and the throughput differs between them.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``sym_clk`` period
     - Throughput at LANES = 1
     - Sign-off configuration
   * - 130 MHz
     - 7.69 ns
     - at least 130.0 Msym/s
     - ``signoff/frx_130.toml`` with ``design_130.json``
   * - 118 MHz
     - 8.47 ns
     - at least 118.0 Msym/s
     - ``signoff/frx.toml`` with ``design.json``

The functional constraints take the period from ``SYM_PERIOD``, which the Makefile sets to
7.69 ns for the flow and each configuration sets for its own mode. Port budgets in ns,
uncertainty, OCV, the ``cfg_clk`` and shift periods and every other limit are the same at both
grades.

Budgets at 7.69 ns
~~~~~~~~~~~~~~~~~~

The SRAM read sets the grade. The 512x64 macro gives A_DOUT 6.47 ns after A_CLK at the slow
corner with a real clock slew, 6.80 ns with the late derate of 5%. With 0.25 ns of setup
uncertainty and the scan flip-flop's setup of about 0.32 ns, a read whose macro and read-data
flops are clocked at the same time keeps about +0.3 ns, less the early derate of the capture
clock. An enabled read-data register puts a hold multiplexer in that path and leaves about
+0.08 ns, so the read-data flops are clocked through a gate enabled by the read (run R25). Any
advance of A_CLK against these flops adds to the read directly, but also to the skew between
sinks, so advance and flip-flop spread together stay within 0.5 ns, 0.1 ns inside the limit.
The 256x64 buffers read in 5.15 ns and keep about 1.4 ns.

A logic stage has 7.69 ns less 0.25 ns of uncertainty, about 0.3 ns of setup and 0.35 ns of
clock to output, near 6.8 ns for gates and wires at the slow corner with 5% OCV. At the first
placement at 7.69 ns (run R24), before the stage's setup repair, 170 endpoints in six units
missed it. The placement stage's own repair mended every one of them by sizing and buffering, so
no cycle of the interface specification changed.

.. list-table:: Failing paths of the first placement at 7.69 ns and their fix (run R24)
   :header-rows: 1

   * - Unit
     - Worst slack (failing endpoints)
     - Worst path
     - Fix
   * - ``u_hdr_dec``
     - -0.796 (56)
     - soft correlation metric to the second-best comparison
     - placement repair, +0.292 after it
   * - ``u_track``
     - -0.607 (13)
     - start of frame to the header correlation
     - placement repair, +0.201
   * - ``u_lane_0``
     - -0.517 (79)
     - MODCOD register to the ring gain product
     - placement repair, -0.007, met after the tree
   * - ``u_bch_bm``
     - -0.442 (11)
     - odd-step select to the discrepancy factor
     - placement repair, +0.863
   * - ``u_bch_syn``
     - -0.363 (9)
     - input FIFO to the syndrome data register
     - placement repair, +0.746
   * - ``u_dint_ctl``
     - -0.195 (2)
     - BIST stage 1 to a bank address register
     - placement repair, +1.203
   * - 512x64 read data
     - +0.128 to +0.172, least of the routed design
     - A_DOUT through the hold multiplexer
     - read-data flops behind a gate enabled by the read (R25)

The port budgets count from the mean clock arrival at the registers. An output to the deframer
has 7.69 - 4.2 - 0.25 = 3.24 ns for clock to output and the wire to its north pin, an LDPC
output 3.64 ns, and an input 7.69 - 4.2 - 0.25 - 0.33 = 2.91 ns at the tightest budget. The
registers next to the ports must therefore arrive close together: sign-off holds their spread
within 0.5 ns.

The tree has an insertion aim of 2.1 ns, against the limit of 2.7 ns, so that the port
registers' spread and the SRAM advance are not paid for with insertion. Up to release 4.2 the
aim was 2.0 ns. In the layout of release 4.3 (run R56) every clock gate of the header decoder
lies in the west tap, whose sinks then sit behind gated trees of three levels, and the tap's
mean arrival of 1.92 ns set the whole tree. The stage measured 2.009 ns and stopped, so the aim
was raised by 0.1 ns, which leaves 0.6 ns to the limit.

Power
-----

Power is judged on the bench's sustained workload: 25 frames of mixed MODCODs, ten of them QPSK,
one symbol on every edge, 149,760 cycles and about 158,000 with the bench's start and end. Sign-off
simulates the final netlist on it, annotates every pin's activity and computes the power at the
typical corner (1.2 V, 25 C) with the routed parasitics. The activity has no cell delays, so
glitches are not counted. The 130 MHz grade has a goal of at most 61.9 mW, 10% below release
3.0's 68.8 mW.

Nearly all of it is dynamic and scales with the clock: release 3.0 draws 68.75 mW at 7.69 ns and
62.46 mW at 8.47 ns, in the ratio of the periods, with 0.02 mW of leakage. The expected parts
follow from the Liberty energies at the typical corner and the workload's counts:

.. list-table:: Expected power of release 3.0 at 7.69 ns, from the Liberty and the workload
   :header-rows: 1

   * - Part
     - Count on the workload
     - Energy
     - Power
   * - flip-flop clock pins, data held
     - 6,999 flip-flops on every edge
     - 0.022 pJ a cycle (``sg13g2_sdfrbpq_1``)
     - 20.0 mW
   * - 512x64 accesses
     - 33,760 writes and 33,760 reads
     - 80.0 pJ a write, 68.9 pJ a read
     - 4.1 mW
   * - 256x64 accesses
     - 4,384 words written and read
     - 63.4 and 49.6 pJ
     - 0.4 mW
   * - 512x64 A_DIN pins
     - 3.24 million toggles a bank
     - 0.23 pJ a rising, 0.10 pJ a falling edge
     - 2.6 mW

The flip-flops' clock pins and the tree that drives them are therefore the largest part, and the
macros' accesses a small one. Sign-off's split of release 3.0 (run R31) agrees for the flip-flops
(36.4 mW sequential, their clock pins and data together) and puts 19.0 mW in the tree, 9.6 mW in
logic and 3.0 mW in the macros. The macro figure is nearly all A_DIN pin energy: the check weights
each access by the probabilities of A_MEN, A_WEN and A_REN taken as independent, while at a gated
macro's clock edge A_MEN is always 1 and A_REN is the complement of A_WEN, so it counts about
0.3 mW of the 4.5 mW of accesses. The figures of both releases carry that under-count.

Run R31 found almost every register clocked on every edge, while the header decoder, the
tracking's estimators, Berlekamp-Massey, the syndrome registers, the event counters and the BIST
registers hold their data in over 95% of cycles. The tracking's estimators were gated and taken
out again, because they gained 0.39 mW and their correlation registers were not proved equal to
the RTL within the equivalence budget (run R32). Synthesis leaves their enables as multiplexers in
the flat build, so release 3.1 puts a clock gate into the RTL for each load condition, through the
wrapper ``frx_clock_gate`` with ``scan_en`` as test enable:

.. list-table:: Clock gates of release 3.1
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Enable
   * - ``u_hdr_dec``
     - ``u_product_gate``, ``u_soft_gate``, ``u_pair_gate``
     - 70
     - a header symbol in the stage before
   * - ``u_hdr_dec``
     - ``u_ring_gate``, ``u_half_gate``
     - 704
     - a Walsh update or search step, the update of pair 16
   * - ``u_hdr_dec``
     - ``u_metric_gate``, ``u_best_gate``
     - 124
     - a search step, a metric in the stage before
   * - ``u_bch_syn``
     - ``u_syndrome_gate``, ``u_gather_gate``
     - 232
     - a return beat, a beat to be written
   * - ``u_bch_bm``
     - ``u_data_gate``
     - 616
     - a frame being solved, or the syndromes taken
   * - ``u_regs``
     - ``u_count_gate``
     - 544
     - a counter clear or any event
   * - ``u_bist``
     - ``u_pin_gate``, ``u_access_gate``, ``u_dout_gate``
     - 348
     - ``bist_en`` at the pin, an access in stage 1, a read-back or the port reset
   * - ``u_dint_ctl``
     - ``u_write_gate``
     - 60
     - a bank write

A register that loaded on every edge now loads only when its value is read later, and keeps it
otherwise, so no cycle count changes and no register is removed: sign-off counts no glitches, and
removing a pipeline register would move power where the check does not see it. The deinterleaver's
write data drives A_DIN of all six banks, whose pins draw power on every change whether or not the
bank is enabled, so it loads only with a write. The symbol path (input, lanes, deinterleaver write
columns and read port) carries a symbol on every edge of the workload, and gains nothing from a
valid-based gate. The Chien search's terms already hold between searches.

Each gain is read from sign-off's power of each instance summed over the changed unit, with the
change of the rest of the block beside it, because a full rebuild moves the total by a few mW on
its own. ``scripts/power_split.py`` makes the tables from the power check's instance list and
activity, by group (registers, clock gates, tree buffers, hold cells, logic, macros), by unit and
by macro, with the gating efficiency of each unit (register-cycles with a stopped clock over all
register-cycles) and the registers clocked while their data holds.

Two-lane derivative
-------------------

Release 4.0 builds the same RTL at ``LANES`` = 2 as a second macro, ``frx_x2``, which takes two
symbols per cycle, 236 Msym/s at 8.47 ns. Its RTL top ``frx_x2`` holds ``frx`` with
``LANES`` = 2 as ``u_frx``, so its cell names begin with ``u_frx.``, and the macro is named
``frx_x2`` in every view. The ports are ``frx``'s with a 40-bit ``sym_iq``, and the interface
specification lists what differs at the ports (section Two lanes). ``frx_x2`` is signed off at
8.47 ns only, against the same targets as ``frx``, with its own outline and a throughput of at
least 236.0 Msym/s. Its limits are the specification's for ``frx_x2``.

Every part that two lanes add stands behind ``LANES`` = 2, and at one lane the RTL reduces to
release 3.1's logic. The synthesized one-lane netlist of the head was proved equal to release
3.1's RTL, and the logic that serves one lane was left as it was, so the change costs ``frx``
no cell, slack or power.

Two symbols per cycle
~~~~~~~~~~~~~~~~~~~~~

The header is 90 symbols, and every slot, pilot block and frame is even in symbols, so a frame
whose header symbol 0 is on lane 0 keeps every even symbol on lane 0. The symbol input counts
positions in steps of two, and the descrambler steps twice a cycle, starting from lane 0's
position 88. The holding buffer keeps the ten stages of one lane at twice the width, so the MODCOD
still reaches the lanes 12 cycles after the cycle that carries header symbol 89.

The PLS code is pi/2-BPSK, and each PLS pair (symbols 2k and 2k+1 of the header) arrives in one
cycle. The header decoder descrambles both symbols and forms both soft values in one cycle, and
a second set of 16 Walsh units takes the second hypothesis's update in the same cycle. The
search starts one cycle after the last pair, as at one lane, so the decision comes at the same
edge.

The tracking turns lane 0 by ``theta`` and lane 1 by ``theta + f``, and steps ``theta`` by
``2f`` per cycle. Both lanes enter the block correlations. The centre capture of the SOF
(symbol 13) falls on lane 1, and that of a pilot block (frame symbol 1548 + 1476g) on lane 0.
Every estimate takes effect 65 symbols after its block's last symbol, which is lane 1 of a
cycle, so the effect falls on lane 0 of the 33rd cycle after, at frame symbol 90 and at
1630 + 1476g. The symbols are the reference model's in both macros.

.. list-table:: Estimate readiness at two lanes, in edges after the block's last symbol is sampled
   :header-rows: 1

   * - Step
     - Edge
   * - correlation, normalisation, angle load, 12 angle steps, 15 division steps, finish flag
     - 31, the estimate's registers are loaded
   * - effect symbol (65 symbols, 33 cycles later) reaches the tracking's stage 8
     - 41
   * - ``theta`` and gain take the estimate
     - 42

The estimate is therefore ready 10 cycles before it is needed at two lanes, against 42 at one
lane. Gaps in the input only add to the margin. The front end's unit bench at two lanes measured
31, 41 and 10 as the least over 52 loads, and holds with an assertion that an estimate is only
ever loaded with a lane-0 symbol at the model's index.

Deinterleaver and LLR output at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes have the same fixed pipeline and share valid, start, end and MODCOD, so their LLRs
enter the deinterleaver together. The column registers are 12 + 2c LLRs long, and one word is
still written per cycle: in 32APSK a group of 12 rows completes every 6 cycles and its five
words go to one bank in five consecutive cycles, 8PSK groups go to one bank as at one lane, and
16APSK words go to different banks.

The read side keeps 24 LLRs per beat and 675 beats per frame. A bank set is needed again about
1,748 cycles after its frame's last word at two lanes, so a frame's read must end within that.
At one lane a refused beat is discarded and replayed from the banks, which costs about six
cycles for a one-cycle stall, and with ``ldpc_llr_ready`` high at random in 70% of the cycles a
read takes about 1,800 cycles. At two lanes the LLR output therefore has a FIFO
(``frx_llr_fifo``) and the read side issues a bank read only when a place is free for its beat.
A read issued at cycle t is registered at the bank at t+1, its data arrives at t+3, the beat
register takes it at t+4 and the port register at t+5, the first edge at which it can be taken,
and the read side counts it as taken at t+6. Each beat thus holds a place for 6 cycles, and one
beat per cycle needs 6 places: the port register and 5 FIFO entries. A refused edge then costs
one beat time and nothing is replayed.

Back-to-back 32APSK frames, the shortest, carry 675 beats in 1,701 cycles, so the core must be
ready in at least 675/1,701 = 0.397 of the cycles. The deinterleaver's unit bench at two lanes
measured:

.. list-table:: Ready share at two lanes, six back-to-back 32APSK frames, deinterleaver unit bench
   :header-rows: 1

   * - Ready share set
     - Ready share seen
     - Longest read (cycles)
     - Frames dropped
   * - 0.70
     - 0.700 (7,949 of 11,358 cycles)
     - 987
     - 0
   * - 0.42
     - 0.414
     - 1,665
     - 0
   * - 0.40
     - 0.394
     - 1,753
     - 1
   * - 0.35
     - not recorded
     - 2,004
     - 2

The FIFO is built only at ``LANES`` = 2, and at one lane the read side is release 3.1's, whose
share is 675/3,402 = 0.198 only while no beat is refused.

BCH decoder at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The Chien search takes 16 positions per cycle. The BCH unit bench at two lanes measured a frame
period of 1,044 cycles for the longest code (1,804 at one lane), with 350 cycles of
Berlekamp-Massey, within the 1,701 cycles of the shortest frame. The deframer port can then
carry a beat on every cycle.

Size and outline of frx_x2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the two-lane RTL (run R38) gives 81,113 standard cells and eight SRAM
macros, 1.01 times the plan's 80,000 and half the ceiling of 160,000 in the specification's
limits for ``frx_x2``. The second lane doubles the demapper, the Chien search doubles, and the
front end grows by about 40% for the second symbol of each pair. The registers, BIST, wrappers
and reset synchronizers stay as at one lane.

.. list-table:: Standard cells by unit at both lane counts, synthesis of run R38 (``frx`` at 7.69 ns, ``frx_x2`` at 8.47 ns)
   :header-rows: 1

   * - Unit
     - Cells, ``LANES`` = 1
     - Registers
     - Cells, ``LANES`` = 2
     - Registers
   * - Symbol input
     - 1,127
     - 450
     - 1,538
     - 720
   * - Header decoder
     - 4,645
     - 917
     - 6,284
     - 938
   * - Tracking
     - 4,810
     - 356
     - 6,803
     - 412
   * - Demapper lanes
     - 17,267
     - 694
     - 33,801
     - 1,355
   * - Deinterleaver
     - 5,496
     - 1,116
     - 7,844
     - 1,654
   * - BCH decoder
     - 13,573
     - 1,673
     - 18,469
     - 1,794
   * - Registers
     - 4,729
     - 899
     - 4,629
     - 899
   * - Memory test
     - 803
     - 368
     - 818
     - 368
   * - SRAM wrappers
     - 903
     - 520
     - 904
     - 520
   * - Reset synchronisers and top level
     - 23
     - 6
     - 23
     - 6
   * - Total
     - 53,376
     - 6,999
     - 81,113
     - 8,666

The outline follows the rule of ``frx``: cells at their scan flip-flops' area (1,261,442 um2
with 8,666 flip-flops) and macros (1,086,975 um2) make 2.348 mm2, and a starting utilization
of 46% asks for a core of 5.105 mm2, 2673.5 x 1909.6 um at 1.4:1. On the site and row grid
the core is 2673.60 x 1912.68 um (5,570 sites, 506 rows, aspect 1.398, utilization 45.9%) inside
a die of 2693.76 x 1935.36 um (5,213,395 um2). ``scripts/outline.py`` computes it from the
netlist (``make LEVEL=frx_x2 outline``), and the outline is fixed at the derivative's RTL freeze.

``frx_x2`` has no power target, and its power is recorded: 67.0 mW at the typical corner on the
two-lane workload at 118 MHz in run R40, against 42.3 mW for ``frx``. ``scripts/power_split.py``
on that run's instance list puts 17.3 mW in the clock tree's buffers, 8.9 and 8.6 mW in the two
demapper lanes, 6.6 mW in the symbol input, 6.0 mW in the read side with its FIFO and 3.3 mW in
the Chien search. The symbol path works on every edge of the workload, and its registers are
not gated, as at one lane.

Floorplan and clock tree of frx_x2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frx_x2`` keeps ``frx``'s plan on its own outline, and the same scripts lay it out with the
settings of ``flow/settings_frx_x2.tcl``: the two macro columns of facing pairs flush with the
west and east edges, the spine between them, the front-end band below the west column, the
LDPC band below the east column, the grid, the spare groups with their ties and delay cells, and
the ID's tie row. The placer puts the two demapper lanes between the front-end band and the
spine centre, lane 0 towards the west column and lane 1 towards the south of the spine, beside
the deinterleaver's write side that takes both.

The floorplan places the derivative's pins from a table of release 4.0's pins
(``flow/pins_x2.txt``, written by ``scripts/pin_table.py`` from the committed LEF summary of
run R40), as it places ``frx``'s from release 1.1's, so that a new netlist cannot move them. Release
4.0 placed them by edge: the 44 symbol and clock pins in the front-end band of the west edge
(below 747.3 um in the floorplan check of run R60), with ``sym_clk``
31.5 um above the southwest corner, the LDPC ports on the east edge at the LDPC band and the
east column's channels, the deframer ports on the north edge at the spine, and the register,
BIST and scan ports on the south edge. The floorplan check holds these edges and the band.

The spare groups follow the rule of ``frx`` (every standard cell within 150 um of a group),
with the rows sampled every row at 5 um steps and 4 um inside the reach, because ``frx``'s
coarser sampling left a buffer 151.6 um from its nearest group on this outline. The layout has
120 groups of 21 cells.

The clock tree is ``frx``'s planned tree on the larger outline: a ``sg13g2_buf_16`` trunk from
the southwest pin to two hubs at the spine centre, branches on Metal4 and Metal5 at double
width and spacing to 14 taps, and local trees below them, with release 3.1's gates split per
tap. It aims at an insertion of 2.2 ns, because about 4.2 mm of clock wire lead to the far
corner, and at 0.5 ns of skew and port spread. Every tap's own net keeps at least one of its 8
loads free, so that a later gate can hang at the top of its tap. The 512x64 gates hang three
levels below their tap, because the read at 8.47 ns needs no advance of the macro clock. One
level down, as in ``frx``, left ``u_bank_2`` and ``u_bank_3`` 0.27 ns early and the skew at
0.683 ns.

RTL freeze
----------

The RTL is frozen from the commit that recorded the first passing sign-off run (R04). The
outline is fixed at that point, and coverage runs in continuous integration. Every later RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
The second review of the plan changed the RTL once since (findings DR-10 and DR-11, run R07).
The review of the implementation changed it again (findings R-01 to R-03 and R-08): the lane's
8PSK frame and 32APSK outer-ring choice, the header decoder's scrambling constant and the ID
version. The outline stayed unchanged both times. From release 1.0 to release 2.1 the RTL was
locked. Release 1.1 changed it through an ECO's patch, which release 2.0 holds in the RTL
itself, and release 3.0 folds release 2.1's patch in. Since release 3.0 the RTL may change for
timing, with the path report that asks for the change, and the locked testbench holds the
function. Release 3.0 clocks the 512x64 read-data flops through a gate (R25) and takes the ID's
version byte from a row of tie cells (section Spare cells), and changes nothing else.

The two-lane derivative's RTL is frozen from commit a016bc1, which fixes its outline and holds
the RTL of release 4.0 for both lane counts. The freeze was first declared at commit 1302ba4,
which, like the other commits that runs R37 to R42 name, belongs to an earlier history of the
repository that never reached its main branch. Its files were committed again, and run R43
rebuilt and signed off release 4.0 from the new commits. The first placement of ``frx_x2``
(run R39, slow corner, scan flip-flops, gates, OCV and uncertainty in, ideal clocks) met the
8.47 ns period in every unit after the placement stage's own repair, with +0.615 ns at the worst
endpoint in the demapper lane, so no long path asked for an RTL change before the freeze. The
outline stands as a goal on the die area in the specification's limits for ``frx_x2`` (from
release 4.1; release 4.0 held it in the derivative's own sign-off configuration), and every later
change to the derivative's RTL needs a reason from a report, a review finding or a failing test.
