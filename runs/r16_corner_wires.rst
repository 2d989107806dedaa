R16: wires per corner against sign-off
======================================

R16 is R15 with the pins from the table (commit b5014bb), built with ``make views``, and the
sign-off's slack, electrical and clock checks run on its final database (``signoff run
signoff/frx.toml --only slack,electrical,clocks``). All three passed. ``lef_compare`` found no
difference in the outline or any pin against release 1.1.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast (func)
   * - Placement (ideal clocks)
     - +0.039
     - -0.261
   * - Clock tree
     - +0.651
     - +0.100
   * - Global route
     - +0.057
     - +0.169
   * - Detailed route
     - +0.383
     - +0.050
   * - ECO stage (37 cells changed, 30 of them hold buffers)
     - +0.383
     - +0.099
   * - Sign-off
     - +0.679
     - +0.096

Hold agrees within 3 ps. Setup does not: both read the same worst path, from
``u_bch_bm.odd_select_q[2]`` to ``u_bch_bm.factor_q[7]``, but its data path takes 7.298 ns in
the flow and 7.013 ns in the sign-off. Both scale the same extraction rules by 1.12, but the
layout tool's extraction gives 806.7 pF of wire capacitance over all nets, 2.5% more than the
sign-off's 787.1 pF, and up to 12% more on single nets of the path (36.5 against 32.5 fF at
``_087148_``). The flow's setup figures are therefore about 0.3 ns pessimistic after routing,
which costs repair effort but no sign-off miss. Its extraction was kept, because it is the
layout tool's own and errs on the safe side.

The ECO stage repaired hold on 30 endpoints. Hold repair at global route aims at +0.2 ns on
the estimated wires, and the extracted wires of detailed routing, which are shorter than the
estimates at the fast corner's 0.88, leave some endpoints below the ECO's margin of 0.05 ns.
