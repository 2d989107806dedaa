Releases
========

A release of Himlung-FRX is a commit on the main branch, named by its hash. The repository
carries no tags. A release is signed off by a release run, which is ``make release`` in a clean
clone of that commit, and the views handed to the chip are the ones that run wrote. To rebuild a
release, clone the repository, check out its commit and run ``make release`` there. The head
builds only the latest release.

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Release
     - Commit
     - Changes
     - Sign-off run
   * - 1.0
     - b38695a (b38695a9d9af49daadb19c392b778dc53a539304)
     - First release. The block at LANES = 1, from the RTL with the fixes of findings R-01 to
       R-09 through the ECO stage on the routed database, with GDS, LEF, Liberty at slow and
       fast, routed netlist, SPEF and stand-alone constraints for both modes.
     - R11, SIGNOFF PASS with the release bars and nothing open, own checks pass
   * - 1.1
     - 50c1d02 (50c1d02fed2d75663e5e249bb4c00ee088afc098)
     - FREQUENCY register at 0x06 (read the tracking's frequency word, write a seed that the
       next taken frame loads), ID version 3, added as a functional ECO on release 1.0's routed
       database, with its own sign-off configuration, frozen items and goals.
     - R14, SIGNOFF PASS of release 1.0's and release 1.1's configurations with the release
       bars and nothing open, own checks pass on both databases
   * - 2.0
     - 82a5934 (82a59346043958f19618f6111c68c810ba85bb1f)
     - Release 1.1's function in the RTL, laid out again with release 1.1's outline, pins,
       macros and supply grid, 94 spare cell groups for metal-only ECOs, wires scaled per corner
       in every stage, and one SPEF for each corner in the views. ID still 0x4652_5803.
     - R20, SIGNOFF PASS with the release bars and nothing open, own checks pass
   * - 2.1
     - b9079c7 (b9079c7a8273001a813abddb4eecad97050ed236)
     - STATUS[5] LDPC_STALL (the LDPC core refused an LLR beat since the last COUNT_CLEAR or
       ``sym_rst_n``) and ID version 4 (0x4652_5804), made in metal alone on release 2.0's
       routed database, with its own sign-off configuration.
     - R23, SIGNOFF PASS of release 2.0's and release 2.1's configurations with the release
       bars and nothing open, own checks pass on both databases
   * - 3.0
     - 65f7312 (65f7312f53ca27dabf9462224af45273c774c14d)
     - A new base at the 130 MHz grade (7.69 ns) with release 2.1's function in the RTL, signed
       off at 130 MHz and at 118 MHz on one routed database. Read-data flops of the 512x64
       wrappers behind a gate, a clock tree built from the data flow, both modes repaired in every
       stage, a delay cell in each spare group, and the ID's version byte from a row of tie
       cells. Same outline and pins as release 2.0. ID still 0x4652_5804.
     - R30, SIGNOFF PASS of ``frx_130`` and ``frx`` with the release bars and nothing open, own
       checks pass
   * - 3.1
     - 8972ad1 (8972ad1515289b4fb7469817041820a239522080)
     - Power recovery at the 130 MHz grade: fifteen clock gates in the RTL for the idle
       registers and the deinterleaver's write data, a clock stage that splits gates per tap and
       hangs them by their own timing, three tie-lows in each spare group. Workload power 46.5 mW
       at 130 MHz (goal 61.9 mW) and 42.3 mW at 118 MHz. Same function, registers, ID
       (0x4652_5804), outline and pins as release 3.0.
     - R36, SIGNOFF PASS of ``frx_130`` (with its power goal) and ``frx`` with the release bars
       and nothing open, own checks pass
   * - 4.0
     - 4b76b1d (4b76b1dd3b585ad90df92e39b4a9348f2998cef0)
     - The two-lane derivative ``frx_x2`` (``LANES`` = 2, two symbols per cycle, 236 Msym/s at
       118 MHz) on its own outline of 2693.76 x 1935.36 um, from the same RTL as ``frx``, with
       its own views named ``frx_x2``. CONTROL[8] DUAL_LANE reads ``LANES`` - 1. ``frx`` and its
       130 MHz grade are release 3.1's (R42 found its views equal to R36's but for the GDS
       dates). The integration notes give each SRAM macro's power with every access counted
       (R-24).
     - R43, SIGNOFF PASS of ``frx_130`` (with its power goal), ``frx`` and ``frx_x2`` (with its
       throughput and outline goals) with the release bars, own checks pass on both databases
   * - 4.1
     - 3b93d01 (3b93d01cd203d7a23c3c5d03a555e0210128c42c)
     - Release 4.0's RTL, function, registers, pins and outlines for both macros, laid out again
       with a planned reset, scan-enable and test-mode distribution: synchronizers beside their
       reset pins and buffer trees built in placement, with an aim on the clear trees' delay
       (R-25). New views and timing models for both macros. A short README, with the known
       weaknesses in the integration notes (R-26). ``frx_x2``'s outline is a goal of the
       specification's limits.
     - R49, SIGNOFF PASS of ``frx_130`` (with its power goal), ``frx`` and ``frx_x2`` (with its
       throughput and outline goals) with the release bars, own checks pass on both databases
   * - 4.2
     - 4767e43 (4767e43251cb12739e99f168c0dadb72f9827c6f)
     - Corrections of how both macros count and report frames that a cut or BIST drops: STATUS's
       busy bits, ABORTED, a short BIST after a taken ``sym_sof``, and a failed return that no
       longer waits for a BCH buffer. Both macros synthesized and laid out again with release
       4.1's pins and outlines. ID still 0x4652_5804.
     - R53, SIGNOFF PASS of ``frx_130`` (with its power goal), ``frx`` and ``frx_x2`` (with its
       throughput and outline goals) with the release bars, own checks pass on both databases
   * - 4.3
     - 6c75f24 (6c75f243ccd9a909f0ed67811d6219608be5adb8)
     - The BCH decoder counts in ABORTED a return that fails at once and that BIST drops while
       its start waits in the decoder's input. Both macros synthesized and laid out again with
       release 4.2's pins and outlines. ID still 0x4652_5804.
     - R61, SIGNOFF PASS of ``frx_130`` (with its power goal), ``frx`` and ``frx_x2`` (with its
       throughput and outline goals) with the release bars, own checks pass on both databases

Release 1.0
-----------

Run R10 ran the same flow from commit 51f8b23 and gave SIGNOFF PASS with the release bars. The
commits between 51f8b23 and b38695a change the CI steps and documents only, so the RTL,
constraints and flow scripts of both are the same. R11 repeated every figure of R10, and its
views are byte for byte R10's except for the dates in the GDS.

Release 1.1
-----------

Release 1.1 leaves release 1.0's RTL and scripts as they were, so ``make`` at its commit still
rebuilds release 1.0's database, and R14 repeated its figures. The change is a patch of the RTL
with a testbench patch beside it, which make applies to copies, and an ECO stage adds the changed
logic to release 1.0's routed database. The ECO's runs are R12 (failed the RTL check) and R13
(SIGNOFF PASS). At commit 50c1d02, ``make release`` builds and signs off both releases, and
``make eco-views`` writes release 1.1's views into ``build/eco/frequency/views``.

Release 2.0
-----------

Release 2.0 holds release 1.1's function in its RTL: release 1.0's RTL with the FREQUENCY patch
applied, byte for byte, and the testbench with its patch folded in. The ID register still reads
0x4652_5803, because the function and the register map are release 1.1's. The ECO
configuration of release 1.1 and its patches are retired, so the head no longer builds release
1.0 or 1.1. The block is laid out again from synthesis with the same outline, pins, pin order,
macro places and orientations and supply grid, so the chip's floorplan takes it without change.
It adds spare cell groups for metal-only ECOs, and every stage from placement on times its wires
as sign-off does.

Run R19 recorded release 2.0's figures with a whole sign-off of its own, because the sign-off
records no figures in a run with the release bars, and R20 at commit 82a5934 compared against
them with the release bars. The commits after 82a5934 add records and documents only. Release
2.0's views are those of ``make views``, in ``build/views``.

Release 2.1
-----------

Release 2.1 adds the LDPC_STALL flag in STATUS bit 5 and reads 0x4652_5804 in ID. It is made as
a change after the base layers are committed: release 2.0's cells stay as placed, and only the
wires and vias of Metal1 to Metal5 change, using the spare cells. ``rtl/`` and the testbench stay
release 2.0's, so the head builds and signs off release 2.0 as before. The change is
``eco/ldpc_stall/rtl.patch``, with the testbench's new checks in ``eco/ldpc_stall/tb.patch``.
``make eco-sources`` applies both to copies in ``build/eco/ldpc_stall``, and ``make eco-synth``
synthesizes the patched copy into the netlist that the metal change must match.
``signoff/frx_ldpc_stall.toml`` judges release 2.1 with the block's limits, and ``make eco-ci``
runs its lock, design and bench checks on the patched copies in CI.

Run R22 recorded release 2.1's figures, and R23 at commit b9079c7 signed off both releases with
the release bars. At that commit ``make release`` builds release 2.0, then release 2.1 on its
database, and ``make eco-views`` writes release 2.1's views into
``build/eco/ldpc_stall/views``. The commits after b9079c7 add records and documents only.

Release 3.0
-----------

Release 3.0 is a new base at the 130 MHz grade with release 2.1's function. Release 2.1's RTL and
testbench patches are folded into ``rtl/`` and ``tb/`` byte for byte, and the release 2.1 ECO
configuration with its patches, layout stage and base fingerprint is retired at the head.
Releases 2.0 and 2.1 are therefore no longer built at the head. Both are rebuilt at commit
b9079c7, where ``make release`` builds release 2.0, then release 2.1 on its database. The ID
register still reads 0x4652_5804, because the register map and the behaviour of every port are
release 2.1's.

Run R29 recorded release 3.0's figures for both grades, and R30 at commit 65f7312 signed off
both with the release bars. The commits after 65f7312 add records and documents only. Release
3.0's views are those of ``make views``, in ``build/views``.

Sign-off timed both grades on the one routed database at the slow corner (1.08 V, 125 C) with 5%
OCV, and hold also at the typical and fast corners. The figures below are R29's, which R30
repeated, and the current density was read on R30's sign-off files.

.. list-table:: Release 3.0's figures (runs R29 and R30)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 130 MHz (7.69 ns)
     - 118 MHz (8.47 ns)
   * - Workload power, typical corner
     - 68.8 mW
     - 62.5 mW
   * - Setup, func, slow / typical / fast
     - +0.308 / +1.763 / +2.295 ns
     - +1.088 / +2.091 / +2.404 ns
   * - Hold, func, slow / typical / fast
     - +0.431 / +0.267 / +0.136 ns
     - the same
   * - Setup, shift at 25 MHz, slow / typical / fast
     - +11.918 / +15.070 / +16.635 ns
     - the same
   * - Hold, shift, slow / typical / fast
     - +0.481 / +0.280 / +0.161 ns
     - the same
   * - Port budgets
     - met in every mode and corner
     - the same
   * - Skew at the ``sym_clk`` port registers, slow
     - 0.280 ns
     - the same
   * - ``sym_clk`` insertion delay and skew (``make clock-report``)
     - 1.823 ns and 0.368 ns
     - the same
   * - Advance of the 512x64 clocks on their read-data flops
     - 0.131 to 0.279 ns
     - the same
   * - Header latency
     - 12 cycles
     - 12 cycles
   * - Sustained throughput
     - 130.04 Msym/s
     - 118.06 Msym/s
   * - Static drop, sign-off
     - 0.064%
     - 0.058%
   * - Static drop, ``make ir``, ``VDD`` and ``VSS``
     - 0.376% and 0.602%
     - the same
   * - Current density of the grid, worst share of the kit's limit
     - 0.260
     - 0.236
   * - Standard cells
     - 56,367 synthesized, 75,521 placed
     - the same
   * - Utilization
     - 46.7% at the floorplan, 51.0% routed
     - the same
   * - LEF outline and pins
     - equal to release 2.0's (509 pins)
     - the same
   * - DRC, LVS, antenna
     - 0 (main rules), clean, 0
     - the same
   * - Coverage, lines and branches
     - 99.08% and 97.88%
     - the same
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - the same
   * - Spare groups, farthest standard cell from a group
     - 94 groups of 19 cells, 146.5 um
     - the same

Release 3.1
-----------

Release 3.1 is a new base with release 3.0's function, registers, pins and outline. It adds
clock gates to the RTL for the registers that hold their data on the workload, so that the
130 MHz grade meets the power goal in ``signoff/frx_130.toml``. Release 3.0 is rebuilt at commit
65f7312.

Fifteen gates stop the registers of the idle units (header decoder, Berlekamp-Massey, syndrome
and gather registers, event counters, BIST) and the deinterleaver's write data, which loads only
on a write. The clock stage splits each gate per tap, hangs it where its own tree's timing puts
its flip-flops at the tap's mean, and stops when the tree misses an aim. Each spare group has
three tie-lows, so no tie drives more than 8 inputs. The workload power of the 130 MHz grade
fell by a third, from 68.8 mW in run R29 to 46.5 mW in run R35.

Run R35 recorded release 3.1's figures for both grades, and R36 at commit 8972ad1 signed off
both with the release bars. R36 rebuilt the block from its RTL to GDS and its views at 7.69 ns
and gave SIGNOFF PASS for ``frx_130`` (46.5 mW against the goal of 61.9 mW) and for ``frx``
(8.47 ns, 42.3 mW), with the figures compared against R35's. The project's own checks passed
on the same database: scan shift, four-state reset on the RTL and the routed netlist, header
latency, throughput at both periods, reset paths, timing exceptions, clock insertion, skew and
SRAM advance, static drop and its bad feed, current density of the grid and its bad input, the
floorplan with the spares, their ties and the ID's tie row, mutant proofs, both modes' timing,
the LEF against release 2.0's, and the power at three corners. The commits after 8972ad1 add
records and documents only. Release 3.1's views are those of ``make views``, in
``build/views``.

The sign-off's power of each instance, summed by group with ``scripts/power_split.py``, shows
where the power went at the 130 MHz grade (typical corner).

.. list-table:: Workload power by group at 130 MHz, typical corner (runs R31 and R35)
   :header-rows: 1

   * - Group
     - Release 3.0 (R31)
     - Release 3.1 (R35)
   * - Flip-flops
     - 36.43 mW
     - 23.20 mW
   * - Clock tree buffers
     - 19.05 mW
     - 12.97 mW
   * - Logic
     - 9.57 mW
     - 8.53 mW
   * - SRAM macros
     - 2.99 mW
     - 1.11 mW
   * - Hold cells
     - 0.52 mW
     - 0.45 mW
   * - Clock gates
     - 0.19 mW
     - 0.26 mW
   * - Total
     - 68.75 mW
     - 46.51 mW

The symbol path (symbol input, demapper lane and the deinterleaver's write and read sides) works
on every edge of the workload. At 20.9 mW it draws 45% of release 3.1's total. The header
decoder fell from 4.77 to 0.59 mW, Berlekamp-Massey from 3.60 to 0.54 mW, the counters from 4.02
to 1.01 mW and the BIST from 2.08 to 0.15 mW. The power check counts the SRAM accesses at about a
tenth of their Liberty energy in both releases alike (specification, Power). The integration
notes give the macros' power with every access counted (run R37).

Release 4.0
-----------

Release 4.0 adds the two-lane derivative ``frx_x2``, built from the same RTL with ``LANES`` = 2 and
signed off at 118 MHz, and keeps release 3.1's ``frx`` and its two grades unchanged. The head
builds both macros, and ``make release`` signs off ``frx_130``, ``frx`` and ``frx_x2``.

The front end of ``frx_x2`` takes one symbol pair per cycle: two descrambler steps, one PLS pair
into the header decoder, both lanes in the tracking's estimates, and lane 1 turned by one more
symbol's frequency step. A second demapper lane feeds the deinterleaver's longer column
registers, the LLR output has a FIFO so that a refused beat costs one beat time, and the Chien
search takes 16 positions per cycle. Every part that two lanes add stands behind ``LANES`` = 2,
and the one-lane synthesis gives release 3.1's netlist byte for byte (run R38), so ``frx`` is
unchanged.

Run R40 recorded ``frx_x2``'s figures, and R42 at commit 4451e7e signed off all three
configurations with the release bars. Those commits belong to an earlier history of the
repository that never reached its main branch. The work was committed again, and release run
R43 at commit 4b76b1d repeated every figure of R42 with the same verdicts. The commits after
4b76b1d add records and documents only.
``frx_x2``'s views are those of ``make LEVEL=frx_x2 views``, in ``build/views_x2``.

Release 4.1
-----------

Release 4.1 keeps release 4.0's RTL, function, registers, pins and outlines for both macros and
lays both out again. The placement stage now plans the reset, scan-enable and test-mode nets as
buffer trees from synchronizers held beside their reset pins, and the placement and clock stages
stop when a clear tree's delay exceeds its aim (specification, Reset distribution). Release
4.0's flow left these nets to slew repair, which laid the ``sym_clk`` clear net of ``frx_x2`` as
441 buffers in 36 levels with strings of up to 10 buffers (run R44).

Run R48 recorded the figures of the three configurations at commit 38f5900, and release run
R49 at commit 3b93d01 signed them off with the release bars. The RTL is release 4.0's, so the
synthesized netlists, the benches' coverage and the mutant results are release 4.0's, while the
layouts, the views and the Liberty models of both macros are new. ``frx`` keeps +0.302 ns of
setup at 7.69 ns, against +0.410 ns in release 3.1, and ``frx_x2`` +0.827 ns at 8.47 ns, against
+0.494 ns in release 4.0. The commits after 3b93d01 add records and documents only.

Release 4.2
-----------

Release 4.2 corrects six faults of release 4.1 in the RTL of the front end, the demapper lanes,
the deinterleaver and the BCH decoder, where frames that a cut or BIST drops were miscounted or
left a unit busy, a short BIST could miss a frame that had just been taken, and a return that
failed its checks held the LDPC port while both BCH buffers were in use. Every LLR and deframer
beat, the registers' addresses and fields, the pins and the outlines stay as in release 4.1.
The integration notes list what changes for the chip (section Release 4.2).

The RTL changes, so both macros were synthesized and laid out again. Run R50 at commit 0d17caf
signed off all three configurations but found 506 of ``frx_x2``'s pins moved, because its
floorplan placed them by the netlist. ``frx_x2`` now takes its pins from a table of release
4.0's, as ``frx`` takes release 1.1's. Run R52 recorded the figures of the three configurations
at commit e814e4c, and release run R53 at commit 4767e43 signed them off with the release
bars. ``frx`` has +0.286 ns of setup at 7.69 ns (release 4.1: +0.302 ns) and ``frx_x2``
+0.437 ns at 8.47 ns (release 4.1: +0.827 ns). The commits after 4767e43 add records and
documents only.

Release 4.3
-----------

Release 4.3 corrects one count of release 4.2. When BIST drops the BCH decoder's input, a
return that would fail at once (a MODCOD without a BCH code or a wrong length) and whose start
still waited in the decoder's input was dropped before it failed and counted in no event. It now
counts in ABORTED, as the interface specification states in the row "An LDPC return and BIST".
Every other count, beat, register, pin and outline stays as in release 4.2.

The RTL changes, so both macros were synthesized and laid out again. The new netlists placed
differently, and two of the flow's aims stopped the layout: the clear tree of ``frx`` at
placement in record run R54, then the clock insertion of each macro in the trials. The reset
tree now keeps its groups off the macros, each SRAM clock gate is placed beside its macro's
clock pin, and the clock insertion aim of ``frx`` is 2.1 ns instead of 2.0 ns (runs R54 to R58).
Record run R59 stopped with the end of a work session before ``frx_x2`` was signed off. Record
run R60 at commit 4b10c73 recorded the figures of the three configurations, and release run R61
at commit 6c75f24 signed them off with the release bars. ``frx`` has +0.476 ns of setup at
7.69 ns (release 4.2: +0.286 ns) and ``frx_x2`` +0.335 ns at 8.47 ns (release 4.2: +0.437 ns).
The commits after 6c75f24 add records and documents only.
