# Himlung-FRX

Himlung-FRX is the CCSDS 131.3 frame receiver of an X-band downlink demodulator. It takes short
FECFRAMEs with pilots from the timing-recovery and frame-sync stage, decodes each PL header,
tracks phase and gain, demaps the data symbols to 5-bit LLRs, deinterleaves them through six
512x64 SRAM banks into codeword order for the LDPC decoder core, and BCH-decodes the hard bits
that the core returns, through two 256x64 buffers, for the deframer. A request/acknowledge
register port on its own clock gives control, counters, status and the tracking's frequency
word. It is delivered as two flat IHP SG13G2 macros built from one RTL: `frx`, with LANES = 1,
signed off at the slow corner in two speed grades, 130 MHz (7.69 ns) and 118 MHz (8.47 ns), on
one routed database, and the two-lane derivative `frx_x2`, with LANES = 2, which takes two
symbols per cycle (236 Msym/s at 118 MHz) on its own outline.

Release 3.1 is a new base with release 3.0's function, pins and outline that cuts the workload
power at the 130 MHz grade by a third, from 68.8 to 46.5 mW. Fifteen clock gates in the RTL stop
the registers of the idle units (header decoder, Berlekamp-Massey, syndrome and gather
registers, event counters, BIST) and the deinterleaver's write data, which now loads only on a
write; the clock stage splits each gate per tap and hangs it where its own tree's timing puts its
flip-flops at the tap's mean, and stops when the tree misses an aim. Each spare group now has
three tie-lows, so no tie drives more than 8 inputs.

Release 4.0 adds `frx_x2`. Its front end takes one symbol pair per cycle (two descrambler
steps, one PLS pair into the header decoder, both lanes in the tracking's estimates, lane 1
turned by one more symbol's frequency step), a second demapper lane feeds the deinterleaver's
longer column registers, the LLR output has a FIFO so that a refused beat costs one beat time,
and the Chien search takes 16 positions per cycle. Every part that two lanes add stands behind
LANES = 2, and the head's one-lane synthesis is byte for byte release 3.1's netlist, so `frx` is
unchanged. CONTROL[8] reads LANES - 1.

![Layout of the routed block](runs/frx.png)

Standard cells coloured by unit, SRAM macros, supply straps, signal pins, the spare groups
(magenta squares) and the ID's tie row (cyan) of release 3.1's routed database, from run R35,
drawn by `make picture`.

![Layout of the routed two-lane macro](runs/frx_x2.png)

The same picture of `frx_x2`'s routed database, from run R40 (R42 and R43 rebuilt it unchanged), with the
second demapper lane in dark green.

**Status: release 4.0 signed off, with `frx_x2` at 118 MHz and release 3.1's `frx` at 130 and
118 MHz.** `make release` from a clean checkout of commit 4b76b1d (run R43) rebuilt both macros
from their RTL to GDS and their views, and signed off the three configurations one after the
other with the sign-off's release bars: SIGNOFF PASS for `frx_x2` (236.13 Msym/s against 236.0,
die area within its outline goal, setup +0.494 ns, hold +0.154 ns, 67.0 mW on the two-lane
workload), for `frx_130` (46.5 mW against its goal of 61.9 mW) and for `frx`, with each
configuration's figures compared against those recorded (R35 for `frx`, R40 for `frx_x2`). The
project's own checks passed on both databases, `frx`'s with release 3.1's figures, and
`tb/pending` is empty. Run R42 had given the same result at commit 4451e7e, which belongs to an
earlier history of the repository that never reached its main branch, and R43 repeated every
figure of it. The runs of release 4.0 are recorded in
[runs/r38_first_synthesis_x2.rst](runs/r38_first_synthesis_x2.rst) to
[runs/r43_release.rst](runs/r43_release.rst).

**Release 3.1**, which release 4.0 keeps as `frx`, was signed off the same way. `make release`
from a clean checkout of commit 8972ad1 (run R36) rebuilt the block from its RTL to GDS and its
views at 7.69 ns and signed off the one routed database with the sign-off's release bars: SIGNOFF
PASS for `frx_130` (7.69 ns, workload power 46.5 mW against the goal of 61.9 mW) and for `frx`
(8.47 ns, 42.3 mW), with the figures compared against those that run R35 recorded. The project's
own checks (scan shift, four-state reset on RTL and routed netlist, header latency, throughput at
both periods, reset paths, timing exceptions, clock insertion, skew and SRAM advance, static drop
and its bad feed, current density of the grid and its bad input, floorplan with the spares, their
ties and the ID's tie row, mutant proofs, both modes' timing, the LEF against release 2.0's, and
the power at three corners) passed, and `tb/pending` is empty. Releases are named by their
commits ([doc/releases.rst](doc/releases.rst)). The runs of release 3.1 are recorded in
[runs/r31_power_split.rst](runs/r31_power_split.rst) to
[runs/r36_release.rst](runs/r36_release.rst), and the macros' power with every access counted
in [runs/r37_macro_power.rst](runs/r37_macro_power.rst).

## Targets

Release 3.1's figures are from run R35, release 3.0's from run R29. Sign-off times the slow
corner at 1.08 V, 125 C with 5% OCV, and hold also at the typical and fast corners. Both grades
judge the one routed database of each release.

| Target | Limit | Release 3.1, 130 MHz (7.69 ns) | Release 3.1, 118 MHz (8.47 ns) | Release 3.0, 130 MHz | Release 3.0, 118 MHz | Source |
|---|---|---|---|---|---|---|
| Workload power, typical corner | 61.9 mW at 130 MHz (goal) | 46.5 mW | 42.3 mW | 68.8 mW | 62.5 mW | sign-off power |
| Setup, func, slow / typical / fast | 0 ns | +0.410 / +1.755 / +2.304 ns | +1.190 / +2.221 / +2.483 ns | +0.308 / +1.763 / +2.295 ns | +1.088 / +2.091 / +2.404 ns | sign-off slack |
| Hold, func, slow / typical / fast | 0 ns | +0.464 / +0.224 / +0.101 ns | the same | +0.431 / +0.267 / +0.136 ns | the same | sign-off slack |
| Setup, shift at 25 MHz, slow / typical / fast | 0 ns | +12.908 / +15.700 / +17.206 ns | the same | +11.918 / +15.070 / +16.635 ns | the same | sign-off slack |
| Hold, shift, slow / typical / fast | 0 ns | +0.483 / +0.260 / +0.110 ns | the same | +0.481 / +0.280 / +0.161 ns | the same | sign-off slack |
| Port budgets: symbol input 3.4 ns, LDPC 3.8 ns, deframer 4.2 ns, register port 20 ns, BIST 4.2 ns | met in every mode and corner | met | met | met | met | sign-off slack, constraints by interface |
| Skew at the `sym_clk` port registers, slow | 0.5 ns | 0.246 ns | 0.246 ns | 0.280 ns | 0.280 ns | sign-off clocks |
| `sym_clk` insertion delay, slow, every flip-flop and SRAM clock pin | 2.7 ns (aim 2.0 ns) | 1.931 ns | 1.931 ns | 1.823 ns | 1.823 ns | `make clock-report` (wires scaled by 1.12) |
| `sym_clk` skew over the same pins, with the SRAM advance | 0.6 ns (aim 0.5 ns) | 0.397 ns | 0.397 ns | 0.368 ns | 0.368 ns | `make clock-report` |
| Advance of the 512x64 clocks on their read-data flops | within the skew aim | 0.217 to 0.363 ns | the same | 0.131 to 0.279 ns | the same | `make clock-report` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and routed netlist | 12 cycles | 12 cycles | 12 cycles | `make verif` |
| Sustained throughput, workload run | 130 / 118 Msym/s | 130.04 Msym/s | 118.06 Msym/s | 130.04 Msym/s | 118.06 Msym/s | sign-off bench, `make verif` |
| Static drop per rail, fed at the chip's TopMetal2 crossings | 3% | sign-off 0.081%; own 0.530% VDD, 0.669% VSS | sign-off 0.074% | sign-off 0.064%; own 0.376%, 0.602% | sign-off 0.058% | sign-off ir, `make ir` |
| Current density of the grid, worst share of the kit's limit | 1 | 0.226 | not run | 0.260 | 0.236 | `make current-density` |
| Standard cells (estimate about 32,000) | 64,000 | 53,376 synthesized, 73,842 placed with 1,974 spares | the same | 56,367 synthesized, 75,521 placed | the same | synthesis, sign-off size |
| Outline, aspect, utilization | 1.4:1, 46% at the start | die 2475.84 x 1776.60 um, 1.400, 50.8% routed | the same | 46.7% at the floorplan, 51.0% routed | the same | floorplan check, sign-off placement |
| Pin edges, pins, macros, supply grid | as specified | LEF outline and 509 pins equal to release 2.0's | the same | the same | the same | `make lef-compare`, floorplan check |
| DRC, LVS, antenna | 0 | 0 markers (main rules), clean, 0 | the same | 0, clean, 0 | the same | sign-off drc, lvs, antenna |
| Coverage, lines and branches | 90% | 98.83% and 97.54% | the same | 99.08% and 97.88% | the same | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | the same | sign-off mutants |
| Spare groups, farthest standard cell from a group | 150 um (specification) | 94 groups of 21 cells, 144.7 um, ties at 8 loads or fewer | the same | 94 groups of 19 cells, 146.5 um | the same | floorplan check |

### frx_x2 beside frx at 118 MHz

`frx_x2`'s figures are from run R40, which release runs R42 and R43 repeated, and `frx`'s from
run R35, release 3.1 at 8.47 ns, which R42 and R43 repeated too. Both are signed off against the same targets,
with throughput at LANES symbols per cycle.

| Target | Limit | `frx_x2`, 118 MHz | `frx`, 118 MHz | Source |
|---|---|---|---|---|
| Sustained throughput, workload run | 236 / 118 Msym/s | 236.13 Msym/s | 118.06 Msym/s | sign-off bench, `make verif` |
| Setup, func, slow / typical / fast | 0 ns | +0.494 / +1.471 / +1.993 ns | +1.190 / +2.221 / +2.483 ns | sign-off slack |
| Hold, func, slow / typical / fast | 0 ns | +0.445 / +0.270 / +0.154 ns | +0.464 / +0.224 / +0.101 ns | sign-off slack |
| Setup, shift, slow / typical / fast | 0 ns | +11.561 / +14.887 / +16.635 ns | +12.908 / +15.700 / +17.206 ns | sign-off slack |
| Hold, shift, slow / typical / fast | 0 ns | +0.461 / +0.270 / +0.154 ns | +0.483 / +0.260 / +0.110 ns | sign-off slack |
| Port budgets | met in every mode and corner | met | met | sign-off slack |
| Skew at the `sym_clk` port registers, slow | 0.5 ns | 0.209 ns | 0.246 ns | sign-off clocks |
| `sym_clk` insertion delay, slow | 2.7 ns (aim 2.2 / 2.0 ns) | 1.992 ns | 1.931 ns | `make clock-report` |
| `sym_clk` skew with the SRAM advance | 0.6 ns (aim 0.5 ns) | 0.440 ns | 0.397 ns | `make clock-report` |
| Advance of the 512x64 clocks on their read-data flops | within the skew aim | -0.084 to +0.098 ns | +0.217 to +0.363 ns | `make clock-report` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and routed netlist | 12 cycles | `make verif` |
| Static drop per rail | 3% | sign-off 0.043% VDD, 0.073% VSS; own 0.395%, 0.792% | sign-off 0.074% | sign-off ir, `make ir` |
| Current density of the grid, worst share of the kit's limit | 1 | 0.131 | 0.226 at 130 MHz | `make current-density` |
| Workload power, typical corner | none (recorded) | 67.0 mW | 42.3 mW | sign-off power |
| Standard cells | 160,000 / 64,000 | 81,113 synthesized | 53,376 synthesized | synthesis, sign-off size |
| Outline, aspect, utilization | 1.4:1, 46% at the start | die 2693.76 x 1935.36 um, 45.9% at the start, 51.0% routed | die 2475.84 x 1776.60 um, 50.8% routed | floorplan check, sign-off |
| Signal and supply pins | as specified | 529, 44 of them in the west front-end band | 509 | sign-off lvs, floorplan check |
| DRC, LVS, antenna | 0 | 0 (main rules), clean, 0 | 0, clean, 0 | sign-off |
| Coverage, lines and branches | 90% | 98.68% and 97.50% (two-lane bench) | 98.83% and 97.54% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Spare groups, farthest cell from a group | 150 um | 120 groups of 21 cells, 145.8 um | 94 groups, 144.7 um | floorplan check |

### Where the power goes

Sign-off's power of each instance, summed by group with `scripts/power_split.py` (runs R31 and
R35, 130 MHz grade, typical corner):

| Group | Release 3.0 | Release 3.1 |
|---|---|---|
| Flip-flops | 36.43 mW | 23.20 mW |
| Clock tree buffers | 19.05 mW | 12.97 mW |
| Logic | 9.57 mW | 8.53 mW |
| SRAM macros | 2.99 mW | 1.11 mW |
| Hold cells | 0.52 mW | 0.45 mW |
| Clock gates | 0.19 mW | 0.26 mW |
| Total | 68.75 mW | 46.51 mW |

The symbol path (symbol input, demapper lane and the deinterleaver's write and read sides,
20.9 mW) works on every edge of the workload and now draws 45% of the total.
The header decoder fell from 4.77 to 0.59 mW, Berlekamp-Massey from 3.60 to 0.54 mW, the
counters from 4.02 to 1.01 mW and the BIST from 2.08 to 0.15 mW. The power check counts the
SRAM accesses at about a tenth of their Liberty energy (specification, Power), in both
releases alike. Counted in full on the workload and priced at the typical Liberty (`make
macro-power`, run R37), the macros draw 5.48 mW instead of 1.11 mW at 130 MHz, and the block
about 50.9 mW (estimate).

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command, in lanes side by side: the lock, design and bench checks of `frx_130`, `frx` and `frx_x2`, coverage and mutants of `frx_130` and `frx_x2`, the unit benches and model tests, each level's flow through placement (`frx` at 7.69 ns, `frx_x2` at 8.47 ns) with its checks, equivalence and early sign-off, the bad inputs of the project's checks and the bench's fault patches |
| `make unit` | Unit testbenches under `tb/unit` |
| `make model` | Reference model tests |
| `make verif` | Scan shift, reset, header latency and the workload's throughput at each grade's period; `make LEVEL=frx_x2 verif` runs them on `frx_x2` |
| `make synth floorplan place cts route eco gds` | The flow at `SYM_PERIOD` (7.69 ns), a database saved after each stage |
| `make clock-report` | Insertion, skew, each macro's clock advance on its read-data flops, and the port registers' spread |
| `make mode-timing` | Setup and hold of both modes at both corners on the routed database |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, one SPEF for each corner, SDC for each grade, mode and corner |
| `make lef-compare` | The LEF's outline, pins and obstructions against release 2.0's |
| `make picture` | The layout picture with units, macros, straps, pins, spare groups and the ID's tie row |
| `make full-nets` | Full reset and scan-enable nets near each spare group |
| `make power-corners` | Workload power at the typical, slow and fast corners for both grades, from a sign-off run's activity |
| `make macro-power` | Each SRAM macro's accesses counted on the workload and priced at the Liberty's energies for both grades, beside a sign-off run's figures |
| `make current-density` | Current density of the supply grid against the kit's limits, from a sign-off run's drop currents |
| `make signoff` | Rebuilds `frx` and `frx_x2` side by side to GDS and the views, signs off `frx_130`, `frx` and `frx_x2` one at a time, and runs the project's own checks on both databases (`build/results`, `build/results_x2`) |
| `make release` | The same, with the sign-off's release bars, once `runs/signoff.csv` holds the figures of all three configurations |

The head builds release 3.1. Release 3.0 is rebuilt by `make release` at commit 65f7312,
releases 2.0 and 2.1 at commit b9079c7, and earlier releases at their own commits, as
[doc/releases.rst](doc/releases.rst) says.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking, budgets and spare cells
- [doc/interface.rst](doc/interface.rst): ports, registers, BIST and reset behaviour
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, clocks, power and test for the chip
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/releases.rst](doc/releases.rst): each release with its commit, changes and sign-off run
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the testbench and the project's own checks
- [runs/runs.rst](runs/runs.rst): the runs, with a record of each that decided something

## Known weaknesses

- The block has 53,376 synthesized cells, 1.67 times the estimate of 32,000 and within the
  limits' ceiling of 64,000. The specification plans the measured count, with a table by unit:
  the demapper lane, the BCH decoder and the front end are the largest.
- `frx_x2`'s placer puts the two demapper lanes between the front-end band and the spine centre,
  but lane 0 towards the west column and lane 1 towards the south of the spine rather than
  beside each other in one band. No placement guidance holds them, as none holds `frx`'s units.
- Three mutants survive `frx_x2`'s bench. Two change `ldpc_llr_data` or `ldpc_llr_modcod` only
  while `ldpc_llr_valid` is 0, where the interface specification gives no value. The third
  repeats an estimate of the tracking that is used only at a load and is argued, not proved,
  to be equal (Verification, Mutants at two lanes).
- In `frx_x2`'s clock tree the 512x64 clocks arrive up to 0.084 ns after their read-data flops,
  since the read needs no advance at 8.47 ns. The deepest gated trees arrive up to 0.32 ns after
  their taps' means (counters), and the port registers spread over 0.385 ns.
- Placement laid `frx_x2`'s reset net as a string of about 30 slew-repair buffers, whose
  recovery check read +0.025 ns after the clock tree. Routing's repair left +2.04 ns at
  sign-off, so the net was not rebuilt as a tree.
- The standard's constants, scrambling recurrences and direction of rotation were typed from
  the standard and not compared with its text here. The model, the bench and the RTL share
  them, so a wrong constant would pass every check.
- The demapper stores ring directions to 1/128, so its metric differences can be off from
  exact max-log by up to about three LLR steps for 32APSK.
- Unseeded, the frequency word starts at zero after a reset, so the first frame tolerates a
  residual offset of only 251 steps (1.5e-5 cycles per symbol at 32APSK 8/9), against 1,677
  steps for later frames. Software can seed the word through FREQUENCY.
- Two mutants survive the top-level bench. The low product bit whose partner product is
  always even is proved equivalent to its lane. The held normalisation value changes the
  tracking unit's phasor while the next block accumulates, and the tracking unit bench
  catches it. That it changes no output of the block is argued, not proved
  (Verification, Mutant proofs).
- Both drop figures feed the grid at ideal sources where the TopMetal2 straps that the
  integration notes ask of the chip cross the block's TopMetal1 straps. The chip's own drop
  in those straps adds to the block's.
- The grid's current density is held to the kit's rules, which are given for 105 C only, below
  the slow corner's 125 C (`make current-density`, 0.226 of the limit in R35). The check reads
  the 130 MHz grade's currents, the larger of the two.
- The power check counts each SRAM access at about a tenth of its Liberty energy, because it
  takes the macro's enables as independent signals, so its figures of both releases lie about
  4 mW below the block's real draw at 130 MHz (specification, Power). The goal of 61.9 mW is met
  on the check's figure. Glitches are not counted, and `make ir` still bounds the drop with its
  own estimate of 124 mW at the slow corner, which ignores the clock gates.
- Synthesis infers clock gates for only 203 bits in the flat build, so the release 3.1 gates
  are written into the RTL, one for each load condition. The tracking's estimators were gated
  and taken out again (R32): their gain was 0.39 mW and the project's equivalence proof found no
  answer on their correlation registers within its budget, while the sign-off's own
  equivalence check passed. The tracking, the Chien search, the output FIFO and the read side
  still clock every register on every edge.
- The deepest gated trees (syndrome, Berlekamp-Massey, counters) arrive about 0.2 ns after
  their taps' means even at the top of their tap, and the port registers' spread rose from
  0.27 to 0.35 ns against its 0.5 ns aim. The top net of one spine tap has all 8 of its loads,
  so a later gate there could not be balanced.
- The flow's extraction gives about 2.5% more wire capacitance than the sign-off's, so the
  flow reads setup worse than sign-off after routing (R16). The ECO stage changes about 100
  cells, most of them hold buffers, because it repairs both modes with a margin of 0.1 ns.
- Port budgets count from the register nearest the mean arrival, which sign-off chooses over
  three corners and the flow over two. The flow therefore reads the hold of a port path about
  0.08 ns better than sign-off does (R27), and sign-off's worst hold, +0.031 ns on
  `ldpc_hard_data[8]` in R27, is such a path.
- The planned clock tree balances its taps with delay buffers on estimated wires, one at a time.
  Its skew (0.397 ns in R35) is mostly the 512x64 advance, 0.22 to 0.36 ns, which serves the
  read paths. Why the stock builder paid a level for the spare cells in release 2.0 was traced to the
  spares but not into the builder (R26).
- No logic path needed an RTL change for 7.69 ns: the placement stage's repair mended the 170
  endpoints that the first placement missed (R24). The path that the plan expected to fail,
  `tag_member` to `held`, is far from critical in this netlist and was left as it is, so the
  margin for a faster grade rests on the placer's repair rather than on the RTL.
- In shift, the 384 read-data flops of the 512x64 wrappers have no timed data input, since
  their macros are not clocked there. The project's constraints check lets exactly those
  through, and the chip's timing will list them as unconstrained in shift. An input delay on
  the macros' outputs would time them, but the sign-off bars it (R34).
- The spares have served one change (release 2.1 on release 2.0's base). No route needed a
  diode, so the diodes are still untried in use, and no change has used a delay cell yet. Every
  tie of a group drives 8 inputs, the fanout limit, so an ECO that needs a constant must take
  it from a tie that the change has freed. The farthest cell lies 146.5 um from a group against
  150 um.
- The bench cannot show that a STATUS read during a stall is free of metastability, which rests
  on the crossings check, and it does not drive a stall on the edge after a COUNT_CLEAR takes
  effect, which the interface specification leaves open.
- A transfer that moves on the edge where a reset takes effect is taken and then lost with
  the domain's state, as the interface specification says. A seed torn by `cfg_rst_n` in
  mid-round cannot be seen at the ports, so that case rests on the RTL's structure, and a
  frame between a held round's arrival after `sym_rst_n` and a newer round's is not driven.
  The bench uses the sign-off's twelve runs, so a later change must merge runs again.
- Headers misread as another frame length are tested in a noise-free channel only. One
  top-level frame is sent under another Gold code than the receiver's (run control), and no
  frame is sent scrambled while BYPASS is set, or unscrambled while it is clear.
- A frame under another Gold code leaves the tracking's frequency word disturbed, and the
  next frame starts from it until its pilot blocks correct it. Software can write a seed
  after such a frame, but nothing in the block detects the case.
- The Liberty tables of the integration notes are read at 0.1 ns transition.
- DRC ran the kit's main rules only. The extra and density rules were left out, as the
  sign-off allows above 10,000 cells.
