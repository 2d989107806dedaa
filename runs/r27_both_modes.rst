R27: both modes timed and repaired in every stage
=================================================

Release 2.0's worst hold at sign-off was a ``shift`` link from ``scan_in[6]`` (+0.051 ns),
which no stage of the flow had timed. Until this run every stage from placement on read only
``constraints/func.sdc``, where ``scan_en`` and ``test_mode`` are held at 0 and the scan ports
carry no delay. The ports' links into the first flop of each chain and the reset synchronizers'
test bypass were therefore repaired by no stage.

Each stage now reads both modes into one session. The functional constraints time the scenes
``slow`` and ``fast`` that the corners define, and ``constraints/shift.sdc`` times two scenes of
its own, ``shift_slow`` and ``shift_fast``, built from the same libraries (``read_sdc -mode``,
``define_scene``, ``read_modes`` in ``flow/load.tcl``). The scaled wire values and the scaled
extracted SPEF of each corner are given to both of its scenes. Repair then works on all four
scenes at once. A hold buffer that the shift mode asks for is only kept where it leaves the
functional mode's setup met, and every stage report is timed again in both modes afterwards.

All three builds below were run with ``make eco`` and ``make mode-timing`` at 7.69 ns. The
build before the change is commit e7148d2 as it stands. Builds 1 and 2 differ only in the ECO
stage's hold margin, which build 2 raises from 0.05 to 0.1 ns. Builds 1 and 2 gave the same
figures up to detailed routing.

Results
-------

.. list-table:: Worst slack by stage (ns): setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - Func setup
     - Func hold
     - Shift setup
     - Shift hold
   * - Placement (ideal clocks)
     - -0.260
     - -0.248
     - +11.772
     - +0.086
   * - Clock tree
     - +0.222
     - +0.100
     - +10.608
     - +0.101
   * - Global route
     - +0.031
     - +0.118
     - +10.944
     - +0.195
   * - Detailed route
     - +0.114
     - +0.017
     - +10.997
     - +0.078
   * - ECO stage, build 2 (130 cells changed)
     - +0.114
     - +0.124
     - +10.997
     - +0.124
   * - Sign-off on build 2
     - +0.139
     - +0.031
     - +11.232
     - +0.031

.. list-table:: Routed database before and after (ns)
   :header-rows: 1

   * - Build
     - Func setup
     - Func hold
     - Shift hold
     - Worst shift link from a scan port
     - ``u_rst_cfg.stage1_q/D`` in shift
     - Hold buffers
   * - Before the change
     - +0.054
     - +0.110
     - +0.057
     - +0.110 (``scan_in[1]``)
     - +0.057
     - 4,166
   * - Build 1, ECO hold margin 0.05
     - +0.114
     - +0.098
     - +0.109
     - +0.117 (``scan_in[5]``)
     - +0.312
     - 4,456
   * - Build 2, ECO hold margin 0.1
     - +0.114
     - +0.124
     - +0.124
     - +0.124 (``scan_in[7]``)
     - +0.312
     - 4,555

The worst shift hold before the change was the test bypass of the configuration reset
synchronizer, from ``cfg_rst_n`` to ``u_rst_cfg.stage1_q/D``, at +0.057 ns. It is timed in the
shift mode alone, and the clock tree stage now pads it to +0.312 ns. The links from the scan
ports had between +0.110 and +0.156 ns before, by chance, and are now repaired with the rest.
The flop-to-flop links (``SCD`` pins) were already timed in the functional mode, because the
cells' hold check at ``SCD`` does not depend on ``SCE``. About 2,900 hold buffers sat on
scan-only branches in every build. Buffers whose downstream loads mix ``SCD`` pins with
functional pins numbered 602 before and 577 in build 2, so no more hold buffers were put on
functional paths than before.

In build 1 the detailed routes left functional hold at +0.017 ns and shift hold at +0.078 ns,
and the ECO stage's margin of 0.05 ns gave +0.098 and +0.109 ns. Build 2 raises that margin to
0.1 ns. The ECO stage then changed 130 cells (113 of them new hold buffers) and routed 246 nets
again, with no DRC or antenna violation left. The ECO stage reports::

    stage eco: setup slow 0.114
    stage eco: hold fast 0.124
    stage eco: shift setup slow 10.997
    stage eco: shift hold fast 0.124

and ``make mode-timing`` on its database, each mode in a session of its own::

    mode func: setup slow 0.114
    mode func: hold fast 0.124
    mode shift: setup slow 10.997
    mode shift: hold fast 0.124

Sign-off's slack group (``signoff run signoff/frx_130.toml --only slack`` on build 2) passed
42 of 42 items, with setup +0.139 ns and hold +0.031 ns. Its worst hold in both modes is the
input ``ldpc_hard_data[8]`` to ``u_bch_syn.in_data_q[8]/D`` at the fast corner, which the flow
reads at +0.11 ns. Sign-off counts the input delay from ``u_bank_5.rdata_q[49]/CLK`` (0.885 ns
at the fast corner), which it takes as the mean arrival over its three corners, typical
included. The flow takes its reference pin over the slow and fast corners alone, so its input
and output hold figures run about 0.08 ns high. Inside the block the two agree closely: the
link from ``scan_in[7]`` reads +0.139 ns at sign-off and +0.124 ns in the flow, and sign-off's
worst register hold in the shift mode is +0.495 ns. ::

    hold/shift/fast_1p32V_m40C         0.49475 ns, cfg_rst_n to u_regs.scramble_root_q[7]/RESET_B
    output_hold/shift/fast_1p32V_m40C  0.031468 ns, ldpc_hard_data[8] to u_bch_syn.in_data_q[8]/D
    output_hold/func/fast_1p32V_m40C   0.031468 ns, ldpc_hard_data[8] to u_bch_syn.in_data_q[8]/D

Placement setup reads -0.260 ns against -0.114 ns before. Setup repair at placement made fewer
resizes (1,672 against 2,727) once the shift scenes were present, and the clock tree stage
closes it in both builds (+0.222 ns against +0.214 ns).

Not checked
-----------

The Makefile's stamps of the stages name ``constraints/func.sdc`` but not
``constraints/shift.sdc``, so a change to the shift constraints alone does not rebuild a stage.
The 8.47 ns grade was not timed on build 2, and the sign-off ran the slack group alone. The
difference in the reference pin of the port budgets is not mended here. It holds for the
functional mode as well, and it was not checked whether the build before the change had it.
