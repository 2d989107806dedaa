R53: release run of release 4.2 at commit 4767e43
=================================================

``make release`` in a clean clone of commit 4767e43 (18:46 to 21:03 UTC on 2026-12-22, eight
threads in each flow and eight cores for each sign-off, the build folder on an empty cache)
rebuilt ``frx`` and ``frx_x2`` side by side from their RTL to GDS and their views (18:46 to
19:00), signed off ``frx_130``, ``frx`` and ``frx_x2`` one after the other with the release bars,
compared each configuration's figures with those that run R52 recorded in ``runs/signoff.csv``,
and ran every own check on both databases. The test command ran beside its ``frx`` sign-offs
for about twelve minutes, which slowed them and changed no result.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx_x2: SIGNOFF PASS frx_x2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures of frx_130: power_mw=46.756 period_ns=7.69 setup_slack_ns=0.28596 hold_slack_ns=0.12956
    figures of frx: power_mw=42.484 period_ns=8.47 setup_slack_ns=1.066 hold_slack_ns=0.12956
    figures of frx_x2: bench_throughput_msym_s=236.13 synth_cells=81083 die_area_um2=5.2134e+06
        power_mw=66.919 period_ns=8.47 setup_slack_ns=0.43706 hold_slack_ns=0.15405
    record: 16 of 16 items in frx_130 and in frx, 17 of 17 in frx_x2

Every stage figure equals R52's, and the routed DEFs and the views below are byte for byte
R52's. The GDS files differ only in the dates of their library and structure records. Every own
check passed on both databases, among them ``make reset-tree`` at the slow, typical and fast
corners with its bad input, and ``make lef-compare`` against release 2.0's and release 4.0's
LEFs. ``tb/pending`` is empty and no sign-off item is pending, so nothing is open.

.. list-table:: Views of R53, equal to R52's
   :header-rows: 1

   * - View
     - SHA-256
   * - ``frx.lef``
     - 801052f27bdb0729bd0a682840f3b50b3f7338d1e005e9aa7813a6336b588984
   * - ``frx.v``
     - e5be99492ec0effbacca5cf421b42968e806a952dcdb1d3842d4a8d58fb5e43a
   * - ``frx_slow.lib``
     - ac27fd7101ba138b3e6735c61cd6e348d9fa137ecfa0754151183c415d03880f
   * - ``frx_fast.lib``
     - 2833c9bbcbbed7b34754d68303cbbe850fb9ea770222964763a17d2c2a13cb93
   * - ``frx_x2.lef``
     - d490db7314b53c3faae2b8fddce9cfe494410b242fc4708778ea0eb668194cc4
   * - ``frx_x2.v``
     - a8ec50c0cf5a734a608adc86f92c5176e1f90d97f043c235def87120c956978b
   * - ``frx_x2_slow.lib``
     - 14836aaf628b2d32600c531eb9b4474667fa86d87149528a77befc5e6b654aa2
   * - ``frx_x2_fast.lib``
     - 1a2be4d41b46c65e4875c2a5c7621b066f3b3a169f6b13d3356e40c36861e8fb

The sign-off and timing excerpts in ``runs/`` (``signoff_excerpt.txt``, ``signoff_excerpt_x2.txt``,
``timing_excerpt.txt`` and ``timing_excerpt_x2.txt``) are taken from this run.
