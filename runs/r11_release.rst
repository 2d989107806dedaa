R11: release 1.0
================

R11 is the release run of version 1.0, which is commit b38695a. It was made in a fresh clone of
that commit next to the project folder with an empty build folder, by following the README:
``make release``. That rebuilt the block from the RTL through synthesis, floorplan,
placement, clock tree, routing and the ECO stage to GDS, wrote every hand-off view (GDS, LEF,
Liberty at slow and fast, routed netlist, SPEF, and the stand-alone constraints of both modes,
each read back in plain OpenSTA at both corners), ran ``signoff run signoff/frx.toml --release``
on the final database and then the project's own checks. It took 33 minutes 31 seconds of wall
time at eight threads (185 minutes of processor time).

.. code-block:: text

   SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verif: pass
   verif-reset-gates: pass
   clock-report: pass
   reset-paths: pass
   exceptions: pass
   ir: pass
   test-ir: pass
   prove-mutants: pass
   catch-mutants: pass
   check-floorplan: pass

Nothing is open: ``signoff/pending`` is empty, and the lock was compared. Every figure of the
sign-off report equals R10's except the simulator's own run time (19.3 s against 20.5 s), and
the project's own figures are equal. The LEF, both Liberty views, the netlist, the SPEF and both
constraint files are byte for byte those of R10. The GDS differs only in the dates of its library
and structure records: with those blanked, its 9,548,179 records are equal. The README's targets
table, the integration notes and ``runs/signoff_excerpt.txt`` therefore hold R11's figures as
well as R10's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
   * - Setup slack, func, slow / typical / fast
     - +0.520 / +1.421 / +1.951 ns
   * - Hold slack, func, slow / typical / fast
     - +0.361 / +0.192 / +0.093 ns
   * - Setup and hold slack, shift, worst
     - +10.686 ns and +0.077 ns
   * - sym_clk insertion and skew, flip-flops and SRAM clock pins, slow corner
     - 1.638 ns and 0.293 ns
   * - Header latency, RTL and routed netlist
     - 12 cycles
   * - Sustained throughput
     - 118.06 Msym/s
   * - Static drop, sign-off at 58.9 mW and own at 105 mW, chip's TopMetal2 feed
     - 0.061% and 0.741% on VDD, 0.131% and 1.130% on VSS
   * - Synthesized cells, placed cells, utilization after routing
     - 56,094, 72,822, 49.8%
   * - Coverage, lines and branches; mutants, all and control
     - 99.06% and 97.84%; 29 of 30 and 19 of 20
   * - DRC (main rules), LVS, antenna
     - 0, clean, 0

Not run in the release: the kit's extra and density DRC rules (left out by the release bars
above 10,000 cells), LANES = 2, and a reading of the handed-off constraints against the
project's own in OpenROAD, which was done on R08's views only.
