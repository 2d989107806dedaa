R52: record run of release 4.2
==============================

R52 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e814e4c, with the
build folder on an empty cache, from 16:44 to about 19:00 UTC on 2026-12-22. It rebuilt both
macros side by side from their RTL to GDS and views at eight threads, signed off ``frx_130``,
``frx`` and ``frx_x2`` one after the other with the record flag, which wrote their figures into
``runs/signoff.csv``, and ran every own check on both databases. Its RTL and flow for ``frx``
are those of run R50, and every stage figure and sign-off figure of ``frx`` equals R50's.
``frx_x2`` took all its signal pins from the table of release 4.0's pins.

.. list-table:: Worst slack after each stage, slow corner for setup, fast for hold, functional mode (ns)
   :header-rows: 1

   * - Stage
     - ``frx`` setup
     - ``frx`` hold
     - ``frx_x2`` setup
     - ``frx_x2`` hold
   * - placement (ideal clocks)
     - +0.140
     - -0.260
     - +0.409
     - -0.278
   * - clock tree
     - +0.103
     - +0.100
     - +0.577
     - +0.100
   * - global route
     - +0.069
     - +0.163
     - +0.265
     - +0.176
   * - detailed route
     - +0.256
     - +0.088
     - +0.131
     - +0.025
   * - ECO (one round each: 52 and 251 cells changed)
     - +0.256
     - +0.151
     - +0.131
     - +0.139
   * - sign-off (``frx`` at 7.69 ns, ``frx_x2`` at 8.47 ns)
     - +0.286
     - +0.130
     - +0.437
     - +0.154

.. code-block:: text

   frx_130: SIGNOFF PASS frx_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx: SIGNOFF PASS frx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx_x2: SIGNOFF PASS frx_x2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lef_compare: 0 differences in outline and pins   (frx_x2, against release 4.0's LEF summary)
   reset: u_rst_sym  tree delay 2.443 ns from the synchronizer's clock edge, aim 3.220 ns, in slow
   reset: u_rst_sym  tree delay 2.539 ns from the synchronizer's clock edge, aim 3.610 ns, in slow   (frx_x2)

Against release 4.1's record run R48, ``frx`` loses 0.016 ns of setup at 7.69 ns (+0.286 against
+0.302 ns) and 0.021 ns of hold (+0.130 against +0.151 ns). Its worst setup path is now the read
of ``u_bank_4`` into its read-data flop ``rdata_q[51]``, where R48's ran from ``u_bank_0``'s
read-data flop into the deinterleaver's read side. The clock tree comes out at 1.884 ns of
insertion and 0.468 ns of skew (R48: 2.028 and 0.487 ns), and the port registers' spread at
0.361 ns (R48: 0.480 ns). Sign-off's workload power is 46.8 mW at 130 MHz (goal 61.9 mW) and
42.5 mW at 118 MHz.

``frx_x2`` loses setup against R48 (+0.437 against +0.827 ns). Its worst path runs inside the
Chien search, from ``term_q[6][3]`` to ``sum_q[15][4]``, as in R50 (+0.467 ns), where R48's ran
inside the second demapper lane (``s4_ci`` to ``s5_difference``). The flow's own extraction reads it at +0.131 ns after routing, so
the ECO stage, whose margin is 0.1 ns, left it alone. Its clock tree reaches 2.043 ns of
insertion with 0.470 ns of skew (R48: 1.987 and 0.449 ns), within the clock stage's own aim of
2.2 ns for this outline, and the workload power is 66.9 mW (R48: 66.4 mW). The throughput goal
(236.13 against 236.0 Msym/s) and the outline goal are met.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - ``frx``
     - ``frx_x2``
   * - scan shift, reset RTL and gates, latency, throughput
     - pass; 12 cycles; 130.04 and 118.06 Msym/s
     - pass; 12 cycles; 236.13 Msym/s
   * - clock report
     - pass, insertion 1.884 ns, skew 0.468 ns, port spread 0.361 ns
     - pass, insertion 2.043 ns, skew 0.470 ns, port spread 0.406 ns
   * - reset distribution
     - pass at slow, typical and fast, and its bad input fails
     - pass at slow, typical and fast
   * - reset paths, exceptions, mode timing
     - pass
     - pass
   * - own drop, bad feed, current density
     - 0.388% ``VDD``, 0.491% ``VSS`` at 124 mW; bad feed fails; 0.172 of the limit
     - 0.690% ``VDD``, 0.728% ``VSS`` at 133 mW; bad feed fails; 0.176 of the limit
   * - mutant proofs and catches
     - pass
     - not run at two lanes
   * - floorplan check, spares
     - pass, 94 groups, farthest cell 147.1 um
     - pass, 120 groups, farthest cell 142.7 um
   * - full nets near the spares
     - pass, 42 of 94 groups see no reset net, none only full ones
     - pass, 57 of 120 groups see no reset net, none only full ones
   * - LEF against its reference
     - 0 differences (release 2.0's)
     - 0 differences (release 4.0's)
   * - power at three corners, macro power
     - pass
     - pass

The sign-off's RTL check compared the RTL with the routed netlist with ``scan_en`` and
``test_mode`` at 0 only, and rested some compare points on 20,000 random cycles instead of a
proof: 743 of 23,569 for ``frx_130``, 294 of 23,569 for ``frx`` and 1,318 of 28,645 for
``frx_x2``. DRC ran the kit's main rules only, without density.
