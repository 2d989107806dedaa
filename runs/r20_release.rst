R20: release 2.0
================

R20 is the release run of version 2.0, commit 82a5934. It was made in a fresh clone of that
commit next to the project folder with an empty build folder, by following the README: ``make
release``. That rebuilt the block from its RTL to GDS and its views, signed it off with the
release bars against the figures that R19 recorded, and ran the project's own checks on the
release database. It took 44 minutes 40 seconds of wall time at eight threads.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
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
   full-nets: pass

Nothing is open: ``signoff/pending`` is empty, the lock was compared and the record check passed.
Every sign-off and own figure equals R19's, and the DEF, LEF, Liberty, netlist, SPEFs and
constraints that R20 wrote are byte for byte those of R19.

LEF and floorplan against release 1.1
-------------------------------------

``scripts/lef_compare.py`` compared the release's LEF with release 1.1's from run R14:

.. code-block:: text

   outline: 2475.84 x 1776.6 um -> 2475.84 x 1776.6 um
   pins: 509 -> 509, 0 added, 0 removed, 0 with another layer or shape
   antenna figures: 491 pins differ
   obstruction Metal1: 6 rectangles, 4283243 um2 -> 6 rectangles, 4283243 um2
   obstruction Metal2: 3575 rectangles, 3140050 um2 -> 4091 rectangles, 3146466 um2
   obstruction Metal3: 3526 rectangles, 3172784 um2 -> 3452 rectangles, 3201905 um2
   obstruction Metal4: 3901 rectangles, 3247069 um2 -> 4132 rectangles, 3234114 um2
   obstruction Metal5: 3734 rectangles, 2273660 um2 -> 3888 rectangles, 2307923 um2
   obstruction TopMetal1: 42 rectangles, 4221091 um2 -> 42 rectangles, 4221091 um2
   lef_compare: 0 differences in outline and pins

The outline and every pin's layer and shape are release 1.1's. The antenna figures of 491 pins
and the obstructions on Metal2 to Metal5 follow the new routing, and the Metal1 and TopMetal1
obstructions are unchanged. The final DEF's eight macros have release 1.1's places and
orientations, and its SPECIALNETS section, which holds the supply grid, equals release 1.1's
line for line (both read from the DEFs and compared, outside the make targets).

Spare groups
------------

The layout picture of the release database marks the 94 spare groups (``runs/frx.png``). The
floorplan check found every group complete, tied and open, with no spare on a clock net or a
chain, and every standard cell within 145.2 um of a group.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R13, R14)
     - Release 2.0 (R19, R20)
   * - Setup slack, func, slow / typical / fast
     - +0.488 / +1.402 / +1.939 ns
     - +0.571 / +1.696 / +2.139 ns
   * - Hold slack, func, slow / typical / fast
     - +0.350 / +0.194 / +0.094 ns
     - +0.331 / +0.153 / +0.051 ns
   * - Setup and hold slack, shift, slow
     - +10.588 and +0.260 ns
     - +11.210 and +0.222 ns
   * - Hold slack, worst of all modes and corners
     - +0.082 ns
     - +0.051 ns (``scan_in[6]`` to its chain's first flip-flop, fast)
   * - Port skew, slow: sym_clk, cfg_clk (limits 0.5 and 1.2 ns)
     - 0.070, 0.364 ns
     - 0.144, 0.010 ns
   * - sym_clk insertion and skew, own script (limits 2.7 and 0.6 ns)
     - 1.639 and 0.290 ns (nominal wires)
     - 2.175 and 0.398 ns (wires scaled by 1.12)
   * - Header latency, throughput
     - 12 cycles, 118.06 Msym/s
     - 12 cycles, 118.06 Msym/s
   * - Static drop, sign-off VDD / VSS, own VDD / VSS
     - VSS 0.131%, 0.741% / 1.130%
     - 0.061% / 0.074%, 0.630% / 0.682%
   * - Cells synthesized, placed
     - 56,598, 73,554
     - 56,598, 75,311 (1,692 spares)
   * - Utilization of the core, final
     - 50.1%
     - 50.7%
   * - Power on the workload, typical
     - 59.4 mW
     - 60.3 mW
   * - Coverage, lines and branches
     - 99.08%, 97.87%
     - 99.08%, 97.87%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - Testbench runs
     - 12
     - 12 (``frequency_rounds`` added, ``resets`` and ``reset_config`` in one run)

Every target of the specification holds. The worst hold slack fell from +0.082 to +0.051 ns,
on a scan input path that the flow's functional constraints leave untimed (R19). The clock tree
is deeper than release 1.1's and its insertion rose by 0.54 ns, of which 0.11 ns is the scaled
capacitance that the clock script now applies (specification, Clock tree).

Not covered by the release run
------------------------------

The CI steps are not part of a release run. On a fresh clone of the tree after R20, continuous
integration passed 15 steps and failed the unit benches: the register-port bench still expected
release 1.0's ID and an unmapped 0x06, and the front-end and tracking benches left the new seed
inputs open. The benches were brought to release 1.1's ports and ID after the release, in
``tb/unit`` alone, and all ten pass. Continuous integration (``.ci/run`` with an empty HOME on
a fresh clone of commit 54863b9) then passed all 16 steps in 10 minutes 37 seconds. No RTL,
constraint or flow file changed, so R20's database and figures stand. The mutant catch of the release run uses the tracking bench, which passed
both before and after the change.

No metal-only ECO has used the spares yet, so the antenna diodes of finding DR2-03 and the rule
that a used spare is renamed are untried. The kit's stricter antenna deck and its extra and
density DRC rules were not run.
