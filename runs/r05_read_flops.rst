R05: read-data flip-flops placed at the SRAM pins
=================================================

R04 passed sign-off with only +0.017 ns of setup slack at the slow corner. The worst path ran
from ``u_bank_1``'s A_DOUT[42], which the macro drives 6.79 ns after its clock, through two
repair inverters carrying 68 and 86 fF of wire to ``u_bank_1.rdata_q[42]``: the placer had left
the read-data flops up to several hundred microns from the macro's pin edge, against the
specification's plan of a flop beside every A_DOUT pin.

A new flow stage (``flow/read_flops.tcl``) places each wrapper's 64 ``rdata_q`` flops before
global placement, firm, at the x of their A_DOUT pin in the two rows just outside the macro's
halo on its pin edge (even bits in the nearer row, odd bits in the next, because a flop is
16.8 um wide against a pin pitch of 11.24 um). Their enable multiplexers follow them.

The first layout with this stage missed hold by 0.02 ns into ``u_bank_5`` A_DIN[50] by the
flow's extraction, and a sign-off check of it found one driver at 301.5 fF against 300 fF and
``scan_in[1]`` without its port buffer, which timing repair at the tree had removed. The
routing hold margin was raised from 0.15 to 0.2 ns, the capacitance margin from 20% to 30%,
and the scan port buffers are kept through repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Worst setup into ``rdata_q`` (flow extraction)
     - +0.068 ns
     - +0.855 ns
   * - Setup, sign-off, func slow
     - +0.017 ns
     - +0.823 ns
   * - Hold, sign-off, func slow and fast
     - +0.234 and +0.057 ns
     - +0.285 and +0.075 ns
   * - sym_clk mean arrival, skew and port skew (sign-off)
     - 1.907, 0.245, 0.127 ns
     - 1.788, 0.269, 0.167 ns
   * - Global-route edges over adjusted capacity, after repair
     - 2381
     - 783

Only the slack, electrical and clocks checks of the sign-off were run on R05
(``--only slack,electrical,clocks``). The whole run on this flow is R06.
