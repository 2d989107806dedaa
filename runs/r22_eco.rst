R22: release 2.1 in metal, recorded
===================================

R22 built release 2.1 at commit 8b169a5 on the head's release 2.0 database with ``make
eco-sources eco-synth eco-layout eco-views eco-picture base-fingerprint`` (8.4 min), signed it off
with ``signoff run signoff/frx_ldpc_stall.toml --record`` (36 min at eight threads) and ran
``make eco-checks`` (8.1 min). The commits after 8b169a5 up to the recorded figures (b9079c7)
change documents, CI and the CI step ``eco-ci`` only. The ECO's database equals the trial R21's
line for line: the same spares, nets and wires.

.. code-block:: text

   SIGNOFF PASS frx_ldpc_stall: 32 passed; not applicable: levels, record
   PASS  rebuilt      1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   faults | moved_base_cell | caught by rebuilt:signoff/frx_2_0.base: differs from build/flow/base/frx.base
   goals | nets_rerouted | 51 (at most 70)

Every own check passed on the release 2.1 database: scan shift through every chain, four-state
reset on RTL and routed netlist, header latency on both, clock insertion and skew, reset paths,
exceptions, static drop and its bad feed, mutant proofs, floorplan with used and unused spares,
full nets, both modes' timing, the mask list and its bad inputs, and the LEF comparison. The
sign-off excerpt is in ``runs/signoff_excerpt_ldpc_stall.txt`` and the timing excerpt in
``runs/timing_excerpt_ldpc_stall.txt``.

.. image:: frx_ldpc_stall.png
   :alt: The block in grey with the SRAM macros, every spare group as a small mark, the seven used groups labelled, and the new wires of the flag, the counters' clear, the STATUS select and the ID bits drawn in colour, with close views of groups 42, 7 and 6

``make eco-picture`` drew the picture from R22's database: the flag register at group 42 beside
the LDPC port registers, the flag's way west and south to group 7 beside ``frx_regs``, the
counters' clear from ``frx_regs`` north-east to the flag, and the ID bits at group 6.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Cell
     - Use
   * - ``spare_42_flop_1``
     - ``sg13g2_sdfrbpq_1``
     - the flag register, RTL ``u_dint_rd.stall_q``
   * - ``spare_42_clkbuf_1``
     - ``sg13g2_buf_4``
     - its clock, from ``clknet_7_90__f_sym_clk``
   * - ``spare_42_inv_1``, ``spare_42_aoi21_1``, ``spare_42_nor2_1``
     - inverter, AOI21, NOR2
     - ready low, flag held or stall, flag next state
   * - ``spare_42_wirebuf_1``, ``spare_40_wirebuf_1``, ``spare_19_wirebuf_1``
     - ``sg13g2_buf_2``
     - the flag's way to the read word
   * - ``spare_20_wirebuf_1``, ``spare_33_wirebuf_1``
     - ``sg13g2_buf_2``
     - the counters' clear to the flag
   * - ``spare_7_nand2_1``, ``spare_7_nor2_1``, ``spare_7_mux2_1``
     - NAND2, NOR2, MUX2
     - STATUS select, at a read start, and bit 5 into ``u_regs.sym_rdata_q[5]``
   * - ``spare_6_nand2_1``, ``spare_6_nor2_1``, ``spare_6_nand2_2``, ``spare_6_nor2_2``
     - NAND2, NOR2
     - the ID load: idle and request, a read, of address 0x00, out of reset
   * - ``spare_6_mux2_1``, ``spare_6_inv_1``, ``spare_6_aoi21_1``, ``spare_6_xor2_1``
     - MUX2, inverter, AOI21, XOR2
     - ID bits 0, 1 (two cells) and 2 into ``u_regs.rdata_q[2:0]``

21 of 1,692 spares in 7 of 94 groups. No diode was needed: the antenna check found no net over
the ratio after the single routing pass, and the sign-off's antenna check agrees.

Rerouted nets, masks and base
-----------------------------

The specification estimated 66 rerouted nets (goal 70) from the plan's 50 touched nets. The
sign-off counted 51: the 21 new nets, the 29 nets of release 2.0 whose pins changed, and one clock
leaf net (``clknet_leaf_533_sym_clk``) that the detailed router moved aside. No other wire moved.

.. code-block:: text

   mask list: 8/0 Metal1.drawing differs (metal, 13183520 shapes against 13183541 shapes)
   mask list: 10/0 Metal2.drawing differs (metal, 6159447 shapes against 6159553 shapes)
   mask list: 19/0 Via1.drawing differs (metal, 5130492 shapes against 5130513 shapes)
   mask list: 29/0 Via2.drawing differs (metal, 2517289 shapes against 2517350 shapes)
   mask list: 30/0 Metal3.drawing differs (metal, 2520076 shapes against 2520268 shapes)
   mask list: 49/0 Via3.drawing differs (metal, 1328674 shapes against 1328719 shapes)
   mask list: 50/0 Metal4.drawing differs (metal, 336235 shapes against 336380 shapes)
   mask list: 66/0 Via4.drawing differs (metal, 327549 shapes against 327590 shapes)
   mask list: 67/0 Metal5.drawing differs (metal, 97733 shapes against 97816 shapes)
   mask list: 9 of 34 layers differ
   mask list: pass, only Metal1 to Metal5 and Via1 to Via4 differ

The rebuilt release 2.0 base (``make base-fingerprint``) equals ``signoff/frx_2_0.base``, which
was written from release run R20's build of commit 82a5934: 251,906 instances and 14 base layers.
The fault ``moved_base_cell`` (one inverter moved by one site) made the same comparison fail, as
the excerpt above shows.

New sink
--------

Before detailed routing the stage reported the flag's clock arrival on the global routes, early
and late:

.. code-block:: text

   eco: arrival slow flag       spare_42_flop_1                          early 1.878 late 2.106
   eco: arrival slow scan from  u_dint_rd.beat_data\[7\]$_DFF_P_         early 1.919 late 2.154
   eco: arrival slow scan to    u_dint_rd.beat_data\[69\]$_DFF_P_        early 1.918 late 2.153
   eco: arrival slow valid port u_dint_rd.ldpc_llr_valid$_DFFE_PP_       early 1.925 late 2.161
   eco: arrival fast flag       spare_42_flop_1                          early 0.828 late 0.939
   eco: arrival fast scan from  u_dint_rd.beat_data\[7\]$_DFF_P_         early 0.845 late 0.959
   eco: arrival fast valid port u_dint_rd.ldpc_llr_valid$_DFFE_PP_       early 0.847 late 0.962

On the routed and extracted wires, the scan link from the flag to ``beat_data[69]`` holds by
+0.169 ns and the link into the flag by +0.275 ns, worst over both corners. The flag counts among
the ``sym_clk`` port registers (434 against release 2.0's 433), and their skew stays 0.144 ns.
The project's clock script reads 6,787 ``sym_clk`` flip-flops (one more) with insertion 2.175 ns
and skew 0.398 ns, as before.

LEF
---

.. code-block:: text

   outline: 2475.84 x 1776.6 um -> 2475.84 x 1776.6 um
   pins: 509 -> 509, 0 added, 0 removed, 0 with another layer or shape
   antenna figures: 0 pins differ
   obstruction Metal2: 4091 rectangles, 3146466 um2 -> 4089 rectangles, 3146234 um2
   obstruction Metal3: 3452 rectangles, 3201905 um2 -> 3453 rectangles, 3200600 um2
   obstruction Metal4: 4132 rectangles, 3234114 um2 -> 4138 rectangles, 3236403 um2
   obstruction Metal5: 3888 rectangles, 2307923 um2 -> 3882 rectangles, 2311167 um2
   lef_compare: 0 differences in outline and pins

Targets against release 2.0
---------------------------

Release 2.0's figures are from run R20 (release) and R19 (record), release 2.1's from R22.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 2.0
     - Release 2.1
   * - Setup, func, slow / typical / fast (ns)
     - 0
     - +0.571 / +1.696 / +2.139
     - +0.571 / +1.696 / +2.139
   * - Hold, func, slow / typical / fast (ns)
     - 0
     - +0.331 / +0.153 / +0.051
     - +0.333 / +0.152 / +0.051
   * - Setup, shift, slow / typical / fast (ns)
     - 0
     - +11.210 / +14.553 / +16.387
     - +11.207 / +14.551 / +16.386
   * - Hold, shift, slow / typical / fast (ns)
     - 0
     - +0.222 / +0.122 / +0.051
     - +0.222 / +0.122 / +0.051
   * - Port skew, slow: ``sym_clk``, ``cfg_clk`` (ns)
     - 0.5, 1.2
     - 0.144, 0.010
     - 0.144, 0.010
   * - ``sym_clk`` insertion and skew, own script (ns)
     - 2.7, 0.6
     - 2.175, 0.398
     - 2.175, 0.398
   * - Header latency (cycles)
     - 16
     - 12
     - 12
   * - Throughput (Msym/s)
     - 118
     - 118.06
     - 118.06
   * - Static drop: sign-off, own VDD / VSS
     - 3%
     - 0.074%, 0.630% / 0.682%
     - 0.074%, 0.630% / 0.682%
   * - Power, workload, typical (mW)
     - none
     - 60.30
     - 60.32
   * - Cells placed, synthesized
     - 64,000 synthesized
     - 75,311, 56,598
     - 75,311 (21 spares in use), 56,441 for the patched RTL
   * - Coverage, lines and branches
     - 90%
     - 99.08%, 97.87%
     - 99.08%, 97.88%
   * - Mutants caught, all and control
     - 85%, 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC, LVS, antenna
     - 0
     - 0, clean, 0
     - 0, clean, 0
   * - Wire length (um)
     - none
     - 4,761,322
     - 4,766,297

The patched RTL synthesizes to 157 fewer cells than release 2.0's, since synthesis maps some logic
far from the change differently. The layout keeps release 2.0's cells, and the sign-off's
equivalence check compares its netlist with that synthesis register by register.

For a next base
---------------

The change cost 21 spares and about 2.6 mm of new wire, most of it for facts that the base could
have carried:

- The ID's version took 8 gates and taps on five nets of the register port's logic. A version
  field whose bits come from tie cells of their own, each within a few micrometres of its read
  multiplexer input, would make a new version a Metal1 and Via1 change of a few ties.
- STATUS bit 5 took three gates because no net of release 2.0 decodes the STATUS index. Reserved
  read bits that enter the read word through a decoded select from a tie-low cell would take a
  new status bit with one connection.
- Register changes gather at ``frx_regs``, and groups 6 and 7 beside it were both needed. A
  larger group there, or two, would keep the ID logic as near as the STATUS logic.
- The flag's clock needed a spare buffer because every leaf carries 8 flip-flops. Leaving one
  leaf in eight at 7 loads would let a spare flip-flop join a leaf at its neighbours' arrival.
- No group has a delay cell. The scan links held here by +0.169 ns, but a spare flip-flop far
  from a branch net would have nothing to mend hold with.

Not run in R22: release 2.0's own checks (R20 ran them; its database did not change), and the
release bars, which R23 applies to both configurations.
