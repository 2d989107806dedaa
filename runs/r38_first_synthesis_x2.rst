R38: first synthesis of frx_x2
==============================

R38 synthesized the merged two-lane RTL (commit 7df4a52, top ``frx_x2`` holding ``frx`` with
``LANES`` = 2) at 8.47 ns with the release 3.1 synthesis script, four threads. It gave the cell
count from which the derivative's outline is taken, and the same run of the one-lane top at
7.69 ns from the same head reproduced release 3.1's netlist byte for byte.

.. list-table:: Synthesis of both levels from one head
   :header-rows: 1

   * - Level
     - Standard cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - Worst slack, ideal clocks (ns)
   * - ``frx`` at 7.69 ns
     - 53,376
     - 6,999
     - 64
     - 796,433
     - as release 3.1 (same netlist)
   * - ``frx_x2`` at 8.47 ns
     - 81,113
     - 8,666
     - 63
     - 1,135,221
     - -1.279

The count is 1.01 times the plan's 80,000 and within the ceiling of 160,000. The specification
tables it by unit beside the one-lane count. The worst paths before any layout were in the
tracking and the header decoder, and in the event counters of the register unit, which is
one-lane logic:

.. code-block:: text

   Endpoint u_frx.u_track.theta_captured[23]$_DFFE_PP0P_/D, slack -1.2786
   Startpoint u_frx.u_track.normal_im[6] ... Endpoint u_frx.u_hdr_dec.product_re[15], slack -1.2385
   Startpoint u_frx.u_regs.bch_pass_q ... Endpoint u_frx.u_regs.count_q[403], slack -1.2280
   worst slack -1.2786
   total negative slack -463.5548

These slacks count wires by fanout alone and no repair. Run R39 placed the netlist to read
them with wires and repair before deciding on RTL changes.

``scripts/outline.py`` took the scan flip-flops' area (1,261,442 um2 of cells) and the macros'
1,086,975 um2, asked for 46% at 1.4:1, and wrote a core of 2673.60 x 1912.68 um and a die of
2693.76 x 1935.36 um into ``flow/settings_frx_x2.tcl`` (commit 1302ba4). The one-lane rule on
the one-lane netlist gives ``frx``'s fixed rows, so the script stands for both.

Before the merge, the one-lane netlist of each changed part (front end, and read side,
registers and BCH decoder) was proved equal to release 3.1's RTL (commit 8972ad1) with the
project's equivalence script, and each was byte-identical to release 3.1's synthesis. After
the merge, the head's one-lane netlist is again byte for byte the netlist that release 3.1's
RTL synthesizes to, whose sign-off proved it equal to that RTL (R36). The rebuild of ``frx`` in
the release run gives views equal to R36's.

Not done in this run: no equivalence of the two-lane netlist (run by the flow through
placement and in continuous integration), no timing with wires.
