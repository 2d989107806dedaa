R19: release 2.0 recorded
=========================

R19 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e7d0f1b: a rebuild
from synthesis to GDS and the views, a whole sign-off that wrote its figures into
``runs/signoff.csv``, and the project's own checks. It took 46 minutes at eight threads.

.. code-block:: text

   SIGNOFF PASS frx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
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
   full-nets: pass

The record check is not applicable in a run that writes the record. The figures replace release
1.0's in ``runs/signoff.csv``, and release 1.1's rows left it with the retired configuration.
The release run R20 compares against them.

Each stage of the flow printed its worst setup slack at the slow corner and hold slack at the
fast corner. Sign-off's are beside them.

.. list-table:: Flow against sign-off (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Cells changed by the stage's last repair
   * - Placement (ideal clocks, hold not repaired)
     - -0.004
     - -0.261
     -
   * - Clock tree
     - +0.466
     - +0.100
     -
   * - Global route
     - +0.114
     - +0.119
     -
   * - Detailed route
     - +0.371
     - +0.022
     -
   * - ECO stage
     - +0.371
     - +0.096
     - 19 (release 1.0: 17)
   * - Sign-off, func
     - +0.571
     - +0.051
     -

The flow reads setup 0.2 ns worse than sign-off on the routed database, for the reason found in
R16: the layout tool's extraction carries about 2.5% more wire capacitance than the sign-off's.
Sign-off's worst hold is the link from ``scan_in[6]`` to its chain's first flip-flop
(``u_regs.bch_len_error_q``, SCD), timed in both modes. The flow times the functional
constraints only, which leave the scan ports to the shift mode, so its own worst hold (+0.096 ns)
is a functional path. The ECO stage added 16 hold buffers and delay cells and resized one delay
cell and two wire buffers.
