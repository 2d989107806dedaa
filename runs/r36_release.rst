R36: release run of release 3.1
================================

``make release`` in a clean clone of commit 8972ad1 (06:30 to 07:56, eight threads in the flow
and eight cores for each sign-off) rebuilt the block from its RTL to GDS and the views at
7.69 ns, signed off the one routed database at both grades with the release bars, compared the
figures with those that run R35 recorded in ``runs/signoff.csv``, and ran every own check on it.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    goals of frx_130: bench_throughput_msym_s 130.04 (at least 130), die_area_um2 4.3986e+06
    (at most 4.3986e+06), power_mw 46.513 (at most 61.9)
    record: 16 of 16 items within 2% of R35's figures, in both configurations
    verif, verif-reset-gates, clock-report, reset-paths, exceptions, ir, test-ir, current-density,
    test-current-density, prove-mutants, catch-mutants, check-floorplan, full-nets, mode-timing,
    lef-compare, power-corners: pass

Every figure equals R35's: power 46.513 and 42.267 mW, setup +0.410 and +1.190 ns, hold
+0.101 ns, insertion 1.931 ns, skew 0.397 ns, port spread 0.351 ns, drop 0.530% and 0.669% in
``make ir``, current density 0.226 of the limit, and the power at the three corners. The views
equal R35's byte for byte, but for the GDS, whose only differences lie in the date fields of its
library and structure headers (9,770,410 other records compared equal). ``tb/pending`` is empty,
so nothing is open.

Continuous integration ran ``.ci/run`` with an empty ``HOME`` in a clone of commit 894f4ea,
which differs from the release commit only in ``runs/signoff.csv``: 20 passed, 0 failed, in
16 minutes beside the record run R35. An earlier run at commit 0232242, with the tracking's
gates, failed the equivalence step (run R32) and took 29 minutes beside an aborted record run.

The excerpts in ``runs/signoff_excerpt.txt`` and ``runs/timing_excerpt.txt`` are taken from this
run's logs and reports, and ``doc/view_tables.rst`` was written from its views.
