R02: first placement of the whole block
=======================================

The R01 netlist was floorplanned, its flops swapped to scan flops, placed, stitched into eight
chains and repaired for slew, capacitance and fan-out (``make place``). The core is
2482.08 x 1772.82 um (die 2502.24 x 1795.50 um), and utilization after repair is 48%.
Timing is at the slow corner with ideal clocks, 5% derates and 0.25 ns setup uncertainty.

Without timing repair the worst setup slack was -2.05 ns and the total -57.05 ns. Every path
worse than -0.6 ns was in the BCH decoder:

.. code-block:: text

   u_bch_bm.selected_q[2]$_DFFE_PP_/D       7.83    9.87   -2.05 (VIOLATED)
   u_bch_syn.proc_data_q[11]$_DFFE_PP_/D    7.86    9.52   -1.65 (VIOLATED)
   u_lane_0.s2_cx[11]$_DFF_P_/D             7.76    8.32   -0.56 (VIOLATED)

The first runs from the Berlekamp-Massey step counter through the syndrome index arithmetic, a
syndrome select and a GF(2^14) multiply into ``selected_q``, about 9.9 ns of logic in one
cycle. The second starts at the BIST abort, whose fan-out covers the block, and passes several
levels of control logic before the syndrome unit's data register. Both are RTL faults, given to
the BCH decoder's next revision: an extra pipeline stage in Berlekamp-Massey and a local
registered copy of the abort.

A trial of setup repair on the same database (``repair_timing -setup`` then detailed placement)
gave a worst slack of +0.29 ns and no negative slack, at the same 48% utilization. The worst
paths were then the SRAM read-data registers (``u_bank_2.rdata_q``, +0.29 ns), as the
specification's read-path budget of about 1.07 ns predicts once wires are counted. Setup repair
is therefore added to the placement stage.

Hold was -0.72 ns before any hold repair, which the clock tree stage repairs.
