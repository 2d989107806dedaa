R34: review findings R-22 and R-23
==================================

R34 rebuilt the layout from synthesis to the final database and the views after the release 3.0
review (design review, Findings on release 3.0), at 7.69 ns and with four threads in synthesis
and in the layout stages. The RTL is release 3.0's. R-23 changed the spare groups, and R-22
ended with no change to the constraints.

Spare ties (R-23)
-----------------

Each group's one tie-low drove 24 inputs, against the fanout limit of 8 that the cell library's
Liberty gives every output (``default_max_fanout``). The sign-off's electrical check does not
apply it to tie nets (R30's worst fanout was 8, on ``_049951_/X``), and neither did the flow's
repair or checks. Each group now has three tie-lows, and the placement stage gives each 8 of the
low inputs in layout order. The floorplan check now holds every tie cell of the block to its
Liberty limit. On R30's final DEF it fails:

.. code-block:: text

   floorplan check: spare group 0 has 1 tielo (sg13g2_tielo), not 3 sg13g2_tielo
   ...
   floorplan check: 94 tie cells over the fanout limit of 8, such as ['spare_0_tielo_1 drives 24',
   'spare_10_tielo_1 drives 24', 'spare_11_tielo_1 drives 24']

.. list-table:: Spare groups
   :header-rows: 1

   * - Figure
     - R30
     - R34
   * - cells in a group, in all
     - 19, 1,786
     - 21, 1,974
   * - most inputs on one spare tie
     - 24
     - 8
   * - most loads on any tie cell of the block (6,399 in R34)
     - 24
     - 8
   * - farthest standard cell from a group, final DEF
     - 146.5 um
     - 147.7 um
   * - grid points moved, without room, groups added
     - 17, 15, 1
     - 17, 15, 1

Read data in shift (R-22)
-------------------------

In shift the clock gates of the six 512x64 macros stay closed, so no clocked path reaches the D
pins of the 384 read-data flops, and the constraints read check of ``make views`` lets exactly
those endpoints through. The first layout of R34 carried a fix in the shift constraints, an input
delay of the tester's half period on the macros' A_DOUT pins. Both checks of every such D pin were
then timed, the views read without the exception (+21.08 ns setup at the slow corner, +19.19 ns
hold at the fast one), and R30's own shift views failed the check without the exception with
384 warnings. The sign-off's constraints check refused it, in a run limited to the timing
checks of ``frx_130``:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 538 s
           fail no_help/shift: u_bank_0.u_macro/A_DOUT[0], u_bank_0.u_macro/A_DOUT[10],
           u_bank_0.u_macro/A_DOUT[11] and 381 more: set_input_delay on an inner pin replaces the
           paths that reach it

A maximum delay to the D pins, with or without ``-through`` the A_DOUT pins, and a false path to
them left all 384 listed, because none gives them an arrival, and ``-from`` on a macro output is
refused as no valid start point. A clock at A_CLK would say that shift clocks the macros. The
input delay was therefore taken out again, and the check keeps its exception (specification,
Timing exceptions). Its test now also shows the exception's edge: a flop whose data joins a held
macro output with a port that has no input delay fails, while the flop fed by the macro alone is
counted apart. The layout was rebuilt without the input delay, and every stage repeated the
figures of the first layout to the picosecond.

Figures of the layout
---------------------

The spare groups changed the placement, and four threads give other results than the eight of
R30, so the two layouts differ cell for cell. At global routing the setup repair started from
-0.317 ns and added 1,834 buffers where R30's added none, which accounts for most of the 1,777
more cells.

.. list-table:: Flow figures at 7.69 ns (``make mode-timing`` on the final database)
   :header-rows: 1

   * - Figure
     - R30
     - R34
   * - func setup slow, hold fast
     - +0.288, +0.140 ns
     - +0.204, +0.140 ns
   * - shift setup slow, hold fast
     - +11.877, +0.147 ns
     - +12.064, +0.140 ns
   * - standard cells, routed utilization
     - 75,521, 51.0%
     - 77,298, 51.2%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The sign-off's timing checks alone (``--only sdc,constrained,exceptions,electrical,slack``, own
output folder) passed on the rebuilt layout at the 130 MHz grade, with ``endpoints/shift: 0
endpoints are unconstrained`` and 14 exceptions over 2,712 endpoints, as in R30.

.. list-table:: Sign-off slack at 7.69 ns (ns)
   :header-rows: 1

   * - Figure
     - R30
     - R34, timing checks only
   * - func setup, slow / typical / fast
     - +0.308 / +1.763 / +2.295
     - +0.220 / +1.657 / +2.217
   * - func hold, slow / typical / fast
     - +0.431 / +0.267 / +0.136
     - +0.412 / +0.259 / +0.159
   * - shift setup, slow / typical / fast
     - +11.918 / +15.070 / +16.635
     - +12.212 / +15.274 / +16.949
   * - shift hold, slow / typical / fast
     - +0.481 / +0.280 / +0.161
     - +0.478 / +0.277 / +0.159

Checks
------

``make check-floorplan`` on the placed and the final DEF, ``make exceptions``,
``make verif-scan`` (every chain shifted, no macro clock pin moved while ``scan_en`` was high),
``make full-nets`` and the views' constraints read passed. ``make test-check-floorplan``,
``test-handoff-sdc``, ``test-exceptions`` and ``test-scan-spares`` failed on each bad input as
they must.

Not run: ``make signoff``. Of the sign-off only the timing checks named above ran, at the
130 MHz grade. The bench, equivalence, layout and deck checks of this database and the 118 MHz
grade's configuration were not run, so R34 is no release.
