Integration notes
=================

Himlung-FRX is delivered as flat hard macros: ``frx``, with LANES = 1, and the two-lane
derivative ``frx_x2`` (section The two-lane macro frx_x2). This page gives what the chip needs
around them. Port behaviour is in the interface specification and the
budgets behind these figures are in the specification. The interface tables, pins, clock
arrivals and libraries are generated from the views and name their run. The other figures
come from run R35, whose rebuild the release run R36 repeated, unless another run is named.

Views
-----

``make views`` writes the hand-off views of release 3.1 into ``build/views`` from the final
routed layout, the database of the ECO stage. One database serves both grades, 130 MHz
(``sym_clk`` at 7.69 ns) and 118 MHz (8.47 ns). Release 3.0 keeps release 2.0's outline, pins,
pin order, macro places and orientations and supply grid, so the chip's floorplan takes it
without change. The LEF's outline and every pin's name, direction, layer and shape equal release
2.0's (``make lef-compare`` against ``signoff/frx_2_0.lef_summary``), while its obstructions
follow the new routing. The chip should take all the views of one release together.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``frx.gds``
     - layout, with the kit's cells and SRAM macros merged in
   * - ``frx.lef``
     - abstract, 2475.84 x 1776.60 um, class BLOCK
   * - ``frx_slow.lib``, ``frx_fast.lib``
     - timing models at slow_1p08V_125C and fast_1p32V_m40C, each written in a session of its
       own from its corner's SPEF and constraints without the driving cell. Their setup, hold
       and clock-to-output arcs do not depend on the period, so both grades use the same two
       files.
   * - ``frx.v``
     - routed netlist, scan chains stitched
   * - ``frx_slow.spef``, ``frx_fast.spef``
     - parasitics of the routed layout at each corner, the extracted capacitance multiplied by
       1.12 at the slow corner and 0.88 at the fast one, as the sign-off times it
   * - ``frx_130_func_slow.sdc``, ``frx_130_func_fast.sdc``
     - functional constraints of the 130 MHz grade at each corner
   * - ``frx_118_func_slow.sdc``, ``frx_118_func_fast.sdc``
     - functional constraints of the 118 MHz grade at each corner
   * - ``frx_shift_slow.sdc``, ``frx_shift_fast.sdc``
     - scan shift constraints at each corner, the same at both grades (40 ns)

The project's constraints count each port budget from the clock arrival at the register
nearest the mean arrival, which the sign-off command's ``at_mean_arrival`` gives as a reference
pin. The views step evaluates it in the routed layout at each corner, with the views' own
parasitics, and ``scripts/handoff_sdc.py`` writes each use out as a plain ``-clock`` with that
arrival added to the input delay or taken from the output delay. The early arrival goes into the
``-min`` delays and the late one into the ``-max`` delays, as the reference pin does in the
sign-off timing. The first line of each file names its source. The arrivals hold for the
routed tree, so the files propagate the clocks.

The arrivals differ between the corners (Clock arrivals in the constraints), so each file holds
the arrivals of its own corner only and is read as it is, with no variable set beforehand. The
``_slow`` files go with ``frx_slow.lib`` and the ``_fast`` files with ``frx_fast.lib``.
``make views`` fails unless each file reads in plain OpenSTA (``sta``) at its own corner with
``frx.v``, its corner's SPEF and the kit's Liberty, without an error or warning and with a
clean ``check_setup``. The only registers without a clock are the 94 spare flip-flops
(``spare_*_flop_1``), whose clock pins are tied low, and the check counts them apart. The chip's
timing will list the same 94 clock pins as unclocked. In shift, the 384 read-data flops of the
512x64 wrappers have no timed data input, because their only data comes from macros whose clock
is stopped in shift. No constraint can time them truly (specification, Timing exceptions). The
check lets through only endpoints whose every start is such a macro output, and the chip's
timing will list them as unconstrained in shift. ``make test-handoff-sdc`` shows the same read
failing on constraints that still call ``at_mean_arrival``, and on a flop whose data joins such a
macro output with a port that has no input delay (``tests/cases/checks/handoff_held_read.v``).

The files were compared with the project's constraints on the views rebuilt from release 1.0,
in plain OpenSTA with the sign-off command's ``at_mean_arrival`` sourced for the project's
side. For each mode, corner and clock, the worst setup and hold slacks from the inputs and to
the outputs agreed within 1 ps.

The reference model is ``model/frx_model`` (Python 3.11 with NumPy), and its README says how to
compare it with captured ports.

Release 3.0
-----------

Release 3.0 has release 2.1's function, registers and port behaviour (ID 0x4652_5804), and is
a new base laid out again from synthesis. For the chip it changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0 against release 2.1
   * - Grade
     - Signed off at 130 MHz and at 118 MHz on one database. The port budgets in ns are the same
       at both grades.
   * - Constraints and models
     - One set of functional constraints for each grade and corner, and one Liberty for each
       corner that serves both grades.
   * - Pins and outline
     - The same outline and the same 509 pins, with the same layers and shapes, as release 2.0
       and 2.1. Obstructions follow the new routing.
   * - Scan
     - The same 8 chains on the same ports with the same lengths as release 2.1 (Scan below),
       but the order of the flip-flops follows the new placement, so the chip's test patterns
       change.
   * - Spares
     - 94 groups of 19 cells, each with one delay cell more than release 2.0's. The ID's
       version byte comes from a row of 16 tie cells at the ID read logic (specification, Spare
       cells), so a metal-only release can change it by one via a bit.

Release 3.1
-----------

Release 3.1 has release 3.0's function, registers, port behaviour, pins and outline, and is a new
base laid out again from synthesis with clock gates for the idle registers. For the chip it
changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.1 against release 3.0
   * - Power
     - About a third less on the sustained workload at both grades (Power below). The supply
       grid and its feed points are unchanged.
   * - Clocks
     - Fifteen more clock gates inside the block, each with its test enable on ``scan_en``. No
       gated clock reaches a port, and the ``sym_clk`` pin's load and the port registers'
       clock arrivals follow the new tree (Clock arrivals in the constraints).
   * - Scan
     - The same 8 chains on the same ports, with 970 flip-flops on chains 0 to 5, 967 on chain
       6 and 212 on chain 7 (release 3.0: 970, 970, 970, 971, 969, 970, 967 and 212), in an
       order that follows the new placement, so the chip's test patterns change.
   * - Spares
     - 94 groups of 21 cells: two more tie-low cells in each group, so that no tie drives more
       than 8 inputs. An ECO takes a new constant from a tie that the change frees.
   * - Views
     - The same set of files as release 3.0. The LEF's outline and 509 pins equal release
       2.0's.

The two-lane macro frx_x2
-------------------------

``frx_x2`` (release 4.0) is a second macro built from the same RTL with ``LANES`` = 2. It takes two
symbols per ``sym_clk`` cycle and is signed off at 118 MHz (8.47 ns) only. Its figures here come
from run R40, which the release runs R42 and R43 repeated. For the chip it
differs from ``frx`` as follows, and everything not listed is as for ``frx``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - ``frx_x2`` against ``frx``
   * - Name
     - ``frx_x2`` in every view (GDS cell, LEF macro, Liberty cell, netlist top), so both macros
       can stand in one library. Views are written by ``make LEVEL=frx_x2 views`` into
       ``build/views_x2`` with the same file kinds, named ``frx_x2*``, and one set of functional
       constraints per corner at 8.47 ns.
   * - Ports
     - ``sym_iq[39:0]``, two symbols per cycle with lane 0 in [19:0] (interface specification,
       Two lanes). 529 pins against 509. Every other port, budget, load and driver is the same.
   * - Registers
     - The same map and ID (0x4652_5804). CONTROL[8] DUAL_LANE reads 1, so CONTROL resets to
       0x0000_0101.
   * - LDPC port
     - The LLR output has a FIFO, and the core must be ready in at least 40% of the cycles for
       back-to-back 32APSK frames. The beats of a frame follow without a gap while the core is
       ready, but for one cycle in a 16APSK frame.
   * - Outline and pins
     - Die 2693.76 x 1935.36 um (5.2134 mm2), 1.4:1. The pins are placed by edge as for ``frx``,
       with the 44 symbol and clock pins in the front-end band of the west edge below 709.5 um and
       ``sym_clk`` 31.5 um above the southwest corner. ``make LEVEL=frx_x2 lef-compare`` holds
       the LEF's outline and pins to run R40's (``signoff/frx_x2_4_0.lef_summary``).
   * - Supply
     - The same grid rule: TopMetal1 straps 6 um wide at an 80 um pitch as the supply pins, Metal5
       straps, TopMetal2 free for the chip. Sign-off's drop fed at the chip's TopMetal2 crossings
       is 0.043% on VDD and 0.073% on VSS.
   * - Clocks
     - ``sym_clk`` reaches the port registers 1.80 ns after its pin at the slow corner (mean
       arrival, port skew 0.21 ns) and every flip-flop and SRAM clock pin within 1.99 ns.
       ``cfg_clk`` reaches its port registers 0.67 ns after its pin.
   * - Power
     - 67.0 mW on the two-lane workload at 118 MHz at the typical corner (sign-off), against
       42.3 mW for ``frx``. The project's own figures on the same activity are 68.4 mW typical,
       55.9 mW slow and 84.6 mW fast (``make power-corners``). Counted in full at the Liberty's
       energies (``make macro-power``, the project's estimate), the macros draw 9.54 mW instead
       of sign-off's 2.36 mW, and the block about 74.2 mW.
   * - Scan
     - The same 8 chains on the same ports, with 1,208 ``sym_clk`` flip-flops on chains 0 to 4,
       1,207 on chains 5 and 6, and 212 ``cfg_clk`` flip-flops on chain 7.
   * - Spares
     - 120 groups of 21 cells, every standard cell within 145.8 um of a group.

Physical
--------

The die is 2475.84 x 1776.60 um (4.3986 mm2). Signals use Metal1 to Metal5. The block's supply
pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 6 um wide at an 80 um pitch over the
whole core height, and TopMetal2 is free for the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``sym_clk`` (31.5 um above the southwest corner, where the timing-recovery stage abuts),
       ``sym_rst_n``, ``sym_valid``, ``sym_sof``, ``sym_iq``
   * - East
     - ``ldpc_llr_*``, ``ldpc_hard_*``
   * - North
     - ``dfr_*``
   * - South
     - ``cfg_*``, ``bist_*``, ``scan_*``, ``test_mode``

.. include:: view_tables.rst

Clocks and timing
-----------------

In run R35, ``sym_clk`` reaches the block's port registers 1.80 ns after its pin at the slow
corner (mean arrival, port skew 0.25 ns), and reaches every flip-flop and SRAM clock pin within
1.93 ns. ``cfg_clk`` reaches its port registers 0.74 ns after its pin. Release 3.0's arrivals were
1.68 ns and 0.61 ns, so the chip must rebalance its neighbours' clocks to release 3.1's
constraints. The arrivals are the same at both grades, because the tree does not depend on the
period. The port budgets of the
specification count from the mean arrival over the clock's registers, so the neighbours' clock
trees must be balanced to that arrival. The constraints for the chip give it at each corner
(Clock arrivals in the constraints). ``sym_clk`` and ``cfg_clk`` are asynchronous and need no
balancing against each other.

Both clocks must run while either reset is asserted, because each reset is synchronised in its
own domain and takes effect on a clock edge. The output port registers have no asynchronous
clear. They take their reset values on the third edge after the reset pin falls, so every
output, the handshakes included, changes within its port budget during a reset too, and the
first transfer after a reset can move on the fifth edge after the pin rises. ``sym_rst_n`` must
be held low for at least four ``cfg_clk`` cycles for a register access that it cuts to complete
as the interface specification says.

The receiver descrambles the symbols after each header with Gold code 0 from reset. The chip's
software sets another code, or the bypass for a source that has already descrambled, in the
register SCRAMBLE.

Power
-----

Release 3.1 draws 46.5 mW at 130 MHz and 42.3 mW at 118 MHz at the typical corner on the
sustained workload (sign-off power check, run R35), against release 3.0's 68.8 and 62.5 mW. The
power is almost all dynamic (0.02 mW of leakage), so it scales with the clock and with the square
of the supply. The other corners come from the same activity on the flow's parasitics of each
corner (``make power-corners``), whose typical figure lies about 1 mW above the sign-off's.

.. list-table:: Workload power of release 3.1 in mW (run R35)
   :header-rows: 1

   * - Grade and corner
     - Total
     - Flip-flops
     - Clock tree and gates
     - Logic
     - Macros
   * - 130 MHz, typical (sign-off)
     - 46.51
     - 23.20
     - 13.23
     - 8.98
     - 1.11
   * - 130 MHz, slow (1.08 V, 125 C)
     - 38.67
     - 19.18
     - 10.90
     - 7.74
     - 0.85
   * - 130 MHz, fast (1.32 V, -40 C)
     - 58.59
     - 28.07
     - 16.93
     - 11.67
     - 1.91
   * - 118 MHz, typical (sign-off)
     - 42.27
     - 21.08
     - 12.02
     - 8.16
     - 1.01
   * - 118 MHz, slow
     - 35.15
     - 17.43
     - 9.91
     - 7.03
     - 0.78
   * - 118 MHz, fast
     - 53.24
     - 25.51
     - 15.38
     - 10.61
     - 1.74

The groups are those of the power report: flip-flops (sequential), the clock network with its
buffers and gates, the other logic (combinational) and the SRAM macros. The macro figures count
the A_DIN pins in full but about a tenth of the accesses, because the power check weights each
access by its enables' probabilities taken as independent (specification, Power). The chip
should therefore budget the macros at the estimate below, which adds 4.4 mW at 130 MHz and
4.0 mW at 118 MHz. The static drop limit of 3% per rail belongs to the block alone because it is
flat. The chip's own drop above TopMetal1 adds to it.

SRAM macros with every access counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates in the tables below are the project's own, not sign-off figures. They come from
``make macro-power`` (``verif/macro_power/run.py``, run R37), which simulates the RTL on the
bench's sustained workload at each grade's period, counts every macro clock edge with its
enables and every toggle of the macro input pins, and prices them at the internal power of the
macros' Liberty at the typical corner (1.2 V, 25 C), with the cells' leakage added. Those
Liberty tables are scalar, so no slew or load point enters. Each macro is written and read
equally often and never both at one edge. A write costs 80.0 pJ and a read 68.9 pJ in a 512x64
bank, and 63.4 and 49.6 pJ in a 256x64 buffer. Sign-off's figure beside each estimate is that
instance's total in the power check of run R36 (typical corner, routed parasitics).

.. list-table:: Macro power at 130 MHz (7.69 ns, 158,382 cycles): estimate of run R37 against sign-off's power check of run R36
   :header-rows: 1

   * - Macro
     - Writes and reads, each
     - Estimate, accesses counted (mW)
     - Sign-off power check (mW)
   * - ``u_bank_0``
     - 5,853
     - 0.864
     - 0.180
   * - ``u_bank_1``
     - 5,853
     - 0.864
     - 0.180
   * - ``u_bank_2``
     - 5,850
     - 0.864
     - 0.180
   * - ``u_bank_3``
     - 5,402
     - 0.807
     - 0.172
   * - ``u_bank_4``
     - 5,402
     - 0.807
     - 0.173
   * - ``u_bank_5``
     - 5,400
     - 0.807
     - 0.172
   * - ``u_bchbuf_0``
     - 2,279
     - 0.239
     - 0.027
   * - ``u_bchbuf_1``
     - 2,117
     - 0.223
     - 0.026
   * - All eight macros
     - 38,156
     - 5.48
     - 1.11
   * - Block
     -
     - 50.88 (estimate)
     - 46.51

.. list-table:: Macro power at 118 MHz (8.47 ns, 158,304 cycles): estimate of run R37 against sign-off's power check of run R36
   :header-rows: 1

   * - Macro
     - Writes and reads, each
     - Estimate, accesses counted (mW)
     - Sign-off power check (mW)
   * - ``u_bank_0``
     - 5,853
     - 0.785
     - 0.163
   * - ``u_bank_1``
     - 5,853
     - 0.785
     - 0.163
   * - ``u_bank_2``
     - 5,850
     - 0.784
     - 0.163
   * - ``u_bank_3``
     - 5,402
     - 0.733
     - 0.157
   * - ``u_bank_4``
     - 5,402
     - 0.733
     - 0.157
   * - ``u_bank_5``
     - 5,400
     - 0.733
     - 0.157
   * - ``u_bchbuf_0``
     - 2,279
     - 0.217
     - 0.024
   * - ``u_bchbuf_1``
     - 2,117
     - 0.203
     - 0.024
   * - All eight macros
     - 38,156
     - 4.97
     - 1.01
   * - Block
     -
     - 46.23 (estimate)
     - 42.27

The block estimate is sign-off's total with its eight macro figures replaced by the estimates.
At 130 MHz the accesses make 4.67 mW of the macros' 5.48 mW, the input pins 0.81 mW (mostly
A_DIN, which toggles 932,260 times on each bank) and leakage 0.003 mW. The 130 MHz grade's
workload power stays below its goal of 61.9 mW with the estimate as well. The BIST write and
read enables of the macros (A_BIST_WEN, A_BIST_REN) are not reset and hold unknown values until
the first BIST access. Their energy at each A_BIST_CLK edge is therefore taken at its largest,
which puts 0.13 mW of the 130 MHz estimate (0.12 mW at 118 MHz) on them. The estimate leaves out
the switching of the macros' A_DOUT nets, 0.004 mW in all in sign-off's list, and glitches,
which a zero-delay simulation does not show.

The block's supply pins are vertical TopMetal1 straps, 6 um wide, from about 11 um to 1765.5 um
above the block's origin. ``VDD`` has 31 of them, centred at x = 30.08 um + k x 80 um, and
``VSS`` has 30, centred at x = 70.08 um + k x 80 um. The chip feeds them through horizontal
TopMetal2 straps that run over the whole width of the block, with a TopVia2 array wherever a
strap crosses a pin of its own net. Both ends of every strap must be fed.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap centres, above the block's origin (orientation N)
     - Width
     - Crossings
   * - ``VDD``
     - y = 40 um + k x 200 um, k = 0 to 8
     - 10 um
     - 279
   * - ``VSS``
     - y = 140 um + k x 200 um, k = 0 to 8
     - 10 um
     - 270

The straps are sized for the flow's estimate of 105 mW at the slow corner (0.2 toggles a cycle
on every net), which is 97 mA at 1.08 V and nearly twice the workload's current. Each of the
nine straps of a net then carries 10.8 mA into the block. The technology LEF allows 16 mA per
um of TopMetal2 width, so the block's share needs only 0.7 um, which is below the minimum width
of 2 um. The width is set by the drop along the strap instead. At the LEF's 0.0145 ohm per
square (the kit's typical extraction data give 0.011), a 10 um strap has 3.6 ohm across the
block. With the
block's current drawn evenly along it and both ends fed, it drops 4.9 mV (0.45%) at the middle,
and fed from one end only it drops 19 mV (1.8%). A strap of the minimum width would drop 24 mV
even when fed from both ends. The 10 um strap may carry 160 mA, which leaves about 150 mA for
the chip's loads beyond the block.

The block's own drop hardly depends on the pitch, because a TopMetal1 pin (0.021 ohm per
square, 6 um wide) carries only about 3 mA on average. On the routed database of run R08 the
flow's estimate gives 1.09% on ``VSS`` at a pitch of 200 um, 1.12% at 800 um and 1.20% with one
strap pair across the middle. The pitch is therefore set by the chip's drop, which grows with the pitch
over the width. At 200 um it is the 0.45% above, and the straps take 10% of the TopMetal2 area
over the block. The offsets of 40 um and 140 um give each net nine straps that lie wholly
within the pins' length (the outer straps span 35 to 45 um and 1735 to 1745 um). A crossing of
6 x 10 um holds 15 TopVia2 cuts (3 x 5). The technology LEF rates TopVia2 at 10 mA per um2 of
cut, or 8.1 mA for a 0.9 um cut, while the average crossing carries 0.35 mA.

The sign-off's ir check and ``make ir`` both feed the block at these crossings alone.
``flow/feed_points.py`` finds them in the routed DEF and writes them into
``signoff/frx.sources.toml`` (``make feed-points``), which the sign-off configuration includes,
and ``make ir`` reads the same list.

.. list-table::
   :header-rows: 1

   * - Drop
     - Power
     - ``VDD``
     - ``VSS``
   * - sign-off ir check, crossings only (run R35, 130 MHz)
     - 46.5 mW, typical corner (1.2 V)
     - 0.0696%
     - 0.0812%
   * - ``make ir``, crossings only (run R35)
     - 124 mW, slow corner (1.08 V)
     - 0.530%
     - 0.669%
   * - sign-off ir check, crossings only (run R29, 130 MHz)
     - 68.8 mW, typical corner (1.2 V)
     - 0.0638%
     - 0.0620%
   * - ``make ir``, crossings only (run R29)
     - 122 mW, slow corner (1.08 V)
     - 0.376%
     - 0.602%
   * - sign-off ir check, crossings only (run R19, release 2.0)
     - 60.3 mW, typical corner (1.2 V)
     - 0.0608%
     - 0.0739%
   * - sign-off ir check, crossings only (run R10, release 1.0)
     - 58.9 mW, typical corner (1.2 V)
     - 0.0605%
     - 0.131%
   * - ``make ir``, crossings only (run R10, release 1.0)
     - 105 mW, slow corner (1.08 V)
     - 0.741%
     - 1.130%
   * - sign-off ir check, whole pins (run R08 as signed off)
     - 58.7 mW, typical corner (1.2 V)
     - 0.054%
     - 0.18%
   * - ``make ir``, whole pins (run R08 as signed off)
     - 105 mW, slow corner (1.08 V)
     - 0.394%
     - 1.083%

The crossings rows come from the sign-offs of runs R35, R29, R19 and R10 and from ``make ir`` on
their routed databases. ``make ir`` uses the flow's own estimate of the slow corner's power, 0.2
toggles a cycle on every net, which the clock gates of release 3.1 do not lower, so its drop stays
a bound rather than the workload's. In run R35 the sign-off's worst ``VDD`` pin lies near (1325,
990) um and its worst ``VSS`` pin on the tree buffer ``clkbuf_3_0__f_clock_tap_spine_1_west_out``
near (806, 601) um. The whole-pin rows are from the routed database of run R08. In run R29 the
sign-off's worst ``VDD`` pin lies near (1608, 1543) um and its worst ``VSS`` pin near (805,
609) um. In run R19 the
sign-off's worst ``VSS`` pin is the ``sym_clk`` buffer ``clkbuf_5_2__f_sym_clk`` near (806,
1131) um, and its worst ``VDD`` pin a cell near (1668, 831) um. In run R10 the worst
``VSS`` pin lies at the west edge of the central cell area, near (805, 1258) um, on the
``sym_clk`` buffer ``clkbuf_4_1__f_sym_clk`` in the sign-off and on a cell beside it in
``make ir``. In all four checks of run R08 it lay near (805, 624) um, beside the buffer
``clkbuf_4_0__f_sym_clk``.

The block's grid meets the kit's current-density rules, which the SG13G2 Process Specification
gives in section 2.15 Maximum Current Densities for 105 C (project checks, section Current
density). On release 3.1's sign-off files (run R35), at the workload's power of 46.5 mW, the worst
ratio is 0.226 of the limit, against 0.260 for release 3.0. On release 3.0's sign-off files (run
R30), at the workload's power, the worst wire is
a ``VSS`` rail with 0.114 mA at 0.26 of its limit. The worst via is a Via1 resistor of ``VDD``
with 0.038 mA at 0.095 of its limit, and the TopMetal1 pins carry at most 0.44 mA, which is
0.005 of theirs. The block's slow corner of 125 C lies above the rules' temperature, and the kit
gives no figure for it. The flow's slow-corner estimate of 122 mW at 1.08 V draws about twice
the sign-off's current, which would bring the worst ratio to about 0.5 (estimate, every current
scaled alike). The same section rates TopVia2 at 10 mA per cut, so the crossings above keep the
margin that the LEF's figure gave them.

Test
----

Scan is full, in eight chains. In run R35 chains 0 to 5 hold 970 ``sym_clk`` flip-flops each,
chain 6 holds 967 and chain 7 holds 212 ``cfg_clk`` flip-flops (release 3.0: chain 3 held 971
and chain 4 969). Flip-flops behind a clock gate shift through it, since every gate's test enable
is ``scan_en``. The 94 spare flip-flops are on no chain, and an ECO that uses one stitches it into
the chain of its clock. Shift runs at 40 ns on both clocks with ``scan_en`` = 1 and ``test_mode`` = 1, which
also makes each synchronised reset follow its pin. The SRAM macros are never clocked while
``scan_en`` is high. The chip's memory test controller reaches all eight macros through the BIST
port, with a read latency of 4 cycles.
