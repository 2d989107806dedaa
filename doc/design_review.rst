Design review
=============

The plan was reviewed against the requirements before design work, for ordinary operation, for
limits, errors and mode changes, and for its budgets. Each finding below has a failing case that
was worked through on the plan. The plan was changed for every finding but DR-05. No requirement
was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR-01
     - ``bist_en`` rises while banks are read and written. The macro forbids an access on the
       edge before and after A_BIST_EN changes, functional writes are lost, and a BCH buffer
       partly filled with the BIST pattern would leave with ``dfr_pass`` = 1.
     - high
     - Two BIST register stages. Stage 1 aborts traffic (frames in flight are dropped and
       counted, the LDPC and deframer ports go idle) and keeps every wrapper's clock gate closed
       on the edge before and the edge after each A_BIST_EN change. Traffic restarts at the
       first ``sym_sof`` after ``bist_en`` falls.
     - Bench run ``bist``. Assertion on the access-free edges in the BIST block.
   * - DR-02
     - LANES = 2, 32APSK 8/9: a search-then-readout BCH schedule needs 1802 cycles against a
       1701-cycle frame, so a backlog builds up.
     - medium
     - The Chien search runs in transmission order and each corrected bit leaves as it is
       searched. ``dfr_pass`` comes with ``dfr_eof``.
     - Bench run ``workload`` (throughput figure) and the BCH unit bench's cycle count.
   * - DR-03
     - The LDPC return carried no MODCOD, so rates with equal prefixes could not be told apart
       and a lost or truncated return shifted every later frame's MODCOD.
     - medium
     - ``ldpc_hard_modcod`` is echoed with ``ldpc_hard_sof``. The beat count is checked against
       it, and a mismatch fails the frame and is counted. Returns without a start of frame after
       a reset are dropped.
     - Bench run ``returns`` (truncated, long and dropped returns) and run ``resets``.
   * - DR-04
     - Soft decoding always returns a codeword, so a header decoding to MODCOD 28 or 29 to 31
       was accepted without a short code.
     - medium
     - MODCOD 0, 11, 17, 23, 28 to 31, normal-size and pilot-free TYPE are rejected and counted
       by cause.
     - Bench run ``rejects``.
   * - DR-05
     - Scan outputs tied low in the RTL differ from the stitched netlist in functional mode, so
       an equivalence run that compares them fails.
     - medium
     - None in the design. The scan ports are listed as inserted ports that are not compared,
       and the equivalence run removes them from both sides.
     - Equivalence of the final netlist with ``scan_en`` and ``test_mode`` held at 0.
   * - DR-06
     - An SRAM wrapper gate without a test enable follows its functional enable, which comes
       from scan flops, so shift would clock the macros with random controls.
     - medium
     - The gate's enable is the access request, blocked while ``scan_en`` is high, and
       A_MEN and A_BIST_MEN are forced low while ``scan_en`` is high.
     - Scan shift simulation through every chain, which also checks that no A_CLK or
       A_BIST_CLK edge occurs while ``scan_en`` is high.
   * - DR-07
     - ``sym_rst_n`` asserted asynchronously drops ``ldpc_hard_ready`` or ``dfr_valid`` inside
       the neighbour's capture window.
     - medium
     - Both clocks run during reset, and the reset synchroniser synchronises assertion as well
       as release, so handshake outputs change on a clock edge within their budgets.
     - Bench run ``resets``. A crossing entry for each raw reset. The reset-to-output paths
       were not timed until DR-11.
   * - DR-08
     - LANES = 2 with the frame's first symbol on lane 1 shifts every header symbol by one.
     - medium
     - ``sym_sof`` marks header symbol 0 on lane 0, and the upstream stage aligns to it.
     - Header reject counter for a misaligned source. LANES = 2 is not built, so no bench case.
   * - DR-09
     - About 3.8 mm of clock wire from the southwest pin to the far end of the east column at
       0.44 ns/mm on Metal2 and Metal3 gives 2.6 to 2.85 ns against the 2.7 ns insertion limit.
     - medium
     - Trunk and first two branch levels on Metal4 and Metal5 at double width and spacing. At
       most one clock gate between root and flip-flop.
     - The clock insertion and skew script on the routed database at the slow corner.
   * - DR-10
     - Every symbol after the header, pilots included, carries the physical-layer scrambling,
       but only the PLS code was descrambled. A real QPSK frame decodes its header, then the
       pilot average and every data symbol fall in random quadrants, and the frame is lost.
       A model and stimulus written from the same plan left the scrambling out too.
     - high
     - The symbol input descrambles every symbol after the header with the Gold sequence,
       restarted at each header, from the register SCRAMBLE (ROOT, and BYPASS for an upstream
       stage that descrambles). The model's transmitter scrambles.
     - Every bench run sends scrambled frames. Run ``control`` adds a non-default Gold code, a
       bypassed frame and a frame sent under another code than the receiver's, run
       ``registers`` the register. Model tests of the sequence.
   * - DR-11
     - The handshake outputs were cleared through asynchronous clear pins, whose arcs the
       timer skips. With those arcs timed, the routed database of run R06 reached
       ``ldpc_hard_ready`` at -1.864 ns and ``dfr_valid`` at -0.458 ns of slack against their
       port budgets, so a reset could move them inside the LDPC core's or the deframer's capture
       window.
     - high
     - Output port registers have no asynchronous clear. They are reset through their data
       inputs from the second and third synchroniser stages, so they fall on the edge that starts
       the domain's clear and rise one edge after the domain leaves reset.
     - The project's reset path check (no output reached through a clear or preset) on the
       routed database, with its bad input. Bench assertions on the edges in every reset.
   * - DR-12
     - A header misread as a longer frame, or an upstream resynchronisation, makes the next
       ``sym_sof`` arrive before the frame is complete. Ignoring it would lose further frames,
       and a deinterleaver that kept its write position would join two frames' LLRs.
     - medium
     - Already handled: every taken ``sym_sof`` starts a new frame in the front end, the cut
       frame is dropped and counted in TRUNCATED, and the deinterleaver restarts its write
       position and reuses the bank set at the new frame's first symbol. The rule now stands in
       the interface specification.
     - Bench run ``control``: a 32APSK frame under a QPSK header and a QPSK frame under a 32APSK
       header, each followed by frames that must decode.
   * - DR-13
     - After a reset of one domain alone, the ``sym_clk`` copy of the configuration and the
       registers could disagree if the configuration were sent only on a write.
     - medium
     - Already handled: the configuration crosses in a transfer that repeats without end, and
       after ``sym_rst_n`` the receive enable copy stays 0 until the transfer arrives. Both rules
       now stand in the specification.
     - Bench run ``reset_config``: each reset alone with non-default settings, read-back of the
       registers and frames decoded with the settings that the registers show.

Findings on the implementation
------------------------------

A review of the landed block after run R08 read the model's typed constants against the
text of ETSI EN 302 307-1 V1.4.1 and the specification against the measured design. Model,
bench and RTL shared the constants, so no test could show the first three findings. The RTL
was changed after freeze for R-01 to R-03 and R-08. The flow gained an ECO stage in the run
that followed (run R09, specification section Layout stages). A review of release 1.0 gave
R-10 to R-13, which changed documents, hand-off files and tests but neither the RTL nor the
flow's layout stages.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R-01
     - A noise-free 8PSK 3/4 frame from a transmitter that labels as the standard's clause
       5.4.2 does. The model's 8PSK labels were the standard's mirrored about the pi/4 axis, so
       six of every eight symbols came out with two of their three LLR signs wrong, and the
       frame would fail in the LDPC core.
     - high
     - Model labels corrected. The lane demaps 8PSK in a frame turned by -22.5 degrees, in
       which bit 1 gives the left half, bit 2 the lower half, and bit 0 the point nearer the
       vertical axis.
     - Model test of every label table against figures typed from the standard (failed on
       the old constants). Every bench run and the lane unit bench, bit-exact to the model.
   * - R-02
     - A noise-free 32APSK 3/4 frame. The model's outer-ring labels at k = 2 and 3, 4 and 5,
       10 and 11, 12 and 13 (k x pi/8, clause 5.4.4) were swapped, so a quarter of the symbols
       came out with the sign of their first LLR wrong.
     - high
     - Model labels corrected. Bit 0 now alternates across the ring's quadrant, so the lane
       keeps the nearer of each parity's two directions by the exact sign of their projection
       difference.
     - As R-01.
   * - R-03
     - Every header: the PLS scrambling sequence (clause 5.5.2.4) was typed as
       719D83C953422DF2 against the standard's 719D83C953422DFA, so the true codeword scored
       62 of 64 and noisy headers lost part of their decision margin.
     - high
     - Model and header decoder use 719D83C953422DFA.
     - Model tests of the PLS code and the receiver's sequence against the typed sequence.
       Header unit bench and every bench run.
   * - R-04
     - The specification derived its outline from 32,000 cells at 20 um2, while synthesis at
       LANES = 1 gave 55,403 cells.
     - medium
     - The specification plans the measured count, with a table of cells and area by unit
       from the synthesized netlist and the reason each large unit exceeds its share. No
       function was cut and no logic added. The outline fixed at freeze holds the count.
     - ``scripts/count_cells.py --units`` on each synthesis. The floorplan check's starting
       utilization.
   * - R-05
     - Sign-off reported 14 exceptions over 2,608 of 32,824 endpoints, and no document said
       which endpoints they were or that none lay inside ``sym_clk``.
     - medium
     - The specification lists every exception by mode with its endpoints and reason.
     - ``make exceptions`` on the final routed database: no ``sym_clk`` to ``sym_clk`` path
       under an exception in either mode. Its bad input fails in CI.
   * - R-06
     - Both drop figures fed the grid at every TopMetal1 strap, which the chip's real
       connection does not do.
     - medium
     - The integration notes state the TopMetal2 straps that the chip must run across the
       block. The sign-off's power sources and the project's own estimate feed the grid only
       where those straps cross the block's TopMetal1 straps.
     - Sign-off ir and ``make ir`` (and its bad feed, ``make test-ir``) in every full run.
   * - R-07
     - Two mutants survived the bench and were only argued to change no output.
     - low
     - None in the design. The lane mutant is proved equivalent to its unit. The tracking
       mutant changes the unit's phasor and is caught by a new tracking unit bench; that it
       changes no output of the block is argued, not proved (two top-level proofs gave no
       answer).
     - ``make prove-mutants`` and ``make catch-mutants``, with bad inputs in CI.
   * - R-08
     - The ID register read version 1 although the register map grew by SCRAMBLE.
     - low
     - ID reads 0x4652_5802 (version 2).
     - Bench run ``registers`` and the register unit bench.
   * - R-09
     - No top-level frame was sent under another Gold code than the receiver's.
     - low
     - The interface specification states the outcome (the header decodes, the frame is
       counted and leaves with the model's LLRs under the receiver's code, the LDPC core fails
       it), then the bench was extended.
     - Bench run ``control``: a QPSK frame under Gold code 4711, then a QPSK and a 16APSK
       frame under the receiver's code that must decode.
   * - R-10
     - The README and the runs named a release tag, but the repository as delivered holds the
       main branch only and no tag, so an integrator could not find the commit that release 1.0
       was signed off from.
     - low
     - Releases are named by commit. The releases document gives each release with its
       commit, its changes and the run that signed it off (1.0 is b38695a, signed off by R11),
       and every mention of the tag now names the commit.
     - Run R11, made from a clean clone of b38695a.
   * - R-11
     - The README's layout picture, drawn from the GDS with every routing layer in dark
       colours, showed a mass of wires in which the SRAM macros, the units and the supply grid
       could not be told apart.
     - low
     - The picture is drawn from the routed DEF and the LEF views. Standard cells are coloured
       by the unit of the specification's size table, taken from the register names and
       carried to the other cells over nets of up to 40 pins, or else from the cells placed
       around them. SRAM macros, the TopMetal1 and Metal5 straps and the signal pins are drawn
       over them, with a legend.
     - ``make picture`` (part of ``make gds``) on the database of release 1.0: 12,850 cells by
       name, 59,972 by nets and none by place, of 72,822.
   * - R-12
     - Each handed-off constraint file held the arrivals of both corners and took the slow ones
       unless the Tcl variable ``frx_corner`` was set first. Read at the fast corner in plain
       OpenSTA as a chip's timer would read it, ``frx_func.sdc`` gave hold slacks of -0.534 ns
       at ``ldpc_llr_data`` and -0.151 ns at ``cfg_rdata``, against +0.235 ns and +0.226 ns
       with the fast arrivals.
     - medium
     - One file for each mode and corner (``frx_func_slow.sdc``, ``frx_func_fast.sdc``,
       ``frx_shift_slow.sdc``, ``frx_shift_fast.sdc``), each with the arrivals of its own corner
       only and no variable.
     - ``make views`` reads each file at its corner in plain OpenSTA, where any warning fails,
       and ``make test-handoff-sdc`` keeps its bad input. Slacks under each file agreed with
       the project's constraints within 1 ps on the views rebuilt from release 1.0.
   * - R-13
     - The short-frame BCH sizes and the BCH generator had never been compared with the
       standard's text. A wrong size or polynomial power shared by model, bench and RTL would
       have passed every test, as the constants of R-01 to R-03 did.
     - low
     - None needed. The model agrees with Table 5b (K_bch and N_bch for all ten rates) and
       Table 6b of ETSI EN 302 307-1 V1.4.1: its field polynomial is g1 and its generator
       equals the product of g1 to g12. The RTL's size table and field polynomial, read
       against the same figures, agree as well.
     - Model test of the sizes by rate and by MODCOD, the field polynomial, the generator and
       an encoded codeword of each rate divided by the table's product (fails on a copy of the
       constants with one power or one size changed).

Review of the FREQUENCY change
------------------------------

Release 1.1 adds the FREQUENCY register to the released block as an ECO. Its specification was
reviewed in the same way as the plan, by a review that worked from the requirements and the
change's specification only. The specification was changed for every finding but F-6 and F-8,
and the RTL for F-4. The covering runs are the testbench runs ``frequency``,
``frequency_resets`` and, since release 2.0, ``frequency_rounds`` (Verification, FREQUENCY
register), which passed on release 1.1's patched RTL and pass on release 2.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - F-1
     - Write W0 is acknowledged at A0, W1 at A0 + 11 ``cfg_clk`` cycles, and a taken frame's
       ``sym_sof`` is sampled at A0 + 12. The rule that a second write replaces the seed gave
       one load of W1, the timing rule a load of W0, and the crossing two loads.
     - medium
     - Loads are defined at ``sym_clk``. A write whose round arrives before an earlier write's
       load has been made replaces the seed, and the two give one load of the later value.
       Otherwise each is loaded in turn by successive taken frames. The timing window applies
       to each write.
     - Run ``frequency``: two writes in one frame, of which the next frame loads the second
       alone.
   * - F-2
     - A frame whose ``sym_sof`` is sampled 10 ``sym_clk`` cycles before the write's
       acknowledge was to keep its word, but the load is decided when header symbol 0 reaches
       the tracking, an unstated delay later, so the frame could take the seed.
     - medium
     - The delay is stated. The tracking takes header symbol 0 at the ninth edge after edge S
       and loads if the request has arrived by edge S+8 (67.8 ns), while the request arrives
       56.9 ns after the acknowledge at the earliest. A frame sampled 10 ``cfg_clk`` cycles or
       more after the acknowledge takes the seed, and one sampled 2 ``sym_clk`` cycles or more
       before it keeps its word.
     - Run ``frequency``: a seed written 1000 symbols into a frame, which that frame ignores
       and the next frame loads. The edges of the window themselves are not driven.
   * - F-3
     - A round carrying SEED1 and RX_ENABLE 1 is held across ``sym_rst_n`` while FREQUENCY is
       written to SEED2 during the reset. After the release the first frame loads SEED1, not the
       last SEED written as stated, and a frame after it loads SEED2.
     - high
     - The specification states that a round captured before the release is delivered after
       it, for the seed and for RX_ENABLE, LLR_SHIFT and SCRAMBLE as in release 1.0. The first
       frame starts from the seed of the latest round to arrive, and a write made during the
       reset or within about one round before the release is loaded by a later taken frame under
       its own load request.
     - Run ``frequency_resets``: ``sym_rst_n`` alone in mid-traffic, then a write in the first
       ``cfg_clk`` cycle after the release, which the first frame taken loads once. Run
       ``frequency_rounds``: a round held across ``sym_rst_n`` with a newer write made during
       the reset, whose first taken frame must load the newer seed once. A frame between the
       held round's arrival and the newer one's is not provoked.
   * - F-4
     - ``cfg_rst_n`` clears the ``cfg_clk`` domain in mid-round while the ``sym_clk`` side may
       still take the round's data, so the 24-bit seed could mix old bits with 0 and be loaded.
     - medium
     - RTL changed. The round's seed register has no reset and is not loaded while the
       ``cfg_clk`` domain is in reset. The first round after the reset carries CANCEL, so its
       seed, which may be the old one, is never loaded.
     - Run ``frequency_resets``: ``cfg_rst_n`` alone drops a pending load, and a write held
       over the release is loaded by the next frame. Run ``frequency_rounds``: ``cfg_rst_n``
       1, 2 and 3 edges after a write's acknowledge, in mid-round, after which the next frame
       keeps its word and a later write is loaded. A torn seed cannot be seen at the ports,
       because it travels in the round that carries CANCEL, so that part rests on the RTL's
       structure.
   * - F-5
     - A seeded frame is truncated after its first pilot block. The next frame starts from the
       corrected F, not from the seed as stated, and whether a rejected frame's pilot blocks
       correct F was not said.
     - medium
     - A truncated frame keeps the corrections of the pilot blocks that took effect before the
       early ``sym_sof``, and a rejected frame has no pilot blocks processed. F keeps the seed
       into the next frame only when the loading frame was rejected or truncated before its
       first pilot block took effect.
     - Specification text.
   * - F-6
     - A FREQUENCY read while the ``sym_clk`` domain is in reset completes with 0, which was
       read as a port accepting a transfer into logic in reset (STATUS behaves the same).
     - medium
     - None. The register port's logic on ``cfg_clk`` is not in reset and answers for the
       ``sym_clk`` registers, as it has for STATUS and the counters since release 1.0 and as the
       interface specification states. No port accepts a transfer into logic that is in reset.
     - Run ``frequency_resets``: a FREQUENCY read in the first ``cfg_clk`` cycle after the
       ``sym_rst_n`` release reads 0.
   * - F-7
     - The sign of F was not defined. Software that seeds +f where -f is meant starts 2f away,
       and the first frame fails from about 126 steps (890 Hz).
     - medium
     - Positive F means that the received symbols turn from +I towards +Q from one symbol to
       the next, as for a carrier above its nominal frequency, and the tracking removes that
       turn. This is the reference model's convention.
     - Run ``frequency``: frames at -5e-5 cycles per symbol, read back as negative words, and
       a 32APSK 8/9 frame seeded with -839 that has every LLR sign right.
   * - F-8
     - FREQUENCY was marked RW but SEED does not read back, so a write and read-back test
       fails, and software cannot tell which frame took the seed.
     - medium
     - None in the function. The change request defines FREQUENCY as SEED written and F read,
       and F equals the seed from header symbol 1 of the loading frame until its first pilot
       block. The access is marked "W: SEED, R: F" and the text says that SEED cannot be read
       back. A load-pending status bit was left out to keep the change to the requested
       function.
     - Runs ``frequency`` and ``frequency_resets``: FREQUENCY read after every frame against
       the model's word.
   * - F-9
     - The step and range held at 118 Msym/s only, the range was given as +-2^23, and the
       tolerances were rounded past their bounds (252 steps for 1.5e-5 cycles per symbol,
       which is 251.7).
     - low
     - One step is Rs / 2^24 Hz (7.03 Hz at 118 Msym/s), the range is -2^23 to 2^23 - 1
       steps, and the tolerances are whole steps inside their bounds (251, 335 and 1,677).
     - Specification text. Run ``frequency``: the 32APSK 8/9 frame after reset fails unseeded
       and decodes seeded.
   * - F-10
     - "Each write is loaded at most once" against the load after ``sym_rst_n``, "a read never
       returns SEED" although F equals SEED after a load, "all of the ``sym_clk`` domain is 0"
       against the pending flag's reset value of 1, and "about 3 ``cfg_clk`` cycles" as a
       figure that a testbench cannot check.
     - low
     - The load after ``sym_rst_n`` is the reset's own request, not a write's. SEED cannot be
       read back. A load is pending after ``sym_rst_n``. The window in which a read can still
       see the ``sym_clk`` reset keeps its wording, because it is unchanged from release 1.0
       and the specification gives no exact count for it.
     - Specification text.
   * - F-11
     - CONTROL (RX_ENABLE 1) and FREQUENCY written 4 ``cfg_clk`` cycles apart can cross in
       different rounds, so the first frame taken runs unseeded.
     - low
     - The interface specification notes that FREQUENCY should be written before RX_ENABLE is
       set to 1, and again after ``sym_rst_n`` if the seed must be current.
     - Specification text.

Review of the release 2.0 plan
------------------------------

Release 2.0 lays the block out again with release 1.1's function in the RTL, spare cells for
metal-only ECOs, wires scaled per corner through every stage and one SPEF per corner in the
views. The plan was reviewed once, by reading, against the requirements and the scripts that
release 1.1 left, and each finding was checked against the script that it names. The plan was
changed for every finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR2-01
     - A spare scan flip-flop with a tied clock stops the chain stitching, which traces each
       scan flip-flop's clock to a port and stops on an empty root, and the chain check reports
       70 to 90 scan flip-flops on no chain.
     - high
     - Spares carry the prefix ``spare_``. The stitching and the chain check skip it and count
       the spares on their own. A spare that an ECO uses joins the chain of its clock in that
       ECO.
     - The placement stage and the scan shift simulation on the release database (R20).
       The floorplan check's spare count, and its bad input with a spare on a chain.
   * - DR2-02
     - A spare flip-flop marked against repair stops the tree builder (ODB-0370).
     - medium
     - The gates, buffers, diodes and ties are marked, and the flip-flops are left free.
     - The clock tree stage of every release 2.0 run (R15, R20).
   * - DR2-03
     - A metal-only ECO can place no antenna diode, and an inverter input rerouted about 240 um
       on Metal2 from its driver breaks the kit's ratio of 200.
     - medium
     - Two antenna diodes in every group.
     - The antenna and DRC checks of release 2.1's metal-only ECO (R22, R23), which passed with
       no diode in use: its longest hops run 409 um between wire buffers, and the router kept
       every input under the ratio. A diode has not yet been connected, so that path of the
       stage is untried, and the diodes are otherwise counted by the floorplan check only.
   * - DR2-04
     - A spare used as a register beside ``frx_regs`` must join a reset net and a scan-enable
       net that fanout repair packed to 8, and the group's one buffer is also the one for a
       long wire.
     - medium
     - A second drive buffer in every group.
     - The count of full reset and scan-enable nets near each group on the release database,
       in the specification (Spare cells).
   * - DR2-05
     - Retiring the FREQUENCY configuration drops the only listing of the seed and
       frequency-word crossings, so the block's crossings check fails, and its unread-input
       list still names ``cfg_wdata[23:18]``, which the RTL now reads.
     - medium
     - The crossing entry moves into the block's configuration, and the list narrows to
       ``cfg_wdata[30:24]``.
     - The crossings and structure checks of the release sign-off (R20).

Release 2.1 plan
----------------

Release 2.1 adds STATUS.LDPC_STALL and ID version 4 as a change in metal alone, on release 2.0's
routed database and its spare cells. The plan was reviewed once, by reading, against the
requirements and the whole plan, and each finding that rests on the implementation was checked
against release 2.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR3-01
     - The flag is a ``sym_clk`` register and enters the read data of the register port, which
       runs on ``cfg_clk``. Without a synchronizer, a STATUS read during a stall could capture
       it metastable, and the crossings check would fail.
     - high as raised
     - None needed. A STATUS read is answered from the 32-bit ``sym_clk`` capture register of
       the read handshake, whose bit 5 already exists. The flag enters STATUS on the ``sym_clk``
       side and crosses with the rest of the captured word, which is held while the
       acknowledge crosses back. No new crossing appears, and the plan says so.
     - The crossings and equivalence checks of the release 2.1 configuration. Bench run
       ``resets``: a STATUS read with ``ldpc_llr_ready`` held low over it completes and reads 1.
   * - DR3-02
     - With both terms taken from port registers, the ``ldpc_llr_valid`` register already shows
       the next edge while a registered ``ldpc_llr_ready`` shows the last one. A frame whose
       first beat is taken on the edge after one with ready at 0 sets the flag without a stall,
       and a stall on the last edge before BIST entry is lost, because valid is low by the time
       the registered ready shows it.
     - medium
     - The flag register stands beside the port registers and takes ``ldpc_llr_ready`` at the
       pin with the ``ldpc_llr_valid`` register, so both terms describe the same edge and
       ``ldpc_llr_ready`` is still taken only by registers beside its pin. The flag's output
       and the counters' clear run the 1 mm to and from ``frx_regs``.
     - Bench runs ``registers`` (a beat taken at its first edge after ready was low leaves the
       flag at 0, and a one-edge stall sets it) and ``bist`` (a stall at edge a+1 of BIST entry
       sets it). The fault patches ``stall_next_state`` and ``stall_bist_gate`` (now in
       ``tests/cases/faults``) show both checks failing.
   * - DR3-03
     - A flag clocked from a branch net through one buffer skips the local tree's gate, so it
       can arrive 0.2 to 0.5 ns before a gated scan neighbour and fail hold on the scan link in
       shift at the fast corner, where no spare delay cell can mend it. A branch net that
       already carries 8 loads would break the fanout limit.
     - medium
     - The clock buffer hangs on a branch net with fewer than 8 loads that feeds the leaf
       buffers of the port registers' own ungated tree, the scan place lies between two
       flip-flops clocked from that branch, and the stage reports the new sink's arrival
       against its neighbours at both corners before the scan link is routed.
     - The ECO stage's arrival report (the flag 17 to 48 ps ahead of its neighbours, R22).
       Sign-off slack in both modes at every corner and skew at the port registers, the
       project's insertion and skew script, and the scan shift through every chain (R22, R23).
   * - DR3-04
     - The frozen comparison and the mask comparison are made against a rebuilt release 2.0
       database. A rebuild that legalizes a cell differently, after a tool update say, would
       let release 2.1's masks pass while they no longer fit release 2.0's base as released.
     - medium
     - A fingerprint of release 2.0's base (the sorted instances with master, place and
       orientation, and a digest of each base layer of its GDS), written from the build of
       release run R20 and committed as ``signoff/frx_2_0.base``, is compared with the
       rebuild through the sign-off's check of rebuilt views.
     - The rebuilt check of the release 2.1 configuration, and its fault ``moved_base_cell``,
       a fingerprint made from a DEF with one cell moved by one site, which fails that check
       in every sign-off run of the configuration (R22, R23).

Release 3.0 plan
----------------

Release 3.0 is a new base that closes at 130 MHz (7.69 ns) with release 2.1's function and is
signed off at 118 MHz on the same database. The plan was reviewed once, by reading, against the
requirements, the whole plan, and the RTL, testbench, specification and run records that release
2.1 left. Each finding was checked against those files, and the plan was fixed for all four. For
DR4-01 the fix differs from the one first proposed, because the locked testbench is release
2.1's as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR4-01
     - A new ID of 0x4652_5805 fails the reset-value read of the locked testbench's
       ``registers`` run, which expects 0x4652_5804, at both grades on the RTL and on both
       netlists, so no configuration can pass.
     - high
     - The ID stays 0x4652_5804, because the register map and the behaviour of every port are
       release 2.1's. The version byte comes from a row of tie cells
       (``frx_version_ties``), so that a later metal-only release can change it by one via a
       bit.
     - Bench run ``registers`` at both periods on the RTL and the routed netlist (the bench and
       gate-level checks of both configurations, R29 and R30). Equivalence of the final netlist.
       The floorplan check holds the row's wiring for 0x04 and fails on
       ``version_row_wrong.def``.
   * - DR4-02
     - Release 2.0's worst path, ``tag_member`` to ``held`` in the read alignment network, lies
       in the loop that restarts the LLR stream after a stall. At 7.69 ns it was expected to
       fail by 0.21 ns, and a register added there would stretch the restart to 6 cycles and
       move the bank-set release that ``backpressure`` checks. A stage ahead of the tracking
       would move the seed-load window, which no bench run checks.
     - high
     - Every cycle count of the interface specification is kept. A failing path is mended
       within its cycle, a stage that a wire still needs comes with one more skid entry, and a
       stage ahead of the tracking brings its own check of the seed-load window. In the netlist
       that synthesis maps at 7.69 ns the path has +1.99 ns at placement, and no logic path
       needed an RTL change (R24), so none of these was used.
     - The placed and routed path reports by unit of R24. The locked bench's ``returns`` and
       ``backpressure`` runs at 7.69 ns on the RTL and the routed netlist (R29, R30).
   * - DR4-03
     - Skew counts the latest sink against the earliest, so an SRAM advance adds to the
       flip-flop spread. Release 2.0's 0.398 ns spread and 0.25 ns of advance exceed the
       0.6 ns limit, and useful skew offered to logic paths would spend the same margin twice.
     - medium
     - The read margin is won on the data side first: the 512x64 read-data flops are clocked
       through a wrapper gate enabled by the read, which takes the hold multiplexer out of the
       A_DOUT path. Advance and spread together stay within 0.5 ns, and useful skew serves no
       logic path.
     - R25 (read gate), R26 and R29 (the clock script's advance of each macro against its
       read-data flops on the routed database: 0.131 to 0.279 ns with a skew of 0.368 ns), and
       sign-off setup into the read-data flops (+0.308 ns into ``u_bank_5`` at 7.69 ns, R29).
   * - DR4-04
     - The lock still held release 2.0's RTL, so folding release 2.1's patch or any timing
       change would fail the lock check in CI and in both configurations.
     - medium
     - The RTL leaves the lock. The lock holds the testbench with its case files and pending
       list, and both grades' limits.
     - The lock check of both configurations in CI.

Checked and found sound: the SRAM read margin of about +0.08 ns at 7.69 ns before any change,
hold at the SRAM pins with an advance, the port budgets at 7.69 ns (3.24 ns for outputs and
2.91 ns for inputs from the mean arrival), the clock ratio against the bench's acknowledge
counts and the crossing bounds, the bench's reset lengths, the BIST read latency of 4 cycles,
the header latency, the throughput of 130.03 Msym/s, closing both grades on one database, scan
shift, the cell ceiling, and the static drop.

Release 3.1 plan
----------------

Release 3.1 is a new base with release 3.0's function, pins and outline that brings the workload
power of the 130 MHz grade to at most 61.9 mW, 10% below release 3.0's 68.8 mW, with both grades
signed off on one database. The plan was reviewed once, by reading, against the requirements, the
whole plan, release 3.0's RTL, clock script and run records, and the SRAM Liberty tables. Each
finding was checked against those files, and the plan was fixed for all five.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR5-01
     - The clock script hangs every gate at a fixed depth above the leaves and stops when no
       tree net near the gate has room. Release 3.0 keeps only 0.18 ns of insertion and 0.13 ns
       of skew against the aims, about one routed level, so one new gate with a deeper tree, or
       one hung a level off, breaks the aims or stops the stage. Gate clock pins arrive about two
       levels early, so new enable paths lose 0.2 to 0.35 ns.
     - high
     - Each gate hangs at a depth found from its own built tree, a gate whose flops span several
       taps is split per tap before the tree is built, the clock stage fails on a missed aim,
       the new gates take the margin before any trunk resizing, and an enable that misses timing
       is taken from one stage earlier within the cycle counts.
     - R32 shows the failing case: the new gates on release 3.0's clock script give 2.450 ns of
       insertion and 1.044 ns of skew. R33 (the changed stage, seen stopping on a missed aim).
       R35: ``make clock-report`` reads 1.931 ns of insertion, 0.397 ns of skew and 0.351 ns
       of port spread, and the worst sign-off setup into a gate enable at 7.69 ns is +1.338 ns.
       No enable needed an earlier stage.
   * - DR5-02
     - The plan put the banks at 7.7 mW from back-to-back 32APSK frames, while the workload's
       25 mixed frames make 4.4 mW (BCH buffers 0.4 mW). It missed the largest macro-side item:
       the deinterleaver's one write-data register loads on every edge and drives A_DIN of all
       six banks (360 pins, about 2.3 to 3.9 mW). A_BM is tied high, so holding it saves
       nothing.
     - medium
     - Split corrected. The write-data register loads only on a write request, through a clock
       gate, and stays in the spine, where the wire gives A_DIN its hold. Ranked first.
     - R31 (split by unit and macro), R32 (the change's gain: the six banks from 3.27 to
       1.39 mW). Sign-off hold at the banks' A_DIN pins at the fast corner is +0.156 ns (R35).
   * - DR5-03
     - The workload carries a symbol on every edge, so valid-based enables on the symbol path
       never stop a clock and only add gates. The Chien search's terms already hold between
       searches and sign-off counts no glitches, so data gating them gains nothing.
     - medium
     - Levers chosen from the first run's list of registers whose clock runs while their data
       holds and of idle units that load on every edge. Data gating only where the run shows
       wide logic toggling unused.
     - R31 (register list), R32 (each change's gain).
   * - DR5-04
     - Cutting hold repair to what sign-off needs removes the 0.1 ns margin that covers port
       paths, which the flow reads about 0.08 ns better than sign-off. Release 3.0's review run
       saw +0.031 ns at sign-off on ``ldpc_hard_data[8]`` with that margin, so without it hold
       fails at the fast corner for well under 0.5 mW.
     - medium
     - Hold repair keeps its 0.1 ns margin.
     - Sign-off hold in both modes at the fast corner: +0.101 ns in ``func`` and +0.110 ns in
       ``shift`` (R35).
   * - DR5-05
     - A full rebuild moves the total by a few mW on its own (release 3.0 at 118 MHz draws
       2.2 mW more than release 2.1 with the same function), so a sub-mW change measured as the
       difference of two rebuilt totals can be kept or dropped on noise.
     - medium
     - Each gain is read from sign-off's power of each instance summed over the changed unit,
       with the rest of the block's change beside it, and kept only when the rest moved little.
       Flow levers are compared on one routed database.
     - R32 (each unit's sum and the rest beside it; the tracking's gates were taken out, as
       the rest moved more than they gained), R35 (the release's sums against release 3.0's:
       the unchanged units moved by -0.08 mW).

Checked and found sound: the target of 61.9 mW (0.9 x 68.8 mW), with 68.8 x 118/130 = 62.45 mW
against the measured 62.5 mW showing that the power is almost all dynamic; the Liberty energies
quoted; the power check simulating the final netlist with clock pins, so that gating counts; the
rule that no register is removed; the SRAM wrapper gates closed in shift and around A_BIST_EN
changes; at most one gate on any clock path through synthesis; the cell ceiling, outline and
static drop with room for the changes; the units' duty figures.

Findings on release 3.0
-----------------------

A review of release 3.0 read its constraints, its own checks and the spare groups against the
routed database of run R30. R-23 changed the flow and the floorplan check, and R-22 the
constraints read check's test. Neither changed the RTL or the outline.


.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R-22
     - The shift constraints leave the D pins of the 384 read-data flops (``u_bank_*.rdata_q``)
       unconstrained, because their only data comes from the 512x64 macros, whose clock is
       stopped in shift. The constraints read check of ``make views`` lets exactly those
       endpoints through, as fed only by unclocked macros.
     - low
     - None in the constraints, because no correct one exists. The flops take ``SCD`` in shift,
       so the D pins carry no requirement there, but only a clocked arrival takes them off the
       timer's list. A clock at A_CLK would say that shift clocks the macros, against the
       specification. An input delay on the A_DOUT pins was tried, timed both checks with
       about 20 ns of slack, and failed the sign-off's constraints check, which bars an input
       delay on an inner pin. A maximum delay or a false path to the D pins leaves them without
       an arrival. The check keeps its exception, which lets an endpoint through only when
       every start of its fan-in is a listed macro without a clock in that mode.
     - R34 (sign-off's constraints check on the input delay). ``make test-handoff-sdc`` fails on
       ``handoff_held_read.v``, where a port without an input delay joins the held macro data,
       and lets its macro-only flop through. The scan shift check fails when a macro clock pin
       moves while ``scan_en`` is high.
   * - R-23
     - Each spare group's tie-low cell drove all 24 tied-low inputs of its group, three times
       the cell library's fanout limit of 8, and no check held tie nets to that limit (the
       timer and the sign-off's electrical check leave them out).
     - low
     - Each group has three tie-lows (``spare_GROUP_tielo_1`` to ``_3``) on the nets
       ``spare_GROUP_low``, ``_low_2`` and ``_low_3``, 8 inputs each, beside the tie-high with
       its 8. Every other cell keeps its name, and all but the tie-high, which follows the
       tie-lows, keep their places in the group.
     - The floorplan check holds every tie cell of the block to its Liberty fanout limit
       (R34: at most 8) and ``make test-check-floorplan`` fails on ``spare_tie_fanout.def``.
       The chain trace and ``make test-scan-spares`` pass with the new groups.

Findings on release 3.1
-----------------------

A review of release 3.1 read its integration notes against the specification's Power section.
R-24 changed the integration notes and added an own count, and changed neither the RTL nor the
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R-24
     - The integration notes hand the chip the power check's figures, which count each SRAM
       access at about a tenth of its Liberty energy, so the chip's budget for the block is
       about 4 mW low at 130 MHz.
     - medium
     - The integration notes give, for each macro and grade, the power with every access of the
       workload counted at its Liberty energy, marked as the project's own estimate beside
       sign-off's figure (``make macro-power``).
     - R37: 5.48 mW for the macros and 50.88 mW for the block at 130 MHz, against sign-off's
       1.11 and 46.51 mW. ``make test-macro-power`` fails on a missing macro count and on a
       Liberty file without an internal power table.

Release 4.0 plan
----------------

Release 4.0 builds the same RTL at ``LANES`` = 2 as a second macro, ``frx_x2``, which takes two
symbols per cycle (236 Msym/s at 8.47 ns) with its own outline, while release 3.1's ``frx`` and
``frx_130`` stay signed off from the same head. The plan was reviewed once, by reading, against
the requirements, the whole plan, release 3.1's documents and RTL, the case generator and the
locked testbench. Each finding was checked against those files, and the plan was fixed for all
three.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR6-01
     - A refused LLR beat is discarded and replayed from the banks, so a one-cycle stall costs
       about six cycles. With ``ldpc_llr_ready`` high at random in 70% of the cycles a read takes
       about 1,800 cycles against the 1,748 that two lanes leave before a bank set is needed
       again, so back-to-back 32APSK frames are dropped while the core accepts 1.76 times the
       beats that the stream needs, and the ``backpressure`` stream at two lanes drops a second
       frame where one is expected.
     - high
     - At two lanes the LLR output has a FIFO deep enough for every read in flight, and a bank
       read starts only when the FIFO has room for its beat, so a refused edge costs one beat
       time. Built only at ``LANES`` = 2, so ``frx`` is unchanged. The interface specification
       gives the ready share that the core must give (at least 40% of the cycles at two lanes
       with back-to-back 32APSK frames).
     - The derivative's bench: back-to-back 32APSK frames with ready high at random in 70% of the
       cycles and no frame dropped, and its ``backpressure`` run. The deinterleaver's unit bench
       at two lanes.
   * - DR6-02
     - The locked ``bist`` case drops ``bist_en`` two symbols before frame 3 ends so that frame
       4's ``sym_sof`` is sampled at the first edge at which traffic may restart. At two lanes
       the same symbols are sampled one edge earlier, frame 4 is not taken, and a correct design
       fails a case whose model output expects it.
     - medium
     - The derivative's cases are made by the case generator at two lanes from the same frames,
       and marks meant in cycles (the BIST exit, the stall-off of ``backpressure``) keep their
       distance in cycles.
     - The derivative's ``bist`` and ``backpressure`` runs.
   * - DR6-03
     - The plan put every block's centre capture on lane 1 and an estimate's effect between the
       lanes. A pilot block's centre (frame symbol 1548 + 1476g) is on lane 0, so capturing lane
       1's phase there puts every pilot residual off by one symbol's turn (839 steps in the
       ``frequency`` case). Every estimate takes effect on lane 0 (symbols 90 and 1630 + 1476g),
       so a case with an estimate taking effect between the lanes cannot be driven, and logic
       for it would never be reached.
     - medium
     - The SOF centre is captured on lane 1, a pilot centre on lane 0, and every estimate takes
       effect on lane 0. An assertion holds that an estimate is only loaded on lane 0. The
       specification derives the estimate's readiness margin from the built pipeline.
     - The derivative's ``frequency`` and ``frequency_rounds`` runs against the model, which
       stop at the first LLR beat on a copy of the tracking whose estimate takes effect on lane
       1. The assertion ``estimate_on_lane_0`` in the front end's unit bench at two lanes
       (``fe_x2``), which the top-level bench cannot hold because it may not reach into the
       design, seen failing on a load moved to symbol 92. The tracking's unit bench at two
       lanes.

Checked and found sound: the header latency (symbol 90 still follows symbol 89 by one cycle, so
12 cycles as at one lane), the deinterleaver's writes (at most one a cycle, each 32APSK or 8PSK
group to one bank, 16APSK words to different banks), the BCH decoder's frame period at two lanes
(1,043 cycles in its unit bench, within 1,701), the outline of about 2.70 x 1.93 mm, 44 pins in a
front-end band about 1 mm tall on the west edge, about 4.2 mm of clock wire to the far corner
within the 2.2 ns aim, the cell estimate and its ceiling, and the static drop.

Findings on release 4.0
-----------------------

A review of release 4.0 read its layout flow, run records and README as a chip team reads a
hand-off. R-25 changed the placement and clock stages and added an own check. R-26 changed the
README and the integration notes. Neither changed the RTL, the pins or the outlines.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R-25
     - No stage plans the reset nets. Placement's slew repair laid the ``sym_clk`` clear net of
       ``frx_x2`` as 441 buffers in 36 levels with strings of up to 10 buffers, and after the
       clock tree its recovery check into the tracking read +0.025 ns with 7.71 ns of arrival on
       an 8.47 ns period (R40). Routing's repair happened to leave +2.04 ns, and nothing in the
       flow would hold it.
     - high
     - Placement builds the clear nets, ``scan_en`` and ``test_mode`` as trees from
       synchronizers held beside their pins, marked don't-touch, with an aim on the clear
       trees' delay derived from the period, the recovery time and the clock's skew limit, and
       a limit on strings (specification, Reset distribution). The placement and clock stages
       stop on a missed aim.
     - R44 measures releases 3.1 and 4.0. ``make reset-tree`` on the routed databases of runs
       R48, R49, R52, R53 and R60, at three corners and in both modes, fails on
       ``tests/cases/checks/reset_tree_bad.v`` (``make test-reset-tree``). ``make full-nets``
       holds the spares' room and fails on ``full_nets_crowded.def``.
   * - R-26
     - The README is no longer short: 285 lines with two pictures, two target tables with
       earlier releases' columns and a list of 25 weaknesses, some with figures of older runs
       (the farthest spare at 146.5 um is release 3.0's, run R29).
     - low
     - The README is about 100 lines with one picture of both macros at one scale and one table
       of targets with a column for each configuration. The weaknesses move, complete, to the
       integration notes (section Known weaknesses), each with the run of its figure, and
       earlier releases' figures to the release notes.
     - The README holds one picture and one table of targets with the figures of record run
       R60, which release run R61 repeated, and the integration notes list the 26 weaknesses of
       release 4.0's README and those found since, each with its run.
