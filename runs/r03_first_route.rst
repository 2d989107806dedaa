R03: first pass from placement to GDS
=====================================

The netlist of the six-stage lane and the pipelined BCH decoder (54,632 cells, 795,171 um2 of
standard cells) was taken through placement, both clock trees, global and detailed routing,
antenna repair, fill and the GDS merge. Timing below is the flow's own, with both corners
loaded and the flow's extraction, not the sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Placement, setup repaired
     - +0.41
     - -0.72
     - hold not yet repaired
   * - Clock trees, both corners repaired
     - +0.38
     - +0.10
     - sym_clk 1.30 to 1.54 ns, 12 trunk nets on the double-width rule
   * - Global route
     - +0.11
     - -0.29
     - no overflow after the channel change below
   * - Global route, repaired again
     - +0.44
     - +0.07
     -
   * - Detailed route, extracted
     - +0.41
     - +0.01
     - no router violation, no antenna violation

The first global route overflowed: 713 nets had to enter the channel between banks 4 and 5
through 351 tracks (GRT-1285), leaving 3,490 congested gcells at the mouth of that channel.
The channels between facing macros were widened from 110 to 200 um and the Metal3 capacity
cut reduced from 0.5 to 0.3, after which global routing finished with no overflow.

Hold fell from +0.10 to -0.29 ns between the tree and global route, because the routed clock
wires differ from the tree's estimate. A second setup and hold repair after global routing
brought it to +0.07 ns.

The project's clock script on the routed database measured sym_clk over 6,678 flip-flops and
16 SRAM clock pins at the slow corner:

.. code-block:: text

   clock: earliest 1.291 ns at u_bank_3.u_macro/A_CLK (sram)
   clock: latest 1.595 ns at u_bch_syn.gather_q[58]$_DFFE_PP_/CLK (flop)
   FIGURE sym_clk_insertion_ns 1.595
   FIGURE sym_clk_skew_ns 0.303

The grid's static drop, at an assumed 103 mW (0.2 toggles a cycle on every net, slow corner),
was 0.29% on VDD and 0.41% on VSS. This is the flow's estimate, not the sign-off's, which uses
the workload's activity.

Not checked in this run: the sign-off command, DRC and LVS, and gate-level simulation. Two
nets were over their capacitance limit after routing (0.34 against 0.30 pF).
