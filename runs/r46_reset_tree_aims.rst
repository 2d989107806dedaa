R46: marked trees and the clear trees' aim
==========================================

R46 is the series of placement and clock-tree trials (``make place cts``, then ``route eco`` on
the one that passed, eight threads, both macros) that settled how the trees are built and what
their aim is. Each trial changed what the one before it showed to be the cause.

.. list-table:: Trials, ``sym_clk`` clear net at the slow corner
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - ``frx``
     - ``frx_x2``
   * - 1. Nets and buffers marked, tree after global placement, first trunk repeater 0.7 mm
       from the select. Aim: recovery slack of half the period.
     - latest arrival 4.65 ns with ideal clocks: the select (``sg13g2_mux2_1``) took 0.73 ns on
       the trunk wire, and one leaf of 6 loads spread over 1,281 um
     - passes placement
   * - 2. A trunk repeater beside the select, leaves cut at 150 um
     - recovery +3.895 ns at placement, +3.675 ns after the clock tree against 3.845 ns. A
       single-load leaf stood 342 um from its flip-flop, which setup repair had moved after
       the tree was built.
     - +4.512 ns after the clock tree, passes
   * - 3. Trees built after setup repair, ``sg13g2_buf_4`` leaves
     - +4.026 ns at placement, but the clock stage stopped on its own aim: insertion 2.050 ns
       against 2.0 ns
     - passes
   * - 4. Clear pins held apart during global placement
     - insertion 1.985 ns, recovery +3.651 ns after the clock tree: the top buffer drove five
       branches of about 1.2 mm, the farthest in 0.92 ns
     - passes
   * - 5. A repeater every 500 um on long branches
     - +3.762 ns after the clock tree against 3.845 ns: the synchronizer's clock arrived at
       2.00 ns and the capturing flip-flop's at 1.51 ns, so the clock's own skew took 0.49 ns
     - passes
   * - 6. Aim restated on the tree's own delay, ``(T - 1.25 ns) / 2``
     - delay 3.086 ns against 3.22 ns after the clock tree, insertion 1.985 ns; routed 2.532 ns
     - delay 3.271 ns against 3.61 ns; routed 2.611 ns

The first aim asked for a recovery slack of half the period on the real clock. On ``frx`` at
7.69 ns that left the tree about 3.6 ns less the clock's own skew between the synchronizer in
the southwest corner and the capturing flip-flop, which the clock stage does not plan and which
took 0.49 ns here. The restated aim takes the skew at its limit of 0.6 ns and holds the tree's
own delay to half of what the recovery check then leaves (specification, Reset distribution),
so the reset stage answers for what it builds. Recovery itself is still checked in every scene.

Trials that were tried and dropped:

- Trial 3 and trial 2 both had the clear pins on their nets during global placement and gave
  the clock tree 2.050 and 1.873 ns of insertion, and trial 4 with the pins held apart 1.985 ns,
  so the effect of holding them apart was not separated from the other changes. The pins stay
  apart because the clear net carries no data to place by.
- Moving the synchronizers beside their pins after global placement instead left the port reset
  gate, which reads the select, 0.3 pF of wire away: the select took 1.35 ns and the tree's
  delay was 4.707 ns on ``frx`` against 3.22 ns.
- A tree built from the top down in quarters gave 3.737 ns on ``frx`` and 3.820 ns on
  ``frx_x2`` against 3.22 and 3.61 ns, and 5,526 repeaters on the scan enable of ``frx_x2``.
- Leaving one load free on every net of the trees (at most 7 on the upper levels too) moved the
  clock tree's insertion on ``frx`` to 2.004 ns against its aim of 2.0 ns.

.. code-block:: text

   reset: u_rst_sym  tree delay 3.086 ns from the synchronizer's clock edge, aim 3.220 ns, in slow   (frx, clock stage)
   cts: sym_clk insertion 1.985 ns, aim 2.000 ns                                                    (frx)
   reset: u_rst_sym  tree delay 3.271 ns from the synchronizer's clock edge, aim 3.610 ns, in slow   (frx_x2, clock stage)

The passing trial was routed. ``make reset-tree`` read a delay of 2.532 ns on ``frx`` and
2.611 ns on ``frx_x2`` on the routed wires, recovery +4.371 and +5.214 ns and removal +0.607 and
+0.594 ns at the fast corner. The sign-off's slack and electrical checks of ``frx_130`` on that
database passed with +0.118 ns of setup (release 3.1: +0.410 ns) and +0.142 ns of hold. This
configuration is commit 0658d6c. Its first record runs (R47) stopped and led to two more fixes
before run R48 recorded release 4.1.
