R14: release 1.1
================

R14 is the release run of version 1.1, which is commit 50c1d02. It was made in a fresh clone of
that commit next to the project folder with an empty build folder, by following the README:
``make release``. That rebuilt release 1.0 from its RTL to GDS and its views, signed off its
configuration with the release bars and ran the project's own checks on its database. It then
applied the FREQUENCY patches to copies, synthesized them, ran the ECO on release 1.0's routed
database, wrote release 1.1's GDS and views, signed off release 1.1's configuration with the
release bars and ran the own checks on the ECO database. It took 87 minutes 41 seconds of wall
time at eight threads (435 minutes of processor time).

.. code-block:: text

   SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_frequency: 31 passed; not applicable: rebuilt, levels, faults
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
   eco verif: pass
   eco verif-reset-gates: pass
   eco clock-report: pass
   eco reset-paths: pass
   eco exceptions: pass
   eco ir: pass
   eco check-floorplan: pass

Nothing is open: ``signoff/pending`` is empty, the lock was compared, and both records passed
against ``runs/signoff.csv`` (release 1.0's figures from R08's recording, release 1.1's from
R13's). Release 1.0's figures did not move: every sign-off and own figure equals R10's and R11's
(setup +0.520 ns, hold +0.077 ns, 56,094 synthesized and 72,822 placed cells, 58.9 mW, insertion
1.638 ns, skew 0.293 ns, header latency 12, drop 0.741% and 1.130%), and its LEF, Liberty,
netlist and SPEF equal those that this project's build folder had made earlier in the session.
Release 1.1's sign-off figures and own figures equal R13's, and its views are byte for byte those
of the build that R13 signed off. The ECO's figures and the comparison of every target with
release 1.0 are in ``runs/r12_frequency_eco.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, slow / typical / fast
     - +0.520 / +1.421 / +1.951 ns
     - +0.488 / +1.402 / +1.939 ns
   * - Hold slack, worst
     - +0.077 ns
     - +0.082 ns
   * - sym_clk insertion and skew (own script)
     - 1.638 and 0.293 ns
     - 1.639 and 0.290 ns
   * - Header latency, throughput
     - 12 cycles, 118.06 Msym/s
     - 12 cycles, 118.06 Msym/s
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - none
     - 975, 243, 0, 0; 1,799

Not run in R14: the kit's extra and density DRC rules, as the sign-off allows above 10,000 cells,
and the mutant proofs and the drop's bad feed on the ECO database, which check the flow and the
release 1.0 RTL rather than the change.

CI (``.ci/run`` with an empty HOME on a fresh clone of commit 753ad7f, which adds records,
documents and the frozen-exception bad input to 50c1d02) gave 16 steps passed and none failed in
12 minutes 56 seconds, release 1.1's lock, design and bench checks on the patched copies among
them (60 s).
