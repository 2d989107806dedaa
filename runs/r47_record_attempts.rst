R47: two record runs that stopped
=================================

R47 is ``make signoff SIGNOFF_FLAGS=--record`` in clean clones of the trees' first commits, with
the build folder on an empty cache. Both attempts were stopped, and each led to one fix.

The first, at commit 0658d6c, built both macros as in the last trial of R46 but stopped in the
views of ``frx``. The hand-off constraints' read check reads the views' netlist, SPEF and
constraints in plain static timing, where any warning fails, and it warned on every internal node
of the trees' nets:

.. code-block:: text

   Warning 1652: build/views/frx_slow.spef line 3778427, pin scan_enable_level1_9:13 not found.
   make[2]: *** [Makefile:279: build/flow/views/func_sdc.done] Error 1

Each tree net had its buffer's name, so a SPEF node ``NET:N`` read as pin ``N`` of the buffer. The
nets now take the buffer's name with ``_out`` (commit c0c82fd). The layouts came out unchanged.

The second, at commit c0c82fd, rebuilt both macros with every stage figure equal to R46's last
trial and signed off ``frx_130`` first:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 562 s
           fail slew/func/typ_1p20V_25C: 225.32 ps (at most 150), u_regs.seed_q[23]$_DFFE_PP0P_/CLK; 6 of 6999 pins over
   SIGNOFF FAIL frx_130 (not signed off): 28 passed; failed: clocks

Every other check passed, with setup +0.118 ns, hold +0.142 ns and 46.91 mW at 130 MHz. The six
flip-flops are the top byte of ``u_regs.seed_q`` on ``cfg_clk``, behind the gate
``clockgate$_28``. The clock stage builds no tree below a ``cfg_clk`` gate, and placement had left
that gate 290 um from its flip-flops, where the only gate cell (``sg13g2_slgcp_1``) drove the
wire with 225 ps of slew at the typical corner. In release 4.0 the gate happened to stand beside
them. The clock stage now moves every ``cfg_clk`` gate to the mean of its flip-flops before the
tree is built. The run was stopped there, before ``frx`` and ``frx_x2`` were signed off.

With the gates moved, a rebuild of ``frx`` in the working folder passed sign-off's clock checks,
but its slack check found one port path 0.8 ps short of hold:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.000833 ns (at least 0), ldpc_hard_data[11] to u_bch_syn.in_data_q[11]$_DFF_P_/D
   figures: period_ns=7.69 setup_slack_ns=0.30169 hold_slack_ns=-0.000833

The ECO stage had found no hold miss under its 0.1 ns margin on the routed wires and padded 40
narrow ends, but routing its 77 changed nets again left that path at +0.011 ns on the flow's own
extraction. The stage now repeats its round once on the rerouted wires when hold comes out under
half its margin (``eco_rounds``).
