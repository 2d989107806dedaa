R07: descrambling and port resets after the second plan review
==============================================================

A second review of the plan gave four findings (DR-10 to DR-13 in the design review). Two of
them changed the RTL after the freeze: the symbol input now removes the physical-layer
scrambling from every symbol after the header (DR-10), and every register that drives an output
port is reset through its data input instead of an asynchronous clear (DR-11). The other two
held already and gained bench cases.

DR-11 was shown on the routed database of R06 before any change. With the timer's clear and
preset arcs turned on, ``flow/reset_paths.tcl`` found 131 outputs driven through a clear, and
the handshake outputs missed their port budgets:

.. code-block:: text

   reset: ldpc_hard_ready is driven through a clear or preset from u_rst_sym.stage2_q$_DFF_P_/Q, slack -1.864 ns
   reset: dfr_valid is driven through a clear or preset from u_rst_sym.stage2_q$_DFF_P_/Q, slack -0.458 ns
   reset: ldpc_llr_valid is driven through a clear or preset from u_rst_sym.stage2_q$_DFF_P_/Q, slack 1.019 ns
   reset: 6789 asynchronous pins, 251 output ports checked, 131 reached through a clear or preset

The synchronised reset reached ``u_bch_syn.ready_q`` through a chain of slew buffers, so
``ldpc_hard_ready`` could fall 1.86 ns after the end of its port budget, inside the LDPC core's
capture window. Sign-off did not see it, because recovery at the clear pin was met and
the clear-to-output arc is not timed. The reset synchroniser now has a third stage. The port
registers are reset from the second and third stages through D and the rest of the domain is
cleared from the third, so every output changes on a clock edge.

The first route of the new RTL failed one sign-off item: setup repair at global route had
rebuffered a net without the capacitance margin, and sign-off read 326.8 fF against 300 fF on
``rebuffer17900/Y``. A second design repair after setup repair (``flow/route.tcl``) cleared it.
Then ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone, 34 minutes at eight threads,
and ended SIGNOFF PASS with 28 checks passed. The lock check was not applicable in that clone,
which stood outside the project folder, and it passes in the working checkout. The project's own
checks, the new reset path check included, passed in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Setup slack, func, slow corner
     - +0.823 ns
     - +0.542 ns (``u_bch_bm.odd_select_q`` to ``u_bch_bm.factor_q``)
   * - Hold slack, worst over modes and corners
     - +0.072 ns
     - +0.102 ns (func, fast corner)
   * - Recovery slack, func, slow corner
     - met, arrival 7.18 ns
     - +3.190 ns
   * - Outputs reached through a clear or preset
     - 131 (not checked then)
     - 0
   * - sym_clk mean arrival at the port registers, port skew (sign-off)
     - 1.788 ns, 0.167 ns
     - 1.600 ns, 0.088 ns
   * - sym_clk insertion and skew over flip-flops and SRAM clock pins (own script)
     - 1.882 ns and 0.347 ns
     - 1.746 ns and 0.336 ns
   * - Synthesized cells (sign-off count), scan flip-flops
     - 54,718, 6,789
     - 55,403, 6,890
   * - Utilization after routing, wire length
     - 49.2%, 4.56 m
     - 50.2%, 4.46 m
   * - Power on the workload, typical corner
     - 58.3 mW
     - 58.7 mW
   * - Static drop (sign-off, over the TopMetal1 supply pins)
     - 0.07%
     - 0.05% on VDD, 0.18% on VSS
   * - Static drop (own script, 105 mW, slow corner)
     - 0.35% on VDD, 0.74% on VSS
     - 0.39% on VDD, 1.08% on VSS
   * - Coverage, lines and branches
     - 98.6% and 97.4%
     - 98.9% and 97.5%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Throughput, header latency
     - 118.06 Msym/s, 12 cycles
     - 118.06 Msym/s, 12 cycles
   * - DRC (kit deck, main rules), LVS
     - 0, pass
     - 0, pass

Run R08 repeated ``make signoff SIGNOFF_FLAGS=--record`` on the landed commit in a clean clone
inside the project folder. It ended SIGNOFF PASS with 29 checks passed, the lock included, and
every recorded figure equal to R07's (``runs/signoff_excerpt.txt``).

The bench gained the run ``reset_config`` and new cases in ``control`` and ``registers``, and
all ten runs send scrambled frames. Not covered by this run: frames sent under a Gold code
other than the one the receiver is set to (the model tests cover it), misread headers in a
noisy channel, the kit's extra and density DRC rules, and an IR-drop analysis against the
chip's real bumps.
