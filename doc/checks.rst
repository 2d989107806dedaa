Project checks
==============

Three checks cover what the sign-off command does not measure: a scan shift through every
chain of a gate-level netlist, the state of the control outputs around each reset, and the
header latency. Each is a Python script under ``verif/`` that writes its inputs, runs one
simulation in four states, and ends with a line ``NAME PASS`` or ``NAME FAIL`` and a matching
exit code. The simulator commands stand in ``tools/verif.mk``, and every output goes under
``build/verif/``. Four more checks are layout scripts on the routed database:
``flow/reset_paths.tcl`` (section Reset paths), ``flow/reset_report.tcl`` (section Reset
distribution), ``flow/exceptions.tcl``, which shows that no
``sym_clk`` to ``sym_clk`` path lies under a timing exception (specification, section Timing
exceptions), and ``flow/ir.tcl`` (section Static drop). ``scripts/current_density.py`` reads the
sign-off's own drop results and holds the supply grid to the kit's current-density rules
(section Current density).

=================================== ========================= ==================================
Target                              Design                    Passes when
=================================== ========================= ==================================
``make verif-scan``                 ``VERIF_NETLIST``         every chain returns its pattern
                                                              after exactly its length, and no
                                                              macro clock or enable moves
``make verif-reset``                RTL                       every control output is 0 or 1
                                                              and at its idle value after reset
``make verif-latency-rtl``          RTL                       every frame's MODCOD is presented
                                                              within 16 cycles
``make verif-latency-gates``        ``VERIF_NETLIST``         as above, at the lane's first stage
``make verif-reset-gates``          ``VERIF_NETLIST``         as ``verif-reset``, with the
                                                              netlist rule for ``scan_out``
=================================== ========================= ==================================

``make verif`` runs the first four, and ``make verif-throughput``, which plays the bench's
``workload`` run on the RTL at each grade's period and fails below that grade's throughput
(130.0 Msym/s at 7.69 ns, 118.0 Msym/s at 8.47 ns). ``make test-verif-throughput`` shows it failing
when the 130 MHz grade's minimum is asked of the 8.47 ns period. ``VERIF_NETLIST`` defaults to the routed netlist
(``build/flow/final/frx.v``), which the ECO stage writes beside the DEF that sign-off reads.
Another netlist, such as the placed one (``build/flow/place/place.v``), can be given on the make
command line. Each script copies the netlist into its work folder first, because the flow may
rewrite it during a run. A missing netlist is a failure.

Gate-level simulation uses the kit's cell models with their specify blocks off, the kit's
functional SRAM models, and the simulator's four-state mode, starting from X. The cell models
are copied into ``build/verif/`` with a clock-to-Q delay of 0.1 ns on every flip-flop, so that
a clock tree of zero-delay buffers can't let a flop see data launched on the same edge.

Levels
------

The checks run on both macros, ``frx`` and the two-lane ``frx_x2``, but for the two rows that
the table below marks, and ``make LEVEL=frx_x2 TARGET`` runs a target on ``frx_x2``. The pass rule
of a check is the same at both levels. For
``frx_x2`` the scripts read ``design_x2.json`` and the bench ``tb/frx_x2_tb.sv`` (with its cases
in ``tests/cases_x2``), take the netlist ``build/x2/final/frx_x2.v`` and write under
``build/verif_x2/``. Each script takes the level from ``--level`` or from ``VERIF_LEVEL``, which
the Makefile sets from ``LEVEL``, and writes ``level.svh`` into its work folder. The three
testbenches include that file, which names the top module, the path from ``dut`` to the logic of
``frx`` (``dut`` in ``frx``, ``dut.u_frx`` in ``frx_x2``) and the width of ``sym_iq`` (20 or 40
bits). The layout checks read the level's settings through ``FLOW_LEVEL`` as the flow does.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Target
     - ``frx``
     - ``frx_x2``
     - Bad input of ``frx_x2``
   * - ``verif-scan``
     - sign-off run
     - sign-off run
     - ``tests/cases/checks/bad_netlist_x2.v``
   * - ``verif-reset``, ``verif-reset-gates``
     - sign-off run
     - sign-off run
     - ``no_pass_reset.patch``, as ``frx``
   * - ``verif-latency-rtl``, ``verif-latency-gates``
     - sign-off run
     - sign-off run
     - ``bad_frames.txt``, as ``frx``
   * - ``verif-throughput``
     - sign-off run
     - sign-off run
     - the workload at 8.5 ns
   * - ``clock-report``, ``reset-tree``, ``reset-paths``, ``exceptions``, ``ir``, ``mode-timing``
     - sign-off run
     - sign-off run
     - ``test-ir`` on its own layout, the others as ``frx``
   * - ``current-density``, ``power-corners``, ``full-nets``
     - sign-off run
     - sign-off run
     - as ``frx``
   * - ``macro-power``
     - sign-off run
     - sign-off run
     - the count without ``u_frx.u_bchbuf_1``
   * - ``check-floorplan``, ``flow-checks``
     - CI and sign-off run
     - CI and sign-off run
     - ``bad_floorplan_x2.def`` (``test-check-floorplan``)
   * - ``lef-compare``
     - sign-off run
     - not run
     - none
   * - ``prove-mutants``, ``catch-mutants``
     - sign-off run
     - not run
     - none

``make signoff`` rebuilds both levels side by side, each at 8 threads, then runs the sign-off
command on ``frx_130``, ``frx`` and ``frx_x2`` one at a time, and every check of the table on
the level's routed database. Each level writes its logs and a summary of every sign-off verdict
and check to its own results folder (``build/results`` and ``build/results_x2``). ``frx_x2`` has
no earlier release whose LEF it could be held to, and the two mutant targets judge units that
are the same at both levels, so these run on ``frx`` only. ``make release`` does the same with
the release bars, and stops before the build when ``runs/signoff.csv`` lacks the figures of one
of the three configurations, which a run of ``make signoff SIGNOFF_FLAGS=--record`` writes.

The first routed database of ``frx_x2`` (commit 80d202a) gives these results. The current
density, power and macro power checks read the drop currents, activity and power list of its
first sign-off run. For ``frx`` the make commands of every check are unchanged, and the
verification scripts give the same results as before on its RTL and routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Result on ``frx_x2``
   * - ``verif-scan``
     - pass, 8 chains and 8,666 scan flip-flops, 120 unused spare flip-flops on no chain
   * - ``verif-reset``, ``verif-reset-gates``
     - pass, 14,445 samples each on the RTL and the routed netlist
   * - ``verif-latency-rtl``, ``verif-latency-gates``
     - pass, 12 cycles on the RTL and the routed netlist
   * - ``verif-throughput``
     - pass, 236.13 Msym/s at 8.47 ns against 236.0
   * - ``clock-report``
     - pass, insertion 1.992 ns, skew 0.440 ns, port registers' spread 0.385 ns (465 registers)
   * - ``reset-paths``
     - pass, 8,786 asynchronous pins and 251 outputs, none reached through a clear or preset
   * - ``exceptions``
     - pass, 6 exceptions in ``func`` and 4 in ``shift``, no ``sym_clk`` to ``sym_clk`` path
       among the endpoints they cover
   * - ``ir``
     - fails, because ``signoff/frx_x2.sources.toml`` lacks the 10 ``VDD`` points of the
       strap at x = 2670.08 um that the routed grid has. Fed at the layout's own 637 crossings
       (``FEED_POINTS`` set to the list that the check writes), it reads 0.395% on ``VDD`` and
       0.792% on ``VSS``
   * - ``mode-timing``
     - pass, setup 0.290 ns and hold 0.142 ns in ``func``, 11.511 ns and 0.142 ns in ``shift``
   * - ``check-floorplan``, ``full-nets``
     - pass on the final DEF, every standard cell within 145.8 um of a spare group
   * - ``current-density``
     - pass, worst ratio 0.131 (a ``VSS`` joint on Metal1) over 1,425,193 resistors
   * - ``power-corners``
     - pass, 68.44 mW typical, 55.87 mW slow and 84.59 mW fast
   * - ``macro-power``
     - pass, 9.54 mW for the eight macros against sign-off's 2.36 mW, and 74.20 mW for the block
       with the accesses counted in full (sign-off 67.02 mW)

Continuous integration runs five lanes side by side: the flow of each level through placement
with ``flow-checks``, ``check-floorplan``, ``test-check-floorplan``, ``equiv`` and ``early``, the
sign-off command's lock, design, bench, coverage and mutants checks of each level (and the bench
of the 118 MHz grade), and the short checks. Among these are the bad inputs of the scan, reset,
latency and throughput checks of ``frx_x2``. Each step prints its result and time.

Scan shift
----------

``verif/scan/chains.py`` traces each chain in the netlist from ``scan_out[n]`` back to
``scan_in[n]`` through the scan data pins (SCD). Between two flip-flops it follows buffers,
inverters and delay cells (``sg13g2_dlygate4sd1`` to ``sg13g2_dlygate4sd3``), and counts the
inverters to find the polarity of each chain. The delay cells come from the hold repair on the
global routes, which treats short scan links like any other hold path. Any other cell on a link
breaks the chain. The script fails if a chain is broken, starts elsewhere, mixes clocks, or if
any scan flip-flop is on no chain. Spare cells (prefix ``spare_``, specification, Spare cells)
are counted apart, and the script prints how many are used and unused. A spare is used once an
input has left its group's tie nets, and a spare flip-flop once its clock has. A used spare
flip-flop is a design flip-flop and must be on a chain, and an unused one must be on none.
``make test-scan-spares`` shows the trace failing on two netlists, one with an unused spare
stitched into chain 0 and one with a used spare on no chain. The script writes the lengths, the
inversion of each chain and the macro pin names for the testbench.

The testbench holds ``scan_en`` = 1, ``test_mode`` = 1 and both resets high, and runs both
clocks at 40 ns, with ``cfg_clk`` 13 ns behind ``sym_clk``. Every chain shifts its own
pseudo-random pattern at once, on its own clock. A chain passes when the 256 bits that follow
its length emerge at ``scan_out`` exactly that many shifts after they entered. Throughout the
run, no A_CLK or A_BIST_CLK pin of the eight macros may change, and all of them must end known
and low (design review, DR-06). A_MEN and A_BIST_MEN must stay low as well.

Result on the routed netlist of run R10, 6,890 scan flip-flops:

======== ========= ======== ========= ========
Chain    Clock     Length   Inverted  Result
======== ========= ======== ========= ========
0, 1     sym_clk   963      no        pass
2        sym_clk   964      no        pass
3        sym_clk   962      no        pass
4, 5     sym_clk   963      no        pass
6        sym_clk   959      no        pass
7        cfg_clk   153      no        pass
======== ========= ======== ========= ========

No clock pin of the 16 on the macros moved, and A_MEN and A_BIST_MEN stayed low.

In run R06 (6,789 scan flip-flops) the links of the routed netlist passed through 224 buffers and 85 delay cells (70
``sg13g2_dlygate4sd1_1``, 12 ``sg13g2_dlygate4sd2_1`` and 3 ``sg13g2_dlygate4sd3_1``), and
through no inverter. The placed and clock tree netlists (``place.v`` and ``cts.v``) hold the
same chains with 95 buffers on their links and no delay cell, and pass as well. No macro clock
pin moved and no macro enable rose in 1,210 shift cycles. A run takes about 6 s.

The clock tree netlist of ``frx_x2`` at commit 80d202a holds 8,666 scan flip-flops: chains 0 to 4 of 1,208,
chains 5 and 6 of 1,207, and chain 7 of 212 on ``cfg_clk``, with all 120 spare flip-flops unused and
on no chain. Every chain passes, and no clock pin of the 16 on the macros moved. The run takes
about 10 s. ``tests/cases/checks/bad_netlist_x2.v`` is the bad netlist of ``frx`` with its top
named ``frx_x2`` and its macro under ``u_frx``, and fails in the same chains and counts.

Reset outputs
-------------

The testbench drives the RTL with both clocks running at their functional periods (8.47 ns and
40 ns) and every other input idle: ``ldpc_llr_ready`` and ``dfr_ready`` high, all valid,
request, BIST, scan and test inputs low. It then steps through these phases, each reset held for
10 ``cfg_clk`` cycles and each release for 40:

#. both resets from power-up, then release
#. ``sym_rst_n`` alone, then release
#. ``cfg_rst_n`` alone, then release
#. both resets again, then release

Both resets are asserted from power-up. Each output is sampled in the clock domain that drives
it, on every falling edge of that clock from its fifth rising edge on, and must hold its idle
value:

======================================================= ========== ==============================
Outputs                                                 Clock      Idle value
======================================================= ========== ==============================
``ldpc_llr_valid``, ``ldpc_llr_sof``, ``ldpc_llr_eof``  sym_clk    0
``dfr_valid``, ``dfr_sof``, ``dfr_eof``, ``dfr_pass``   sym_clk    0
``scan_out[6:0]``                                       sym_clk    0 (RTL), known (netlist)
``ldpc_hard_ready``                                     sym_clk    known, 0 from the third edge
                                                                   after ``sym_rst_n`` falls, 1
                                                                   from the 17th edge after it
                                                                   rises
``cfg_ack``                                             cfg_clk    0
``scan_out[7]``                                         cfg_clk    0 (RTL), known (netlist)
======================================================= ========== ==============================

``scan_out[7]`` must be sampled on ``cfg_clk`` because chain 7 ends on a ``cfg_clk`` flip-flop.
The synchronized ``cfg_clk`` reset asserts only at the third ``cfg_clk`` edge (100 ns), so the
output is X before that. Sampled on ``sym_clk`` from its fifth edge, the routed netlist of run
R06 failed in 3 samples between 42 and 59 ns.

A run takes 937 samples on ``sym_clk`` and 195 on ``cfg_clk``, 14,445 in all. On the RTL every
sample passes, with ``ldpc_hard_ready`` judged low in 131 samples in reset and high in 754 after
it.

The same testbench runs on a netlist with ``make verif-reset-gates``. There the stitched chains
drive ``scan_out`` from their last flip-flop, which the design review (DR-05) allows, so the
testbench only asks that it be known. On the routed netlist all 14,445 samples pass, with the
same 131 and 754 samples of ``ldpc_hard_ready`` (run R10). To see the netlist rule fail, the
reset pin of the last flip-flop of chain 7 (``u_regs.rdata_q[18]``) was tied high in a copy of
the routed netlist of run R06. All 195 samples of ``scan_out[7]`` were then X, the first at 200 ns.

``frx_x2`` has the same outputs and reset timing. On its RTL and on its clock tree netlist at
commit 80d202a all 14,445 samples pass, with ``ldpc_hard_ready`` judged low in 131 samples and
high in 754, and ``no_pass_reset.patch`` makes ``dfr_pass`` X in all 937 of its samples.

Header latency
--------------

``verif/latency/frames.py`` builds one frame for each modulation with the reference model
(``tx.build_frame``, then ``channel.impair`` with a phase offset and noise), from the list in
``tests/cases/checks/frames.txt``, and writes them back to back with ``sym_valid`` high inside a
frame and a gap of 5 cycles between frames. The testbench applies both resets, waits 16
``cfg_clk`` cycles for the control values to cross, and plays the symbols.

The latency of a frame is the number of ``sym_clk`` edges from the edge that samples header
symbol 89 at ``sym_iq`` to the edge after which ``fe_valid`` and ``fe_sof`` are high. The
MODCOD presented with it must be the frame's own. On the RTL the testbench reads ``fe_valid``,
``fe_sof`` and ``fe_modcod`` inside the design. These nets are gone from a netlist, so there it
reads the Q outputs of the lane's first-stage registers ``u_lane_0.sof_q[0]`` (which registers
``fe_valid & fe_sof``) and ``u_lane_0.modcod_q[0]`` and takes one cycle off. The RTL run reads
both points and fails if they disagree by anything but that cycle. A frame without a start
within 16 cycles fails.

============================= ======== =============== =================
Frame                         MODCOD   RTL (cycles)    Routed netlist
============================= ======== =============== =================
QPSK 1/2                      4        12              12
8PSK 3/5                      12       12              12
16APSK 3/4                    19       12              12
32APSK 4/5                    25       12              12
============================= ======== =============== =================

In run R10 both runs print ``FIGURE header_latency_cycles 12``, against the limit of 16. The
latency was measured with an unbroken symbol stream only. Gaps in ``sym_valid`` during the
header were not simulated.

At two lanes ``frames.py --lanes 2`` packs two symbols into each cycle's word, symbol 2k on lane 0
(``sym_iq[19:0]``) and 2k+1 on lane 1, so header symbol 89 enters on lane 1 in the frame's 45th
cycle, and latency counts from that edge. The frames, gaps and probes are those of ``frx``, one
level down in ``u_frx``. Lane 1 takes the same MODCOD and start from the front end, and is not
probed. ``frx_x2`` presents every frame's MODCOD 12 cycles after header symbol 89, on the RTL
(both probes) and on the clock tree netlist, and the bad frames fail as on ``frx``.

Reset paths
-----------

``make reset-paths`` loads the routed database at the slow corner, extracts it, and turns on
the timer's clear and preset arcs, which static timing leaves out by default. It then searches
for a path from any asynchronous clear or preset pin to an output port. Every output but
``scan_out`` must have none, because an output that a reset clears directly would fall wherever
the reset tree delivers the clear, outside its port budget (design review DR-11). ``scan_out``
carries nothing in the functional mode, and in shift the resets follow their pins. The script
fails when it finds no asynchronous pin or no output port.

On the routed database of run R06, whose port registers still had asynchronous clears, the
check found 131 outputs reached through a clear, among them ``ldpc_hard_ready`` at -1.864 ns
and ``dfr_valid`` at -0.458 ns of slack. On run R10 it checks 6,890 asynchronous pins and 251
outputs and finds none.

Reset distribution
------------------

``make reset-tree`` (``flow/reset_report.tcl``) loads the routed database once for each of the
slow, typical and fast corners, each in a session of its own with both modes, extracts it, and
reads the wires scaled as sign-off scales them. It finds the clear nets of both synchronizers,
``scan_en``, ``test_mode`` and the port reset nets by query, as the placement stage does, and
walks each one through every buffer and inverter below it. For each net it prints the loads,
clear pins, repeaters, levels, the longest string of repeaters that each drive only the next,
and the fullest repeater net. For each clear net it prints the farthest and the latest clear
pin with their arrival, the worst recovery and removal slack in each mode, and at the slow
corner the tree's delay from the clock edge at the synchronizer's last stage to the latest
clear pin. It fails, with a line starting ``reset:`` and exit code 1, when a clear net, the
scan enable or the test mode holds a string longer than 4, when a clear net's delay exceeds
its aim (specification, Reset distribution), when recovery or removal is missed in any mode
at any corner, and when it finds no clear pin below either synchronizer or a clear pin without
a timed recovery check. The port reset nets are reported and not judged, because they are data
paths. The placement and clock stages run the same figures on their estimated wires and stop
on the same misses.

``make full-nets`` counts the reset and scan-enable nets near each spare group (specification,
Full reset and scan-enable nets) and fails when a group that sees such nets within 150 um of
its centre sees only full ones.

Floorplan, scan and spares
--------------------------

``flow/check_floorplan.py`` holds a placed or routed DEF and the flow's settings to the
floorplan and scan targets. ``make check-floorplan`` runs it on the placed DEF in continuous
integration and on the final DEF in a sign-off run. It fails when any of these is off:

- the core's size and aspect against the outline fixed at RTL freeze, and the starting
  utilization within 2 points of 46% (placed DEF only);
- eight macros in their columns, each flush with its core edge and in its orientation, no cell
  inside a macro keep-out, and the four soft blockages at the channel mouths;
- every pin on its edge, ``sym_clk`` within 50 um of the southwest corner, signal pins and
  wires on Metal1 to Metal5, supply straps on Metal5 and TopMetal1 and none on TopMetal2;
- eight chains from ``scan_in[n]``, each on one clock, none ending on a synchronizer's first
  stage or a flop without reset, and every scan flip-flop but the unused spares on a chain;
- the spare groups (specification, Spare cells): numbered without gaps, each with its cells by
  kind, and every standard cell within 150 um of a group;
- every unused spare with each input on its own group's tie at its value, every output open,
  and no pin on a clock net or a chain, and every used spare with all inputs connected;
- every tie cell of the block within the fanout limit that the slow corner's Liberty gives
  its output (``default_max_fanout``, 8), which the timer does not apply to tie nets;
- the ID's version row: its 16 tie cells, each bit's tie-high and tie-low abutting, each bit's
  net on the tie that gives the version byte of ``ID_VALUE`` and the other output open.

Used and unused spares are told apart as in the chain trace (section Scan shift), and the check
prints both counts, and the most loaded tie cell. ``make test-check-floorplan`` shows it failing
on five bad inputs: a DEF of another outline with missing and misplaced macros, a DEF with an
unused spare stitched into chain 0, a DEF with a used spare flip-flop on no chain, a DEF whose
spare group has all 24 low inputs on its first tie-low (``spare_tie_fanout.def``), and a DEF
whose version row has bit 2 on the wrong tie and bit 5's pair apart.

Clock tree
----------

``flow/clock_report.tcl`` reads the routed database with its wires extracted and scaled by 1.12
and gives the late arrival at the slow corner at every ``sym_clk`` flip-flop and SRAM clock pin.
It prints insertion (the latest arrival) and skew (the latest against the earliest), fails
above 2.7 ns or 0.6 ns, and prints for each macro its A_CLK arrival and its advance on the mean
and the earliest of its own read-data flops, and the spread of the 434 registers that a port
reaches or that reach a port in ``func``. On run R29 it reads 1.823 ns, 0.368 ns, an advance of
0.131 to 0.279 ns on the six 512x64 macros, and 0.271 ns at the port registers. On run R35, with the
release 3.1 gates, it reads 1.931 ns, 0.397 ns, an advance of 0.217 to 0.363 ns and 0.351 ns.

For each ``sym_clk`` gate it also prints the tap, the level of the tap tree on which the gate hangs,
the buffer levels of its own tree, and the mean arrival of its sinks against the mean of the tap's
ungated sinks. It fails when a gate is clocked through another gate, clocks another gate, or hangs
above the taps. On a copy of the release 3.1 routed database with the clock pin of
``u_hdr_dec.u_soft_gate.u_icg`` moved below ``u_hdr_dec.u_pair_gate.u_icg``, it stopped with
"u_hdr_dec.u_pair_gate.u_icg clocks another gate".

The clock tree stage takes the same measurements from ``flow/clock_figures.tcl`` on its estimated
wires, and fails when insertion, skew or the port registers' spread misses its aim (specification,
section Clock tree). Run with an insertion aim of 1.8 ns, below the 1.894 ns that it estimates for
the release 3.1 RTL, the stage stopped before timing repair with "the tree misses 1 of its aims"
and exit status 1.

LEF against release 2.0
-----------------------

``make lef-compare`` holds the block's LEF to ``signoff/frx_2_0.lef_summary``, which
``scripts/lef_compare.py --summarize`` wrote from release 2.0's LEF (release run R23, commit
b9079c7) and which names that file's digest. The outline, every pin's name, direction, layer
and rectangles must be equal, and the obstructions are reported by layer with their change.
``make test-lef-compare`` writes a LEF from the summary, which must compare equal, and one with
``sym_clk`` moved by 2 um, which must fail.

Static drop
-----------

``make ir`` loads the routed database at the slow corner, extracts it, and sets every net to 0.2
toggles a ``sym_clk`` cycle, which gives 105 mW. It then solves each rail's grid with ideal
sources only where the chip's TopMetal2 straps cross that rail's TopMetal1 straps, as the
integration notes place them. The points come from ``signoff/frx.sources.toml``, the list that the
sign-off's ir check reads as well. Before the run ``flow/feed_points.py`` finds the crossings in
the routed DEF again, and the check stops if they differ from that list (``make feed-points``
writes it anew). The solver moves a source that misses its net to the nearest node of the net,
so the script also stops on a point that lies on no TopMetal1 strap of its own net. The worst
drop over all pins of a rail, taken from the solver's pin voltages, must not exceed 3% of 1.08 V.
The script prints ``FIGURE ir_drop_VDD_pct`` and ``FIGURE ir_drop_VSS_pct`` and exits 1 above the
limit or when it cannot run.

On the routed database of run R10 it reads 0.741% on ``VDD`` and 1.130% on ``VSS``, from 279 and
270 points. On run R08, fed over the whole TopMetal1 straps as that run's sign-off was, it read
0.394% and 1.083%.

Current density
---------------

``make current-density`` reads the per-segment currents that the sign-off's ir check writes for
the 130 MHz grade (``build/signoff/frx_130/ir/VDD.current.csv`` and ``VSS.current.csv``, in
amperes) together with the routed DEF. Each line of a current file is one resistor of the
solved grid, between two nodes given by layer and position. A resistor between two layers is a
via. A resistor along one axis that lies inside the special wiring of its net (rails, straps,
the metal of the via arrays) is a wire, and its width is that of the widest such shape across
it. Every other resistor on one layer is a joint, which the solver adds from a cell or macro pin
to the grid, or between two nodes of one wide shape. Joints are held to the limit of the layer's
narrowest line, the least that any drawn shape may carry. Another run's DEF and current files
can be given with ``CURRENT_DEF`` and ``CURRENT_DIR``.

The kit states its current-density rules in the SG13G2 Process Specification, section 2.15
Maximum Current Densities, as the values that give less than 0.01% failures in 11 years at
105 C (Attachment A, condition A.v). The SG13G2 Layout Rules hold no such rule, and give the
minimum widths (rules M1.a, Mn.a and TM1.a).

=================== ============= ===================================================
Layer               Minimum width Limit
=================== ============= ===================================================
Metal1              0.16 um       0.36 mA up to 0.36 um wide, 1 mA per um above
Metal2 to Metal5    0.20 um       0.6 mA up to 0.30 um wide, 2 mA per um above
TopMetal1           1.64 um       15 mA per um
Via1 to Via4                      0.4 mA per cut
TopVia1                           1.4 mA per cut
=================== ============= ===================================================

The block's slow corner lies at 125 C, 20 C above the rules' temperature, and the kit gives no
figure for it. The check applies the 105 C limits as they stand, so its ratios must be read with
that in mind. The currents are the sign-off's, at the workload's power and the typical corner.

The solver lumps the cuts of a via array that meet the same two nodes into one resistor, and
the file does not say how many cuts each stands for. The check therefore takes each via
resistor's current as the current of one cut, which bounds every cut behind it.

The technology LEF carries the same numbers as ``DCCURRENTDENSITY``. For the metals they agree
in mA per um of width, but the LEF has no narrow-line current and so allows only 0.16 mA on a
0.16 um Metal1 line. For the cut layers the LEF's unit is mA per um2 of cut, whereas the process
specification rates each via. Read in the LEF's unit, a 0.19 um Via1 to Via4 cut would be
allowed 0.0144 mA and a 0.42 um TopVia1 cut 0.247 mA. The check follows the process
specification.

The script prints the worst wire, joint and via of each layer with its net, current, width,
density, limit, ratio and position, and ``FIGURE current_density_ratio`` for the worst of all.
It exits 1 when a ratio exceeds 1, and also when a file is missing, a line cannot be read, a
layer has no rule, a wire is narrower than its layer's minimum, or the DEF holds a shape it does
not read (polygons, turned vias).

On release 3.0's sign-off files (run R30), 1,077,398 resistors of both nets:

=========== ====== ===== ========== ========== ============ ========== =======
Layer       Kind   Net   Current    Width      Density      Limit      Ratio
=========== ====== ===== ========== ========== ============ ========== =======
Metal1      wire   VSS   0.1144 mA  0.44 um    0.260 mA/um  0.44 mA    0.260
Metal1      joint  VDD   0.0638 mA  (0.16 um)  0.399 mA/um  0.36 mA    0.177
Metal2      wire   VDD   0.0053 mA  0.29 um    0.018 mA/um  0.60 mA    0.009
Metal3      wire   VDD   0.0006 mA  0.20 um    0.003 mA/um  0.60 mA    0.001
Metal4      joint  VDD   0.0097 mA  (0.20 um)  0.049 mA/um  0.60 mA    0.016
Metal5      wire   VDD   0.0068 mA  0.62 um    0.011 mA/um  1.24 mA    0.006
TopMetal1   wire   VDD   0.4435 mA  6.00 um    0.074 mA/um  90.0 mA    0.005
Via1        via    VDD   0.0381 mA                          0.40 mA    0.095
Via2        via    VDD   0.0355 mA                          0.40 mA    0.089
Via3        via    VDD   0.0353 mA                          0.40 mA    0.088
Via4        via    VDD   0.0349 mA                          0.40 mA    0.087
TopVia1     via    VDD   0.0403 mA                          1.40 mA    0.029
=========== ====== ===== ========== ========== ============ ========== =======

The worst wire is a ``VSS`` rail at (1265.2, 888.3) um, beside the via stack under a TopMetal1
pin of ``VSS``. The 118 MHz grade's files of the same run give a worst ratio of 0.236. Held to
the LEF's via figures in the LEF's own unit, the worst Via1 resistor (0.0381 mA) would be 2.6
times over its 0.0144 mA.

Power at the corners
--------------------

Sign-off computes the workload's power at the typical corner only. ``flow/power_corners.tcl``
(``make power-corners``) reads the routed layout with the flow's parasitics of one corner and that
corner's libraries, annotates the activity that a grade's sign-off power check wrote, and prints
the total with its sequential, combinational, clock and macro parts, for both grades at the
typical, slow and fast corners. It fails when the power report lacks one of these lines. At the
typical corner it reads about 1 mW above the sign-off's figure (47.47 against 46.51 mW in run
R35), since its parasitics are the flow's. It is a report for the integration notes, not a check
with a limit, and has no bad input.

Macro power
-----------

Sign-off's power check weights each macro access by the probabilities of A_MEN, A_WEN and A_REN
taken as independent (specification, Power), so it counts about a tenth of the accesses.
``verif/macro_power/run.py`` (``make macro-power``) counts them instead. It runs the bench's
``workload`` on the RTL at each grade's period with a monitor bound to both SRAM wrappers
(``verif/macro_power/macro_monitor.sv`` and ``binds.sv``). At every rising edge of A_CLK and
A_BIST_CLK the monitor records the state of the enables in the cycle before, and once a cycle, at
the falling edge of ``sym_clk``, it counts the rising and falling toggles of every input pin with
the state of A_MEN and A_BIST_MEN. Each count is priced with the matching internal power group of
the macro's Liberty at the typical corner, and the cell's leakage is added. A pin that is unknown
in the run is taken at the largest energy that its values allow, and that share is printed.
Beside each macro the script puts the total of the same instance in the power list of a sign-off
run (``POWER_SIGNOFF``, ``build/signoff`` by default), and it gives the block total with the
sign-off's macro figures replaced by its own.

The script fails when the bench fails, when a macro of the sign-off's list has no count or a
counted macro is not in the list, and when the Liberty lacks the cell, a counted pin, or an
internal power group for a counted state, or holds a table with indices over slew or load, which
it does not interpolate. The top, the bench file and its plusargs are options (``--top``,
``--bench``, ``--plusarg``), and the grade's configuration names the design files.

Failure inputs
--------------

Each check has a small bad input that it must fail on. ``make test-verif`` runs the three
simulations and passes only when each check fails. The targets ``test-reset-paths``,
``test-reset-tree``, ``test-full-nets`` and ``test-exceptions`` do the same for four of the layout
scripts and run in continuous integration.
``make test-ir`` needs the routed database, and ``make test-macro-power`` a sign-off run's power
list, so both run with the other checks after ``make signoff``. ``make test-current-density`` reads only its own small files and runs in
continuous integration as well as after ``make signoff``.
The two mutant targets, which prove a mutant equivalent to its unit or show that a unit
testbench catches it (Verification, section Mutant proofs), have their bad inputs in the same
table, and the four run in continuous integration too. ``make test-verif-throughput`` asks the
130 MHz grade's minimum of the 118 MHz period and runs in continuous integration.

With ``LEVEL=frx_x2`` the same targets run on the bad inputs of ``frx_x2`` in the last rows of
the table. Continuous integration runs its four ``test-verif`` targets, and ``test-ir`` and
``test-macro-power`` follow its sign-off run. The power list, activity and drop currents of the
first sign-off run of ``frx_x2`` are read through ``POWER_SIGNOFF`` and ``CURRENT_DIR``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Target
     - Bad input
     - Failure seen
   * - ``test-verif-scan``
     - ``tests/cases/checks/bad_netlist.v``: eight short chains, with one flip-flop whose scan enable is
       tied low, one chain behind a clock gate without a test enable, and a macro whose clock
       and enable come from scan flip-flops
     - chain 2 wrong in 138 and chain 5 in all 256 bits, 250 macro clock changes and 121 cycles
       of macro enable in shift
   * - ``test-verif-reset``
     - ``tests/cases/checks/no_pass_reset.patch``: ``dfr_pass`` loses its reset in a copy of the RTL
     - ``dfr_pass`` is X in all 937 of its samples
   * - ``test-reset-paths``
     - ``tests/cases/checks/reset_paths_bad.v``: a flip-flop cleared by a synchronised reset
       drives an output through a buffer
     - the output is reported as driven through a clear, and the script exits 1
   * - ``test-exceptions``
     - ``tests/cases/checks/exceptions_bad.v`` and ``exceptions_bad.sdc``: a false path between
       two ``sym_clk`` flip-flops, beside a bounded crossing and a bounded reset pin
     - the path from ``launch_reg/Q`` to ``capture_reg/D`` is reported on both sides, and the
       script exits 1
   * - ``test-reset-tree``
     - ``tests/cases/checks/reset_tree_bad.v`` and ``reset_tree_bad.sdc``: both synchronizers,
       the ``sym_clk`` one driving a clear pin through a string of six buffers, on a 2.0 ns
       period
     - ``holds a string of 6 repeaters, over its aim of 4`` and ``misses its delay aim`` (0.916 ns
       against 0.375 ns), and the script exits 1
   * - ``test-full-nets``
     - ``tests/cases/checks/full_nets_crowded.def``: one spare group beside a reset net and a
       scan-enable net of 8 loads each
     - group 0 is reported to see only full reset nets and only full scan-enable nets, and the
       script exits 1
   * - ``test-ir``
     - ``tests/cases/checks/ir_bad_feed.toml``: one ``VDD`` point at the southwest corner, and a
       ``VSS`` point on a ``VDD`` strap
     - ``VDD`` drops 27.8% (run R10) and is reported over its limit, then the ``VSS`` point is
       reported on no strap of its net, and the script exits 1
   * - ``test-current-density``
     - ``tests/cases/checks/current_density_bad/``: a small grid whose Metal1 rail carries 0.5 mA
       and whose TopVia1 resistor carries 1.5 mA, and a current file with a line of six fields
     - the Metal1 wire (ratio 1.136) and the TopVia1 via (1.071) are reported over the limit,
       then line 3 is reported unreadable, and the script exits 1 both times
   * - ``test-macro-power``
     - the 130 MHz count of ``make macro-power`` without the lines of ``u_bchbuf_1``, then the
       whole count with ``tests/cases/checks/sram_no_clock_power.lib``, a 256x64 cell whose A_CLK
       has no internal power
     - ``no count for u_bchbuf_1.u_macro in the workload run``, then ``pin A_CLK has no internal
       power table``, and the script exits 1 both times (run R37)
   * - ``test-verif-latency``
     - ``tests/cases/checks/bad_frames.txt``: a header that carries another MODCOD than its
       payload, and one with MODCOD 11, which is rejected
     - wrong MODCOD on the first frame, no start within 16 cycles on the second
   * - ``test-prove-mutants``
     - ``tests/cases/checks/lane_axis_bit1.patch``: bit 1 of ``fold_wc * sin_c`` stuck at 0 in
       ``axis_c`` of a copy of the lane
     - not equivalent to the original lane, ``ln_llr[2]`` differs in a trace of 12 cycles
   * - ``test-catch-mutants``
     - ``tests/cases/checks/track_sine_sign.patch``: the sine sign of the rotation word
       inverted in a copy of the tracking unit
     - the tracking unit bench passes on it, so it is reported as not caught
   * - ``test-verif-throughput``
     - the workload at 8.47 ns held to the 130 MHz grade's minimum of 130.0 Msym/s
     - 118.06 Msym/s is reported below the minimum, and the script exits 1
   * - ``test-verif-scan`` (``frx_x2``)
     - ``tests/cases/checks/bad_netlist_x2.v``: ``bad_netlist.v`` with the top ``frx_x2`` and the
       macro ``u_frx.u_bchbuf_0.u_macro``
     - as on ``frx``: chain 2 wrong in 138 and chain 5 in all 256 bits, 250 macro clock changes
       and 121 cycles of macro enable in shift
   * - ``test-verif-reset`` (``frx_x2``)
     - ``no_pass_reset.patch`` on a copy of the two-lane RTL
     - ``dfr_pass`` is X in all 937 of its samples
   * - ``test-verif-latency`` (``frx_x2``)
     - ``bad_frames.txt`` at two symbols per cycle
     - wrong MODCOD on the first frame, no start within 16 cycles on the second
   * - ``test-verif-throughput`` (``frx_x2``)
     - the workload at 8.5 ns held to the minimum of ``frx_x2``, 236.0 Msym/s
     - 235.29 Msym/s is reported below the minimum, and the script exits 1
   * - ``test-ir`` (``frx_x2``)
     - ``ir_bad_feed.toml`` on the routed database of ``frx_x2``
     - ``VDD`` drops 34.9% and is reported over its limit, then the ``VSS`` point is reported on
       no strap of its net, and the script exits 1
   * - ``test-macro-power`` (``frx_x2``)
     - the count of ``make macro-power`` without the lines of ``u_frx.u_bchbuf_1``, then the
       whole count with ``sram_no_clock_power.lib``
     - ``no count for u_frx.u_bchbuf_1.u_macro in the workload run``, then ``pin A_CLK has no
       internal power table``, and the script exits 1 both times

Not covered
-----------

The gate-level runs have no cell or wire delays, so they check function only and leave timing
to sign-off. Scan capture is not simulated. The reset check does not start traffic before a
reset, which the top-level testbench covers. ``make test-verif`` holds no bad netlist for the
reset check, whose netlist rule was seen to fail only by hand, as described above. The
exception check judges path exceptions alone. It does not look at the case settings or at arcs
that the timer disables, and it looks at ``sym_clk`` only, not at paths inside ``cfg_clk``.
