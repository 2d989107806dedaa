# Himlung-FRX

Himlung-FRX is the CCSDS 131.3 frame receiver of an X-band downlink demodulator. It takes short
FECFRAMEs with pilots from the timing-recovery and frame-sync stage, decodes each PL header,
tracks phase and gain, demaps the data symbols to 5-bit LLRs, deinterleaves them through six
512x64 SRAM banks into codeword order for the LDPC decoder core, and BCH-decodes the hard bits
that the core returns, through two 256x64 buffers, for the deframer. A request/acknowledge
register port on its own clock gives control, counters and status. It is one flat IHP SG13G2
block, to be signed off at 118 MHz (8.47 ns) at the slow corner, with LANES = 1.

Release 1.1 adds the FREQUENCY register (read the tracking's frequency word, write a seed for
the next frame) to the signed-off release 1.0 as a functional ECO on its routed database.

![Layout of the routed block](runs/frx.png)

Standard cells coloured by unit, SRAM macros, supply straps and signal pins of release 1.0's
routed database, rebuilt as in run R14 and drawn by `make picture`. The ECO's cells on the same
block are in [runs/frx_eco.png](runs/frx_eco.png).

**Status: release 1.1 signed off.** `make release` from a clean checkout (run R14) rebuilt
release 1.0 to GDS and its views and signed it off, then built the ECO on that database and
signed off release 1.1's configuration, both with the sign-off's release bars: SIGNOFF PASS for
`frx` and for `frx_frequency`. The project's own checks (scan shift, reset, header latency,
reset paths to the outputs, timing exceptions, clock insertion and skew, static drop, floorplan,
and for release 1.0 also the drop's bad feed and the mutant proofs) passed on both databases,
and `signoff/pending` is empty. Release 1.0's figures did not move. Releases are named by their
commits ([doc/releases.rst](doc/releases.rst)). The ECO and its runs are recorded in
[runs/r12_frequency_eco.rst](runs/r12_frequency_eco.rst) and
[runs/r14_release.rst](runs/r14_release.rst).

## Targets

Release 1.0's figures are from run R10 (commit 51f8b23), repeated by R11 and R14. Release
1.1's are from run R13 (the ECO's sign-off), repeated by R14. Sign-off times the slow corner at
1.08 V, 125 C with 5% OCV, and hold also at the typical and fast corners.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.520 / +1.421 / +1.951 ns | +0.488 / +1.402 / +1.939 ns | sign-off slack (slow: the reset pin's 3.0 ns bound to its synchronizer) |
| Hold, func, slow / typical / fast | 0 ns | +0.361 / +0.192 / +0.093 ns | +0.350 / +0.194 / +0.094 ns | sign-off slack |
| Setup, shift at 25 MHz, slow / typical / fast | 0 ns | +10.686 / +14.272 / +16.221 ns | +10.588 / +14.214 / +16.205 ns | sign-off slack |
| Hold, shift, slow / typical / fast | 0 ns | +0.251 / +0.145 / +0.077 ns | +0.260 / +0.154 / +0.082 ns | sign-off slack |
| Port budgets: symbol input 3.4 ns, LDPC 3.8 ns, deframer 4.2 ns, register port 20 ns, BIST 4.2 ns | met in every mode and corner | met; worst output setup +2.165 ns (`bist_dout`, slow) | met; worst output setup +2.211 ns (`bist_dout`, slow) | sign-off slack, constraints by interface |
| Skew at the port registers, slow: sym_clk, cfg_clk | 0.5 ns, 1.2 ns | 0.118 ns (sym_clk) | 0.070 ns, 0.364 ns | sign-off clocks |
| sym_clk insertion delay, slow corner, every flip-flop and SRAM clock pin | 2.7 ns | 1.638 ns | 1.639 ns | `make clock-report` |
| sym_clk skew over the same pins | 0.6 ns | 0.293 ns | 0.290 ns | `make clock-report` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and routed netlist | 12 cycles on RTL and routed netlist | `make verif` |
| Sustained throughput, workload run | 118 Msym/s | 118.06 Msym/s | 118.06 Msym/s | sign-off bench, `test=workload` |
| Static drop per rail, fed at the chip's TopMetal2 crossings | 3% | sign-off 0.131% (VSS); own 0.741% VDD, 1.130% VSS | sign-off 0.131% (VSS); own 0.741% VDD, 1.130% VSS | sign-off ir, `make ir` |
| Standard cells (estimate about 32,000) | 64,000 | 56,094 synthesized, 72,822 placed | 56,598 synthesized, 73,554 placed | synthesis, sign-off size |
| Outline, aspect, utilization | 1.4:1, 46% at the start | die 2475.84 x 1776.60 um, 1.400, 46.4% at the floorplan, 49.8% routed | same outline, 50.1% routed | floorplan check, sign-off placement |
| Pin edges and routing layers | as specified | as specified, `sym_clk` 31.5 um above the southwest corner | unchanged (frozen pins, pin order, outline) | LEF view, floorplan check, sign-off frozen |
| DRC, LVS, antenna | 0 | 0 markers (main rules), clean, 0 | 0 markers (main rules), clean, 0 | sign-off drc, lvs, antenna |
| Coverage, lines and branches | 90% | 99.06% and 97.84% | 99.08% and 97.87% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Power on the workload, typical corner | none | 58.9 mW | 59.4 mW | sign-off power |
| ECO: cells added, removed, resized, moved; nets rerouted | 1,200, 450, 0, 0; 2,400 (goals derived in the specification) | | 975, 243, 0, 0; 1,799 | sign-off frozen |

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off's lock, design, bench, coverage and mutant checks, the same lock, design and bench checks of release 1.1 on the patched copies, the unit benches and model tests, the flow through placement with its checks and the bad inputs of the project's checks, equivalence and the early sign-off |
| `make unit` | Unit testbenches under `tb/unit` |
| `make synth place cts route eco gds` | The flow, a database saved after each stage |
| `make views` | Release 1.0's hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC for each mode and corner |
| `make signoff` | Rebuilds release 1.0 to GDS and the views and signs it off with the project's own checks, then builds the release 1.1 ECO and does the same for it |
| `make release` | The same, with the sign-off's release bars |
| `make eco-views` | Release 1.1 alone: the patched copies in `build/eco/frequency`, their synthesis, the ECO on release 1.0's database (built first if needed), GDS and views in `build/eco/frequency/views` |
| `make eco-checks` | The project's own checks on the ECO database |

Release 1.0 alone is built by `make gds views`, as it was at its commit b38695a, and release 1.1
by `make eco-views`, which builds release 1.0's database first where it is missing.
| `make verif` | Scan shift, reset and header latency checks |
| `make model` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, BIST and reset behaviour
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, clocks, power and test for the chip
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/releases.rst](doc/releases.rst): each release with its commit, changes and sign-off run
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the testbench and the project's own checks
- [runs/runs.rst](runs/runs.rst): the runs, with a record of each that decided something

## Known weaknesses

- The block has 56,094 cells (56,598 in release 1.1), 1.75 times the estimate of 32,000 and
  within the limits' ceiling of 64,000. The specification now plans the measured count, with a table by unit:
  the demapper lane (17,046), the BCH decoder (14,204) and the front end (11,938) are the
  largest.
- Only LANES = 1 is built and verified. LANES = 2 elaborates in parts but is neither
  synthesized nor simulated as a whole.
- The demapper stores ring directions to 1/128, so its metric differences can be off from
  exact max-log by up to about three LLR steps for 32APSK.
- Unseeded, the frequency word starts at zero after a reset, so the first frame tolerates a
  residual offset of only 251 steps (1.5e-5 cycles per symbol at 32APSK 8/9), against
  1,677 steps for later frames. Release 1.1 lets software seed the word through FREQUENCY,
  and the first frame then tolerates 251 steps around its seed.
- Two mutants survive the top-level bench. The low product bit whose partner product is
  always even is proved equivalent to its lane. The held normalisation value changes the
  tracking unit's phasor while the next block accumulates, and the tracking unit bench
  catches it. That it changes no output of the block is argued, not proved
  (Verification, Mutant proofs).
- Both drop figures feed the grid at ideal sources where the TopMetal2 straps that the
  integration notes ask of the chip cross the block's TopMetal1 straps. The chip's own drop
  in those straps (about 0.45% if fed from both ends) adds to the block's. Current density
  in the wires and vias was not checked.
- The routed flow extracts at the nominal capacitance while sign-off takes 1.12 times it at
  the slow corner. Only the ECO stage times the scaled wires, so the earlier stages can leave
  it a few near misses to mend (17 cells in R10).
- Until R07 the output port registers were cleared asynchronously, and their reset-to-output
  paths were untimed (ldpc_hard_ready missed its budget by 1.86 ns in R06). The routed
  block now has none, by the project's reset path check. A transfer that moves on the edge
  where the reset takes effect is taken and then lost with the domain's state.
- Headers misread as another frame length are tested in a noise-free channel only. One
  top-level frame is sent under another Gold code than the receiver's (run control), and no
  frame is sent scrambled while BYPASS is set, or unscrambled while it is clear.
- A frame under another Gold code leaves the tracking's frequency word disturbed, and the
  next frame starts from it until its pilot blocks correct it (about 40 degrees of drift by
  the first pilot block in the bench case). In release 1.1 software can write a seed after
  such a frame, but nothing in the block detects the case.
- The release 1.1 ECO copies whole cones from the new netlist and reuses no gate of the
  database, so logic that the database already has is duplicated. The copied test-mode reset
  selection adds a load to the `sym_rst_n` net, which costs the worst setup path 32 ps. Its
  new `cfg_clk` leaf buffers hang near the root of the tree, so the new `cfg_wdata` port flops
  are clocked 0.36 ns early (port skew 0.364 ns against 1.2 ns).
- The ECO finds the changed registers by simulating both netlists on 65,536 random patterns.
  A register that the patterns miss would be left out of the patch, and only the sign-off's
  equivalence and RTL checks would show it (they passed in R13 and R14).
- Two FREQUENCY cases of the specification are not driven by the testbench: a transfer round
  held across `sym_rst_n` with a newer write behind it, and a `cfg_rst_n` in mid-round. Frames
  skipped under BIST, rejected or truncated frames that use a load, and the edges of the load's
  timing window are not driven either. The bench uses the sign-off's twelve runs, so a later
  change must merge runs.
- The views carry one nominal SPEF for both corners. The Liberty tables of the integration
  notes are read at 0.1 ns transition.
- DRC ran the kit's main rules only. The extra and density rules were left out, as the
  sign-off allows above 10,000 cells.
