R42: release run of release 4.0
===============================

``make release`` in a clean clone of commit 4451e7e (11:26 to 13:46, eight threads in
each flow and eight cores for each sign-off) rebuilt ``frx`` and ``frx_x2`` side by side from
their RTL to GDS and their views, signed off ``frx_130``, ``frx`` and ``frx_x2`` one after the
other with the release bars, compared each configuration's figures with those recorded in
``runs/signoff.csv`` (R35 for ``frx_130`` and ``frx``, R40 for ``frx_x2``), and ran every own
check on both databases.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx_x2: SIGNOFF PASS frx_x2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    goals of frx_130: bench_throughput_msym_s 130.04 (at least 130), die_area_um2 4.3986e+06
    (at most 4.3986e+06), power_mw 46.513 (at most 61.9)
    goals of frx_x2: bench_throughput_msym_s 236.13 (at least 236), die_area_um2 5.2134e+06
    (at most 5.2134e+06)
    record: 16 of 16 items in frx_130 and in frx, 17 of 17 in frx_x2
    mutants of frx_x2: 29 of 30 caught (1 proved equivalent, 1 set aside), 18 of 20 in control
    logic (2 proved equivalent, 2 set aside); coverage 98.68% of lines, 97.50% of branches

``frx`` is release 3.1: its stage figures, sign-off figures and own checks equal R36's, and its
views equal R36's byte for byte but for the GDS, whose headers carry the date. ``frx_x2`` repeats
R40 at every stage (placement +0.615 ns, clock tree +0.025 ns, global route -0.050 ns, detailed
route +0.289 ns, ECO +0.290 ns setup and +0.142 ns hold) and at sign-off (setup +0.494 ns, hold
+0.154 ns, 67.018 mW, 236.13 Msym/s), and its views equal R40's byte for byte but for the GDS.
``tb/pending`` is empty, so nothing is open.

Every own check passed on both databases. On ``frx`` they are release 3.1's list (verif,
verif-reset-gates, clock-report, reset-paths, exceptions, ir, test-ir, current-density,
test-current-density, prove-mutants, catch-mutants, check-floorplan, full-nets, mode-timing,
lef-compare, power-corners, macro-power, test-macro-power) with R36's figures. On ``frx_x2``
the same list less the one-lane mutant proofs and the current density's bad input, with its own
LEF summary:

.. list-table:: Own checks of frx_x2 in R42
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift, reset on RTL and routed netlist
     - 8 chains (5 of 1,208, 2 of 1,207 and 212 flip-flops), no wrong sample
   * - header latency, RTL and routed netlist
     - 12 cycles
   * - throughput at 8.47 ns
     - 236.13 Msym/s
   * - clock report
     - insertion 1.992 ns, skew 0.440 ns, port spread 0.385 ns
   * - static drop (own estimate of 132 mW, slow corner), and its bad feed
     - 0.395% VDD, 0.792% VSS; the bad feed fails
   * - current density
     - 0.131 of the kit's limit
   * - floorplan check, full nets, both modes' timing, LEF summary
     - pass; outline and 594 pins equal R40's
   * - macro power (the project's estimate)
     - macros 9.54 mW, block 74.20 mW at 118 MHz, against sign-off's 2.36 and 67.02 mW

Continuous integration ran ``.ci/run`` with an empty ``HOME`` in a clone of the release commit,
beside this run's builds: 31 passed, 0 failed, in 847 seconds over five lanes side by side, the
longest being ``frx_x2``'s lock, design, bench, coverage and mutants checks (846 seconds).

The excerpts in ``runs/signoff_excerpt.txt`` and ``runs/signoff_excerpt_x2.txt``, and
``runs/timing_excerpt_x2.txt``, are taken from this run's logs and reports.
