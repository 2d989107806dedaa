R21: first metal-only ECO, trial
================================

R21 ran the release 2.1 ECO stage (commit 7e8180b, ``eco/ldpc_stall/eco.tcl``) by hand on the
head's release 2.0 database, whose DEF equals that of release run R20 line for line. Its netlist
came from a scratch copy of the RTL with the change as the interface specification gives it,
synthesized as the flow does. The sign-off ran three checks on it with a scratch configuration:
frozen, equiv and rtl. Nothing of R21 was committed but the stage. R21 decided the frozen
table, the rule on spare names and the goal of rerouted nets, which were written after it.

The stage took 21 spares from 7 groups, changed the pins of 29 nets of release 2.0 and made 21
new nets, and routed in 28 s on 8 threads. The detailed router reported no violation and
antenna checking none.

.. code-block:: text

   eco: flag in group 42 (1950.0, 689.9), 36.8 um from u_dint_rd.ldpc_llr_valid$_DFFE_PP_ at (1924.6, 678.5)
   eco: flag clock from clknet_7_90__f_sym_clk through spare_42_clkbuf_1
   eco: scan place between u_dint_rd.beat_data\[7\]$_DFF_P_ and u_dint_rd.beat_data\[69\]$_DFF_P_, 78.1 um to the flag and back
   eco: 21 spares used, 50 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   stage metal_eco: setup slow 0.371
   stage metal_eco: hold fast 0.097

A comparison of the two DEFs found every component (251,906, fillers included) unchanged, 21 new
nets, and 30 nets of release 2.0 with new wiring: the 29 whose pins changed and one clock leaf net
(``clknet_leaf_533_sym_clk``) that the router moved aside.

Sign-off
--------

equiv and rtl passed (103 s and 1,096 s), with the flag register under its spare name
(``spare_42_flop_1``) against ``u_dint_rd.stall_q`` of the patched RTL and its synthesis. The rtl check rests 717 of 23,518 compare points on random
cycles, all in the BCH decoder's multipliers, as release 2.0's does (723).

frozen failed. The scratch table listed Metal1 to Metal5 and Via1 to Via4 under ``layers``, as
the layers of the change, but the sign-off's ``layers`` key names the layers that must stay:

.. code-block:: text

   FAIL  frozen       4 of 13 items passed, 204 s
           fail layer/Metal1: 34 changes: _015447_ (Via1_YY new at 1701.6 259.98), ...
           fail layer/Metal2: 51 changes: _006593_ (Via2_YX new at 1494.24 106.26), ...

With ``layers = ["TopVia1", "TopMetal1"]`` and ``keep = ["base_layers", "pins", "pin_order",
"outline"]``, frozen passed, 6 of 6, with cells added, removed, resized and moved at 0 and 51
nets rerouted. A copy of the ECO's DEF with the spare flip-flop renamed to its register's name
also passed frozen, but counted one cell added and one removed, which a goal of 0 fails:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 232 s
           fail cells_added: 1 (at most 0)

Decisions
---------

- The ``[frozen]`` table keeps base layers, pins, pin order and outline and lists TopVia1 and
  TopMetal1 under ``layers``. The layers of the change are checked by the mask list instead.
- A used spare keeps its name (specification, Spare cells). The checks tell it by its
  connections.
- The goal of rerouted nets was derived in the specification from the plan's 50 touched nets and
  release 1.1's ratio of rerouted to touched nets: 70. It was written after R21 had routed, so it
  is not blind to R21's 51.

Not run in R21: every other sign-off check, the views and the project's own checks.
