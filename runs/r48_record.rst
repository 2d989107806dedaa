R48: record run of release 4.1
==============================

R48 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 38f5900, with the
build folder on an empty cache. It rebuilt both macros side by side from their RTL to GDS and
views at eight threads, signed off ``frx_130``, ``frx`` and ``frx_x2`` one after the other with
the record flag, which wrote their figures into ``runs/signoff.csv``, and ran every own check on
both databases. Every stage figure equals the working folder's last build.

.. list-table:: Worst slack after each stage, slow corner for setup, fast for hold, functional mode (ns)
   :header-rows: 1

   * - Stage
     - ``frx`` setup
     - ``frx`` hold
     - ``frx_x2`` setup
     - ``frx_x2`` hold
   * - placement (ideal clocks)
     - -0.491
     - -0.251
     - +0.429
     - -0.274
   * - clock tree
     - +0.272
     - +0.100
     - +0.993
     - +0.100
   * - global route
     - -0.333
     - +0.058
     - -1.088
     - +0.150
   * - detailed route
     - +0.233
     - +0.110
     - +0.523
     - +0.040
   * - ECO (``frx``: two rounds, hold +0.011 after the first)
     - +0.233
     - +0.152
     - +0.523
     - +0.162
   * - sign-off (``frx`` at 7.69 ns, ``frx_x2`` at 8.47 ns)
     - +0.302
     - +0.151
     - +0.827
     - +0.172

.. code-block:: text

   frx_130: SIGNOFF PASS frx_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx: SIGNOFF PASS frx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx_x2: SIGNOFF PASS frx_x2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   reset: u_rst_sym  tree delay 2.546 ns from the synchronizer's clock edge, aim 3.220 ns, in slow
   reset: u_rst_sym  tree delay 2.595 ns from the synchronizer's clock edge, aim 3.610 ns, in slow   (frx_x2)

The reset distribution of both macros meets its aims at every corner.

.. list-table:: ``sym_clk`` clear net at the slow corner, release 4.0's databases (R44) and R48
   :header-rows: 1

   * - Figure
     - ``frx``, R44
     - ``frx``, R48
     - ``frx_x2``, R44
     - ``frx_x2``, R48
   * - buffers, levels, longest string
     - 292, 16, 9
     - 322, 10, 4
     - 441, 36, 10
     - 330, 10, 4
   * - tree delay, aim
     - 5.034 ns, 3.22 ns
     - 2.546 ns, 3.22 ns
     - 6.009 ns, 3.61 ns
     - 2.595 ns, 3.61 ns
   * - recovery, slow; removal, fast (``func``)
     - +2.199 ns; +0.247 ns
     - +4.363 ns; +0.604 ns
     - +2.028 ns; +0.300 ns
     - +5.227 ns; +0.596 ns
   * - ``scan_en`` longest string
     - 5
     - 3
     - 12
     - 3

The specification's section Reset distribution gives the other nets and corners. Against release 3.1's record run
R35, ``frx`` loses setup at 7.69 ns (+0.302 against +0.410 ns) and gains hold (+0.151 against
+0.101 ns). Its clock tree comes out at 2.028 ns of insertion and 0.487 ns of skew on the routed
wires (release 3.1: 1.931 and 0.397 ns), over the clock stage's own aim of 2.0 ns on the
estimated wires but within the specification's 2.7 and 0.6 ns. Sign-off's workload power is
47.0 mW at 130 MHz (goal 61.9 mW) and 42.7 mW at 118 MHz.

``frx_x2`` gains setup against release 4.0's record run R40 (+0.827 against +0.494 ns): its
worst setup path in R40 was the reset pin's bounded path into the synchronizer, which now stands
38 um from the pin. Hold is +0.172 ns (R40: +0.154 ns), the clock tree 1.987 ns of insertion and
0.449 ns of skew, and the workload power 66.4 mW (R40: 67.0 mW). The throughput goal (236.13
against 236.0 Msym/s) and the outline goal of the specification's limits are met.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - ``frx``
     - ``frx_x2``
   * - scan shift, reset RTL and gates, latency, throughput
     - pass, chains of 970 flip-flops on 0 to 5, 967 on 6, 212 on 7; 12 cycles; 130.04 and 118.06 Msym/s
     - pass, chains of 1,208 flip-flops on 0 to 4, 1,207 on 5 and 6, 212 on 7; 12 cycles; 236.13 Msym/s
   * - clock report
     - pass, insertion 2.028 ns, skew 0.487 ns, port spread 0.480 ns
     - pass, insertion 1.987 ns, skew 0.449 ns, port spread 0.425 ns
   * - reset distribution, and its bad input
     - pass at slow, typical and fast, and the bad input fails
     - pass at slow, typical and fast (the bad input runs on ``frx``)
   * - reset paths, exceptions, mode timing
     - pass
     - pass
   * - own drop, bad feed, current density
     - 0.416% ``VDD``, 0.743% ``VSS`` at 125 mW; bad feed fails; 0.167 of the limit
     - 0.370% ``VDD``, 0.974% ``VSS`` at 132 mW; bad feed fails; 0.190 of the limit
   * - floorplan and spares, full nets
     - pass, farthest cell 147.3 um from a group; no group sees only full nets, 41 see no reset net
     - pass, farthest cell 143.2 um from a group; no group sees only full nets, 55 see no reset net
   * - LEF against release 2.0 (``frx``) and 4.0 (``frx_x2``)
     - outline and 509 pins equal
     - outline and 529 pins equal
   * - mutant proofs and catches, macro power, power at corners
     - pass; macros 5.48 mW and block 51.36 mW at 130 MHz with every access counted
     - pass; macros 9.54 mW and block 73.63 mW with every access counted (the mutant targets run on ``frx`` only)
