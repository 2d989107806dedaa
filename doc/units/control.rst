Control, memory test and wrappers
---------------------------------

The control unit (``frx_regs``) owns the only logic on ``cfg_clk``. It serves the register
port, holds the control registers, and counts events and reports status in the ``sym_clk``
domain. The memory test unit (``frx_bist``) registers the SRAM BIST port in two stages and
switches the eight SRAM wrappers between functional and BIST access. The wrappers put every
SRAM, clock gate and synchroniser of the design behind one module each. The register map, the
BIST access rules and the reset behaviour seen at the ports are given in the interface
specification.

Register block
~~~~~~~~~~~~~~

The register port is registered at its pins (``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` in, ``cfg_ack`` and ``cfg_rdata`` out). A small access sequence on ``cfg_clk``
takes one request at a time. An access to a register that lives on ``cfg_clk`` (ID, CONTROL,
LLR_SHIFT, and every write that is ignored) is answered on the next edge. An access that needs
the ``sym_clk`` domain (a read of STATUS or of a counter, a write of COUNT_CLEAR) goes through
the access handshake and is answered when the handshake returns.

Two four-phase handshakes cross between the domains. Every request and acknowledge bit passes
through its own ``frx_sync``. The data that goes with them is held in flip-flops of the sending
domain and is stable from before the request rises until the acknowledge has fallen, so the
receiving domain samples it only under a synchronised qualifier.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Request (``cfg_clk``)
     - Acknowledge (``sym_clk``)
     - Data held by the sender
   * - Access
     - ``sym_req_q``
     - ``sym_ack_q``
     - ``sym_clear_q`` and ``sym_index_q`` to ``sym_clk``, ``sym_rdata_q`` back to ``cfg_clk``
   * - Control transfer
     - ``xfer_req_q``
     - ``xfer_ack_q``
     - ``xfer_rx_enable_q`` and ``xfer_llr_shift_q``

The control transfer runs without end: ``xfer_req_q`` follows the inverse of its synchronised
acknowledge, and a new copy of CONTROL and LLR_SHIFT is loaded each time both are low. A round
takes about 8 ``cfg_clk`` cycles, so a written value reaches ``cfg_rx_enable`` and
``cfg_llr_shift`` within 10 ``cfg_clk`` cycles. Because the loop never stops, either domain's
reset is repaired by the next round without a special case. The ``sym_clk`` copy of RX_ENABLE
resets to 0, so no frame is accepted after a ``sym_rst_n`` reset before the ``cfg_clk`` value
has arrived.

The ``sym_clk`` side also drives ``alive_q``, which is 0 in reset and 1 otherwise. The access
sequence reads it through ``u_sync_alive``. An access that needs ``sym_clk`` while ``alive_q``
is seen low, or that is waiting when it falls, is answered with ``cfg_rdata`` = 0 and its
handshake is withdrawn. ``u_sync_alive`` resets to 1, so a request that is held across a
``cfg_rst_n`` reset is not refused while its stages fill.

Counters
~~~~~~~~

Events from the other units are registered once and then added to seventeen 32-bit saturating
counters. The abort counter adds the sum of ``ev_abort_fe``, ``ev_abort_dint`` and
``ev_abort_bch``, and the corrected-bit counter adds ``ev_bch_corrected`` on ``ev_bch_pass``. A
COUNT_CLEAR request zeroes every counter in the ``sym_clk`` cycle in which it is taken, and an
event that reaches the counters in that cycle is lost. A read takes a copy of the addressed
counter, or of the status bits, into ``sym_rdata_q`` in the cycle in which the request is taken.
``sym_rdata_q`` has no reset, so a ``sym_rst_n`` reset cannot change it while the ``cfg_clk``
side captures it.

Memory test
~~~~~~~~~~~

``frx_bist`` registers the BIST pins in stage 1. Stage 1 of ``bist_en`` starts
``bist_active``. Stage 2 drives ``mem_bist_en`` (A_BIST_EN of every macro), the per-memory
enables ``mem_bist_men[7:0]`` decoded from ``bist_sel``, and the shared write enable, read
enable, address, data and mask. A third flip-flop of the enable gives the hold window:
``mem_bist_hold`` is high in the cycle before and the cycle after each change of
``mem_bist_en``, so the gate of every wrapper is closed on the last edge before the change and
the first edge after it, as the macro datasheet requires. ``bist_active`` is the OR of the three
enable flip-flops. It blocks functional requests in every wrapper and tells the front end, the
deinterleaver and the BCH decoder to drop their frames. It rises with stage 1 and falls after the
last hold edge, so a unit that restarts at once can never place a request into the hold window.

A BIST read is taken by the macro two edges after its pins are sampled. The wrapper's read-data
register takes the macro output on the next edge, and ``bist_dout`` takes the selected wrapper's
word on the edge after that, which gives the latency of 4 cycles in the interface specification.
The stage-2 data, address and mask flip-flops are loaded only for an access, and none of the
data flip-flops has a reset.

SRAM wrappers
~~~~~~~~~~~~~

``frx_sram_512x64`` and ``frx_sram_256x64`` differ only in the macro and the address width.
Each holds the macro (``u_macro``), a clock gate (``u_gate``) and the read-data register
(``rdata_q``).

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Driven by
   * - A_CLK, A_BIST_CLK
     - the gate's output
   * - A_MEN
     - ``req & ~bist_block & ~scan_en``
   * - A_WEN, A_REN
     - ``write``, ``~write``
   * - A_ADDR, A_DIN
     - ``addr``, ``wdata``
   * - A_BM
     - all ones
   * - A_DLY
     - 1
   * - A_BIST_EN
     - ``bist_en`` (stage 2)
   * - A_BIST_MEN
     - ``bist_men & ~scan_en``
   * - A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - the stage-2 BIST signals

The gate's enable is ``(req & ~bist_block | bist_men) & ~bist_hold & ~scan_en`` and its test
enable is tied low, so scan shift and the hold window never clock a macro. A request launched
from flip-flops at edge k is taken by the macro at edge k+1, and a read's data is in ``rdata`` after
edge k+2. ``rdata_q`` loads only after a read (functional, or BIST with A_BIST_REN high), so it
holds its value through writes and idle cycles. The owner never issues a write and a read in the
same cycle, because the macro has one port.

An assertion in each wrapper (``bist_en_change_no_access``) fails if the gate is open on the
edge that changes ``bist_en`` or on the edge after it. Yosys reads it only with
``--ignore-assertions``, as its SVA support stops at the implication.

Synchronisers and resets
~~~~~~~~~~~~~~~~~~~~~~~~

``frx_sync`` is a two-flop synchroniser with stages ``stage1_q`` and ``stage2_q``, an
asynchronous active-low reset and a ``RESET_VALUE`` parameter (default 0). Every bit that crosses
between ``cfg_clk`` and ``sym_clk`` is a single-bit level through its own instance.

``frx_reset_sync`` samples the raw reset pin with two plain flip-flops, so assertion and release
both fall on a clock edge, two edges after the pin changes. ``test_mode`` selects the raw pin.
The synchronised reset drives the asynchronous resets of its domain. Before the clock has run
two edges after power-up the synchronised reset is unknown, which is why both clocks must run
during reset.

Timing and area
~~~~~~~~~~~~~~~

Synthesis of each unit alone at the slow corner (1.08 V, 125 C), with both clocks and the port
budgets of the specification, gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst setup slack (ns)
   * - ``frx_regs``
     - 3597
     - 731
     - 62,314
     - +0.35 (built for 7.0 ns)
   * - ``frx_bist``
     - 1193
     - 368
     - 26,170
     - +3.71

The counters' adders set the ``frx_regs`` path. Built for the 8.47 ns period, synthesis chose
ripple incrementers and its own timing report showed -1.13 ns, so the unit is built for a 7.0 ns
period, which costs no area. ``frx_bist``'s worst path is the read-back multiplexer. The
wrappers add the gate cell, the read flag and the 64 read-data flip-flops to each macro.

Verification
~~~~~~~~~~~~

Three unit testbenches run in the four-state simulator and in Verilator. Each prints
``BENCH PASS`` when all its checks hold.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``tb/unit/ctrl_sram_tb.sv``
     - both wrappers with the PDK SRAM models: 256 writes, 256 reads back to back at read
       latency 2, data held through writes, no write in scan shift
   * - ``tb/unit/ctrl_regs_tb.sv``
     - ``frx_regs`` with both reset synchronisers, clocks at 8.47 ns and 40 ns with an odd phase:
       every register and its reset value, ignored writes, every status bit, all counters against
       a reference count under random events, reads during events, clear, saturation, each reset
       alone in mid-access at 60 (sym) and 30 (cfg) offsets, accesses while the sym domain is
       held in reset, and an access in the first cycle after each reset
   * - ``tb/unit/ctrl_bist_tb.sv``
     - ``frx_bist`` with the eight wrappers and the PDK SRAM models: two BIST sessions entered
       and left in mid-traffic, a pattern written and read back in every word of all 8 macros,
       a masked write, accesses on the ignored edges, the stage timing against the pin, no macro
       clock on the hold edges (watched independently of the assertion), functional reads
       against a reference memory, and no macro clock in scan shift
