R43: release run of release 4.0 at commit 4b76b1d
=================================================

Run R42 had signed off release 4.0 at commit 4451e7e, which never reached the main branch (see
the note under the runs table). The work was committed again, and this run repeats the release
from those commits. ``make release`` in a clean clone of commit 4b76b1d (14:19 to 15:46, eight
threads in each flow and eight cores for each sign-off) rebuilt ``frx`` and ``frx_x2`` side by
side from their RTL to GDS and their views (14:19 to 14:28), signed off ``frx_130``, ``frx``
and ``frx_x2`` one after the other with the release bars, compared each configuration's
figures with those recorded in ``runs/signoff.csv`` (R35 for ``frx_130`` and ``frx``, R40 for
``frx_x2``), and ran every own check on both databases.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx_x2: SIGNOFF PASS frx_x2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures of frx_130: power_mw=46.513 period_ns=7.69 setup_slack_ns=0.41001 hold_slack_ns=0.10126
    figures of frx: power_mw=42.267 period_ns=8.47 setup_slack_ns=1.19 hold_slack_ns=0.10126
    figures of frx_x2: bench_throughput_msym_s=236.13 synth_cells=81113 die_area_um2=5.2134e+06
        power_mw=67.018 setup_slack_ns=0.4936 hold_slack_ns=0.15432
    record: 16 of 16 items in frx_130 and in frx, 17 of 17 in frx_x2
    mutants of frx_x2: 29 of 30 caught (1 proved equivalent, 1 set aside), 18 of 20 in control
    logic (2 proved equivalent, 2 set aside); coverage 98.68% of lines, 97.50% of branches

Every stage figure and sign-off figure equals R42's. ``frx_x2`` gives placement +0.615 ns, clock
tree +0.025 ns, global route -0.050 ns, detailed route +0.289 ns and ECO +0.290 ns setup with
+0.142 ns hold, as R40 and R42 did. ``frx`` gives release 3.1's stage figures and sign-off
figures. The sign-off lines and the slack check's worst paths of ``frx_x2`` are those of R42
line for line (only their order in the log differs). ``tb/pending`` is empty, so nothing is
open.

R42's views were not at hand, so this run's views could not be compared with them byte for
byte. The LEF of each macro was compared with its committed summary (``frx`` against release
2.0's, ``frx_x2`` against its own of release 4.0: outline and pins equal), and the interface
tables that ``make view-tables`` writes from ``frx``'s views equal those of R36's views but for
the run's name. The checksums below are for later compares.

.. list-table:: Views of R43
   :header-rows: 1

   * - View
     - SHA-256
   * - ``frx.lef``
     - 08e40adf9ba7caf1fc3eb8bc87177a17ecd173f141b45fcc506008e99b00ae06
   * - ``frx.v``
     - 4e2a013c1e2a706797db5f1c6c7406a82cefbc0b4cb160f90af3a8848c99befa
   * - ``frx_slow.lib``
     - 5a241ad88876bdc2b77f7bb13a0b3e4be0176f4b7bd2acf57782a4d03d952f42
   * - ``frx_fast.lib``
     - 6dd838b202b316f55073c8dac0d8ca45dd00e97106e734cf0592c5019e581935
   * - ``frx_x2.lef``
     - dfacca0660571ed8f4356d7eb4d0bc992824351d66dda10cb104c6ed5d933f19
   * - ``frx_x2.v``
     - 1315f05769d0205896eed0f5630d3b0530b6cdf0f76a7dcc476ba91b5ef3b1c5
   * - ``frx_x2_slow.lib``
     - 18099bd1abb13f1a7049b81ea8cd294b395d6e229335366e8af878cea6f62103
   * - ``frx_x2_fast.lib``
     - bf1320281081f97587634c652000297495d39affe9b265e3ed76ef71236e9571

Every own check passed on both databases, with R42's figures:

.. list-table:: Own checks in R43
   :header-rows: 1

   * - Check
     - ``frx``
     - ``frx_x2``
   * - scan shift, reset on RTL and routed netlist
     - pass
     - 8 chains (5 of 1,208, 2 of 1,207 and 212 flip-flops), no wrong sample
   * - header latency, RTL and routed netlist
     - 12 cycles
     - 12 cycles
   * - throughput
     - 130.04 Msym/s at 7.69 ns, 118.06 at 8.47 ns
     - 236.13 Msym/s at 8.47 ns
   * - clock report
     - insertion 1.931 ns, skew 0.397 ns, port spread 0.351 ns
     - insertion 1.992 ns, skew 0.440 ns, port spread 0.385 ns
   * - static drop (own estimate, slow corner), and its bad feed
     - 0.530% VDD, 0.669% VSS at 124 mW
     - 0.395% VDD, 0.792% VSS at 132 mW
   * - current density
     - 0.226 of the kit's limit, bad input fails
     - 0.131 of the kit's limit
   * - mutant proofs and unit catches
     - pass
     - not run (judged at one lane)
   * - floorplan check, full nets, both modes' timing, LEF compare, power at three corners
     - pass
     - pass
   * - macro power (the project's estimate)
     - macros 5.48 mW, block 50.88 mW at 130 MHz; 4.97 and 46.23 mW at 118 MHz
     - macros 9.54 mW, block 74.20 mW at 118 MHz

Continuous integration ran ``.ci/run`` with an empty ``HOME`` in a clone of commit 4b76b1d,
beside this run's sign-off of ``frx``: 31 passed, 0 failed, in 538 seconds over five lanes
side by side.

The excerpts in ``runs/signoff_excerpt.txt``, ``runs/signoff_excerpt_x2.txt`` and
``runs/timing_excerpt_x2.txt`` are taken from this run's logs and reports.
