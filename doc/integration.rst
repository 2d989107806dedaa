Integration notes
=================

Himlung-FRX is delivered as flat hard macros: ``frx``, with LANES = 1, and the two-lane
derivative ``frx_x2`` (section The two-lane macro frx_x2). This page gives what the chip needs
around them. Port behaviour is in the interface specification and the
budgets behind these figures are in the specification. The interface tables, pins, clock
arrivals and libraries are generated from the views and name their run. The other figures
come from run R60, the record run of release 4.3, unless another run is named. R60 laid out
both macros, wrote their views, and signed off ``frx`` at 130 MHz and at 118 MHz and ``frx_x2``
at 118 MHz, all three with a pass. Its figures here were read from those three sign-off reports,
from the flow's stage logs and routed databases, and from the project's own checks that R60 ran
on the same databases and views: the clock report, the reset-tree report, ``make ir``, current
density, the mutant proofs, the floorplan check, the full-net count, the LEF comparison, the
power at three corners and the macro power estimate.

Views
-----

``make views`` writes the hand-off views of release 4.3 into ``build/views`` from the final
routed layout, the database of the ECO stage. One database serves both grades, 130 MHz
(``sym_clk`` at 7.69 ns) and 118 MHz (8.47 ns). Release 4.3 keeps release 2.0's outline, pins,
pin order, macro places and orientations and supply grid, so the chip's floorplan takes it
without change. The LEF's outline and every pin's name, direction, layer and shape in the views
of run R60 equal release 2.0's (``make lef-compare`` against ``signoff/frx_2_0.lef_summary``),
while its obstructions follow the new routing. The chip should take all the views of one
release together.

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

``frx_x2`` is a second macro, added in release 4.0 and built from the same RTL with ``LANES`` = 2.
It takes two symbols per ``sym_clk`` cycle and is signed off at 118 MHz (8.47 ns) only. Releases
4.1, 4.2 and 4.3 lay it out again (sections Release 4.1, Release 4.2 and Release 4.3), and its
figures here are those of release 4.3's layout in run R60. For the chip it differs from ``frx``
as follows, and everything not listed is as for ``frx``.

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
     - Die 2693.76 x 1935.36 um (5.2134 mm2), 1.4:1. The floorplan places the pins from a table
       of release 4.0's pins (``flow/pins_x2.txt``), as it places those of ``frx`` from a table of
       release 1.1's. The 44 symbol and clock pins lie in the front-end band of the west edge,
       below the west macro column at 747.3 um, and ``sym_clk`` 31.5 um above the southwest
       corner. ``make LEVEL=frx_x2 lef-compare`` holds the LEF's outline and pins to run R40's
       (``signoff/frx_x2_4_0.lef_summary``), and the LEF of run R60 equals them.
   * - Supply
     - The same grid rule: TopMetal1 straps 6 um wide at an 80 um pitch as the supply pins, Metal5
       straps, TopMetal2 free for the chip. Sign-off's drop fed at the chip's TopMetal2 crossings
       is 0.056% on VDD and 0.068% on VSS.
   * - Clocks
     - ``sym_clk`` reaches the port registers 1.82 ns after its pin at the slow corner (mean
       arrival, port skew 0.20 ns in the functional mode), and ``cfg_clk`` its port registers
       0.68 ns after its pin (sign-off), against 1.86 ns, 0.30 ns and 0.57 ns in release 4.2 (run
       R52). The clock report puts every flip-flop and SRAM clock pin within 1.99 ns and the port
       registers between 1.56 and 1.87 ns, and the constraints count the ``sym_clk`` ports from
       1.573 to 1.788 ns and the ``cfg_clk`` ports from 0.633 to 0.718 ns at the slow corner
       (section Release 4.3).
   * - Power
     - 67.3 mW on the two-lane workload at 118 MHz at the typical corner (sign-off), against
       42.8 mW for ``frx``. The project's own figures on the same activity are 68.7 mW typical,
       56.1 mW slow and 85.0 mW fast (``make power-corners``). Counted in full at the Liberty's
       energies (``make macro-power``, the project's estimate), the macros draw 9.54 mW instead
       of sign-off's 2.36 mW, and the block about 74.5 mW.
   * - Scan
     - The same 8 chains on the same ports, with 1,211 ``sym_clk`` flip-flops on chains 0 to 5,
       1,205 on chain 6, and 212 ``cfg_clk`` flip-flops on chain 7 in run R60, the same lengths
       as in release 4.2 (run R52).
   * - Spares
     - 120 groups of 21 cells. In run R60 every standard cell lies within 142.3 um of a group
       (R52: 142.7 um).

Release 4.1
-----------

Release 4.1 has release 4.0's RTL, function, registers, port behaviour, pins and outlines for
both macros, and lays both out again from synthesis. The placement stage now builds the clear
nets of both reset synchronizers, ``scan_en`` and ``test_mode`` as buffer trees, with each
synchronizer held beside its reset pin (specification, Reset distribution). For the chip it
changes the following in both macros.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 4.1 against release 4.0
   * - Views
     - All new: GDS, the LEF's obstructions, the Liberty models, the netlist, the SPEF and the
       clock arrivals in the constraints. The chip must take the new views of a macro together
       and time it again.
   * - Timing models
     - Every arc follows the new layout (table below). In ``frx`` the latest LDPC output now
       comes 3.55 ns after the clock edge instead of 3.38 ns, and the symbol inputs need 0.06 ns
       of setup instead of none, at the slow corner. The symbol inputs of ``frx_x2`` now need
       0.98 ns of hold after the clock edge, as those of ``frx`` do, where release 4.0's needed
       none.
   * - Clocks
     - ``sym_clk`` reaches the port registers of ``frx`` 1.89 ns after its pin at the slow corner
       (mean arrival, port skew 0.31 ns) and ``cfg_clk`` its port registers 0.73 ns after its
       pin, against 1.80 ns, 0.25 ns and 0.74 ns in release 4.0 (sign-off, runs R48 and R35). The
       chip must rebalance its neighbours' clocks to the new constraints.
   * - Pins and outline
     - None change. The outline and every pin of both LEFs equal release 4.0's (``make
       lef-compare`` on the views of run R48, 509 and 529 pins). Only the obstructions on Metal2
       to Metal5 follow the new routing.
   * - Reset
     - The behaviour at the ports is unchanged (Clocks and timing). Inside, the ``sym_clk`` clear
       net of ``frx`` is a tree of 322 buffers in 10 levels with strings of at most 4, whose
       release reaches the latest clear pin 2.546 ns after the clock edge at the synchronizer,
       and that of ``frx_x2`` 330 buffers in 10 levels, at most 4, in 2.595 ns. Release 4.0's
       nets held 292 buffers in 16 levels with strings of 9, in 5.034 ns, and 441 buffers in 36
       levels with strings of 10, in 6.009 ns (run R44, routed databases at the slow corner).
   * - Scan
     - The same 8 chains on the same ports with the same lengths in both macros (Test, and The
       two-lane macro frx_x2), in an order that follows the new placement, so the chip's test
       patterns change.
   * - Spares
     - The same 94 and 120 groups of 21 cells at the same places, with their flip-flops on no
       chain.
   * - Power
     - ``frx`` draws 47.0 mW at 130 MHz and 42.7 mW at 118 MHz on the sustained workload at the
       typical corner (sign-off), against 46.5 and 42.3 mW (run R35), and ``frx_x2`` 66.4 mW
       against 67.0 mW (run R40).
   * - Sign-off
     - Run R48 signed off ``frx`` at 130 MHz and at 118 MHz and ``frx_x2`` at 118 MHz, and every
       check passed. ``frx`` has +0.302 ns of setup at 130 MHz and +1.082 ns at 118 MHz, and
       +0.151 ns of hold (release 4.0: +0.410 ns and +0.101 ns at 130 MHz, run R35). ``frx_x2``
       has +0.827 ns of setup and +0.172 ns of hold (release 4.0: +0.494 ns and +0.154 ns, run
       R43).

The table gives the worst figure over each interface's ports in the slow models at 0.1 ns
transition, as section Interface timing does for ``frx``, and the clock arrivals of the slow
functional constraints. Release 4.0's figures come from the views of run R43 and release 4.1's
from those of run R48.

.. list-table:: Slow corner, release 4.0 against release 4.1, in ns
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``frx``, 4.0
     - ``frx``, 4.1
     - ``frx_x2``, 4.0
     - ``frx_x2``, 4.1
   * - ``sym_clk`` arrival in the constraints, early to late
     - 1.575 to 1.788
     - 1.664 to 1.897
     - 1.603 to 1.823
     - 1.617 to 1.840
   * - ``cfg_clk`` arrival in the constraints, early to late
     - 0.677 to 0.773
     - 0.678 to 0.767
     - 0.618 to 0.706
     - 0.541 to 0.616
   * - Symbol input, setup and hold
     - -0.07, 0.88
     - 0.06, 0.94
     - 1.67, -0.53
     - -0.22, 0.98
   * - LDPC, setup and hold
     - 0.99, 0.90
     - 0.90, 1.00
     - 2.12, -0.10
     - 1.57, 1.00
   * - LDPC, clock to output
     - 2.37 to 3.38
     - 2.52 to 3.55
     - 2.50 to 3.43
     - 2.62 to 3.38
   * - Register port, setup and hold
     - 0.63, 0.04
     - 0.57, -0.00
     - 0.47, -0.03
     - 0.67, -0.13
   * - Register port, clock to output
     - 1.32 to 1.65
     - 1.34 to 1.58
     - 1.31 to 1.52
     - 1.19 to 1.41
   * - ``sym_clk`` minimum period in the model
     - 7.552
     - 7.457
     - 8.180
     - 7.947

Release 4.2
-----------

Release 4.2 corrects how both macros count and report frames that a cut or BIST drops, and lets
a failed return pass the LDPC port without waiting for a BCH buffer. Every LLR and deframer
beat, the header latency, the registers' addresses and fields, the pins and the outlines stay
as in release 4.1, and ID still reads 0x4652_5804. The RTL changes, so both macros are
synthesized and laid out again (run R52). Release 4.3 replaced these views with its own
(section Release 4.3). For the chip release 4.2 changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 4.2 against release 4.1
   * - STATUS
     - FE_BUSY falls once a rejected header is decided and when BIST drops the frame, where it
       stayed 1 until the next symbol. DINT_BUSY falls after a cut, where it stayed 1 until the
       next accepted frame. BCH_BUSY holds until the ``dfr_eof`` beat is taken, so software
       that waits for STATUS to show no frame in flight (before it changes LLR_SHIFT) now sees
       the block idle after a cut and no longer sees it idle while deframer beats wait.
   * - ABORTED
     - Every frame that BIST drops counts once in each unit that held it, as specified: a
       frame taken at edge a, a frame at the LLR output beside a full bank set, a frame whose
       last deframer beats wait and a return whose start waits for a buffer now count. A cut
       frame counts in TRUNCATED alone, and a frame dropped for a busy set in the first cycle
       of BIST in ABORTED alone.
   * - BIST and frame starts
     - A short BIST after a taken ``sym_sof`` now drops that frame, which release 4.1 could
       still decode and send. A frame whose ``sym_sof`` is sampled from edge a-7 to edge a
       leaves a pending seed load to the next taken frame.
   * - LDPC return port
     - A return with a MODCOD without a short code is taken at one beat per cycle and
       discarded while both BCH buffers are held, where release 4.1 held ``ldpc_hard_ready``
       low until a buffer was free. A BCH buffer is released when the deframer takes the frame's
       ``dfr_eof`` beat instead of when the frame's last beat enters the output FIFO, so a
       return that waits for a buffer is taken a few cycles later. The two-lane BCH frame
       period is 1,044 cycles (release 4.1: 1,043).
   * - Views
     - All new, from run R52: GDS, the LEF's obstructions, the Liberty models, the netlist, the
       SPEF and the clock arrivals in the constraints. The outline and every pin of both LEFs
       stay release 4.1's (``make lef-compare``). The chip must take the new views of a macro
       together and time it again.
   * - Timing models
     - Every arc follows the new layout (table below). In ``frx`` the latest LDPC output now
       comes 2.98 ns after the clock edge instead of 3.55 ns, and the symbol inputs need 0.12 ns
       of setup instead of 0.06 ns, at the slow corner. The slow model of ``frx_x2`` gives
       ``sym_clk`` a minimum period of 8.339 ns, 0.131 ns below its period of 8.47 ns, where
       release 4.1's gave 7.947 ns.
   * - Clocks
     - ``sym_clk`` reaches the port registers of ``frx`` 1.67 ns after its pin at the slow corner
       (mean arrival, port skew 0.16 ns) and ``cfg_clk`` its port registers 0.65 ns after its
       pin, against 1.89 ns, 0.31 ns and 0.73 ns in release 4.1. In ``frx_x2`` the same figures
       are 1.86 ns, 0.30 ns and 0.57 ns, against 1.81 ns, 0.28 ns and 0.59 ns (sign-off, runs R52
       and R48). The chip must rebalance its neighbours' clocks to the new constraints.
   * - Reset
     - The behaviour at the ports is unchanged. The ``sym_clk`` clear net of ``frx`` is a tree of
       318 buffers in 10 levels with strings of at most 4, whose release reaches the latest clear
       pin 2.443 ns after the clock edge at the synchronizer, and that of ``frx_x2`` 353 buffers
       in 10 levels, at most 4, in 2.539 ns. Release 4.1's nets held 322 buffers, in 2.546 ns, and
       330 buffers, in 2.595 ns (run R48, routed databases at the slow corner).
   * - Scan
     - The same 8 chains on the same ports. ``frx`` has 972 ``sym_clk`` flip-flops on each of
       chains 0 to 6 and ``frx_x2`` 1,211 on chains 0 to 5 and 1,205 on chain 6, with 212
       ``cfg_clk`` flip-flops on chain 7 in both (release 4.1: 970 on chains 0 to 5 and 967 on
       chain 6, and 1,208 on chains 0 to 4 and 1,207 on chains 5 and 6). The order follows the
       new placement, so the chip's test patterns change.
   * - Power
     - ``frx`` draws 46.8 mW at 130 MHz and 42.5 mW at 118 MHz on the sustained workload at the
       typical corner (sign-off), against 47.0 and 42.7 mW (run R48), and ``frx_x2`` 66.9 mW
       against 66.4 mW.
   * - Sign-off
     - Run R52 signed off ``frx`` at 130 MHz and at 118 MHz and ``frx_x2`` at 118 MHz, and every
       check passed. ``frx`` has +0.286 ns of setup at 130 MHz and +1.066 ns at 118 MHz, and
       +0.130 ns of hold (release 4.1: +0.302 ns, +1.082 ns and +0.151 ns, run R48). ``frx_x2``
       has +0.437 ns of setup and +0.154 ns of hold (release 4.1: +0.827 ns and +0.172 ns). The
       figures of ``frx`` equal those of the earlier record run R50 on the same RTL. Release run
       R53 at commit 4767e43 repeated every figure with the release bars, and its views are
       byte for byte R52's, the GDS apart from its dates.

The table gives the worst figure over each interface's ports in the slow models at 0.1 ns
transition, as section Interface timing does for ``frx``, and the clock arrivals of the slow
functional constraints. Release 4.1's figures come from the views of run R48 and release 4.2's
from those of run R52.

.. list-table:: Slow corner, release 4.1 against release 4.2, in ns
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``frx``, 4.1
     - ``frx``, 4.2
     - ``frx_x2``, 4.1
     - ``frx_x2``, 4.2
   * - ``sym_clk`` arrival in the constraints, early to late
     - 1.664 to 1.897
     - 1.511 to 1.718
     - 1.617 to 1.840
     - 1.663 to 1.889
   * - ``cfg_clk`` arrival in the constraints, early to late
     - 0.678 to 0.767
     - 0.601 to 0.681
     - 0.541 to 0.616
     - 0.526 to 0.597
   * - Symbol input, setup and hold
     - 0.06, 0.94
     - 0.12, 0.80
     - -0.22, 0.98
     - -0.32, 1.02
   * - LDPC, setup and hold
     - 0.90, 1.00
     - 0.47, 0.85
     - 1.57, 1.00
     - 1.49, 1.03
   * - LDPC, clock to output
     - 2.52 to 3.55
     - 2.35 to 2.98
     - 2.62 to 3.38
     - 2.64 to 3.33
   * - Register port, setup and hold
     - 0.57, -0.00
     - 0.69, -0.14
     - 0.67, -0.13
     - 0.65, -0.09
   * - Register port, clock to output
     - 1.34 to 1.58
     - 1.26 to 1.49
     - 1.19 to 1.41
     - 1.21 to 1.41
   * - ``sym_clk`` minimum period in the model
     - 7.457
     - 7.434
     - 7.947
     - 8.339

Release 4.3
-----------

Release 4.3 corrects one count of the BCH decoder. A return that would fail at once (a MODCOD
without a short code, or its start and end of frame on one beat) and that BIST drops while its
start still waits in the decoder's input now counts in ABORTED. Every LLR and deframer beat, the
header latency, the registers' addresses and fields, the pins and the outlines stay as in release
4.2, and ID still reads 0x4652_5804. The RTL changes, so both macros are synthesized and laid out
again (run R60). The new netlists placed differently, and the layout changes in three places.
Below the top of the reset and scan-enable trees, a group whose mean falls on a macro is cut
further and a branch left with one child takes no buffer (specification, Reset distribution).
Each SRAM clock gate is placed beside its macro's A_CLK pin before global placement
(specification, SRAM read path). The clock stage's insertion aim for ``frx`` rose from 2.0 to
2.1 ns (specification, Clock tree). For the chip release 4.3 changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 4.3 against release 4.2
   * - ABORTED
     - A return that would fail at once and is dropped by BIST before it has failed counts in
       ABORTED, as the interface specification's row An LDPC return and BIST gives (section Where
       requests meet). Release 4.2 dropped such a return without counting it in ABORTED or
       BCH_FAIL. Every other count is unchanged.
   * - Views
     - All new, from run R60: GDS, the LEF's obstructions, the Liberty models, the netlist, the
       SPEF and the clock arrivals in the constraints. The outline and every pin of both LEFs
       stay release 4.2's (``make lef-compare``). The chip must take the new views of a macro
       together and time it again.
   * - Timing models
     - Every arc follows the new layout (table below). In ``frx`` the symbol inputs now need
       0.44 ns of setup instead of 0.12 ns, and the latest LDPC output comes 3.11 ns after the
       clock edge instead of 2.98 ns, at the slow corner. The slow model of ``frx_x2`` gives
       ``sym_clk`` a minimum period of 8.389 ns, 0.081 ns below its period of 8.47 ns, where
       release 4.2's gave 8.339 ns.
   * - Clocks
     - ``sym_clk`` reaches the port registers of ``frx`` 1.90 ns after its pin at the slow corner
       (mean arrival, port skew 0.14 ns) and ``cfg_clk`` its port registers 0.66 ns after its
       pin, against 1.67 ns, 0.16 ns and 0.65 ns in release 4.2. In ``frx_x2`` the same figures
       are 1.82 ns, 0.20 ns and 0.68 ns, against 1.86 ns, 0.30 ns and 0.57 ns (sign-off, runs R60
       and R52). The chip must rebalance its neighbours' clocks to the new constraints.
   * - Reset
     - The behaviour at the ports is unchanged. The ``sym_clk`` clear net of ``frx`` is a tree of
       346 buffers in 10 levels with strings of at most 4, whose release reaches the latest clear
       pin 2.441 ns after the clock edge at the synchronizer, and that of ``frx_x2`` 349 buffers
       in 10 levels, at most 4, in 2.553 ns. Release 4.2's nets held 318 buffers, in 2.443 ns, and
       353 buffers, in 2.539 ns (run R52, routed databases at the slow corner).
   * - Scan
     - The same 8 chains on the same ports with the same lengths in both macros: 972
       ``sym_clk`` flip-flops on each of chains 0 to 6 in ``frx``, 1,211 on chains 0 to 5 and
       1,205 on chain 6 in ``frx_x2``, and 212 ``cfg_clk`` flip-flops on chain 7 in both. The
       order follows the new placement, so the chip's test patterns change.
   * - Power
     - ``frx`` draws 47.1 mW at 130 MHz and 42.8 mW at 118 MHz on the sustained workload at the
       typical corner (sign-off), against 46.8 and 42.5 mW (run R52), and ``frx_x2`` 67.3 mW
       against 66.9 mW.
   * - Sign-off
     - Run R60 signed off ``frx`` at 130 MHz and at 118 MHz and ``frx_x2`` at 118 MHz, and every
       check passed. ``frx`` has +0.476 ns of setup at 130 MHz and +1.247 ns at 118 MHz, and
       +0.136 ns of hold (release 4.2: +0.286 ns, +1.066 ns and +0.130 ns, run R52). ``frx_x2``
       has +0.335 ns of setup and +0.153 ns of hold (release 4.2: +0.437 ns and +0.154 ns).
       Release run R61 at commit 6c75f24 repeated every figure with the release bars, and its
       views are byte for byte R60's, the GDS apart from its dates.

The table gives the worst figure over each interface's ports in the slow models at 0.1 ns
transition, as section Interface timing does for ``frx``, and the clock arrivals of the slow
functional constraints. Release 4.2's figures come from the views of run R52 and release 4.3's
from those of run R60.

.. list-table:: Slow corner, release 4.2 against release 4.3, in ns
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``frx``, 4.2
     - ``frx``, 4.3
     - ``frx_x2``, 4.2
     - ``frx_x2``, 4.3
   * - ``sym_clk`` arrival in the constraints, early to late
     - 1.511 to 1.718
     - 1.693 to 1.916
     - 1.663 to 1.889
     - 1.573 to 1.788
   * - ``cfg_clk`` arrival in the constraints, early to late
     - 0.601 to 0.681
     - 0.602 to 0.683
     - 0.526 to 0.597
     - 0.633 to 0.718
   * - Symbol input, setup and hold
     - 0.12, 0.80
     - 0.44, 0.64
     - -0.32, 1.02
     - -0.39, 0.87
   * - LDPC, setup and hold
     - 0.47, 0.85
     - 0.68, 0.95
     - 1.49, 1.03
     - 1.70, 0.94
   * - LDPC, clock to output
     - 2.35 to 2.98
     - 2.51 to 3.11
     - 2.64 to 3.33
     - 2.47 to 3.33
   * - Register port, setup and hold
     - 0.69, -0.14
     - 0.62, -0.10
     - 0.65, -0.09
     - 0.56, -0.13
   * - Register port, clock to output
     - 1.26 to 1.49
     - 1.22 to 1.48
     - 1.21 to 1.41
     - 1.28 to 1.52
   * - ``sym_clk`` minimum period in the model
     - 7.434
     - 7.225
     - 8.339
     - 8.389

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

In run R60, ``sym_clk`` reaches the block's port registers 1.90 ns after its pin at the slow
corner (mean arrival, port skew 0.14 ns), and reaches every flip-flop and SRAM clock pin within
2.05 ns. ``cfg_clk`` reaches its port registers 0.66 ns after its pin. Release 4.2's arrivals were
1.67 ns and 0.65 ns (run R52), so the chip must rebalance its neighbours' clocks to release 4.3's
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

Release 4.3 draws 47.1 mW at 130 MHz and 42.8 mW at 118 MHz at the typical corner on the
sustained workload (sign-off power check, run R60), against release 4.2's 46.8 and 42.5 mW
(run R52). The power is almost all dynamic (0.02 mW of leakage), so it scales with the clock
and with the square of the supply. The other corners come from the same activity on the flow's
parasitics of each corner (``make power-corners``), whose typical figure lies about 1 mW above
the sign-off's.

.. list-table:: Workload power of release 4.3 in mW (run R60)
   :header-rows: 1

   * - Grade and corner
     - Total
     - Flip-flops
     - Clock tree and gates
     - Logic
     - Macros
   * - 130 MHz, typical (sign-off)
     - 47.12
     - 23.34
     - 13.52
     - 9.15
     - 1.11
   * - 130 MHz, slow (1.08 V, 125 C)
     - 39.20
     - 19.33
     - 11.13
     - 7.89
     - 0.85
   * - 130 MHz, fast (1.32 V, -40 C)
     - 59.32
     - 28.22
     - 17.29
     - 11.89
     - 1.91
   * - 118 MHz, typical (sign-off)
     - 42.81
     - 21.21
     - 12.28
     - 8.31
     - 1.01
   * - 118 MHz, slow
     - 35.63
     - 17.57
     - 10.12
     - 7.17
     - 0.78
   * - 118 MHz, fast
     - 53.90
     - 25.65
     - 15.71
     - 10.80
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
``make macro-power`` (``verif/macro_power/run.py``, run R60), which simulates the RTL on the
bench's sustained workload at each grade's period, counts every macro clock edge with its
enables and every toggle of the macro input pins, and prices them at the internal power of the
macros' Liberty at the typical corner (1.2 V, 25 C), with the cells' leakage added. Those
Liberty tables are scalar, so no slew or load point enters. Each macro is written and read
equally often and never both at one edge. A write costs 80.0 pJ and a read 68.9 pJ in a 512x64
bank, and 63.4 and 49.6 pJ in a 256x64 buffer. Sign-off's figure beside each estimate is that
instance's total in the power check of the same run (typical corner, routed parasitics).

.. list-table:: Macro power at 130 MHz (7.69 ns, 158,382 cycles), run R60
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
     - 51.49 (estimate)
     - 47.12

.. list-table:: Macro power at 118 MHz (8.47 ns, 158,304 cycles), run R60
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
     - 46.78 (estimate)
     - 42.81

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
   * - sign-off ir check, crossings only (run R60, 130 MHz)
     - 47.1 mW, typical corner (1.2 V)
     - 0.0624%
     - 0.0539%
   * - ``make ir``, crossings only (run R60)
     - 125 mW, slow corner (1.08 V)
     - 0.408%
     - 0.652%
   * - sign-off ir check, crossings only (run R52, 130 MHz)
     - 46.8 mW, typical corner (1.2 V)
     - 0.0593%
     - 0.0581%
   * - ``make ir``, crossings only (run R52)
     - 124 mW, slow corner (1.08 V)
     - 0.388%
     - 0.491%
   * - sign-off ir check, crossings only (run R48, 130 MHz)
     - 47.0 mW, typical corner (1.2 V)
     - 0.0422%
     - 0.0638%
   * - ``make ir``, crossings only (run R48)
     - 125 mW, slow corner (1.08 V)
     - 0.416%
     - 0.743%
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

The crossings rows come from the sign-offs of runs R60, R52, R48, R35, R29, R19 and R10 and from
``make ir`` on their routed databases. ``make ir`` uses the flow's own estimate of the slow corner's
power, 0.2 toggles a cycle on every net, which the clock gates of release 3.1 do not lower, so its
drop stays a bound rather than the workload's. In run R60 the sign-off's worst ``VDD`` pin lies on
the clock tree buffer ``clkbuf_3_4__f_clock_tap_spine_1_east_out`` near (1520, 757) um and its
worst ``VSS`` pin on the scan-enable tree buffer ``scan_enable_level5_0_branch0_2`` near
(803, 631) um. In run R52 the sign-off's worst ``VDD`` pin lay on the NAND gate ``_049464_`` near
(1253, 893) um and its worst ``VSS`` pin on the tree buffer ``clkbuf_leaf_4_clock_tap_spine_2_out``
near (820, 1017) um. In run R48 the sign-off's worst ``VDD`` pin lay on the hold buffer
``hold23166`` near (1674, 832) um and its worst ``VSS`` pin on the spare delay cell
``spare_36_delay_1`` near (816, 699) um. In run R35 the sign-off's worst ``VDD`` pin lay near
(1325, 990) um and its worst ``VSS`` pin on the tree buffer
``clkbuf_3_0__f_clock_tap_spine_1_west_out`` near (806, 601) um. The whole-pin rows are from the
routed database of run R08. In run R29 the sign-off's worst ``VDD`` pin lies near (1608, 1543) um
and its worst ``VSS`` pin near (805, 609) um. In run R19 the sign-off's worst ``VSS`` pin is the
``sym_clk`` buffer ``clkbuf_5_2__f_sym_clk`` near (806, 1131) um, and its worst ``VDD`` pin a cell
near (1668, 831) um. In run R10 the worst ``VSS`` pin lies at the west edge of the central cell
area, near (805, 1258) um, on the ``sym_clk`` buffer ``clkbuf_4_1__f_sym_clk`` in the sign-off and
on a cell beside it in ``make ir``. In all four checks of run R08 it lay near (805, 624) um, beside
the buffer ``clkbuf_4_0__f_sym_clk``.

The block's grid meets the kit's current-density rules, which the SG13G2 Process Specification
gives in section 2.15 Maximum Current Densities for 105 C (project checks, section Current
density). On release 4.3's sign-off files (run R60), at the workload's power of 47.1 mW, the worst
ratio is 0.158 of the limit, against 0.172 for release 4.2 (run R52), 0.167 for release 4.1 (run
R48), 0.226 for release 4.0 (run R35) and 0.260 for release 3.0. The worst resistor is a Metal1
joint of ``VDD`` with 0.057 mA at 0.158 of its limit, and the worst wire a ``VDD`` rail with
0.0575 mA at 0.131 of its limit. The worst via is a Via3 resistor of ``VSS`` with 0.0328 mA at
0.082 of its limit, and the TopMetal1 pins carry at most 0.42 mA, which is 0.005 of theirs. The
block's slow corner of 125 C lies above the rules' temperature, and the kit gives no figure for
it. The flow's slow-corner estimate of 125 mW at 1.08 V draws about three times the sign-off's
current, which would bring the worst ratio to about 0.5 (estimate, every current scaled
alike). The same section rates TopVia2 at 10 mA per cut, so the crossings above keep the margin
that the LEF's figure gave them.

Test
----

Scan is full, in eight chains. In run R60 chains 0 to 6 hold 972 ``sym_clk`` flip-flops each and
chain 7 holds 212 ``cfg_clk`` flip-flops, the same lengths as in release 4.2 (run R52), in an
order that follows release 4.3's placement. Flip-flops behind a clock gate shift through it,
since every gate's test enable is ``scan_en``. The 94 spare flip-flops are on no chain, and an ECO
that uses one stitches it into the chain of its clock. Shift runs at 40 ns on both clocks with
``scan_en`` = 1 and ``test_mode`` = 1, which also makes each synchronised reset follow its pin. The
SRAM macros are never clocked while ``scan_en`` is high. The chip's memory test controller reaches
all eight macros through the BIST port, with a read latency of 4 cycles.

Known weaknesses
----------------

The weaknesses below are known in the delivered macros and their checks. Each names the run
that gave its figure.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Weakness
     - Run
   * - ``frx`` has 53,450 synthesized cells, 1.67 times the estimate of 32,000 and within the
       ceiling of 64,000 in the specification's limits. The specification plans the measured
       count with a table by unit, in which the demapper lane, the BCH decoder and the front end
       are the largest.
     - R60 (release 4.2: 53,173, R52)
   * - In ``frx_x2`` the placer puts both demapper lanes between the front-end band and the spine
       centre, but lane 0 towards the west column and lane 1 towards the south of the spine,
       not side by side in one band. No placement guidance holds them, as none holds the units
       of ``frx``.
     - R40, rebuilt unchanged by R43, and R48, R52 and R60 again
   * - The standard's constants, scrambling recurrences and direction of rotation were typed in
       from the standard and not compared with its text here. The model, the bench and the RTL
       share them, so a wrong constant would pass every check.
     - no figure
   * - The demapper stores the ring directions to 1/128. Its metric differences can therefore
       be off from exact max-log by up to about three LLR steps for 32APSK (specification,
       Demapper lane, Accuracy).
     - no run, derived in the specification
   * - After a reset the frequency word starts at zero unless it is seeded. The first frame then
       tolerates a residual offset of 251 steps (1.5e-5 cycles per symbol at 32APSK 8/9), and
       later frames 1,677 steps. Software can seed the word through FREQUENCY (specification,
       Frequency seed).
     - no run, reference model
   * - A frame under another Gold code leaves the tracking's frequency word disturbed, and the
       next frame starts from it until its pilot blocks correct it. Software can write a seed
       after such a frame, but nothing in the block detects the case.
     - no figure
   * - Two mutants survive the top-level bench of ``frx``. The low product bit whose partner
       product is always even is proved equivalent to its lane. The held normalisation value
       changes the tracking unit's phasor while the next block accumulates, and the tracking
       unit's bench catches it, but that it changes no output of the block is argued and not
       proved (Verification, Mutant proofs).
     - R35's mutant check and mutant proofs, repeated by R43, R48, R52 and R60
   * - Three mutants survive the bench of ``frx_x2``. Two change ``ldpc_llr_data`` or
       ``ldpc_llr_modcod`` only while ``ldpc_llr_valid`` is 0, where the interface specification
       gives no value. The third repeats a tracking estimate that is used only at a load, and
       its equivalence is argued, not proved (Verification, Mutants at two lanes).
     - R43, R48, R52 and R60 (29 of 30 and 18 of 20 caught)
   * - The bench cannot show that a STATUS read during a stall is free of metastability, which
       rests on the crossings check. It does not drive a stall on the edge after a COUNT_CLEAR
       takes effect, which the interface specification leaves open.
     - no figure
   * - A transfer that moves on the edge where a reset takes effect is taken and then lost with
       the domain's state, as the interface specification says. A seed torn by ``cfg_rst_n`` in
       mid-round cannot be seen at the ports, so that case rests on the RTL's structure. No frame
       is driven between a held round's arrival after ``sym_rst_n`` and a newer round's. The
       bench uses the sign-off's twelve runs, so a later change must merge runs again.
     - no figure
   * - A cut frame whose first data word is dropped for a busy set while its cut still travels
       through the lanes may count in both TRUNCATED and DROP_BUSY. No test drives the case,
       which was found by reading the RTL.
     - no run, reading of the RTL
   * - The drop of a frame for a busy set in the first cycle of BIST is checked only in the
       deinterleaver's unit testbench, through an internal signal. The BCH
       decoder's bench pairs its latency figure with the latest ``dfr_eof`` rather than with
       each frame's own, and drives no BIST of a single cycle. The rebuild stamp of the drop
       bench does not cover the front end's vector generator. The specification's cell tables by
       unit were not measured again on the release 4.2 or 4.3 RTL.
     - no run, the unit benches as committed
   * - Headers misread as another frame length are tested in a noise-free channel only. One
       top-level frame is sent under another Gold code than the receiver's (run ``control``),
       and no frame is sent scrambled while BYPASS is set, or unscrambled while it is clear.
     - no figure
   * - The planned clock tree balances its taps with delay buffers on estimated wires, one at a
       time. Its skew of 0.486 ns runs from the clock pin of ``u_bank_0``, which the tree
       advances 0.34 ns before that bank's read-data flops to serve the read, to
       ``u_bch_bm.discrepancy_q[8]`` in Berlekamp-Massey, the latest sink. Why the stock tree
       builder of release 2.0 paid a level for the spare cells was traced to the spares but not
       into the builder.
     - R60 (release 4.2: 0.468 ns, R52), and R26 for the stock builder
   * - The deepest gated trees (syndrome and Berlekamp-Massey, in the taps ``east_3`` and
       ``spine_3``) arrive 0.20 to 0.22 ns after their tap's mean even at the top of their tap.
       The port registers spread over 0.264 ns against the aim of 0.5 ns, and sign-off's port
       skew at the slow corner is 0.14 ns (release 4.2: 0.361 and 0.16 ns).
     - R60, against R52 for release 4.2
   * - In the clock tree of ``frx_x2`` the read needs no advance at 8.47 ns. The 512x64 clocks
       arrive from 0.104 ns to 0.009 ns before the mean of their read-data flops, and the 256x64
       clocks up to 0.068 ns after theirs. The deepest gated trees arrive up to 0.25 ns after
       their taps' means (counters, syndrome and Berlekamp-Massey), and the port registers spread
       over 0.310 ns.
     - R60's clock report (release 4.2: 512x64 clocks from 0.111 ns early to 0.131 ns late,
       0.29 ns and 0.406 ns, R52)
   * - Removed in release 4.1. In run R47 the clock gate ``clockgate$_28`` of ``frx``, which
       synthesis inferred on ``cfg_clk``, stood about 290 um from its six flip-flops
       (``u_regs.seed_q[18]`` to ``[23]``). Their clock slew of 225 ps at the typical corner
       exceeded the sign-off's limit of 150 ps, and the sign-off of the 130 MHz grade failed its
       clocks check. The clock stage now moves every ``cfg_clk`` gate beside its flip-flops, to
       their mean position, before the tree is built. The clocks check of the 130 MHz grade
       passed in run R48, with a worst clock slew of 117.6 ps at the typical corner against
       150 ps.
     - R47 before, R48 after (release 4.0: 142.8 ps, R43)
   * - Removed in release 4.1. Release 4.0's placement laid the ``sym_clk`` clear net of
       ``frx_x2`` as 441 slew-repair buffers in 36 levels with strings of up to 10, whose recovery
       check read +0.025 ns after the clock tree. Release 4.1 builds it as a tree of 330 buffers
       in 10 levels with strings of at most 4, and recovery reads +4.481 ns after the clock tree
       and +5.227 ns on the routed wires at the slow corner.
     - R40 and R44 before, R48 after
   * - The flow's extraction gives about 2.5% more wire capacitance than the sign-off's, so the
       flow reads setup worse than sign-off after routing (+0.465 against +0.476 ns on ``frx`` at
       7.69 ns). In ``frx_x2`` the gap is wider, +0.081 ns after the ECO stage (-0.505 ns after
       detailed routing) against sign-off's +0.335 ns at 8.47 ns, and its cause was not traced.
       The ECO stage repairs both modes with a margin of 0.1 ns. It changed 95 cells of ``frx``
       in one round, 88 of them new hold buffers, and 166 of ``frx_x2`` in one round, 134 of them
       new hold buffers.
     - R16 for the extraction, R60 for the slacks and the ECO stage
   * - Port budgets count from the register nearest the mean arrival, which sign-off chooses
       over three corners and the flow over two, so the two read the hold of a port path
       differently. In run R27 the flow read it about 0.08 ns better than sign-off. Sign-off's
       worst hold of ``frx`` in release 4.3, +0.136 ns at the fast corner in both modes, is such a
       path, from ``scan_in[7]`` to ``u_regs.wdata_q[22]``, which the flow's mode timing reads at
       +0.121 ns.
     - R27 for the 0.08 ns, R60 for the worst holds
   * - No logic path needed an RTL change for 7.69 ns, because the placement stage's repair
       mended the 184 endpoints that the first placement missed. After the trees built after it
       and the repair that followed them, the stage ended at +0.127 ns with ideal clocks, and the
       clock stage at +0.244 ns. The path that the plan expected to fail, ``tag_member`` to
       ``held``, is far from critical in this netlist (every ``held`` register keeps at least
       +1.61 ns at sign-off) and was left as it is, so the margin for a faster grade rests on the
       placer's repair rather than on the RTL.
     - R24, and R60 for its figures
   * - Sign-off's setup slack of ``frx`` at 7.69 ns fell from +0.410 ns in release 3.1 and
       +0.302 ns in release 4.1 to +0.286 ns in release 4.2, and is +0.476 ns in release 4.3.
       The worst path is the read of a bank into its read-data flop, now ``u_bank_2``
       (``A_DOUT[23]`` to ``u_bank_2.rdata_q[23]``). The tree advances that bank's clock by
       0.248 ns on the mean of its read-data flops, the least of the six banks (0.256 to 0.337 ns
       for the others). Sign-off's setup slack of ``frx_x2`` fell from +0.827 ns in release 4.1
       to +0.437 ns in release 4.2 and +0.335 ns in release 4.3, on a path inside the Chien search
       (``u_bch_chien.term_q[3][4]`` to ``u_bch_chien.sum_q[9][6]``).
     - R60, against R35, R48 and R52
   * - In shift the 384 read-data flops of the 512x64 wrappers have no timed data input, since
       their macros are not clocked there. The project's constraints check lets exactly those
       through, and the chip's timing will list them as unconstrained in shift. An input delay
       on the macros' outputs would time them, but the sign-off bars it.
     - R34, where the input delay failed sign-off's constraints check
   * - Both drop figures feed the grid at ideal sources where the TopMetal2 straps that these
       notes ask of the chip cross the block's TopMetal1 straps (Power). The chip's own drop in
       those straps adds to the block's.
     - R60 (sign-off ir checks and ``make ir`` on both macros)
   * - The grid's current density is held to the kit's rules, which are given for 105 C only,
       below the slow corner's 125 C. The check reads the currents of the 130 MHz grade, the
       larger of the two, and gives 0.158 of the limit.
     - R60 (release 4.2: 0.172, R52)
   * - The power check counts each SRAM access at about a tenth of its Liberty energy, because
       it takes the macro's enables as independent signals. Its figures therefore lie about
       4 mW below the block's real draw at 130 MHz (specification, Power), and the goal of
       61.9 mW is met on the check's figure. Glitches are not counted. ``make ir`` still bounds
       the drop with its own estimate of 125 mW at the slow corner, which ignores the clock
       gates.
     - R37 for the macros counted in full, repeated by R43, R48, R52 and R60, and R60 for
       ``make ir``
   * - Synthesis infers clock gates for only 203 bits in the flat build, so release 3.1's gates
       are written into the RTL, one for each load condition. The tracking's estimators were
       gated and taken out again. Their gain was 0.39 mW, and the project's equivalence proof
       found no answer on their correlation registers within its budget, while the sign-off's
       own equivalence check passed. The tracking, the Chien search, the output FIFO and the
       read side still clock every register on every edge.
     - R31 for the 203 bits, R32 for the tracking's gates
   * - The spares have served one change, release 2.1 on release 2.0's base. No route needed a
       diode, so the diodes are still untried in use, and no change has used a delay cell yet.
       Every tie of a group drives 8 inputs, the fanout limit, so an ECO that needs a constant
       must take it from a tie that the change has freed. The farthest cell lies 145.7 um from a
       group in ``frx`` and 142.3 um in ``frx_x2``, against 150 um.
     - R22 for the change, R35 for the ties, R60 for the distances
   * - More spare groups see no reset net within 150 um than in release 4.0: 39 of 94 in
       ``frx`` against 36, and 56 of 120 in ``frx_x2`` against 45 (release 4.1: 41 and 55,
       release 4.2: 42 and 57). An ECO that uses a spare flip-flop with a clear in such a group
       must route the clear from a leaf farther away.
     - R60, against R43, R48 and R52
   * - The Liberty tables of these notes are read at 0.1 ns transition.
     - R60's views
   * - DRC ran the kit's main rules only. The extra and density rules were left out, as the
       sign-off allows above 10,000 cells.
     - R60 (all three sign-offs), as every release run
   * - Removed in release 4.2. In run R48 the routed ``sym_clk`` tree of ``frx`` reached its
       latest sink in 2.028 ns with 0.487 ns of skew, over the clock stage's own aim of 2.0 ns,
       which the stage had met on its estimated wires (1.985 ns). In run R52 it reached its
       latest sink in 1.884 ns with 0.468 ns of skew (clock stage, estimated wires: 1.864 and
       0.488 ns), within the aims of 2.0 and 0.5 ns, and the routed tree of ``frx_x2`` reached
       2.043 ns, within its own aim of 2.2 ns. Release 4.3 raised the aim of ``frx`` to 2.1 ns
       (specification, Clock tree). In run R60 its routed tree reaches 2.049 ns with 0.486 ns of
       skew (clock stage: 2.009 and 0.432 ns), and that of ``frx_x2`` 1.988 ns with 0.441 ns.
       The specification's limits of 2.7 and 0.6 ns hold in both.
     - R48 before, R52 after, R60 for release 4.3 (clock reports and clock stages)
   * - The port reset nets are not planned. They leave each synchronizer through logic and are
       timed as data paths, so design repair buffers them like other long nets. In ``frx`` the
       net reaches the 2 gates that read it through 3 buffers in 3 levels with a string of 3
       (release 4.2: 16 gates, 6 buffers in 5 levels and a string of 3; release 4.1: 18 gates,
       11 buffers and a string of 5; release 4.0: 5 buffers and a string of 2), because the
       synchronizer stands in the southwest corner.
     - R60's reset distribution report, R52 for release 4.2, R48 for release 4.1, R44 for
       release 4.0
