R61: release run of release 4.3 at commit 6c75f24
=================================================

``make release`` in a clean clone of commit 6c75f24 (02:32 to about 03:58 UTC on 2026-12-23,
eight threads in each flow and eight cores for each sign-off, the build folder on an empty
cache) rebuilt ``frx`` and ``frx_x2`` side by side from their RTL to GDS and their views, signed
off ``frx_130``, ``frx`` and ``frx_x2`` one after the other with the release bars, compared each
configuration's figures with those that run R60 recorded in ``runs/signoff.csv``, and ran every
own check on both databases. Commit 6c75f24 differs from R60's commit 4b10c73 in the excerpt
script and ``runs/signoff.csv`` only.

::

    frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frx_x2: SIGNOFF PASS frx_x2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures of frx_130: power_mw=47.12 period_ns=7.69 setup_slack_ns=0.4764 hold_slack_ns=0.1357
    figures of frx: power_mw=42.815 period_ns=8.47 setup_slack_ns=1.2472 hold_slack_ns=0.1357
    figures of frx_x2: bench_throughput_msym_s=236.13 synth_cells=81409 die_area_um2=5.2134e+06
        power_mw=67.3 period_ns=8.47 setup_slack_ns=0.33471 hold_slack_ns=0.15337
    record: 16 of 16 items in frx_130 and in frx, 17 of 17 in frx_x2

Every stage figure equals R60's, and the routed DEFs and the views below are byte for byte
R60's, as are the SPEF and constraint files. The GDS files differ only in the dates of their
library and structure records (455 records in ``frx.gds``). Every own check passed on both
databases, among them ``make reset-tree`` at the slow, typical and fast corners with its bad
input (clear trees 2.441 and 2.553 ns) and ``make lef-compare`` against release 2.0's and
release 4.0's LEFs (0 differences). ``tb/pending`` is empty and no sign-off item is pending, so
nothing is open.

.. list-table:: Views of R61, equal to R60's
   :header-rows: 1

   * - View
     - SHA-256
   * - ``frx.lef``
     - 77c157124d7ea26763cece0861c40f8b3313b3aba51e937e00eafdcd6efd2f17
   * - ``frx.v``
     - 2314529154fd1c7115b5edf82eb44c45566a003746631a1e5d5d697f43144936
   * - ``frx_slow.lib``
     - 7af98688ab76849292d179b02a4b688794984b453212d6561c124c6f4201b69e
   * - ``frx_fast.lib``
     - ab8c4086d50ec4d31cc70390c53d1107d883787eafa8d7fbd666bbed7a05c935
   * - ``frx_x2.lef``
     - 0f5dd68060b3f8cf785381e6728beb7763c706a2ac5cf3306a830a8ebaef958f
   * - ``frx_x2.v``
     - 61a1addc4764afad79c8e8ee6edab4ff1bcde46116e5e8ce465541238dc4942f
   * - ``frx_x2_slow.lib``
     - d5eff883d2143bc22786d638752118d2d0801587b8088a9815459079b0a22a3f
   * - ``frx_x2_fast.lib``
     - 029d439928e9c6514dccfe0954e1cd9f730deba22e33702b1c04a5581bb36056

The sign-off and timing excerpts in ``runs/`` (``signoff_excerpt.txt``, ``signoff_excerpt_x2.txt``,
``timing_excerpt.txt`` and ``timing_excerpt_x2.txt``) are taken from this run by
``scripts/excerpt.py``.
