R39: first placement of frx_x2
==============================

R39 took R38's netlist through the floorplan and the placement stage of ``frx_x2``
(``make LEVEL=frx_x2 place``, eight threads): scan flip-flops, the power grid, global
placement, the stage's design and setup repair, ties, 116 spare groups, the ID's tie row, scan
stitching and detailed placement, on the outline of commit 1302ba4. It decides whether the
two-lane RTL needs changes for timing before its freeze.

The stage's setup repair starts from the placed netlist with ideal clocks, at the slow corner
with scan flip-flops, gates, 5% OCV and 0.25 ns of uncertainty:

.. code-block:: text

   [INFO RSZ-0094] Found 154 endpoints with setup violations.
       0 | ... |   -1.735 |      -51.4 |    154 | u_frx.u_track.correlation_re\[16\]$_DFFE_PP_/D
       1s| ... |   -0.362 |       -2.6 |     31 | u_frx.u_track.correlation_re\[16\]$_DFFE_PP_/D
       6b| ... |    0.706 |        0.0 |      0 | u_frx.u_bch_chien.sum_q\[15\]\[7\]$_DFF_P_/D
   stage placement: setup slow 0.615
   stage placement: hold fast -0.255
   stage placement: shift setup slow 12.491
   stage placement: shift hold fast 0.086

The worst path before repair is the one that bound ``frx`` at 7.69 ns in run R24, the symbol
input's start flag into the tracking's block correlation, now with the second lane's product in
the sum. Sizing alone took it to -0.36 ns, and buffering closed every endpoint. Area fell by
0.6%, since the repair also sized cells down. The placed database meets 8.47 ns in every unit
(``make LEVEL=frx_x2 unit-slacks``):

.. list-table:: Worst setup slack by unit after the placement stage, slow corner, 8.47 ns (ns)
   :header-rows: 1

   * - Unit
     - Worst slack
     - Endpoint
   * - ``u_lane_0``
     - +0.615
     - ``s1_re[12]``
   * - ``u_lane_1``
     - +0.663
     - ``s3_co[10]``
   * - ``u_track``
     - +0.671
     - ``theta_captured[23]``
   * - ``u_hdr_dec``
     - +0.748
     - ``best_step[1]``
   * - ``u_bch_chien``
     - +0.844
     - ``sum_q[9][8]``
   * - ``u_bch_bm``
     - +0.934
     - ``factor_q[4]``
   * - ``u_bank_0`` to ``u_bank_5``, read data
     - +1.129 to +1.131
     -
   * - ``u_dint_rd``
     - +1.148
     - ``g_fifo.u_fifo.count[3]``
   * - ``u_regs``
     - +1.174
     - ``count_q[476]``
   * - every other unit
     - +1.25 or more
     -

The placed timing is within 5% of the period, and above it, so the RTL was frozen without a
change for timing (commit 1302ba4). The placer reports 49.2% utilization of the core after
detailed placement and a final global-placement overflow of 0.0995. Hold is repaired in the
clock-tree stage, as for ``frx``.

Not read in this run: congestion (global routing follows the clock tree), clock arrivals.
