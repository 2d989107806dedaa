R25: read-data flops behind a gate
==================================

R24 left the SRAM read paths with the least slack of the routed design: sign-off read +0.196 ns
into ``u_bank_2.rdata_q[62]`` at 7.69 ns, and the flow's own extraction +0.163 to +0.236 ns into
the six 512x64 wrappers' read-data flops. Their register was an enabled register, so synthesis
put a hold multiplexer between each A_DOUT pin and its flip-flop.

The 512x64 wrapper now clocks its 64 read-data flops through a clock gate (``u_read_gate``,
``frx_clock_gate``) whose enable is the registered read (``read_q``) and whose test enable is
``scan_en``. The flops take A_DOUT on the same edge as before, so no cycle count changes. The
256x64 wrappers keep their enabled register, since their reads have more than 1.3 ns in hand.
The multiplexers and their buffers left the netlist: 55,463 cells against 56,998, with 49 clock
gates against 43.

The new clock structure also exposed a stitching fault. The northmost scan strip then held only
read-data and held-word flops, none of which a reset reaches, and the stitching stopped with "no
flop with a reset to end a chain on". Such a strip now borrows its last flop from the nearest
strip that has one to spare (chain 6 ended on ``u_regs.count_q[176]``, taken from chain 5).

.. list-table:: Read paths at 7.69 ns, slow corner (ns)
   :header-rows: 1

   * - Figure
     - R24, enabled register
     - R25, gated clock
   * - flow, routed, worst into the six 512x64 wrappers' read-data flops
     - +0.163 to +0.236
     - +0.250 to +0.489
   * - flow, routed, worst into the two 256x64 wrappers' read-data flops
     - +1.431, +1.441
     - +1.425, +1.392
   * - sign-off, worst setup, func, slow
     - +0.196 (``u_bank_2.rdata_q[62]``)
     - +0.220 (``u_bank_1.rdata_q[23]``)
   * - sign-off, worst hold (shift, fast)
     - +0.067
     - +0.069
   * - sign-off, port skew
     - 0.088
     - 0.093

Sign-off's worst path still ends on a read-data flop, because the stock tree clocks
``u_bank_1``'s macro 0.16 ns after its read-data flops (A_CLK at 1.910 ns, the flops at 1.749 ns),
and the read takes 6.80 ns from A_CLK with the late derate. The gain that the data side gave is
spent there. The planned tree, which takes each SRAM clock from its wrapper gate's place in the
tree and reports its advance against its own read-data flops, follows in run R26.
