R44: reset and scan-enable nets of releases 3.1 and 4.0
=======================================================

R44 measured the reset, scan-enable and test-mode nets on the routed databases of release run
R43 (``frx`` of release 3.1 at 7.69 ns, ``frx_x2`` of release 4.0 at 8.47 ns) with
``flow/reset_report.tcl``, each corner in a session of its own on the routed wires scaled as
sign-off scales them. No layout was changed. The report walks each net from its root through
every buffer and inverter below it and counts loads, repeaters and levels. The longest string
is the longest run of repeaters in which each drives exactly one further repeater, as slew
repair leaves along a long net. The tree delay runs from the clock edge at the synchronizer's
last stage to the latest clear pin.

.. list-table:: Clear nets, slow corner unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``frx``, ``sym_clk``
     - ``frx_x2``, ``sym_clk``
     - ``cfg_clk`` (``frx`` / ``frx_x2``)
   * - clear pins, repeaters, levels
     - 1,431, 292, 16
     - 1,455, 441, 36
     - 118, 27, 5 / 118, 34, 4
   * - longest string
     - 9
     - 10
     - 2 / 2
   * - farthest clear pin from the synchronizer, arrival
     - ``u_bank_3.read_q``, 2,659 um, 4.758 ns
     - ``u_frx.u_bchbuf_1.read_q``, 2,763 um, 6.811 ns
     - 386 um, 2.329 ns / 353 um, 2.010 ns
   * - latest arrival
     - 6.582 ns (``u_lane_0.mod_q[1][0]``)
     - 7.585 ns (``u_frx.u_dint_ctl.st_dint_busy``)
     - 2.520 / 2.245 ns
   * - tree delay from the synchronizer's clock edge
     - 5.034 ns
     - 6.009 ns
     - 1.733 / 1.530 ns
   * - recovery, ``func``, slow / typical / fast
     - +2.199 / +4.235 / +5.419 ns
     - +2.028 / +4.434 / +5.749 ns
     - +37.702 / +38.489 / +38.928 ns (``frx``)
   * - removal, ``func``, slow / typical / fast
     - +0.808 / +0.438 / +0.247 ns
     - +0.875 / +0.495 / +0.300 ns
     - +0.951 / +0.563 / +0.357 ns (``frx``)
   * - recovery, ``shift``, slow / typical / fast
     - +13.511 / +15.919 / +17.321 ns
     - +11.707 / +14.814 / +16.534 ns
     - +18.089 / +18.707 / +19.069 ns (``frx``)
   * - removal, ``shift``, slow / typical / fast
     - +1.539 / +0.912 / +0.548 ns
     - +2.349 / +1.403 / +0.880 ns
     - +0.558 / +0.334 / +0.209 ns (``frx``)

``scan_en`` reached 7,087 loads through 1,268 repeaters in 25 levels in ``frx`` (longest string
5) and 8,751 loads through 1,535 repeaters in 26 levels in ``frx_x2`` (longest string 12). One
``scan_en`` net of ``frx`` carried 13 loads, over the library's fanout limit of 8, which no check
flags because the net is held constant in both modes. ``test_mode`` had 5 loads behind 1
repeater in ``frx`` and 6 behind 4 repeaters in 3 levels in ``frx_x2``. The port reset leaves each
synchronizer through logic: in ``frx`` its net reached 16 gates through 5 repeaters in 4 levels.

Every check was met at sign-off, but nothing in the flow planned these nets. Placement's design
repair had split them at 8 loads and buffered them against slew wherever they ran long, so the
``sym_clk`` clear net's release took 5.0 to 6.0 ns of the period through strings of 9 and 10
buffers. In R40 the clock tree stage had read +0.025 ns of recovery on that net in ``frx_x2``
before routing's repair happened to recover it. ``scan_en`` showed strings too, so it is planned
with the clear nets (specification, Reset distribution). The full-net count of R43 found two
groups of ``frx`` and none of ``frx_x2`` that saw only full reset nets, and one group in each
that saw only full scan-enable nets.

.. code-block:: text

   reset: u_rst_sym  _005259_   1432 loads, 1431 clear pins,  292 repeaters, 16 levels, longest string  9
   reset: u_rst_sym  tree delay 5.034 ns from the synchronizer's clock edge, aim 3.220 ns, in slow
   reset: scan_en    net6222    7087 loads,    0 clear pins, 1268 repeaters, 25 levels, longest string  5
   reset: u_rst_sym  _002126_   1455 loads, 1455 clear pins,  441 repeaters, 36 levels, longest string 10   (frx_x2)
   reset: u_rst_sym  tree delay 6.009 ns from the synchronizer's clock edge, aim 3.610 ns, in slow     (frx_x2)
   reset: scan_en    net7868    8751 loads,    0 clear pins, 1535 repeaters, 26 levels, longest string 12   (frx_x2)

The aims in these lines are release 4.1's, applied to the old databases. The delay and string
figures were taken with the report's final form. The other figures are from its first form on
the same databases, which printed the same structure and slacks.
