R40: first layout and sign-off of frx_x2
========================================

R40 took R39's placement of ``frx_x2`` through the clock tree, global and detailed routing and
the routed ECO stage (``make LEVEL=frx_x2 cts route eco gds``, eight threads), wrote its views,
renewed the sign-off feed points from its grid, and signed the routed database off with the
record flag. It is the derivative's first routed database and its record run.

.. list-table:: Worst slack after each stage, slow corner for setup, fast for hold (ns)
   :header-rows: 1

   * - Stage
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - placement (R39)
     - +0.615
     - -0.255
     - +12.491
     - +0.086
   * - clock tree
     - +0.025
     - +0.100
     - +13.541
     - +0.101
   * - global route
     - -0.050
     - +0.119
     - +11.078
     - +0.167
   * - detailed route
     - +0.289
     - +0.062
     - +11.517
     - +0.142
   * - ECO
     - +0.290
     - +0.142
     - +11.511
     - +0.142
   * - sign-off
     - +0.494
     - +0.154
     - +11.561
     - +0.154

After the clock tree the worst setup path was a recovery check from the reset synchronizer's
last stage into the tracking, through a string of 30 slew-repair buffers that placement had
laid along the reset net (7.71 ns of arrival). Routing's repair and extraction left it at
+2.04 ns at sign-off, so the reset net was not rebuilt. Global routing found no overflow
(1,085 gcell edges over their adjusted capacity, all with free tracks, as in ``frx``), and the
router ended with 0 violations and 0 antenna faults after two repair rounds (308 and 48 nets).

.. code-block:: text

   cts: sym_clk insertion 1.928 ns, aim 2.200 ns
   cts: sym_clk skew 0.363 ns, aim 0.500 ns
   cts: sym_clk port spread 0.336 ns, aim 0.500 ns
   FIGURE sym_clk_insertion_ns 1.992        (make clock-report on the routed database)
   FIGURE sym_clk_skew_ns 0.440
   FIGURE sym_clk_port_spread_ns 0.385

Every tap's own net kept at least two of its 8 loads free. The 512x64 clocks arrive from 0.084 ns
after to 0.098 ns before their read-data flops, and no read path is among sign-off's worst.

The sign-off passed 28 checks: every timing check in both modes at the three corners, DRC with
the main rules, LVS, antennas, the grid and static drop (0.043% on VDD, 0.073% on VSS), the
electrical rules, equivalence with the synthesized netlist and with the RTL, crossings,
coverage, mutants, power (67.0 mW on the workload at 118 MHz) and the goal on the die area. The
gatesim check failed one of its 24 items:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
        fail final/test=backpressure,seed=7,then=llr_ready: fails from ones: BENCH FAIL backpressure:
        unknown stream control 14 (cycle 21011)

The run reads the checkout as it goes, and the two-lane bench's tests for the mutant survivors
(commit aee2f8f and the merge after it) landed while it ran, so this item simulated the new case
files with the old bench. The gatesim check run again alone on the same database, with the bench
and cases of one commit, passed all 24 items. The mutant check's figures of this run (30 of 30
and 20 of 20) come from the same mixture and are not used. The mutant check on the bench of one
commit gives 29 of 30 and 18 of 20 (verification, Mutants at two lanes). ``runs/signoff.csv``
holds the 15 figures that the run recorded for ``frx_x2``.

The project's own checks on the same database all passed: scan shift through the 8 chains
(7 of 1,207 or 1,208 flip-flops on ``sym_clk``, 212 on ``cfg_clk``), four-state reset on the RTL
and the routed netlist, header latency of 12 cycles on both, throughput of 236.13 Msym/s, reset
paths, timing exceptions, the clock report, static drop, current density, the floorplan check,
full nets, both modes' timing, the LEF summary and the macro power count. Their logs are in the
build folder of this run, and the README's target table gives the figures.

Not done in this run: the release bars, a rebuild from a clean checkout (the release run does
both), and the extra DRC rules (over 10,000 cells a release runs the main rules alone).
