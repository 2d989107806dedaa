R10: closure after the implementation review
============================================

R10 was ``make release`` in a clean clone of commit 51f8b23, next to the project folder so that
the lock was compared. It rebuilt the block from the corrected RTL through every stage, the new
ECO stage included, wrote the hand-off views, and ran the sign-off with its release bars and the
project's own checks. It took 34 minutes at eight threads and ended:

.. code-block:: text

   SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed in the same run: scan shift, reset on RTL and gates, header latency on RTL
and the routed netlist, clock insertion and skew, reset paths to the outputs, the timing
exception check, static drop at the chip's feed and its bad feed, the mutant proof and the
mutant catch, and the floorplan check. ``signoff/pending`` is empty. The record check compared
the figures with those of R08 in ``runs/signoff.csv`` and found all 16 within its bounds.

The ECO stage changed 17 cells and routed 29 nets again, as it had on R09's layout, since the
flow repeats exactly at eight threads. The sign-off's drop now feeds each rail at the 279 and 270
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Setup slack, func, slow corner
     - +0.542 ns
     - +0.520 ns (reset pin to its synchronizer); +0.561 ns within ``sym_clk``
   * - Hold slack, worst over modes and corners
     - +0.102 ns
     - +0.077 ns (shift, fast corner)
   * - sym_clk insertion and skew over flip-flops and SRAM clock pins (own script)
     - 1.746 ns and 0.336 ns
     - 1.638 ns and 0.293 ns
   * - sym_clk mean arrival at the port registers, port skew (sign-off)
     - 1.600 ns, 0.088 ns
     - 1.588 ns, 0.118 ns
   * - Header latency, RTL and routed netlist
     - 12 cycles
     - 12 cycles
   * - Sustained throughput
     - 118.06 Msym/s
     - 118.06 Msym/s
   * - Synthesized cells, scan flip-flops
     - 55,403, 6,890
     - 56,094, 6,890
   * - Placed cells, utilization after routing
     - not recorded, 50.2%
     - 72,822, 49.8%
   * - Power on the workload, typical corner
     - 58.7 mW
     - 58.9 mW
   * - Static drop, sign-off
     - 0.05% VDD, 0.18% VSS, fed at every TopMetal1 strap
     - 0.061% VDD, 0.131% VSS, fed at the TopMetal2 crossings
   * - Static drop, own script at 105 mW, slow corner
     - 0.39% VDD, 1.08% VSS, fed at every TopMetal1 strap
     - 0.741% VDD, 1.130% VSS, fed at the TopMetal2 crossings
   * - Coverage, lines and branches
     - 98.9% and 97.5%
     - 99.06% and 97.84%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20; the lane survivor proved equivalent to its unit, the tracking
       survivor caught by the tracking unit bench
   * - Timing exceptions, endpoints under them
     - 14, 2,608
     - 14, 2,608; none inside ``sym_clk`` (own check)
   * - DRC (main rules), LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The drop moved with the layout more than with the feed. On R09's layout, fed at every TopMetal1
strap, the sign-off read 0.128% and the own estimate 0.741% on VDD and 1.130% on VSS, so the
sparser feed of R10 adds little: the TopMetal1 straps run the whole core height and the
crossings lie 200 um apart along them. Both rails stay under a third of the 3% limit.

Not run in R10: the reading of the handed-off constraints against the project's constraints in
OpenROAD (done on R08's views), LANES = 2, and the kit's extra and density DRC rules.
