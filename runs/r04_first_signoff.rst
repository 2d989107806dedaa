R04: first whole sign-off runs
==============================

The routed layout in ``build/flow`` (54,718 synthesized cells, 68,042 placed instances, 48.7%
utilization) was given to the sign-off command four times, each run whole (about 27 minutes
at eight threads). Each run's failures led to one fix, and the fourth run gave SIGNOFF PASS
with every check passed or not applicable. ``runs/signoff_excerpt.txt`` has the report lines
and ``runs/timing_excerpt.txt`` the worst paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed checks
     - Cause
     - Fix
   * - 1
     - structure, electrical, slack (stopped after 13 checks)
     - 16 unread ``cfg_wdata`` bits, 184 ports with no buffer, -0.014 ns of hold into an SRAM
       address pin at the fast corner
     - the upper write-data bits allowed with their reason, ports buffered after global
       placement, 0.15 ns of hold margin in the repair on global routes
   * - 2
     - gatesim, drc, record
     - a bench in mid-edit held the LLR restart pause to 4 cycles where the design takes 5; a
       185 um Metal1 wire 0.18 um under bank 5 (M1.e, three markers); no recorded figures
     - the bench's bound set to the design's 5 cycles, detailed routing from Metal2 up,
       ``--record``
   * - 3
     - gatesim (two stale pending rows only)
     - the gate-level runs passed under rows written for run 2
     - rows removed
   * - 4
     - none
     -
     - SIGNOFF PASS

Figures of run 4:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow_1p08V_125C
     - +0.017
     - +0.234
   * - func
     - fast_1p32V_m40C
     - +2.293
     - +0.057
   * - shift
     - slow_1p08V_125C
     - +11.532
     - +0.243
   * - shift
     - fast_1p32V_m40C
     - +16.523
     - +0.057

Power on the workload was 57.4 mW and the static drop 0.045% of the supply, fed over the
TopMetal1 supply pins. The mean ``sym_clk`` arrival read by the sign-off was 1.907 ns with
0.245 ns of skew over the registers. The project's own clock script, over every flip-flop
and SRAM clock pin, read 2.033 ns of insertion and 0.357 ns of skew. DRC (the kit's main
rules, extra rules off as allowed above 10,000 cells) and LVS found nothing.

The setup margin of +0.017 ns is thin. The worst path runs from ``u_bank_1``'s A_DOUT[42]
through two inverters carrying 68 and 86 fF of wire to ``rdata_q[42]``: the read-data flops
were not placed beside the macro pins, as the specification requires. Placing them there is
the next change to the flow.

The project's reset check on the gate-level netlist failed for ``scan_out[7]`` at power-up,
because the check sampled the ``cfg_clk`` chain's output on ``sym_clk`` edges; that is a fault
of the check and is listed as pending until it is corrected.
