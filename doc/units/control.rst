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
``cfg_wdata`` in, ``cfg_ack`` and ``cfg_rdata`` out). Only ``cfg_wdata[17:0]`` and
``cfg_wdata[31]`` are registered in release 1.0, and ``cfg_wdata[23:0]`` and ``cfg_wdata[31]`` from
release 1.1 on, because no writable field lies elsewhere. A small access
sequence on ``cfg_clk`` takes one request at a time. An access to a register that lives on
``cfg_clk`` (ID, CONTROL, LLR_SHIFT, SCRAMBLE, and every write that is ignored) is answered on
the next edge. An access that needs the ``sym_clk`` domain (a read of STATUS or of a counter, a
write of COUNT_CLEAR) goes through the access handshake and is answered when the handshake
returns. The sequence decides in each cycle whether to answer, and ``ack_q`` and ``rdata_q``
load from that decision in a block of their own, because they take the port reset (see
`Resets`_).

The writable registers live on ``cfg_clk`` and are read back from there. Each has a copy on
``sym_clk`` that the rest of the design uses.

.. list-table::
   :header-rows: 1

   * - Register
     - ``cfg_clk`` flip-flops and reset
     - ``sym_clk`` output and reset
   * - CONTROL
     - ``rx_enable_q``, 1
     - ``cfg_rx_enable``, 0
   * - LLR_SHIFT
     - ``llr_shift_q``, 0xABBD
     - ``cfg_llr_shift``, 0xABBD
   * - SCRAMBLE
     - ``scramble_root_q`` (ROOT, bits [17:0]), 1, and ``scramble_bypass_q`` (BYPASS, bit 31), 0
     - ``cfg_scramble_root`` 1, ``cfg_scramble_bypass`` 0
   * - FREQUENCY (release 1.1, written only)
     - ``seed_q`` (SEED, bits [23:0]), 0
     - ``cfg_seed`` 0 and ``cfg_seed_load`` 1, loaded by the tracking at header symbol 0

SCRAMBLE reads back as ``{BYPASS, 13'd0, ROOT}``. The front end takes the copy with each header.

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
     - ``sym_clear_q`` and ``sym_index_q`` to ``sym_clk``, ``sym_rdata_q`` (and from release
       1.1 ``sym_frequency_q``) back to ``cfg_clk``
   * - Control transfer
     - ``xfer_req_q``
     - ``xfer_ack_q``
     - ``xfer_rx_enable_q``, ``xfer_llr_shift_q``, ``xfer_scramble_root_q`` and
       ``xfer_scramble_bypass_q``, and from release 1.1 ``xfer_seed_q``, ``xfer_seed_load_q`` and
       ``xfer_seed_cancel_q``

The control transfer runs without end: ``xfer_req_q`` follows the inverse of its synchronised
acknowledge, and a new copy of CONTROL, LLR_SHIFT and SCRAMBLE is loaded each time both are
low. A round takes about 8 ``cfg_clk`` cycles, so a written value reaches its ``sym_clk`` copy
within 10 ``cfg_clk`` cycles. Because the loop never stops, either domain's reset is repaired by
the next round without a special case. A ``cfg_rst_n`` reset alone sends the reset values, and a
``sym_rst_n`` reset alone puts the copies at their own reset values until the next round brings
the ``cfg_clk`` values again. The copy of RX_ENABLE resets to 0, so no frame is accepted after a
``sym_rst_n`` reset before the ``cfg_clk`` value has arrived.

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

Synchronisers
~~~~~~~~~~~~~

``frx_sync`` is a two-flop synchroniser with stages ``stage1_q`` and ``stage2_q``, an
asynchronous active-low reset and a ``RESET_VALUE`` parameter (default 0). Every bit that crosses
between ``cfg_clk`` and ``sym_clk`` is a single-bit level through its own instance.

Resets
~~~~~~

``frx_reset_sync`` samples the raw reset pin with three plain flip-flops (``stage1_q``,
``stage2_q`` and ``stage3_q``), so assertion and release both fall on a clock edge. It gives two
resets, and ``test_mode`` replaces both with the raw pin.

.. list-table::
   :header-rows: 1

   * - Output
     - Function mode
     - Acts on
   * - ``rst_n_sync`` (``rst_sym_n``, ``rst_cfg_n``)
     - ``stage3_q``
     - the asynchronous clear of every flip-flop of the domain that has a reset, except the
       output port registers
   * - ``port_rst_n`` (``rst_port_n`` of the units)
     - ``stage2_q & stage3_q``
     - the output port registers, reset through their D input

An output port register with an asynchronous clear would fall whenever the clear arrived through
the reset tree. Static timing does not time that arc to the pin, so a handshake output could fall
inside the neighbour's capture window. Reset through D, it falls on a clock edge and is timed
against its port budget like any other output.

Counting edges of the domain clock from the pin's change, ``stage2_q`` falls at edge 2, so the
port registers take their reset values at edge 3. ``stage3_q`` falls at the same edge and its
clear reaches the rest of the domain after it, so no port accepts a transfer while the logic
behind it is in reset. A beat that moves at edge 3 is taken by logic that is still running and
is then lost with the rest of the domain's state. On release both resets rise after edge 3. The
port registers sampled their reset low at edge 3, so they first load at edge 4, from the idle
state that the domain holds until then. ``ldpc_llr_valid``, ``dfr_valid`` and ``cfg_ack`` are
therefore still 0 after edge 4, ``ldpc_hard_ready`` can rise at edge 4, and the first transfer
moves at edge 5. A pin that is sampled low at a single edge runs the whole sequence. Before the
third edge after power-up the resets can be unknown, which is why both clocks must run during
reset.

.. list-table::
   :header-rows: 1

   * - Module
     - Port registers reset through D (reset value 0)
     - Clock
   * - ``frx_dint_rd``
     - ``ldpc_llr_valid``, ``ldpc_llr_sof``, ``ldpc_llr_eof``, ``ldpc_llr_modcod``
     - ``sym_clk``
   * - ``frx_bch_syn``
     - ``ready_q`` (``ldpc_hard_ready``)
     - ``sym_clk``
   * - ``frx_bch_out``
     - ``dfr_valid``, ``dfr_sof``, ``dfr_eof``, ``dfr_pass``, ``dfr_modcod``, ``dfr_data``
     - ``sym_clk``
   * - ``frx_regs``
     - ``ack_q`` (``cfg_ack``), ``rdata_q`` (``cfg_rdata``)
     - ``cfg_clk``
   * - ``frx_bist``
     - ``dout_q`` (``bist_dout``)
     - ``sym_clk``

These are every output port register with a reset value. ``ldpc_llr_data`` has no reset and
keeps none, and ``scan_out`` is tied low. The skid registers behind the ports (``skid_full`` in
``frx_dint_rd``, ``skid_valid_q`` in ``frx_bch_out``) and the input pin registers belong to the
domain and keep the asynchronous clear.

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
     - 3811
     - 791
     - 66,417
     - +0.41 (built for 7.0 ns)
   * - ``frx_bist``
     - 1212
     - 368
     - 26,186
     - +3.71

The counters' adders set the ``frx_regs`` path. Built for the 8.47 ns period, synthesis chose
ripple incrementers and its own timing report showed -1.13 ns, so the unit is built for a 7.0 ns
period, which costs no area. ``frx_bist``'s worst path is the read-back multiplexer. The
wrappers add the gate cell, the read flag and the 64 read-data flip-flops to each macro.

Verification
~~~~~~~~~~~~

Four unit testbenches run in the four-state simulator and in Verilator. Each prints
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
       every register and its reset value, SCRAMBLE written, read back and followed by its
       ``sym_clk`` copy, ignored writes, every status bit, all counters against a reference count
       under random events, reads during events, clear, saturation, each reset alone in
       mid-access at 60 (sym) and 30 (cfg) offsets, accesses while the sym domain is held in
       reset, an access in the first cycle after each reset, ``cfg_ack`` and ``cfg_rdata`` edge
       by edge through a ``cfg_rst_n`` pulse with a request held over it (in function and test
       mode), and every change of ``cfg_ack`` or ``cfg_rdata`` on a ``cfg_clk`` edge
   * - ``tb/unit/ctrl_reset_tb.sv``
     - every ``sym_clk`` output port register (``frx_dint_rd``, ``frx_bch_syn``,
       ``frx_bch_out``, ``frx_bist``) behind one reset synchroniser: each loaded with a held
       first beat, a held last beat and a BIST word, then taken through a pulse of the pin edge
       by edge, with every input asking for a transfer during the reset. Values hold through
       edges 1 and 2, are 0 from edge 3, and after edge 4 show the idle logic. A pin sampled
       low at one edge runs the same sequence. In test mode they hold until the edge after the
       pin falls. Every change is on a clock edge.
   * - ``tb/unit/ctrl_bist_tb.sv``
     - ``frx_bist`` with the eight wrappers and the PDK SRAM models: two BIST sessions entered
       and left in mid-traffic, a pattern written and read back in every word of all 8 macros,
       a masked write, accesses on the ignored edges, the stage timing against the pin, no macro
       clock on the hold edges (watched independently of the assertion), functional reads
       against a reference memory, and no macro clock in scan shift
