Integration notes
=================

Himlung-FRX is delivered as one flat hard macro, ``frx``, with LANES = 1. This page gives
what the chip needs around it. Port behaviour is in the interface specification and the
budgets behind these figures are in the specification. The figures come from run R07.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed layout.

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
       own from constraints without the driving cell
   * - ``frx.v``
     - routed netlist, scan chains stitched
   * - ``frx.spef``
     - parasitics of the routed layout
   * - ``frx_func.sdc``, ``frx_shift.sdc``
     - constraints of the two modes as the block was closed
   * - ``frx_model.sdc``
     - the functional constraints without the driving cell, as the timing models were made

The constraints source the sign-off command's helper for the port budgets (the mean clock
arrival at the port registers), so a chip flow without that command needs the budgets written
out as numbers. The reference model is ``model/frx_model`` (Python 3.11 with NumPy).

Physical
--------

The die is 2475.84 x 1776.60 um (4.3986 mm2). Signals use Metal1 to Metal5. The block's supply
pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 6 um wide at an 80 um pitch over the
whole core height, and TopMetal2 is free for the chip. Signal pins lie on Metal2 on the north
and south edges and on Metal3 on the east and west edges.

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

Clocks and timing
-----------------

In run R07, ``sym_clk`` reaches the block's port registers 1.60 ns after its pin at the slow
corner (mean arrival, port skew 0.09 ns), and reaches every flip-flop and SRAM clock pin within
1.75 ns. ``cfg_clk`` reaches its port registers 0.81 ns after its pin. The port
budgets of the specification count from these mean arrivals, so the neighbours' clock trees
must be balanced to the same arrival. ``sym_clk`` and ``cfg_clk`` are asynchronous and need no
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

The block draws 58.7 mW at the typical corner on the sustained workload (sign-off power check,
run R07). The static drop limit of 3% per rail belongs to the block alone because it is flat.
The chip's own drop above TopMetal1 adds to it. The block reads 0.05% on VDD and 0.18% on VSS
when fed over all its TopMetal1 straps, and the flow's estimate at 105 mW reads 0.39% on VDD
and 1.08% on VSS (run R07).

Test
----

Scan is full, in eight chains. In run R07 chains 0 to 5 hold 963 ``sym_clk`` flip-flops each,
chain 6 holds 959 and chain 7 holds 153 ``cfg_clk`` flip-flops. Shift runs at 40 ns on both
clocks with ``scan_en`` = 1 and ``test_mode`` = 1, which also makes each synchronised reset
follow its pin. The SRAM macros are never clocked while ``scan_en`` is high. The chip's memory
test controller reaches all eight macros through the BIST port, with a read latency of 4
cycles.
