R26: the sym_clk tree
=====================

Release 2.0's ``sym_clk`` tree was one level deeper than release 1.1's and measured 2.175 ns of
insertion and 0.398 ns of skew against 1.639 ns and 0.290 ns. This record finds the cause from the
kept builds and then replaces the stock tree with the planned one: a buffered trunk from the
southwest pin to the spine center, branches to the taps of the macro columns and the spine, and
local trees below the taps.

Why release 2.0's tree grew
---------------------------

The two figures were not measured alike. Release 1.1's clock script extracted the routed wires at
nominal capacitance, and release 2.0's scales them by 1.12 as sign-off does. The current script on
a copy of release 1.1's routed database (``eco/frequency/final/final.odb`` of the R14 build) gives
1.716 ns and 0.312 ns, so 0.077 ns of the 0.536 ns difference is the measurement.

The tree logs of the two builds differ in depth, in the buffers near the root and in the estimate:

.. code-block:: text

   release 1.1 (R14 flow/cts/cts.log)
   [INFO CTS-0018]     Created 1036 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 9.
   [INFO CTS-0100]  Leaf buffers 886
   [INFO CTS-0102]  Path depth 7 - 9
   [INFO CTS-0901]  Latency 1284.8 - 1558.5 ps, skew 273.7 ps, largest slew at a register 105.8 ps, wire 142631 um

   release 2.0 (R20 flow/cts/cts.log)
   [INFO CTS-0018]     Created 1065 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 10.
   [INFO CTS-0100]  Leaf buffers 898
   [INFO CTS-0102]  Path depth 8 - 10
   [INFO CTS-0901]  Latency 1687.0 - 1950.0 ps, skew 263.0 ps, largest slew at a register 109.4 ps, wire 150846 um

The leaf level is alike in both (886 and 898 leaf buffers of at most 8 sinks, 6753 and 6802 sinks).
The difference lies above it. Walking the trees in the two ``tree.odb`` databases, release 1.1
branches from the spine center as 2, 6, 25 and 161 buffers on the levels above the leaves, while
release 2.0 branches as 2, 4, 11, 30 and 139, with an ``sg13g2_buf_8`` and an ``sg13g2_buf_4`` among
the top buffers where release 1.1 has ``sg13g2_buf_16`` only. Its root buffer also stands
185 um north of the pin (at y = 215 um), where release 1.1's stands beside it.

To separate the causes, the tree step alone (the same options, on the placed databases of both
builds) was repeated with the wire model and the spare cells changed one at a time:

.. list-table::
   :header-rows: 1

   * - placed database
     - wires in the tree step
     - levels
     - latency estimate (ps)
   * - release 1.1
     - nominal (as released)
     - 9
     - 1284.8 to 1558.5
   * - release 1.1
     - capacitance x1.12
     - 9
     - 1410.4 to 1677.2
   * - release 2.0
     - capacitance x1.12 (as released)
     - 10
     - 1687.0 to 1950.0
   * - release 2.0
     - nominal
     - 10
     - 1469.3 to 1668.4
   * - release 2.0 without its spare cells
     - capacitance x1.12
     - 9
     - 1456.4 to 1712.8
   * - release 2.0 without its spare flip-flops
     - capacitance x1.12
     - 9
     - 1676.5 to 1878.9

Both released runs are reproduced exactly. The scaled wires cost 0.12 to 0.28 ns of latency on
either placement but never a level. The level comes with the spare cells: with all of them taken
out of release 2.0's placement (1692 cells in 94 groups) the tree has 9 levels again and is
0.23 ns earlier. Taking out only the 94 spare flip-flops also removes the level, but gains only
0.01 to 0.07 ns, so most of the cost lies with the other spares, which are dont_touch cells on a
200 um grid. How the builder's clustering reacts to them was not traced further. The stock tree also places every clock gate as an ordinary sink, so the wrapper
gates of the macros fall wherever the clustering puts them, and with the current stock tree the
macro clocks arrive 0.09 to 0.29 ns ahead of their read-data flops by chance (below).

In short, release 2.0's tree is later by 0.08 ns of measurement, about 0.2 ns of the scaled wire
model, and about 0.23 ns and one level that the spare cells cost the stock builder. None of these
is a fault of the settings, which were unchanged from release 1.1.

The planned tree
----------------

The first planned tree (run t4) was built by hand above the taps, with the local trees left to the
builder:

- Sinks are sorted into taps by place: the bands of each macro column, cut at the macros' centers,
  and four bands of the spine. A band with fewer than 16 flip-flops joins the nearest tap. The
  eight taps of the current placement are the front-end band (588 sinks), the LDPC band (447), the
  channel of banks 4 and 5 (262), the channel of the BCH buffers (482), and the spine from south
  to north (1601, 1207, 870 and 802).
- A trunk of ``sg13g2_buf_16`` repeaters, one every 800 um, runs from the pin to a hub at the
  spine center, and one branch runs from the hub to each tap buffer. Trunk and branch nets get a
  rule of double width and spacing on Metal4 and Metal5.
- Clock gates are held out of the taps. The builder makes the local trees below the tap nets and
  below every gate but the macro gates, and the ``cfg_clk`` tree on its own.
- Once the gates hang in the tree, early taps wait behind ``sg13g2_buf_2`` cells on their branch
  until the mean arrival of every tap's sinks meets the latest (estimated wires, slow corner).
- Each 512x64 wrapper's read gate hangs at the top of the nearest tap's tree, because the gate and
  the tree below it are about as deep as a tap's own tree, and its SRAM gate hangs two levels
  lower. The 256x64 gates hang one level above the leaves, and every other gate two levels above
  the leaves of the tap that holds its flops, since a gate driving its six flops takes about as long
  as two buffer levels.

``flow/clock_report.tcl`` now also prints, for each macro, the A_CLK arrival and its advance on
the mean and on the earliest arrival of the wrapper's read-data flops, and the spread of the
``sym_clk`` registers that a port reaches or that reach a port (434 of them).

Runs
----

Every run is ``make eco`` and ``make clock-report`` at 7.69 ns in the build folder named, on
the placement of the current head (commit e7148d2), whose synthesis, floorplan and placement
every run repeats exactly. The stock tree's figures come from build ``t0`` as first made (its
stage slacks) and from the current clock script on a copy of the identical R25 build's routed
database. ``t0`` was then made again by ``make clock-report`` after the tree script changed, so
its second figures belong to the first planned tree. Clock figures are at the slow corner on the
extracted wires scaled by 1.12, and advance is counted on the mean of the wrapper's read-data
flops.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - insertion (ns)
     - skew (ns)
     - port registers (ns)
     - 512x64 advance (ns)
     - setup / hold, tree stage
     - global route
     - detailed route
     - ECO stage (cells changed)
   * - t0 (stock)
     - builder from the pin
     - 1.962
     - 0.313
     - 0.193
     - 0.086 to 0.293
     - +0.214 / +0.100
     - -1.612 / +0.112
     - -0.057 / +0.060
     - +0.054 / +0.110 (16)
   * - t0 (second)
     - taps with branch buffers, no balance, gates as sinks
     - 2.906
     - 1.113
     - 0.579
     - 0.504 to 0.602
     - +0.449 / +0.100
     - -0.314 / +0.105
     - +0.229 / -0.037
     - +0.230 / +0.119 (68)
   * - t1
     - trunk step 500 um, 3 spine bands, taps balanced, gates hung by estimated arrival
     - 2.968
     - 0.993
     - 0.768
     - 0.334 to 0.604
     - +0.505 / +0.100
     - -1.654 / -0.052
     - +0.004 / -0.049
     - +0.091 / -0.085 (53)
   * - t2
     - step 800 um, 4 spine bands, read gates at the tap, SRAM gates two levels lower, other gates as sinks
     - 2.379
     - 0.660
     - 0.421
     - 0.100 to 0.252
     - +0.262 / +0.100
     - -0.583 / +0.084
     - +0.152 / -0.026
     - +0.155 / +0.131 (29)
   * - t3
     - every gate held out, logic gates two levels above the leaves of the nearest tap, balance after
     - 2.376
     - 0.596
     - 0.550
     - 0.073 to 0.160
     - +0.226 / +0.100
     - -0.350 / +0.156
     - +0.008 / +0.035
     - +0.059 / +0.117 (34)
   * - t4
     - as t3, logic gates in the tap of their own flops
     - 2.277
     - 0.499
     - 0.228
     - 0.091 to 0.263
     - +0.226 / +0.100
     - -0.242 / +0.147
     - +0.001 / +0.051
     - +0.079 / +0.101 (20)

Run t4 was the first planned tree committed. Its clock report:

.. code-block:: text

   clock: 6787 flops and 16 sram clock pins on sym_clk
   clock: earliest 1.778 ns at u_bank_1.u_macro/A_CLK (sram)
   clock: latest 2.277 ns at u_bank_5.rdata_q[2]$_DFF_P_/CLK (flop)
   FIGURE sym_clk_insertion_ns 2.277
   FIGURE sym_clk_skew_ns 0.499
   clock: u_bank_0   A_CLK 1.835 ns, 64 read flops mean 1.960 earliest 1.955, advance 0.125 on the mean, 0.120 on the earliest
   clock: u_bank_1   A_CLK 1.778 ns, 64 read flops mean 1.921 earliest 1.916, advance 0.142 on the mean, 0.138 on the earliest
   clock: u_bank_2   A_CLK 1.825 ns, 64 read flops mean 1.918 earliest 1.913, advance 0.093 on the mean, 0.088 on the earliest
   clock: u_bank_3   A_CLK 1.828 ns, 64 read flops mean 1.919 earliest 1.914, advance 0.091 on the mean, 0.086 on the earliest
   clock: u_bank_4   A_CLK 2.015 ns, 64 read flops mean 2.168 earliest 2.162, advance 0.153 on the mean, 0.147 on the earliest
   clock: u_bank_5   A_CLK 2.004 ns, 64 read flops mean 2.267 earliest 2.260, advance 0.263 on the mean, 0.257 on the earliest
   clock: u_bchbuf_0 A_CLK 2.067 ns, 64 read flops mean 2.027 earliest 2.001, advance -0.040 on the mean, -0.066 on the earliest
   clock: u_bchbuf_1 A_CLK 2.019 ns, 64 read flops mean 2.021 earliest 1.985, advance 0.001 on the mean, -0.034 on the earliest
   clock: 434 port registers from 1.804 to 2.032 ns
   FIGURE sym_clk_port_spread_ns 0.228

The stock tree gave these advances by chance: 0.198, 0.086, 0.088, 0.093, 0.293 and 0.291 ns for
banks 0 to 5, with the worst setup into the read-data flops from +0.250 to +0.489 ns. The planned
tree gives 0.091 to 0.263 ns and +0.309 to +0.479 ns, so the weakest read gains 0.06 ns although
no macro is advanced more than 0.27 ns. In t4 the trunk reaches the hub at 0.493 ns and the tap
inputs at 0.98 to 1.33 ns, and the taps' flops have routed means of 1.850 to 2.042 ns.

The first two planned trees show how the clock script fails: both exit with insertion and skew over
their limits. t0's second tree clocked every read gate from a leaf of its tap, so the read-data
flops came 0.5 to 0.6 ns after their macro's clock, and t1 hung the gates by estimated arrival,
which missed the routed arrival by up to 0.7 ns (``clockgate$_12`` drives its flops at 2.811 ns).

Second attempt
--------------

The second attempt runs on the placement of the current main branch (both-mode repair, spare delay
cells, the ID tie row), which has more sinks in the LDPC band. The stock tree measures 1.943 ns of
insertion and 0.359 ns of skew on it.

The routed arrivals of t4 were read again before any change. The estimated tap inputs of its tree
stage (0.970 to 1.313 ns) lie within 0.02 ns of the routed ones (0.981 to 1.334 ns), so the
estimate of the trunk and branch wires on Metal4 and Metal5 was sound. What went wrong was the
step of 0.08 ns that the balance assumed for each ``sg13g2_buf_2``. Routed, the first buffer behind
a long branch wire takes 0.18 ns and each further one 0.11 to 0.15 ns:

.. code-block:: text

   tap clock_delay_spine_2_0  in 0.760
   tap clock_delay_spine_2_1  in 0.944
   tap clock_delay_spine_2_2  in 1.051
   tap clock_tap_spine_2      in 1.193 sinks   870 min 1.956 max 2.030 mean 2.004

Three buffers were meant to add 0.24 ns and added 0.43 ns, and every balanced tap overshot the
front-end tap that set the target. The tree step now puts in one buffer at a time, times the tap
again on the estimated wires, and keeps the buffer only if the tap's mean then lies nearer the
latest tap's mean and none of its sinks passes the latest sink of the whole tree. With that alone
(t5) the routed insertion was still 2.310 ns. Reading the latest paths of t5 and of the next
tree stage showed three more causes, each fixed in turn:

- The single hub ``sg13g2_buf_16`` drove nine branches (0.664 pF, 0.273 ns slew) and took
  0.285 ns, with 0.237 ns more in each first branch repeater. Two hub buffers side by side now
  share the branches by side of the spine center (0.39 pF each).
- Local trees of 1000 sinks or more came out a level deeper (the LDPC band at 1004 sinks had five
  levels and 0.75 to 0.82 ns of builder latency). A tap of more than 600 sinks is now halved across
  its longer side, which gives 14 taps of 338 to 622 sinks here, all of four levels or less.
- Hung gates overloaded the tree buffers that they were hung on, which the builder had sized for
  their own loads. In t7, ``clkbuf_3_3_0_clock_tap_east_0_east_out`` was an ``sg13g2_buf_2`` with
  seven loads (0.094 pF, 0.305 ns slew, 0.315 ns), and both the gated LDPC output flops below it
  and the leaves beside them were the latest sinks at 2.14 to 2.22 ns (estimated). Such a buffer
  is now made an ``sg13g2_buf_16``.
- The only clock gate cell (``sg13g2_slgcp_1``) drove the wire to the root buffer of its own tree
  from its placed spot. Bank 5's read gate took 0.335 ns into 0.047 pF, and the root buffer
  behind it 0.226 ns on the 0.306 ns slew, which made bank 5's read-data flops the latest sinks in
  t4, t5 and t6. Every gate is now moved beside its tree's root buffer.

Because the read gates now come about 0.15 ns earlier, the SRAM gates hang one level below the read
gates instead of two, which keeps the SRAM advance at 0.11 to 0.28 ns.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - tree stage, latest tap mean / latest sink, estimated (ns)
     - insertion (ns)
     - skew (ns)
     - port registers (ns)
     - 512x64 advance (ns)
     - setup / hold, tree stage
     - global route
     - detailed route
     - ECO stage, functional (cells changed)
     - ECO stage, shift
   * - stock
     - builder from the pin
     -
     - 1.943
     - 0.359
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - t5
     - t4 with timed delay buffers
     - 1.915 / 2.143
     - 2.310
     - 0.523
     - 0.360
     - 0.025 to 0.182
     - +0.146 / +0.100
     - +0.165 / +0.174
     - +0.247 / +0.041
     - +0.247 / +0.143 (161)
     - +12.418 / +0.143
   * - t6
     - t5, taps of at most 600 sinks, two hub buffers
     - 1.879 / 2.145
     - 2.235
     - 0.522
     - 0.406
     - 0.027 to 0.189
     - +0.146 / +0.100
     - -0.452 / +0.168
     - +0.121 / +0.056
     - +0.129 / +0.130 (167)
     - +12.051 / +0.130
   * - t7
     - t6, gates beside their root buffers, SRAM gates one level below the read gates
     - 1.884 / 2.151
     - not routed
     -
     -
     -
     - +0.166 / +0.100
     -
     -
     -
     -
   * - t8
     - t7, tree buffers that drive gates made ``sg13g2_buf_16``
     - 1.828 / 1.869
     - 1.919
     - 0.389
     - 0.315
     - 0.112 to 0.282
     - +0.166 / +0.100
     - -0.403 / +0.183
     - +0.213 / +0.074
     - +0.213 / +0.158 (108)
     - +11.752 / +0.158

t7 was not routed, because its tree stage already put the latest sink at 2.151 ns. Run t8 is the
one committed. The script was then rid of an unused procedure, and ``make eco`` with it on a copy of
t8's placement (``t8b``) gave the same figures at every stage and the same clock report:

.. code-block:: text

   clock: 6787 flops and 16 sram clock pins on sym_clk
   clock: earliest 1.531 ns at u_bank_4.u_macro/A_CLK (sram)
   clock: latest 1.919 ns at u_bank_2.rdata_q[55]$_DFF_P_/CLK (flop)
   FIGURE sym_clk_insertion_ns 1.919
   FIGURE sym_clk_skew_ns 0.389
   clock: u_bank_0           A_CLK 1.571 ns, 64 read flops mean 1.837 earliest 1.834, advance 0.266 on the mean, 0.263 on the earliest
   clock: u_bank_1           A_CLK 1.565 ns, 64 read flops mean 1.847 earliest 1.844, advance 0.282 on the mean, 0.279 on the earliest
   clock: u_bank_2           A_CLK 1.662 ns, 64 read flops mean 1.917 earliest 1.914, advance 0.255 on the mean, 0.252 on the earliest
   clock: u_bank_3           A_CLK 1.668 ns, 64 read flops mean 1.913 earliest 1.910, advance 0.245 on the mean, 0.242 on the earliest
   clock: u_bank_4           A_CLK 1.531 ns, 64 read flops mean 1.809 earliest 1.805, advance 0.278 on the mean, 0.275 on the earliest
   clock: u_bank_5           A_CLK 1.709 ns, 64 read flops mean 1.821 earliest 1.817, advance 0.112 on the mean, 0.107 on the earliest
   clock: u_bchbuf_0         A_CLK 1.752 ns, 64 read flops mean 1.679 earliest 1.670, advance -0.074 on the mean, -0.083 on the earliest
   clock: u_bchbuf_1         A_CLK 1.739 ns, 64 read flops mean 1.677 earliest 1.664, advance -0.062 on the mean, -0.075 on the earliest
   clock: 434 port registers from 1.554 to 1.869 ns
   FIGURE sym_clk_port_spread_ns 0.315

In t8 the hub buffers switch at 0.49 ns, the tap inputs lie at 0.94 to 1.18 ns routed (0.91 to
1.18 ns estimated), and the taps' sinks have routed means of 1.577 to 1.850 ns against 1.611 to
1.848 ns estimated. The local trees take 0.60 to 0.90 ns from tap input to mean, the deepest being
the small west tap that holds the read gates of banks 0 to 3. The worst setup into the 512x64
read-data flops (``flow/unit_slacks.tcl`` on t8's routed database) is +0.461 to +0.504 ns for
banks 0 to 4 and +0.257 ns for bank 5, whose advance is the smallest, against +0.309 to +0.479 ns
in t4.

Open points
-----------

- Skew is 0.389 ns, within the aim of 0.5 ns but above the stock tree's 0.359 ns. Most of it is the
  SRAM advance, since the earliest sink is bank 4's A_CLK. One tap (the east half of the north
  spine band, mean 1.577 ns) gets no delay buffer, because one of them would lift its latest sink
  past the tree's latest.
- The ECO stage inserts 105 hold buffers in t8 against 20 in t4. Both modes still meet, but where
  they sit was not traced.
- The global route stage's setup slack (-0.403 ns) is a stage figure only. The detailed route and
  ECO stages meet.
- The stock tree's stage slacks and port-register spread on the current placement are not in this
  record.
- Sign-off was not run on any of these databases. The port-register spread is the clock script's
  count of registers that a port reaches, or that reach a port, in ``func``, and not sign-off's.
- Why the spare cells cost the stock builder a level was not traced into the builder.

On the merged head (R28)
------------------------

Merged with the both-mode repair, the t8 tree reproduced its figures exactly in build R28, and
sign-off's timing groups on it failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_hub_east/X 9 (at most 8)

The hubs split the taps by the side of the spine center on which each tap buffer stands, and
9 of the 14 taps stood east of it. The hubs now share the taps evenly, the western half by tap
place on the west hub, and the stage stops when a hub would drive more than 8. The rebuilt tree
is better on every figure, and sign-off's parasitics, electrical, slack and corners groups pass
on it.

.. list-table:: Routed tree at the slow corner, wires scaled by 1.12 (ns)
   :header-rows: 1

   * - Figure
     - t8, 9 taps on the east hub
     - R28, 7 taps on each hub
   * - insertion
     - 1.919
     - 1.823
   * - skew over flip-flops and SRAM clock pins
     - 0.389
     - 0.368
   * - port registers
     - 0.315
     - 0.271
   * - 512x64 advance on the mean of the read-data flops
     - 0.112 to 0.282
     - 0.131 to 0.279
   * - ECO stage, functional setup / hold
     - +0.213 / +0.158
     - +0.288 / +0.140
