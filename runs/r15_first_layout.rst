R15: first layout of release 2.0
================================

R15 laid out release 1.1's RTL from synthesis with the stages timing their wires per corner
(capacitance times 1.12 at the slow corner and 0.88 at the fast one) and without spare cells.
It ran ``make views`` in the project's build folder. Synthesis gave 56,606 cells.

The stages closed, but the LEF view did not keep release 1.1's pins. ``scripts/lef_compare.py``
against release 1.1's LEF from run R14 read:

.. code-block:: text

   outline: 2475.84 x 1776.6 um -> 2475.84 x 1776.6 um
   pins: 509 -> 509, 0 added, 0 removed, 488 with another layer or shape
   lef_compare: 488 differences in outline and pins

The floorplan stage had placed the pins with the pin placer inside each edge's range, and the
placer orders them by the netlist, which the FREQUENCY logic changed. The pins now come from a
table, ``flow/pins.txt``, written by ``scripts/pin_table.py`` from release 1.1's routed DEF,
which holds release 1.0's pins unchanged. The floorplan stage places each pin's shape from it
and fails on a port without a row or a row without a port.

The global-route figure below is one net: the router detoured the 0.49 pF net of
``max_cap23968`` around a congested area near (1728, 994) um, and two registers behind it read
-1.097 and -0.691 ns while the third worst path read +0.087 ns. Detailed routing did not detour
it.

.. list-table:: Worst slack printed by each stage (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - Placement (ideal clocks)
     - +0.209
     - -0.256
   * - Clock tree
     - +0.602
     - +0.100
   * - Global route
     - -1.097
     - +0.089
   * - Detailed route
     - +0.033
     - +0.064
   * - ECO stage (21 cells changed)
     - +0.107
     - +0.121

Sign-off was not run on this layout.
