R18: first release attempt
==========================

R18 ran ``make release`` in a clean clone of commit 0f5f23a, whose release target then asked the
sign-off for the release bars and a new record in one run. The sign-off refused at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks still ran on the rebuilt database, and one failed:

.. code-block:: text

   after both resets: scan_out[2] is x at 568.2 ns, unknown
   14445 samples of the control outputs, 28 wrong
   RESET FAIL
   verif-reset-gates: FAIL

Chain 2 ended on ``u_regs.seed_sym_q[1]``. That flip-flop has a reset, which the stitching
required of a chain's last flop, but after a ``cfg_clk`` reset the first transfer round carries
CANCEL together with the round's seed, which has no reset (finding F-4), and the flip-flop takes
that unknown seed. In functional mode ``scan_out[2]`` shows it. Release 1.1 had added these
flip-flops inside the chains, so no chain ended on one.

The stitching now ends a chain only on a flip-flop with a reset whose data cone reaches flip-flops
with a reset, ports and tie cells alone (no macro output and no flop without a reset). Chains 0,
2, 6 and 7 end on other flip-flops, and the gate-level reset check passed on the routed netlist
of the project's build (14,445 samples, 0 wrong). The release target went back to the release
bars alone: the figures are recorded by a whole sign-off of their own (R19) and the release run
compares them (R20).
