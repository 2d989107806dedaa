R06: whole sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of the repository with an
empty build folder. It synthesized the frozen RTL, took it through the flow with the read-data
flops placed at the SRAM pins (R05) to GDS and the hand-off views, ran the whole sign-off, and
then the project's own checks on the routed netlist. It took 31 minutes at eight threads, 27 of
them the sign-off. The sign-off ended SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (record because the run wrote ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.823 ns (``u_bch_bm.odd_select_q`` to ``u_bch_bm.factor_q``)
   * - Hold slack, worst over modes and corners
     - +0.072 ns (shift, fast corner); func fast +0.075 ns
   * - sym_clk mean arrival and skew over registers (sign-off)
     - 1.788 ns and 0.269 ns
   * - sym_clk insertion and skew over flip-flops and SRAM clock pins (own script)
     - 1.882 ns and 0.347 ns
   * - Power on the workload, typical corner
     - 58.3 mW
   * - Static drop (sign-off, fed over the TopMetal1 supply pins)
     - 0.07% (0.83 mV)
   * - Static drop (own script, 105 mW at 0.2 toggles a cycle, slow corner)
     - 0.35% on VDD, 0.74% on VSS
   * - Synthesized cells, placed instances, utilization
     - 54,718, 70,806, 49.2%
   * - Die and core
     - 2475.84 x 1776.60 um (4.3986 mm2), 2455.68 x 1753.92 um
   * - Wire length, vias
     - 4.56 m, 512,623
   * - DRC (kit deck, main rules), router violations, LVS
     - 0, 0, pass
   * - Coverage, mutants
     - 98.6% of lines, 97.4% of branches; 96.7% of all, 95% of control mutants
   * - Throughput, header latency
     - 118.06 Msym/s, 12 cycles

Not covered by this run: the kit's extra DRC rules and density rules (left out, as the
sign-off allows above 10,000 cells), timing with delays in the gate-level simulations, and
an IR-drop analysis against the chip's real bump positions.
