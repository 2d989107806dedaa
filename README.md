# Himlung-FRX

Himlung-FRX is the CCSDS 131.3 frame receiver of an X-band downlink demodulator. It takes short
FECFRAMEs with pilots from the timing-recovery and frame-sync stage, decodes each PL header,
tracks phase and gain, and demaps the data symbols to 5-bit LLRs, which six 512x64 SRAM banks
deinterleave into codeword order for the LDPC decoder core. The hard bits that the core returns
are BCH-decoded through two 256x64 buffers for the deframer. A register port on its own clock
gives control, counters and status. One RTL is delivered as two flat IHP SG13G2 macros: `frx`
(LANES = 1), signed off at 130 MHz and 118 MHz on one routed database, and `frx_x2` (LANES = 2),
which takes two symbols per cycle at 118 MHz on its own outline.

![frx and frx_x2 at one scale](runs/layout.png)

The routed databases of run R60 at one scale, with standard cells coloured by unit, SRAM
macros, TopMetal1 supply straps, signal pins, spare groups (magenta) and the ID's tie row (cyan),
drawn by `make picture`.

## Status

**Release 4.3 is signed off: `frx` at 130 and 118 MHz and `frx_x2` at 118 MHz.** It corrects one
count of release 4.2: a return that fails at once and that BIST drops while its start waits in
the BCH decoder's input now counts in ABORTED. The registers, pins and outlines stay release
4.2's, and both macros are synthesized and laid out again. `make release` from a clean checkout
of commit 6c75f24 (run R61) rebuilt both macros from their RTL to GDS and their views and signed
off the three configurations one after the other with the release bars: SIGNOFF PASS for
`frx_130` (power goal 61.9 mW met), `frx` and `frx_x2` (throughput and outline goals met), with
the figures compared against those that run R60 recorded. The project's own checks passed on
both databases, and `tb/pending` is empty.

## Targets

The figures are those of run R60, the record run of release 4.3, which release run R61 repeated.
Sign-off times the slow corner at 1.08 V, 125 C with 5% OCV, and hold also at the typical and
fast corners. Throughput counts LANES symbols per cycle.

| Target | Limit | `frx`, 130 MHz (7.69 ns) | `frx`, 118 MHz (8.47 ns) | `frx_x2`, 118 MHz (8.47 ns) | Source |
|---|---|---|---|---|---|
| Sustained throughput, workload run | 130 / 118 / 236 Msym/s | 130.04 Msym/s | 118.06 Msym/s | 236.13 Msym/s | sign-off bench, `make verif` |
| Workload power, typical corner | 61.9 mW at 130 MHz (goal), else recorded | 47.1 mW | 42.8 mW | 67.3 mW | sign-off power |
| Setup, func, slow / typical / fast | 0 ns | +0.476 / +1.658 / +2.262 ns | +1.247 / +1.908 / +2.280 ns | +0.335 / +2.312 / +2.549 ns | sign-off slack |
| Hold, func, slow / typical / fast | 0 ns | +0.405 / +0.244 / +0.136 ns | +0.405 / +0.244 / +0.136 ns | +0.441 / +0.266 / +0.153 ns | sign-off slack |
| Setup and hold, shift at 25 MHz, worst | 0 ns | setup +12.561, hold +0.136 ns | setup +12.561, hold +0.136 ns | setup +12.762, hold +0.153 ns | sign-off slack |
| Port budgets by interface | met in every mode and corner | met | met | met | sign-off slack |
| Skew at the `sym_clk` port registers, slow | 0.5 ns | 0.139 ns | 0.139 ns | 0.203 ns | sign-off clocks |
| `sym_clk` insertion delay, every flip-flop and SRAM clock pin, slow | 2.7 ns | 2.049 ns | 2.049 ns | 1.988 ns | `make clock-report` |
| `sym_clk` skew over the same pins, with the SRAM advance | 0.6 ns | 0.486 ns | 0.486 ns | 0.441 ns | `make clock-report` |
| Reset release, clear tree's delay to the latest clear pin, slow | aim 3.22 ns at 7.69 ns, 3.61 ns at 8.47 ns | 2.441 ns, recovery +4.680 ns | the same tree, 0.78 ns more period | 2.553 ns, recovery +5.370 ns | `make reset-tree` |
| Reset and scan-enable trees, longest string of repeaters | 4 | 4 (clear), 4 (scan enable), 2 (test mode) | the same | 4, 4, 2 | `make reset-tree` |
| Header latency, MODCOD at the lanes | 16 cycles | 12 cycles on RTL and routed netlist | 12 cycles | 12 cycles on RTL and routed netlist | `make verif` |
| Static drop per rail, fed at the chip's TopMetal2 crossings | 3% | sign-off 0.062% VDD, 0.054% VSS, own 0.408%, 0.652% | sign-off 0.057% VDD, 0.049% VSS | sign-off 0.056% VDD, 0.068% VSS, own 0.380%, 0.679% | sign-off ir, `make ir` |
| Current density of the grid, worst share of the kit's limit | 1 | 0.158 | not run, the 130 MHz currents are larger | 0.162 | `make current-density` |
| Standard cells (estimate 32,000 at one lane) | 64,000 / 160,000 | 53,450 synthesized, 74,010 placed with 1,974 spares | the same database | 81,409 synthesized, 106,734 placed with 2,520 spares | synthesis, sign-off size |
| Outline, aspect, utilization | 1.4:1, 46% at the start | die 2475.84 x 1776.60 um, 1.400, 51.2% routed | the same database | die 2693.76 x 1935.36 um (goal), 51.3% routed | floorplan check, sign-off |
| Pin edges, pins, macros, supply grid | as specified | LEF outline and 509 pins equal to release 2.0's | the same database | 529 pins, LEF outline and pins equal to release 4.0's | `make lef-compare`, floorplan check |
| DRC, LVS, antenna | 0 | 0 (main rules), clean, 0 | the same database | 0 (main rules), clean, 0 | sign-off drc, lvs, antenna |
| Coverage, lines and branches | 90% | 98.85% and 97.60% | the same | 98.70% and 97.55% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Spare groups, farthest standard cell from a group | 150 um | 94 groups of 21 cells, 145.7 um | the same database | 120 groups of 21 cells, 142.3 um | floorplan check |

Earlier releases' figures are in [doc/releases.rst](doc/releases.rst).

## Use

The project needs the installed sign-off command `signoff` and the IHP SG13G2 PDK under
`$PDK_ROOT`. [tools/README.rst](tools/README.rst) names the tool that runs each step and its
version. `build/` holds every generated file, and `make LEVEL=frx_x2 ...` runs a step on `frx_x2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks of all three configurations, coverage and mutants, unit benches and model tests, each level's flow through placement with its checks, equivalence and early sign-off, the bad inputs of the project's checks and the bench's fault patches |
| `make unit`, `make model` | Unit testbenches under `tb/unit`, reference model tests |
| `make verif` | Scan shift, reset, header latency and the workload's throughput at each grade's period |
| `make synth floorplan place cts route eco gds` | The flow at `SYM_PERIOD`, a database saved after each stage |
| `make clock-report`, `make mode-timing` | Clock insertion, skew, SRAM advance and port spread, and both modes' timing at both corners |
| `make reset-tree` | Reset, scan-enable and test-mode trees at three corners, against their aims |
| `make views`, `make lef-compare` | Hand-off views in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC), and the LEF against its committed summary |
| `make picture` | Both routed macros side by side at one scale, in `runs/layout.png` |
| `make full-nets` | Full reset and scan-enable nets near each spare group |
| `make power-corners`, `make macro-power`, `make current-density` | Workload power at three corners, SRAM accesses at the Liberty's energies, and the grid's current density |
| `make signoff` | Rebuilds both macros to GDS and views, signs off `frx_130`, `frx` and `frx_x2`, and runs the project's own checks |
| `make release` | The same with the sign-off's release bars, once `runs/signoff.csv` holds every configuration's figures |

The head builds release 4.3. Earlier releases are rebuilt by `make release` at their own
commits, which [doc/releases.rst](doc/releases.rst) gives. Release 4.3 was laid out anew and needs
no ECO beyond the flow's own ECO stage. The ECOs of release 1.1 (functional, on release 1.0's
database) and release 2.1 (metal only, on release 2.0's) left the tree with their scripts and
patches at releases 2.0 and 3.0. They run by `make release` at their release commits, 50c1d02
and b9079c7.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking, budgets and spare cells
- [doc/interface.rst](doc/interface.rst): ports, registers, BIST and reset behaviour
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, clocks, power, test and known weaknesses
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/releases.rst](doc/releases.rst): each release with its commit, changes, figures and sign-off run
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the testbench and the project's own checks
- [runs/runs.rst](runs/runs.rst): the runs, with a record of each that decided something

## Open items

The [integration notes](doc/integration.rst) list every known weakness with the run of its
figure (section Known weaknesses). The main ones are these:

- `frx_x2`'s setup slack at 8.47 ns fell again, to +0.335 ns (release 4.1: +0.827 ns, release
  4.2: +0.437 ns), on a path of the Chien search that detailed routing left at -0.505 ns and the
  flow's ECO stage mended to +0.081 ns in the flow's own extraction.
- `frx`'s clock tree takes 2.049 ns of insertion, against an aim of the clock stage that was
  raised from 2.0 to 2.1 ns for this layout (limit 2.7 ns), and its global routing found 1,416
  congested places against 514 in release 4.2.
- More spare groups see no reset net within 150 um than in release 4.0 (39 against 36 in `frx`,
  56 against 45 in `frx_x2`), and the port reset nets are still left to repair (a string of 3
  buffers in each macro).
- One mutant survives `frx`'s bench and is proved equivalent. Three survive `frx_x2`'s: two
  change the LLR outputs only between beats, and the equivalence of the third is argued, not
  proved.
- A cut frame whose first word is dropped for a busy set while its cut travels may count in both
  TRUNCATED and DROP_BUSY, which no test drives. The drop of a frame for a busy set in
  the first cycle of BIST is checked in the deinterleaver's unit testbench only. The
  specification's cell tables by unit were not measured again for releases 4.2 and 4.3.
- The standard's constants were typed in and not compared with its text.
- The power check counts each SRAM access at about a tenth of its energy, and the chip should
  budget the macros at the integration notes' estimate.
- DRC ran the kit's main rules only.
