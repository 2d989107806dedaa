# Himlung-FRX

Himlung-FRX is the CCSDS 131.3 frame receiver of an X-band downlink demodulator. It takes short
FECFRAMEs with pilots from the timing-recovery and frame-sync stage, decodes each PL header,
tracks phase and gain, demaps the data symbols to 5-bit LLRs, deinterleaves them through six
512x64 SRAM banks into codeword order for the LDPC decoder core, and BCH-decodes the hard bits
that the core returns, through two 256x64 buffers, for the deframer. A request/acknowledge
register port on its own clock gives control, counters, status and the tracking's frequency
word. It is one flat IHP SG13G2 block, to be signed off at 118 MHz (8.47 ns) at the slow corner,
with LANES = 1.

Release 2.0 is the block laid out again with release 1.1's FREQUENCY register in its RTL, the
same outline, pins, macros and supply grid, 94 groups of spare cells for metal-only ECOs, and a
flow that times its wires as the sign-off does from placement on. Release 2.1 adds the
LDPC_STALL flag in STATUS bit 5 and ID version 4 in metal alone: 21 spare cells of release 2.0
take the change, and only Metal1 to Metal5 and Via1 to Via4 differ from release 2.0's masks.

![Layout of the routed block](runs/frx.png)

Standard cells coloured by unit, SRAM macros, supply straps, signal pins and the spare groups
(magenta squares) of release 2.0's routed database, from run R20, drawn by `make picture`.

![Release 2.1's change on release 2.0](runs/frx_ldpc_stall.png)

Release 2.1's used spares (black, by group) and new wires on the block, from run R22, drawn by
`make eco-picture`.

**Status: releases 2.0 and 2.1 signed off.** `make release` from a clean checkout of commit
b9079c7 (run R23) rebuilt release 2.0 from its RTL to GDS and its views, built release 2.1 on
its routed database in metal alone, and signed off both with the sign-off's release bars:
SIGNOFF PASS for `frx` and for `frx_ldpc_stall`, with the figures compared against those that
runs R19 and R22 recorded. The project's own checks (scan shift, four-state reset on RTL and
routed netlist, header latency, reset paths to the outputs, timing exceptions, clock insertion
and skew, static drop and its bad feed, floorplan with the spares, mutant proofs, both modes'
timing, and for release 2.1 the mask list and the LEF comparison) passed on both databases, and
`signoff/pending` is empty. Releases are named by their commits
([doc/releases.rst](doc/releases.rst)); releases 1.0 and 1.1 are rebuilt from theirs. The runs
of release 2.1 are recorded in [runs/r22_eco.rst](runs/r22_eco.rst) and
[runs/r23_release.rst](runs/r23_release.rst), those of release 2.0 in
[runs/r19_record.rst](runs/r19_record.rst) and [runs/r20_release.rst](runs/r20_release.rst).

## Targets

Release 2.1's figures are from run R22, release 2.0's from run R19, repeated by R20. Sign-off
times the slow corner at 1.08 V, 125 C with 5% OCV, and hold also at the typical and fast
corners.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.571 / +1.696 / +2.139 ns | +0.571 / +1.696 / +2.139 ns | sign-off slack |
| Hold, func, slow / typical / fast | 0 ns | +0.333 / +0.152 / +0.051 ns | +0.331 / +0.153 / +0.051 ns | sign-off slack |
| Setup, shift at 25 MHz, slow / typical / fast | 0 ns | +11.207 / +14.551 / +16.386 ns | +11.210 / +14.553 / +16.387 ns | sign-off slack |
| Hold, shift, slow / typical / fast | 0 ns | +0.222 / +0.122 / +0.051 ns | +0.222 / +0.122 / +0.051 ns | sign-off slack |
| Port budgets: symbol input 3.4 ns, LDPC 3.8 ns, deframer 4.2 ns, register port 20 ns, BIST 4.2 ns | met in every mode and corner | met | met | sign-off slack, constraints by interface |
| Skew at the port registers, slow: sym_clk, cfg_clk | 0.5 ns, 1.2 ns | 0.144 ns, 0.010 ns | 0.144 ns, 0.010 ns | sign-off clocks |
| sym_clk insertion delay, slow corner, every flip-flop and SRAM clock pin | 2.7 ns | 2.175 ns | 2.175 ns | `make clock-report` (on wires scaled by 1.12) |
| sym_clk skew over the same pins | 0.6 ns | 0.398 ns | 0.398 ns | `make clock-report` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and routed netlist | 12 cycles | `make verif` |
| Sustained throughput, workload run | 118 Msym/s | 118.06 Msym/s | 118.06 Msym/s | sign-off bench, `test=workload` |
| Static drop per rail, fed at the chip's TopMetal2 crossings | 3% | sign-off 0.074% (VSS); own 0.630% VDD, 0.682% VSS | the same | sign-off ir, `make ir` |
| Standard cells (estimate about 32,000) | 64,000 | 75,311 placed, 21 spares in use; 56,441 synthesized from the patched RTL | 56,598 synthesized, 75,311 placed (1,692 spares) | synthesis, sign-off size |
| Outline, aspect, utilization | 1.4:1, 46% at the start | as release 2.0 | die 2475.84 x 1776.60 um, 1.400, 46.7% at the floorplan, 50.7% routed | floorplan check, sign-off placement |
| Pin edges, pins, macros, supply grid | as specified | LEF outline and pins equal to release 2.0's | as release 1.1 | `scripts/lef_compare.py`, floorplan check |
| Metal-only change: cells added, removed, resized, moved; nets rerouted | 0; 70 (estimate 66) | 0; 51 | not applicable | sign-off frozen and goals |
| Masks that differ from release 2.0's | Metal1 to Metal5, Via1 to Via4 | those 9 layers only | not applicable | `make mask-list` |
| DRC, LVS, antenna | 0 | 0 markers (main rules), clean, 0 | 0 markers (main rules), clean, 0 | sign-off drc, lvs, antenna |
| Coverage, lines and branches | 90% | 99.08% and 97.88% | 99.08% and 97.87% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Power on the workload, typical corner | none | 60.3 mW | 60.3 mW | sign-off power |
| Spare groups, farthest standard cell from a group | 150 um (specification) | 1,671 spares unused in 94 groups, 145.2 um | 94 groups of 18 cells, 145.2 um | floorplan check |

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off's lock, design, bench, coverage and mutant checks, the unit benches and model tests, the flow through placement with its checks, the bad inputs of the project's checks and the bench's fault patches, equivalence and the early sign-off |
| `make unit` | Unit testbenches under `tb/unit` |
| `make model` | Reference model tests |
| `make verif` | Scan shift, reset and header latency checks |
| `make synth floorplan place cts route eco gds` | The flow, a database saved after each stage |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, one SPEF for each corner, SDC for each mode and corner |
| `make picture` | The layout picture with units, macros, straps, pins and spare groups |
| `make full-nets` | Full reset and scan-enable nets near each spare group |
| `make signoff` | Rebuilds the block to GDS and the views, signs it off and runs the project's own checks |
| `make release` | The same, with the sign-off's release bars |
| `make eco-sources eco-synth` | Release 2.1's patches applied to copies of the RTL and testbench, and the copy synthesized |
| `make eco-layout eco-views eco-picture` | Release 2.1's metal-only change on release 2.0's routed database, its views in `build/eco/ldpc_stall/views`, and its picture |
| `make eco-checks` | The project's own checks on release 2.1's database, with the mask list and the LEF comparison against release 2.0 |
| `make base-fingerprint`, `make mask-list` | Release 2.0's base as rebuilt, for comparison with `signoff/frx_2_0.base`, and the GDS layers that differ between the releases |

The head builds release 2.0 and, on its routed database, release 2.1; `make signoff` and `make
release` sign off both. Releases 1.0 and 1.1 are rebuilt by `make release` at their own commits,
as [doc/releases.rst](doc/releases.rst) says.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking, budgets and spare cells
- [doc/interface.rst](doc/interface.rst): ports, registers, BIST and reset behaviour
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, clocks, power and test for the chip
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/releases.rst](doc/releases.rst): each release with its commit, changes and sign-off run
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the testbench and the project's own checks
- [runs/runs.rst](runs/runs.rst): the runs, with a record of each that decided something

## Known weaknesses

- The block has 56,598 synthesized cells, 1.75 times the estimate of 32,000 and within the
  limits' ceiling of 64,000. The specification plans the measured count, with a table by unit:
  the demapper lane, the BCH decoder and the front end are the largest.
- Only LANES = 1 is built and verified. LANES = 2 elaborates in parts but is neither
  synthesized nor simulated as a whole.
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
  in those straps adds to the block's. Current density in the wires and vias was not checked.
- The flow's extraction gives about 2.5% more wire capacitance than the sign-off's, so the
  flow reads setup about 0.3 ns worse than sign-off after routing (R16). Hold agrees within a
  few picoseconds. The ECO stage still changes 19 cells (release 1.0: 17), most of them hold
  buffers, because the estimated wires of global routing are longer than the routed ones.
- The clock tree is slower than release 1.1's: insertion 2.175 ns against 1.639 ns, with one
  more level, which uses about half of the 1.0 ns margin that the specification leaves under the 2.7 ns
  limit, and the mean arrival at the `sym_clk` port registers moved from 1.59 to 1.92 ns. The
  chip must take release 2.0's constraints, which carry the new arrivals. Release 2.1 is made
  in metal alone and cannot change the tree, so it keeps both figures.
- The spares served one change (release 2.1, 21 of 1,692 cells). No route needed a diode, so the
  diodes are still untried in use. Each group's tie-low cell drives 23 pins, which neither the
  flow nor the sign-off holds to the fanout limit. The farthest cell lies 145 um from a group
  against 150 um. There are 94 groups, a few more than the 70 to 90 planned, because every row
  is kept within reach. The groups hold no delay cell, so a spare flip-flop far from a branch
  net would have nothing to mend hold with.
- Release 2.1's stage finds the nets it taps by simulating their function on random and
  exhaustive patterns in release 2.0's netlist. Only the sign-off's equivalence check proves the
  result. The stage and its net finder serve this change alone, and the ID logic sits 272 um
  from its registers because the nearer group serves STATUS bit 5. Release 2.1 rests on the
  head rebuilding release 2.0 exactly; the base fingerprint fails the sign-off if it does not.
- The bench cannot show that a STATUS read during a stall is free of metastability, which rests
  on the crossings check, and it does not drive a stall on the edge after a COUNT_CLEAR takes
  effect, which the interface specification leaves open. The register-port and deinterleaver
  unit benches still test release 2.0's RTL.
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
