# Himlung-FRX

Himlung-FRX is the CCSDS 131.3 frame receiver of an X-band downlink demodulator. It takes short
FECFRAMEs with pilots from the timing-recovery and frame-sync stage, decodes each PL header,
tracks phase and gain, demaps the data symbols to 5-bit LLRs, deinterleaves them through six
512x64 SRAM banks into codeword order for the LDPC decoder core, and BCH-decodes the hard bits
that the core returns, through two 256x64 buffers, for the deframer. A request/acknowledge
register port on its own clock gives control, counters and status. It is one flat IHP SG13G2
block, to be signed off at 118 MHz (8.47 ns) at the slow corner, with LANES = 1.

![Layout of the routed block](runs/frx.png)

Standard cells coloured by unit, SRAM macros, supply straps and signal pins of the routed
database of release 1.0 (commit b38695a), rebuilt as in run R11 and drawn by `make picture`.

**Status: signed off.** `make release` from a clean checkout (run R10, commit 51f8b23) rebuilt
the block to GDS and the hand-off views, and the sign-off, judged by its release bars, gave
SIGNOFF PASS with 30 checks passed. The project's own checks (scan shift, reset, header latency,
reset paths to the outputs, timing exceptions, clock insertion and skew, static drop with its
bad feed, mutant proofs, floorplan) passed in the same run, and `signoff/pending` is empty. The
RTL was changed after freeze for the second plan review (run R07) and for the review of the
implementation, whose findings R-01 to R-09 stand in the design review. Release 1.0, commit
b38695a, was run the same way as run R11, gave SIGNOFF PASS with nothing open, and repeated
every figure below exactly ([runs/r11_release.rst](runs/r11_release.rst)). Releases are named
by their commits ([doc/releases.rst](doc/releases.rst)).

## Targets

Every figure is from run R10 (commit 51f8b23) unless the row names another. Sign-off times
the slow corner at 1.08 V, 125 C with 5% OCV, and hold also at the typical and fast corners.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.520 / +1.421 / +1.951 ns (slow: the reset pin's 3.0 ns bound to its synchronizer; +0.561 ns within sym_clk) | sign-off slack |
| Hold, func, slow / typical / fast | 0 ns | +0.361 / +0.192 / +0.093 ns | sign-off slack |
| Setup, shift at 25 MHz, slow / typical / fast | 0 ns | +10.686 / +14.272 / +16.221 ns | sign-off slack |
| Hold, shift, slow / typical / fast | 0 ns | +0.251 / +0.145 / +0.077 ns | sign-off slack |
| Port budgets: symbol input 3.4 ns, LDPC 3.8 ns, deframer 4.2 ns, register port 20 ns, BIST 4.2 ns | met in every mode and corner | worst output setup +2.165 ns (`bist_dout`, slow), worst output hold +0.218 ns (`ldpc_llr_data`, fast); inputs within the setup and hold rows | sign-off slack, constraints by interface |
| Skew at the port registers, sym_clk | 0.5 ns | 0.118 ns | sign-off clocks |
| sym_clk insertion delay, slow corner, every flip-flop and SRAM clock pin | 2.7 ns | 1.638 ns | `make clock-report` (6,737 flip-flops, 16 SRAM clock pins) |
| sym_clk skew over the same pins | 0.6 ns | 0.293 ns | `make clock-report` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and on the routed netlist | `make verif` |
| Sustained throughput, workload run | 118 Msym/s | 118.06 Msym/s | sign-off bench, `test=workload` |
| Static drop per rail, fed at the chip's TopMetal2 crossings | 3% | sign-off 0.061% VDD, 0.131% VSS at 58.9 mW (typical); own 0.741% VDD, 1.130% VSS at 105 mW (slow) | sign-off ir, `make ir` |
| Standard cells (estimate about 32,000) | 64,000 | 56,094 synthesized, 72,822 placed after scan, tree and repair | synthesis, sign-off size |
| Outline, aspect, starting utilization | 1.4:1, 46% | die 2475.84 x 1776.60 um (4,398,577 um2), 1.400, 46.4% at the floorplan, 49.8% after routing | floorplan check, sign-off placement |
| Pin edges | as specified | west: clock and symbol input (Metal3), east: LDPC (Metal3), north: deframer (Metal2), south: register, BIST and scan (Metal2); `sym_clk` 31.5 um above the southwest corner | LEF view, floorplan check |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal above Metal5, no supply above TopMetal1, 0 router violations | sign-off routing |
| DRC, LVS, antenna | 0 | 0 markers (main rules), LVS clean (251,760 instances), 0 antenna faults | sign-off drc, lvs, antenna |
| Coverage, lines and branches | 90% | 99.06% and 97.84% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | sign-off mutants |
| Power on the workload, typical corner | none | 58.9 mW | sign-off power |

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off's lock, design, bench, coverage and mutant checks, the unit benches and model tests, the flow through placement with its checks and the bad inputs of the project's checks, equivalence and the early sign-off |
| `make unit` | Unit testbenches under `tb/unit` |
| `make synth place cts route eco gds` | The flow, a database saved after each stage |
| `make views` | Hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC for each mode and corner |
| `make signoff` | Rebuilds to GDS and the views, and runs the whole sign-off and the project's own checks |
| `make release` | The same, with the sign-off's release bars |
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

- The block has 56,094 cells, 1.75 times the estimate of 32,000 and within the limits'
  ceiling of 64,000. The specification now plans the measured count, with a table by unit:
  the demapper lane (17,046), the BCH decoder (14,204) and the front end (11,938) are the
  largest.
- Only LANES = 1 is built and verified. LANES = 2 elaborates in parts but is neither
  synthesized nor simulated as a whole.
- The demapper stores ring directions to 1/128, so its metric differences can be off from
  exact max-log by up to about three LLR steps for 32APSK.
- The frequency estimate starts at zero after reset, so the first frame after reset tolerates
  less residual frequency offset (about 1.5e-5 cycles per symbol at 32APSK 8/9) than later
  frames.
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
  the first pilot block in the bench case).
- The views carry one nominal SPEF for both corners. The Liberty tables of the integration
  notes are read at 0.1 ns transition.
- DRC ran the kit's main rules only. The extra and density rules were left out, as the
  sign-off allows above 10,000 cells.
