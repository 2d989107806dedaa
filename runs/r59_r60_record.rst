R59 and R60: record runs of release 4.3
=======================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with the build folder
on an empty cache. Each rebuilt both macros side by side from their RTL to GDS and views at
eight threads, signed off ``frx_130``, ``frx`` and ``frx_x2`` one after the other with the
record flag, which writes their figures into ``runs/signoff.csv``, and ran every own check on
both databases. The RTL and flow are those of trial R58 (runs R54 to R58).

R59, at commit f845e3c from 23:36 UTC on 2026-12-22, built both macros, signed off ``frx_130``
and ``frx`` (SIGNOFF PASS, 29 passed each) and passed every own check of ``frx``. The end of the
work session stopped it while ``frx_x2`` was being signed off, so it recorded no figures of
``frx_x2`` and none of its own checks, and its ``runs/signoff.csv`` was not committed. Its
routed DEFs, LEFs and netlists were byte for byte R58's.

R60, at commit 4b10c73 from 01:25 to 02:32 UTC on 2026-12-23, repeated R59. The commits
between f845e3c and 4b10c73 add records and documents only. Every stage figure and
every sign-off figure of ``frx`` equals R59's.

.. list-table:: Worst slack after each stage, slow corner for setup, fast for hold, functional mode (ns)
   :header-rows: 1

   * - Stage
     - ``frx`` setup
     - ``frx`` hold
     - ``frx_x2`` setup
     - ``frx_x2`` hold
   * - placement (ideal clocks)
     - +0.127
     - -0.259
     - +0.542
     - -0.262
   * - clock tree
     - +0.244
     - +0.100
     - +0.480
     - +0.100
   * - global route
     - +0.125
     - +0.174
     - +0.202
     - +0.158
   * - detailed route
     - +0.465
     - +0.038
     - -0.505
     - +0.041
   * - ECO (one round each: 95 and 166 cells changed)
     - +0.465
     - +0.121
     - +0.081
     - +0.139
   * - sign-off (``frx`` at 7.69 ns, ``frx_x2`` at 8.47 ns)
     - +0.476
     - +0.136
     - +0.335
     - +0.153

.. code-block:: text

   frx_130: SIGNOFF PASS frx_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx: SIGNOFF PASS frx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frx_x2: SIGNOFF PASS frx_x2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   reset: u_rst_sym  tree delay 2.441 ns from the synchronizer's clock edge, aim 3.220 ns, in slow
   reset: u_rst_sym  tree delay 2.553 ns from the synchronizer's clock edge, aim 3.610 ns, in slow   (frx_x2)

Against release 4.2's record run R52, ``frx`` gains 0.190 ns of setup at 7.69 ns (+0.476 against
+0.286 ns) and 0.006 ns of hold (+0.136 against +0.130 ns). Its worst setup path is again the
read of an SRAM bank into its read-data flop, now ``u_bank_2``'s ``A_DOUT[23]``, and its worst
hold path runs from ``scan_in[7]`` into the scan input of ``u_regs.wdata_q[22]``. The clock tree
comes out at 2.049 ns of insertion and 0.486 ns of skew (R52: 1.884 and 0.468 ns), so the
insertion aim of 2.1 ns is nearly used, and the port registers' spread at 0.264 ns (R52:
0.361 ns). Sign-off's workload power is 47.1 mW at 130 MHz (goal 61.9 mW) and 42.8 mW at
118 MHz (R52: 46.8 and 42.5 mW). The wire length rose from 4.55 to 4.76 m. Global routing listed
1,416 congested places against 514 in release 4.2 and finished, with 2,174 of its cell edges
over their reduced capacity by 4,407 tracks in all, but none over its real tracks.

``frx_x2`` loses setup against R52 (+0.335 against +0.437 ns). Its worst path still runs
inside the Chien search, now from ``term_q[3][4]`` to ``sum_q[9][6]``. Detailed routing left the
same path at -0.505 ns, and the ECO stage's sizing brought it to +0.081 ns in the flow's own
extraction. The clock tree reaches 1.988 ns of insertion with 0.441 ns of skew (R52: 2.043 and
0.470 ns), the port registers' spread is 0.310 ns (R52: 0.406 ns), and the workload power is
67.3 mW (R52: 66.9 mW). The throughput goal (236.13 against 236.0 Msym/s) and the outline goal
are met. Hold is +0.153 ns (R52: +0.154 ns).

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - ``frx``
     - ``frx_x2``
   * - scan shift, reset RTL and gates, latency, throughput
     - pass; 12 cycles; 130.04 and 118.06 Msym/s
     - pass; 12 cycles; 236.13 Msym/s
   * - clock report
     - pass, insertion 2.049 ns, skew 0.486 ns, port spread 0.264 ns
     - pass, insertion 1.988 ns, skew 0.441 ns, port spread 0.310 ns
   * - reset distribution
     - pass at slow, typical and fast, clear tree 2.441 ns with 346 repeaters and a longest
       string of 4, ``scan_en`` string 4, ``test_mode`` string 2; its bad input fails
     - pass at slow, typical and fast, clear tree 2.553 ns with 349 repeaters and a longest
       string of 4, ``scan_en`` string 4, ``test_mode`` string 2
   * - reset paths, exceptions, mode timing
     - pass
     - pass
   * - own drop, bad feed, current density
     - 0.408% ``VDD``, 0.652% ``VSS``; bad feed fails; 0.158 of the limit
     - 0.380% ``VDD``, 0.679% ``VSS``; bad feed fails; 0.162 of the limit
   * - mutant proofs and catches
     - pass
     - not run at two lanes
   * - floorplan check, spares
     - pass, 94 groups, farthest cell 145.7 um
     - pass, 120 groups, farthest cell 142.3 um
   * - full nets near the spares
     - pass, 39 of 94 groups see no reset net, none only full ones
     - pass, 56 of 120 groups see no reset net, none only full ones
   * - LEF against its reference
     - 0 differences (release 2.0's)
     - 0 differences (release 4.0's)
   * - power at three corners, macro power
     - pass
     - pass

The sign-off's RTL check compared the RTL with the routed netlist with ``scan_en`` and
``test_mode`` at 0 only, and rested some compare points on 20,000 random cycles instead of a
proof: 297 of 23,569 for ``frx_130``, 297 of 23,569 for ``frx`` and 644 of 28,645 for ``frx_x2``.
DRC ran the kit's main rules only, without density.
