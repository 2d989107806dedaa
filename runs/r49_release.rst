R49: release run of release 4.1 at commit 3b93d01
=================================================

``make release`` in a clean clone of commit 3b93d01 (20:08 to 21:29, eight threads in each
flow and eight cores for each sign-off, the build folder on an empty cache) rebuilt ``frx`` and
``frx_x2`` side by side from their RTL to GDS and their views (20:08 to 20:16), signed off
``frx_130``, ``frx`` and ``frx_x2`` one after the other with the release bars, compared each
configuration's figures with those that run R48 recorded in ``runs/signoff.csv``, and ran every
own check on both databases.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx_x2: SIGNOFF PASS frx_x2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures of frx_130: power_mw=46.994 period_ns=7.69 setup_slack_ns=0.30169 hold_slack_ns=0.15097
    figures of frx: power_mw=42.705 period_ns=8.47 setup_slack_ns=1.0817 hold_slack_ns=0.15097
    figures of frx_x2: bench_throughput_msym_s=236.13 synth_cells=81113 die_area_um2=5.2134e+06
        power_mw=66.444 period_ns=8.47 setup_slack_ns=0.82722 hold_slack_ns=0.17191
    record: 16 of 16 items in frx_130 and in frx, 17 of 17 in frx_x2

Every stage figure equals R48's, and the routed DEFs and the views below are byte for byte
R48's. Every own check passed on both databases, among them ``make reset-tree`` at the slow,
typical and fast corners and its bad input (specification, Reset distribution, for the
figures). ``tb/pending`` is empty and no sign-off item is pending, so nothing is open.

.. list-table:: Views of R49, equal to R48's
   :header-rows: 1

   * - View
     - SHA-256
   * - ``frx.lef``
     - 0411f053ba5fa94bd6c81d3dab99a327b37f79ff19924f70f90933d3260921af
   * - ``frx.v``
     - 58de97bda5955b022df300fcde41778c495cb037eca4982651003ece6d895fbc
   * - ``frx_slow.lib``
     - c108b40d0f5409daf249001682c2c57d725153a5fe604e8adaf1e86f2b62cd72
   * - ``frx_fast.lib``
     - 7a48875d6723d63c9cd7e6f5286ae82cc34606a9132486387d87b441aed89261
   * - ``frx_x2.lef``
     - 3fb57606e6cd9055aa28b97eeddfcff3be1b906fe5114e28d4ea7bba65c00234
   * - ``frx_x2.v``
     - 4659a0ea091c3ef8812f90ca7c98dd1adee4304d3e25ef9fb569c07df4585f26
   * - ``frx_x2_slow.lib``
     - 4b7d70f913d28950dfa503fac45c5d89429237315a576d5e4349ccc67ea8891f
   * - ``frx_x2_fast.lib``
     - 93bbe4a5ce02ba96f65b4ccd6785b42c198a7c554f2a360f2d6e3025b6777b7f

The sign-off and timing excerpts in ``runs/`` (``signoff_excerpt.txt``, ``signoff_excerpt_x2.txt``,
``timing_excerpt.txt`` and ``timing_excerpt_x2.txt``) are taken from this run.
