Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R01
     - first integrated RTL
     - synthesis
     - -1.32 (ideal, unrepaired)
     - -517.5
     - n/a
     - n/a
     - n/a
     - 58,803 cells, 838,817 um2
   * - R02
     - R01
     - placement, no timing repair
     - -2.05
     - -57.05
     - -0.72
     - n/a
     - n/a
     - 48% of 4.40 mm2
   * - R02a
     - R01
     - placement with setup repair (trial)
     - +0.29
     - 0.00
     - not repaired
     - n/a
     - n/a
     - 48% of 4.40 mm2
   * - R03
     - six-stage lane, pipelined BCH
     - detailed route, GDS (flow's extraction)
     - +0.41
     - 0.00
     - +0.01
     - 0 (after channel fix)
     - 0 router, DRC deck not run
     - 54,632 cells, 795,171 um2
   * - R04
     - frozen RTL (54,718 cells)
     - whole sign-off, SIGNOFF PASS on the fourth run
     - +0.017 (sign-off, slow)
     - 0.00
     - +0.057 (sign-off, fast)
     - 0
     - 0 (kit deck, main rules)
     - 48.7% of 4.31 mm2 core
   * - R05
     - frozen RTL, read flops at the pins
     - route; sign-off slack, electrical, clocks only
     - +0.823 (sign-off, slow)
     - 0.00
     - +0.075 (sign-off, fast)
     - 0
     - not run
     - fixed outline, 4.31 mm2 core
   * - R06
     - frozen RTL, read flops at the pins, clean checkout
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.823 (sign-off, slow)
     - 0.00
     - +0.072 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 49.2% of 4.31 mm2 core
   * - R07
     - RTL after the second review (descrambling, port resets), clean checkout
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.542 (sign-off, slow)
     - 0.00
     - +0.102 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.2% of 4.31 mm2 core
   * - R08
     - R07's RTL and flow, landed commit, clean checkout
     - whole sign-off, SIGNOFF PASS (lock compared), own checks pass
     - +0.542 (sign-off, slow)
     - 0.00
     - +0.102 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.2% of 4.31 mm2 core
   * - R09
     - RTL after the implementation review (8PSK, 32APSK outer ring, PLS sequence, ID), clean
       checkout
     - whole sign-off, SIGNOFF FAIL: capacitance 304.9 fF against 300 fF, setup +0.023 ns
       against its record; own checks pass
     - +0.023 (sign-off, slow)
     - 0.00
     - +0.077 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 49.8% of 4.31 mm2 core
   * - R10
     - R09's RTL, ECO stage, chip's feed for the drop, exception and mutant checks, clean
       checkout, lock compared
     - ``make release``: whole sign-off with the release bars, SIGNOFF PASS, own checks pass
     - +0.520 (sign-off, slow)
     - 0.00
     - +0.077 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 49.8% of 4.31 mm2 core
   * - R11
     - release 1.0, commit b38695a, clean checkout, lock compared
     - ``make release``: SIGNOFF PASS with nothing open, own checks pass, figures equal to R10
     - +0.520 (sign-off, slow)
     - 0.00
     - +0.077 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 49.8% of 4.31 mm2 core
   * - R12
     - release 1.1: FREQUENCY ECO on release 1.0's routed database (first version of the eco
       stage)
     - release 1.1's sign-off without the testbench checks: FAIL (rtl: three set registers
       named for their complement; goals: no throughput without the bench)
     - +0.488 (sign-off, slow)
     - 0.00
     - +0.082 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.1% of 4.31 mm2 core
   * - R13
     - R12 with the new flops named as synthesis names them
     - release 1.1's whole sign-off with ``--record``: SIGNOFF PASS, own checks pass on the ECO
       database
     - +0.488 (sign-off, slow)
     - 0.00
     - +0.082 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.1% of 4.31 mm2 core
   * - R14
     - release 1.1, commit 50c1d02, clean checkout, lock compared
     - ``make release``: SIGNOFF PASS of release 1.0 and of release 1.1 with nothing open, own
       checks pass on both databases, figures equal to R11 and R13
     - +0.520 and +0.488 (sign-off, slow)
     - 0.00
     - +0.077 and +0.082 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 49.8% and 50.1% of 4.31 mm2 core
   * - R15
     - release 2.0: release 1.1's RTL, wires scaled per corner in every stage, no spares
     - views; LEF against release 1.1: 488 pins moved by the pin placer
     - +0.107 (flow, ECO stage)
     - 0.00
     - +0.121 (flow, fast)
     - 0
     - 0 router
     - 56,606 synthesized cells
   * - R16
     - R15 with pins from release 1.1's table
     - views; sign-off slack, electrical and clocks pass; flow setup 0.3 ns under sign-off's
     - +0.679 (sign-off, slow)
     - 0.00
     - +0.060 (sign-off, worst)
     - 0
     - 0 router
     - 56,606 synthesized cells
   * - R17
     - R16 with 94 spare groups
     - views failed on the 94 unclocked spare flip-flops, then passed; eleven sign-off checks
       pass
     - +0.453 (flow, ECO stage)
     - 0.00
     - +0.102 (flow, fast)
     - 0
     - 0 router
     - 56,606 synthesized cells, 1,692 spares
   * - R18
     - R17, commit 0f5f23a, clean checkout
     - first release attempt: SIGNOFF ERROR (the release bars and ``--record`` in one run);
       own checks: gate-level reset check FAIL (``scan_out[2]`` unknown after reset)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 56,606 synthesized cells, 1,692 spares
   * - R19
     - release 2.0, commit e7d0f1b (chains end on flops known after reset), clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS (29 passed, record written), own checks
       pass
     - +0.571 (sign-off, slow)
     - 0.00
     - +0.051 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.7% of 4.31 mm2 core
   * - R20
     - release 2.0, commit 82a5934, clean checkout, lock compared
     - ``make release``: SIGNOFF PASS with nothing open (30 passed), own checks pass, figures
       and views equal to R19
     - +0.571 (sign-off, slow)
     - 0.00
     - +0.051 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.7% of 4.31 mm2 core
   * - R21
     - release 2.1 trial, commit 7e8180b, on the head's release 2.0 database
     - metal-only ECO stage by hand; sign-off frozen, equiv and rtl: frozen FAIL (the layers of
       the change listed as held), equiv and rtl pass; a renamed spare reads as one cell added
     - +0.371 (flow, slow)
     - 0.00
     - +0.097 (flow, fast)
     - 0
     - 0 router
     - 21 spares used, 51 nets rerouted
   * - R22
     - release 2.1, commit 8b169a5, on the head's release 2.0 database
     - ``signoff run signoff/frx_ldpc_stall.toml --record``: SIGNOFF PASS (32 passed), own checks
       on the release 2.1 database pass
     - +0.571 (sign-off, slow)
     - 0.00
     - +0.051 (sign-off, worst)
     - 0
     - 0 (kit deck, main rules)
     - 50.7% of 4.31 mm2 core, 21 spares used
   * - R23
     - releases 2.0 and 2.1, commit b9079c7, clean checkout, lock compared
     - ``make release``: SIGNOFF PASS for both configurations with nothing open (30 and 33
       passed), own checks pass on both databases, views equal to R20's and R22's
     - +0.571 (sign-off, slow, both)
     - 0.00
     - +0.051 (sign-off, worst, both)
     - 0
     - 0 (kit deck, main rules)
     - 50.7% of 4.31 mm2 core, 21 spares used in 2.1
   * - R24
     - release 2.1's function in ``rtl/``, commit 077323b, flow at 7.69 ns
     - ECO stage; sign-off timing groups at 7.69 ns pass; first placed timing by unit before and
       after the placement stage's setup repair
     - +0.196 (sign-off, slow, 7.69 ns)
     - 0.00
     - +0.067 (sign-off, shift, fast)
     - 0
     - 0 router
     - 56,998 cells synthesized
   * - R25
     - 512x64 read-data flops behind a gate, commit e7148d2, 7.69 ns
     - ECO stage; sign-off timing groups pass
     - +0.220 (sign-off, slow, 7.69 ns)
     - 0.00
     - +0.069 (sign-off, shift, fast)
     - 0
     - 0 router
     - 55,463 cells synthesized
   * - R27
     - both modes repaired in every stage, branch commit 365e6de, 7.69 ns
     - ECO stage; sign-off slack group passes
     - +0.139 (sign-off, slow, 7.69 ns)
     - 0.00
     - +0.031 (sign-off, both modes, fast)
     - 0
     - 0 router
     - 130 cells changed by the ECO stage
   * - R26
     - planned ``sym_clk`` tree, runs t0 to t8 on commit e7148d2's placement, 7.69 ns
     - ECO stage and the clock script; first planned tree 2.277 ns insertion (t4), second
       attempt 1.919 ns, skew 0.389 ns (t8); why release 2.0's tree grew a level
     - +0.213 (flow, slow, t8)
     - 0.00
     - +0.158 (flow, both modes, t8)
     - 0
     - 0 router
     - 14 taps, two hubs
   * - R28
     - merged head (read gate, spares with delay cells, ID tie row, both modes, planned tree),
       commit 0740f8b and the hub fix, 7.69 ns
     - whole sign-off of ``frx_130`` on the stock-tree build: 29 passed, record not yet written;
       timing groups on the planned-tree build fail fanout of ``clock_hub_east`` (9), pass after
       the hub fix; own checks pass on the stock-tree build
     - +0.288 (flow, slow)
     - 0.00
     - +0.140 (flow, fast)
     - 0
     - 0 router
     - 1.823 ns insertion, 0.368 ns skew
   * - R29
     - release 3.0 recorded, commit 105df53, clean checkout, lock compared
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for ``frx_130`` and ``frx`` (29
       passed each), own checks pass
     - +0.308 (sign-off, slow, 7.69 ns); +1.088 at 8.47 ns
     - 0.00
     - +0.136 (sign-off, worst, both)
     - 0
     - 0 (kit deck, main rules)
     - 51.0% of 4.31 mm2 core, 75,521 placed cells
   * - R30
     - release 3.0, commit 65f7312, clean checkout, lock compared
     - ``make release``: SIGNOFF PASS for ``frx_130`` and ``frx`` with nothing open (30 passed
       each), own checks pass, views equal to R29's
     - +0.308 (sign-off, slow, 7.69 ns); +1.088 at 8.47 ns
     - 0.00
     - +0.136 (sign-off, worst, both)
     - 0
     - 0 (kit deck, main rules)
     - 51.0% of 4.31 mm2 core, 75,521 placed cells
   * - R31
     - release 3.0 (R30's sign-off files)
     - power split by group, unit, register and macro; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68.75 mW at 7.69 ns, 62.46 mW at 8.47 ns
   * - R32
     - 16 new clock gates, then the tracking's 2
     - final database, sign-off power only; tree over its aims (skew 1.044 ns) with release 3.0's clock stage
     - +0.29 (flow, routed)
     - 0.00
     - +0.07 (flow)
     - 0
     - 0 router
     - 46.10 mW, then 46.41 mW; 53,384 synthesized cells
   * - R33
     - R32's, clock stage splitting and timing the gates
     - final database; tree 1.907 ns insertion, 0.374 ns skew, 0.179 ns port spread
     - +0.23 (flow, routed)
     - 0.00
     - +0.14 (flow)
     - 0
     - 0 router
     - 53,412 synthesized cells
   * - R34
     - release 3.0's RTL, three tie-lows in each spare group, four threads
     - final database and views; sign-off timing checks of ``frx_130`` only (pass), own checks
       pass; an input delay on the banks' A_DOUT in shift failed sign-off's constraints check
       and was taken out
     - +0.220 (sign-off, slow, 7.69 ns)
     - 0.00
     - +0.159 (sign-off, worst)
     - 0
     - 0 router, decks not run
     - 51.2% of 4.31 mm2 core, 77,298 placed cells
   * - R35
     - release 3.1 RTL (commit 894f4ea), record run
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130`` (power 46.51 mW, goal 61.9) and ``frx`` (42.27 mW), own checks pass
     - +0.410 (sign-off, slow, 7.69 ns); +1.190 at 8.47 ns
     - 0.00
     - +0.101 (sign-off, worst, both)
     - 0
     - 0 (kit deck, main rules)
     - 50.8% of 4.31 mm2 core, 73,842 placed cells
   * - R36
     - commit 8972ad1 (release 3.1), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal and ``frx``, release bars, record compared with R35, own checks pass, views equal to R35's
     - +0.410 (sign-off, slow, 7.69 ns); +1.190 at 8.47 ns
     - 0.00
     - +0.101 (sign-off, worst, both)
     - 0
     - 0 (kit deck, main rules)
     - 50.8% of 4.31 mm2 core, 73,842 placed cells
   * - R37
     - release 3.1 RTL (R36's sign-off files)
     - SRAM accesses counted on the RTL workload and priced at the typical Liberty; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - macros 5.48 mW (sign-off 1.11 mW), block 50.88 mW (sign-off 46.51 mW) at 7.69 ns, estimate
   * - R38
     - two-lane RTL (commit 7df4a52), ``frx_x2`` at 8.47 ns; ``frx`` at 7.69 ns from the same head
     - synthesis; outline of ``frx_x2`` from it
     - -1.279 (ideal, unrepaired)
     - -463.6
     - n/a
     - n/a
     - n/a
     - 81,113 cells, 1,135,221 um2; ``frx`` 53,376 cells, equal to release 3.1's netlist
   * - R39
     - R38, ``frx_x2``
     - placement with the stage's repair; RTL frozen at commit 1302ba4
     - +0.615 (slow, ideal clocks; -1.735 before repair)
     - 0.00
     - -0.255 (before the tree's repair)
     - n/a
     - n/a
     - 49.2% of 5.11 mm2 core
   * - R40
     - R38, ``frx_x2``, RTL frozen at commit 1302ba4
     - clock tree, routing, ECO, views; sign-off with the record flag: 28 checks pass, gatesim fails one item on a bench changed during the run and passes alone; own checks pass
     - +0.494 (sign-off, slow)
     - 0.00
     - +0.154 (sign-off, worst, both modes)
     - 0
     - 0 (kit deck, main rules)
     - 51.0% of 5.11 mm2 core, 67.0 mW at 118 MHz
   * - R42
     - commit 4451e7e (release 4.0), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals, release bars, records compared, own checks pass on both databases
     - +0.494 (``frx_x2``, sign-off, slow); ``frx`` as R36
     - 0.00
     - +0.154 (``frx_x2``); ``frx`` +0.101
     - 0
     - 0 (kit deck, main rules)
     - ``frx_x2`` 51.0% of 5.11 mm2 core; ``frx`` as R36
   * - R43
     - commit 4b76b1d (release 4.0), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals, release bars, records compared, own checks pass on both databases; every figure equal to R42's
     - +0.494 (``frx_x2``, sign-off, slow); ``frx`` as R36
     - 0.00
     - +0.154 (``frx_x2``); ``frx`` +0.101
     - 0
     - 0 (kit deck, main rules)
     - ``frx_x2`` 51.0% of 5.11 mm2 core; ``frx`` as R36
   * - R44
     - R43's routed databases (release 3.1 ``frx``, release 4.0 ``frx_x2``), measurement only
     - reset, scan-enable and test-mode nets at three corners and both modes: ``sym_clk`` clear net 292 buffers, 16 levels, string 9 (``frx``) and 441, 36, 10 (``frx_x2``); tree delay 5.034 and 6.009 ns
     - as R43
     - 0.00
     - as R43
     - 0
     - 0 (kit deck, main rules)
     - as R43
   * - R45
     - the first tree scripts, uncommitted, on commit 73fb214, both macros
     - placement: trees built after global placement and left free were laid out again by repair, ``frx`` clear net 447 buffers in 40 levels with a string of 11
     - -0.438 (``frx``, placement, ideal clocks), +0.236 (``frx_x2``)
     - n/a
     - -0.263 (before the tree's repair)
     - n/a
     - n/a
     - n/a
   * - R46
     - trials on commit 73fb214 leading to commit 0658d6c, both macros
     - placement and clock tree in six trials, the last routed: trees marked don't-touch, aim restated on the tree's delay; ``frx`` 3.086 ns against 3.22 ns after the clock tree, ``frx_x2`` 3.271 against 3.61 ns
     - +0.061 (``frx``, ECO stage), +0.689 (``frx_x2``, ECO stage); sign-off slack of ``frx_130`` +0.118
     - 0.00
     - +0.142 (``frx_130`` sign-off)
     - 0
     - 0 (router)
     - n/a
   * - R47
     - commits 0658d6c and c0c82fd, record runs
     - first: views of ``frx`` stopped on SPEF node names of the trees' nets; second: both macros rebuilt, ``frx_130`` SIGNOFF FAIL on one clock check (``cfg_clk`` gate slew 225 ps against 150 ps), stopped
     - +0.118 (``frx_130``, sign-off)
     - 0.00
     - +0.142 (``frx_130``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.3% of 4.31 mm2 core, 46.9 mW at 130 MHz
   * - R48
     - commit 38f5900, record run of release 4.1
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals; own checks pass on both databases, reset distribution within its aims
     - +0.302 (``frx_130``), +1.082 (``frx``), +0.827 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.151 (``frx``), +0.172 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.3% of 4.31 mm2 core, 47.0 mW at 130 MHz; ``frx_x2`` 51.3% of 5.11 mm2 core, 66.4 mW
   * - R49
     - commit 3b93d01 (release 4.1), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals, release bars, records compared, own checks pass on both databases; DEFs and views equal to R48's
     - +0.302 (``frx_130``), +1.082 (``frx``), +0.827 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.151 (``frx``), +0.172 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.3% of 4.31 mm2 core, 47.0 mW at 130 MHz; ``frx_x2`` 51.3% of 5.11 mm2 core, 66.4 mW
   * - R50
     - commit 0d17caf, first record run of release 4.2
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130``, ``frx`` and ``frx_x2``, but ``make lef-compare`` failed on ``frx_x2`` (506 pins moved); build folder lost with its session
     - +0.286 (``frx_130``), +1.066 (``frx``), +0.467 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.130 (``frx``), +0.154 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.1% of 4.31 mm2 core, 46.8 mW at 130 MHz
   * - R51
     - commit 3d1bf21, ``frx_x2`` with its pins from a table
     - ``make LEVEL=frx_x2 signoff-build``, stopped in routing by the end of its session
     - +0.409 (placement, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R52
     - commit e814e4c, record run of release 4.2
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals; own checks pass on both databases, LEFs equal to the references
     - +0.286 (``frx_130``), +1.066 (``frx``), +0.437 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.130 (``frx``), +0.154 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.1% of 4.31 mm2 core, 46.8 mW at 130 MHz; ``frx_x2`` 51.4% of 5.11 mm2 core, 66.9 mW
   * - R53
     - commit 4767e43 (release 4.2), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals, release bars, records compared, own checks pass on both databases; DEFs and views equal to R52's
     - +0.286 (``frx_130``), +1.066 (``frx``), +0.437 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.130 (``frx``), +0.154 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.1% of 4.31 mm2 core, 46.8 mW at 130 MHz; ``frx_x2`` 51.4% of 5.11 mm2 core, 66.9 mW
   * - R54
     - commit cf3a727 (release 4.3 RTL), record run
     - ``make signoff`` with the record flag, stopped at ``frx``'s placement: the clear tree reached 3.621 ns against its aim of 3.220 ns
     - -0.503 (``frx`` placement, ideal clocks)
     - -6.06
     - -0.260 (unrepaired)
     - n/a
     - n/a
     - 53,458 cells (``frx``), 81,417 (``frx_x2``)
   * - R55
     - R54, tree groups kept off the macros (trial)
     - ``frx`` to detailed routing; ``frx_x2`` stopped in the clock stage at 3.086 ns of insertion (aim 2.2 ns)
     - +0.200 (``frx`` detailed route)
     - n/a
     - +0.066 (``frx``)
     - n/a
     - n/a
     - n/a
   * - R56
     - R55, SRAM clock gates placed at their macros (trial)
     - ``frx`` stopped in the clock stage at 2.009 ns of insertion (aim 2.0 ns); ``frx_x2`` to detailed routing
     - -0.505 (``frx_x2`` detailed route)
     - n/a
     - +0.041 (``frx_x2``)
     - n/a
     - n/a
     - n/a
   * - R57
     - R56, taps halved by their gated flip-flops (trial, dropped)
     - clock stage of both stopped: 18 and 19 taps, more than two hubs drive
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R58
     - R56, clock insertion aim 2.1 ns for ``frx`` (trial)
     - both macros built to GDS and views, no sign-off
     - +0.465 (``frx``), +0.081 (``frx_x2``), ECO stage
     - 0.00
     - +0.121 (``frx``), +0.139 (``frx_x2``)
     - 0
     - n/a
     - ``frx`` 51.7%, ``frx_x2`` 51.7% (detailed placement)
   * - R59
     - commit f845e3c, record run of release 4.3
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130`` with its power goal and ``frx``, own checks of ``frx`` pass; stopped by the end of a work session during ``frx_x2``'s sign-off, nothing recorded
     - +0.476 (``frx_130``), +1.247 (``frx``), sign-off, slow
     - 0.00
     - +0.136 (``frx``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.2% of 4.31 mm2 core, 47.1 mW at 130 MHz
   * - R60
     - commit 4b10c73, record run of release 4.3
     - ``make signoff`` with the record flag: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals; own checks pass on both databases, LEFs equal to the references
     - +0.476 (``frx_130``), +1.247 (``frx``), +0.335 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.136 (``frx``), +0.153 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.2% of 4.31 mm2 core, 47.1 mW at 130 MHz; ``frx_x2`` 51.3% of 5.11 mm2 core, 67.3 mW
   * - R61
     - commit 6c75f24 (release 4.3), release run
     - ``make release``: SIGNOFF PASS ``frx_130`` with its power goal, ``frx``, and ``frx_x2`` with its throughput and outline goals, release bars, records compared, own checks pass on both databases; DEFs and views equal to R60's
     - +0.476 (``frx_130``), +1.247 (``frx``), +0.335 (``frx_x2``), sign-off, slow
     - 0.00
     - +0.136 (``frx``), +0.153 (``frx_x2``)
     - 0
     - 0 (kit deck, main rules)
     - ``frx`` 51.2% of 4.31 mm2 core, 47.1 mW at 130 MHz; ``frx_x2`` 51.3% of 5.11 mm2 core, 67.3 mW

Runs R37 to R42 were made at commits of an earlier history of the repository that never reached
its main branch (among them 7df4a52, the first two-lane synthesis, 1302ba4, the derivative's RTL
freeze, and 4451e7e, the first release commit of 4.0). The work was committed again,
with the freeze at commit a016bc1 and the release at commit 4b76b1d, and release run R43
repeated the release from the new commits.
