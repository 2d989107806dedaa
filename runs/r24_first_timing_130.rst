R24: first timing at 7.69 ns
============================

R24 ran the release 2.1 function (its RTL and testbench patches folded into ``rtl/`` and ``tb/``,
commit 077323b) through the unchanged release 2.0 flow with ``SYM_PERIOD=7.69``: synthesis at
7.69 ns, floorplan with scan flip-flops, placement with the spare cells, the clock tree, global and
detailed routing and the routed ECO stage. Every stage timed OCV, uncertainty and per-corner wires
as before. The whole flow took 2.5 minutes at eight threads. Synthesis gave 56,998 cells (6,999
registers, 43 clock gates), against 56,441 for the same function at 8.47 ns.

The first placed timing was taken twice at the slow corner: once on a copy of the placement
stage without its setup repair (design repair, ties, spares and chains only), which shows the
paths that the period asks to mend, and once after the stage as it stands.

.. code-block:: text

   [INFO RSZ-0094] Found 114 endpoints with setup violations.
   stage placement: setup slow -0.007
   stage placement: hold fast -0.261

.. list-table:: Worst setup slack by unit at the slow corner, 7.69 ns (ns)
   :header-rows: 1

   * - Unit
     - Placed, before setup repair (failing endpoints)
     - Worst path before repair
     - Placed, after the stage
     - Routed, ECO stage
   * - ``u_hdr_dec``
     - -0.796 (56)
     - ``metric[2][2]`` to ``best_second_negative``
     - +0.292
     - +0.605
   * - ``u_track``
     - -0.607 (13)
     - ``u_sym_in.in_sof`` to ``correlation_re[16]``
     - +0.201
     - +0.610
   * - ``u_lane_0``
     - -0.517 (79)
     - ``modcod_q[2][3]`` to ``s4_ga[20]``
     - -0.007
     - +0.316
   * - ``u_bch_bm``
     - -0.442 (11)
     - ``odd_select_q[0]`` to ``factor_q[4]``
     - +0.863
     - +0.365
   * - ``u_bch_syn``
     - -0.363 (9)
     - ``fifo_q[0][18]`` to ``proc_data_q[13]``
     - +0.746
     - +0.600
   * - ``u_dint_ctl``
     - -0.195 (2)
     - ``u_bist.enable_stage1_q`` to ``bank_addr[34]``
     - +1.203
     - +0.449
   * - ``u_bank_0`` to ``u_bank_5``, read data
     - +0.128 to +0.172
     - A_DOUT through the hold multiplexer to ``rdata_q``
     - +0.174 to +0.183
     - +0.163 to +0.236
   * - ``u_dint_rd``
     - +0.703
     - ``tag_member`` to ``held``: +3.56
     - +1.537 (``tag_member`` to ``held``: +1.99)
     - +1.344
   * - ``u_bchbuf_0`` and ``u_bchbuf_1``, read data
     - +1.371, +1.379
     -
     - +1.376, +1.400
     - +1.431, +1.441

Every other unit had at least +0.29 ns before repair. The 170 failing endpoints lie in six units,
on logic inside one stage each, and the placement stage's own setup repair (sizing, buffering and
restructuring of those cones) mends all of them at placement. None asks for an RTL change. The
path that the plan expected to fail first, ``tag_member`` to ``held`` in the read alignment
network (release 2.0: +0.571 ns at 8.47 ns, routed), is far from critical in the netlist that
synthesis maps at 7.69 ns, so it was left as it is. The SRAM read paths carry the least slack of
the design once routed.

Sign-off's timing groups on this database (``signoff run signoff/frx_130.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) passed slack at every
mode and corner:

.. list-table:: Sign-off at 7.69 ns on R24's routed database (ns)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow
     - +0.196
   * - hold, func, fast
     - +0.125
   * - hold, shift, fast
     - +0.067
   * - port skew
     - 0.088

Decision: release 3.0 closes at 7.69 ns without logic changes. The read-data flops are clocked
through a gate enabled by the read, as the plan has it, because their paths hold the least slack
once routed (run R25). The clock tree and the repair of both modes are taken up in runs R26 and
R27.
