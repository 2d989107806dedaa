R29: release 3.0 recorded
=========================

R29 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 105df53: a rebuild
from synthesis at 7.69 ns to GDS and the views, a whole sign-off of the 130 MHz grade and then
of the 118 MHz grade on the same routed database, each writing its figures into
``runs/signoff.csv``, and the project's own checks. It took 82 minutes at eight threads, beside a
CI run on another clone.

.. code-block:: text

   SIGNOFF PASS frx_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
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
   mode-timing: pass
   lef-compare: pass

The record check is not applicable in a run that writes the record. The release run R30
compares against these figures.

Each stage of the flow printed its worst setup slack at the slow corner and hold slack at the
fast corner for both modes, and sign-off's are beside them.

.. list-table:: Flow against sign-off at 7.69 ns (ns)
   :header-rows: 1

   * - Stage
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - Placement (ideal clocks, hold not repaired)
     - +0.263
     - -0.261
     - +12.259
     - +0.086
   * - Clock tree
     - +0.166
     - +0.100
     - +11.544
     - +0.100
   * - Global route
     - +0.112
     - +0.143
     - +11.335
     - +0.194
   * - Detailed route
     - +0.288
     - +0.069
     - +11.878
     - +0.088
   * - ECO stage (129 cells changed, 215 nets routed again)
     - +0.288
     - +0.140
     - +11.877
     - +0.147
   * - Sign-off, ``frx_130``
     - +0.308
     - +0.136
     - +11.918
     - +0.161
   * - Sign-off, ``frx`` (8.47 ns)
     - +1.088
     - +0.136
     - +11.918
     - +0.161

The worst setup path of both grades runs from ``u_bank_5``'s macro to ``rdata_q[61]``, the bank
whose clock the tree advances least (0.131 ns). The worst functional hold is the bank address
into ``u_bank_2``'s macro, and the worst shift hold a link from ``scan_in[5]``, which the flow
now repairs. Sign-off's port skew is 0.280 ns, the clock script's spread of the 434 port
registers 0.271 ns.

.. list-table:: Release 3.0 against release 2.1 (R22)
   :header-rows: 1

   * - Figure
     - Release 3.0, 130 MHz
     - Release 3.0, 118 MHz
     - Release 2.1
   * - setup, func, slow / typical / fast (ns)
     - +0.308 / +1.763 / +2.295
     - +1.088 / +2.091 / +2.404
     - +0.571 / +1.696 / +2.139
   * - hold, func, slow / typical / fast (ns)
     - +0.431 / +0.267 / +0.136
     - the same
     - +0.333 / +0.152 / +0.051
   * - hold, shift, slow / typical / fast (ns)
     - +0.481 / +0.280 / +0.161
     - the same
     - +0.222 / +0.122 / +0.051
   * - insertion, skew, port registers (clock script, ns)
     - 1.823, 0.368, 0.271
     - the same
     - 2.175, 0.398, not measured
   * - sign-off port skew ``sym_clk`` (ns)
     - 0.280
     - the same
     - 0.144
   * - power on the workload, typical (mW)
     - 68.8
     - 62.5
     - 60.3
   * - throughput (Msym/s)
     - 130.04
     - 118.06
     - 118.06
   * - drop, sign-off / own VDD, VSS (%)
     - 0.064 / 0.376, 0.602
     - 0.058 / the same
     - 0.074 / 0.630, 0.682
   * - cells synthesized, placed
     - 56,367, 75,521
     - the same
     - 56,441, 75,311
   * - coverage lines, branches; mutants all, control
     - 99.08%, 97.88%; 29 of 30, 20 of 20
     - the same
     - 99.08%, 97.88%; 29 of 30, 20 of 20

The chains hold 970, 970, 970, 971, 969, 970 and 967 ``sym_clk`` flip-flops (chains 0 to 6) and
212 ``cfg_clk`` flip-flops (chain 7). The LEF's outline and its 509 pins equal release 2.0's, and
its obstructions differ on Metal2 to Metal5 only. The starting utilization is 46.7%, and every
standard cell lies within 146.5 um of one of the 94 spare groups. Header latency is 12 cycles on
the RTL and the routed netlist.

Not run here: the kit's extra and density DRC rules, left out as in every release since 1.0.
The own drop figure assumes 122 mW from its own activity of 0.2, the sign-off's its simulated
workload.
