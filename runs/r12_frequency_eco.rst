R12 and R13: the FREQUENCY ECO
==============================

Both runs signed off release 1.1's configuration (``signoff/frx_frequency.toml``) on the ECO
database that make builds from release 1.0's routed block, in this project's build folder. R12
ran every check but those of the testbench (``--only``, 25 checks). After its fix, R13 ran the
whole configuration with ``--record`` and gave SIGNOFF PASS.

The ECO
-------

Synthesis of the patched RTL gave 56,606 cells against release 1.0's 56,102 (6,998 registers
against 6,890). ``flow/eco_patch.py`` found 66 registers whose next state the change alters (the
32 read-data bits, the 24 bits of the frequency word, ``state_q``, ``sym_req_q``, ``sym_clear_q``,
``ack_q`` and five ``sym_index_q`` bits) and 108 new registers, and copied 689 cone cells. The
ECO stage then worked as follows (``build/eco/frequency/final/eco.log``):

.. code-block:: text

   eco: 831 cells from the patch, 243 swept, 1235 nets routed again
   worst slack max -0.34
   worst slack min -0.01
   eco: repair done, 1373 nets routed again in all
   worst slack max 0.27
   worst slack min 0.10

The 831 cells are the 689 cone cells, the 108 flops, 24 hold multiplexers for the seed register,
whose enable synthesis had put on a new clock gate, and ten new clock leaf buffers. Six port
buffers for ``cfg_wdata[23:18]``, which release 1.0 left unread, come on top. Of the new flops, 35
joined an existing leaf within 100 um, and the other 73 share the ten new leaf buffers
(seven on ``sym_clk``, three on ``cfg_clk``), because the ``sym_clk`` leaves near the register
block already drive eight flops each. Each new flop entered the scan chain of its clock ahead of
the nearest flop. Repair on the scaled extraction added 138 buffers, and the start cells kept
their size and place. The sign-off's frozen check counted:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - Goal
   * - ``cells_added``
     - 975
     - at most 1,200
   * - ``cells_removed``
     - 243
     - at most 450
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0
   * - ``nets_rerouted``
     - 1,799
     - at most 2,400

.. image:: frx_eco.png
   :alt: The block greyed, with the ECO's new flops, cone cells, leaf buffers, repair buffers and removed cells marked

The picture (``make eco-picture``, from R13's database) shows the change in two groups: the
register block in the south middle, with the seed transfer and the read-back capture, and the
tracking unit in the southwest, where the frequency word takes the seed.

R12
---

R12 failed two checks:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1184 s
           fail registers: 27 of 7004 registers' next states differ from the RTL: u_track.frequency[0], ...
           fail resets: 3 of 6996 registers' resets and sets differ from the RTL: u_regs.seed_fresh_q, u_regs.seed_pending_q, u_regs.xfer_seed_cancel_q
   ERROR goals        1 of 2 items passed, 0 s
           error bench_throughput_msym_s: this run measured no figure bench_throughput_msym_s

The three registers reset to 1. Synthesis stores each as its complement in a flop that resets
to 0, and names the flop ``NAME$_DFFE_PP1P_`` with no net called ``NAME``. The ECO had named the
new flops ``NAME_eco`` and their outputs ``NAME``, so the check paired the RTL register with a
net that holds its complement, and every register fed by the pending flag (the frequency word)
differed as well. The equivalence check with the ECO's netlist passed, so the logic was right and
only the names were wrong. The fix names each new flop as synthesis does and names its output
after the register only where the flop holds the register's own value. The goal error came from
running without the testbench, which measures the throughput that the locked goals ask for.

R13
---

.. code-block:: text

   SIGNOFF PASS frx_frequency: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on the ECO database (``make eco-checks``): scan shift through
all 8 chains (6,998 of 6,998 scan flops), the four-state reset simulation of the patched RTL and
of the routed netlist, header latency of 12 cycles on both, no output behind a clear or preset,
no ``sym_clk`` path under an exception, ``sym_clk`` insertion 1.639 ns and skew 0.290 ns over
6,786 flops and 16 SRAM clock pins, static drop 0.741% on VDD and 1.130% on VSS at 106 mW, and
the floorplan check.

.. list-table:: Release 1.0 (R11) against release 1.1 (R13)
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup, func, slow / typical / fast
     - 0 ns
     - +0.520 / +1.421 / +1.951 ns
     - +0.488 / +1.402 / +1.939 ns
   * - Hold, func, slow / typical / fast
     - 0 ns
     - +0.361 / +0.192 / +0.093 ns
     - +0.350 / +0.194 / +0.094 ns
   * - Setup and hold, shift, worst
     - 0 ns
     - +10.686 and +0.077 ns
     - +10.588 and +0.082 ns
   * - Skew at the port registers, func, slow, sym_clk and cfg_clk
     - 0.5 and 1.2 ns
     - 0.118 ns (sym_clk)
     - 0.070 and 0.364 ns
   * - sym_clk insertion and skew (own script)
     - 2.7 and 0.6 ns
     - 1.638 and 0.293 ns
     - 1.639 and 0.290 ns
   * - Header latency
     - 16 cycles
     - 12
     - 12
   * - Throughput
     - 118 Msym/s
     - 118.06
     - 118.06
   * - Static drop, sign-off and own
     - 3%
     - 0.131% and 1.130%
     - 0.131% and 1.130%
   * - Synthesized and placed cells, utilization
     - 64,000
     - 56,094, 72,822, 49.8%
     - 56,598, 73,554, 50.1%
   * - Power on the workload
     - none
     - 58.9 mW
     - 59.4 mW
   * - Coverage, lines and branches
     - 90%
     - 99.06% and 97.84%
     - 99.08% and 97.87%
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - DRC, LVS, antenna
     - 0
     - 0, clean, 0
     - 0, clean, 0
   * - Outline, pins and pin order, routing layers
     - as specified
     - as specified
     - unchanged (frozen check)

The worst setup path is the same in both, from ``sym_rst_n`` to the first stage of its
synchronizer under the reset pin's 3.0 ns bound. It lost 32 ps because the ECO copied the
test-mode reset selection into the new flops' cones, which adds a load to the reset port's net.
The ``cfg_clk`` port skew of 0.364 ns comes from ``u_regs.wdata_q[19]``, one of the six new
port flops. Its new leaf buffer hangs on a branch near the root of the ``cfg_clk`` tree, so its
clock arrives at 0.411 ns against the port registers' mean of 0.776 ns. Both stay within their
limits. Release 1.0's configuration was not run in this build folder. Run R14 later ran both
from a clean checkout and repeated every figure of R11 and R13.

Not done here: the frozen check takes the release's routed DEF of this build as its start, so
it compares the ECO with the database that make rebuilt, not with the one of R11 itself. Release
1.0's views were rebuilt byte for byte in R11, which makes the two equal.
