# fogbank-dfe

fogbank-dfe is a columnar scan decode-and-filter engine for a
computational-storage controller. It takes column pages on a 256-bit
valid/ready page port, decodes frame-of-reference delta blocks and run-length
blocks in four identical lane partitions (`fogbank_part`, 10 lanes each),
evaluates a range predicate on every value and returns one selection bit per
row on a 128-bit valid/ready selection port. It is built in ASAP7 with 16
SRAM macros, memory BIST and an IEEE 1149.1 TAP, in two grades of the same
RTL, outline and pins: 1.06 GHz (0.943 ns) and 1.2 GHz (0.833 ns).
`fogbank_top` is the block that chip integration receives. Release 1.4 added
an `invert` flag to the column descriptor as an ECO (Specification, section
16), and release 1.5 bounded crosstalk (section 17). Release 1.6 mends five
faults of the top's RTL in MBIST, the TAP's status capture and the
distributor, lays the top out again at both grades and repairs it for
crosstalk at both grades. Release 1.7 spaces the 1.2 GHz top's link wires
to the partitions, which brings its crosstalk setup misses back within
release 1.5's figures.

![Top level after routing](doc/images/fogbank_top_final.png)

The routed 1.06 GHz top of release 1.7, upper metals hidden: the top
region at the west end, then `u_part0` to `u_part3` with 8 um channels
([1.2 GHz](doc/images/fogbank_top_final_1200.png), drawn from release 1.7's
DEF; the 1.06 GHz picture was drawn from release 1.6's DEF, which release
1.7 rebuilds byte for byte).

**Status: release 1.7's flow, layouts and configurations are those of
`2b647c4` (run 024); later commits change documents, records and pictures
only.** From a fresh clone of `2b647c4`, `make signoff` passed at both
grades: all four ECO configurations give `SIGNOFF PASS` with every own check
of the released levels, the base levels rebuilt byte for byte.
`make signoff-base` passed at both grades with `fogbank_part` and
`fogbank_top` (`_1200`) `SIGNOFF PASS`, the hand-off views pass their
checks with each level's LEF equal to its base level's, the routed-netlist
simulations pass, and the four ECO configurations give `SIGNOFF PASS` with
`--release` too. The 1.2 GHz grade's crosstalk timing misses, all on port
paths, stand pending.
Earlier releases are in the [release notes](doc/release_notes.rst), and
every run in [runs/](runs/runs.rst).

## Targets and results

The figures come from run 024's release run from a fresh clone of
`2b647c4` ([runs/024_release_1_7.rst](runs/024_release_1_7.rst)):
`make signoff` at each grade, with the own checks on the released levels.
IR drop and SRAM paths are estimates, since the SRAM views are typical
only.

| Target | Specification | 1.06 GHz | 1.2 GHz | Check |
|---|---|---|---|---|
| Core clock | 0.943 or 0.833 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | partition +32.8 ps, top +82.3 ps; flat +27.8 ps | +30.1, +28.5 ps; flat +22.9 ps | sign-off, `make flat-timing` |
| Hold | met at SS and FF, 8 ps uncertainty; ECO at least +5 ps | +6.1, +11.1 ps (FF); flat +7.1 ps | +9.5, +8.9 ps; flat +9.0 ps | sign-off, `make flat-timing` |
| Crosstalk, setup (SS, coupling x2) and hold (FF, x0) | at least 0 ps at each level and flat | partition +14.0, +5.1 ps; top +44.1, +10.7 ps; flat +14.0, +5.5 ps | partition +18.7, +4.2 ps; top -21.2, -4.8 ps; flat -22.5, -1.4 ps (pending) | `make crosstalk-timing` |
| Glitch on clock, reset, `scan_en` | within the receivers' noise margin (215 to 302 mV) | worst 202 of 302 mV (partition reset) | worst 198 of 302 mV (partition reset) | `make crosstalk-nets` |
| Clock insertion | mean port-register arrival within 10 ps of release 1.2's (416.2, 293.4, 224.1 ps) | 418.1, 297.1, 228.5 ps | 416.6, 294.5, 225.2 ps | `make clock-report` |
| MBIST status | held whole through the TAP's capture | 0 changes in the capture window | the same | `make status-check` |
| Scan shift | 100 MHz, chains at most 840 flops | longest 833, all 23 top and 4 partition chains shift | the same | `make netlist-sims` |
| Sustained rate | 0.99 of 4 x LANES values per cycle | 40.0 of 40 (ratio 1.000) | 40.0 of 40 | bench `workload` |
| Stream at b = 8 | 0.97 of its bound | 0.983 | 0.983 | bench `stream_b8` |
| Latency | at most 16 cycles | 13 to 15 idle, 14 to 18 contended | the same | `make latency` |
| IR drop | at most 3% per rail at 1.25 times peak | 1.90% VDD, 1.78% VSS | 2.20%, 2.06% | `make ir` |
| Utilization | top region at most 70% | 64.8% | 63.3% | `make layout-metrics` |
| Channels | at most 12 um | 8.0 to 8.05 um | the same | `make layout-metrics` |
| SLVT share | at most 28% | 0% | whole top 4.1% | `make layout-metrics` |
| Four-state reset | no control output unknown | none, both levels | the same | `make netlist-sims` |
| Cells | partition 48,000, top 32,000; ECO adds at most 2% | partition 16,502, top 25,138 (27 and 46 added, none moved) | 16,396, 24,334 (27, 37) | sign-off, `make added-cells` |
| Power | total 144.7 mW, top logic 13.0 mW; at 1.2 GHz 170 and 15.0 mW | 142.63, 11.72 mW | 161.09, 13.27 mW | sign-off power |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 100%, 100%; partition 90%, 95%, top 100%, 85% | the same | sign-off |
| DRC, LVS | nothing beyond a stock block's | 0 DRC, LVS passes | the same | sign-off |

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it on four threads. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, takes
the partition to GDS, places the top, proves the placed partition equal to
its RTL, holds both placed levels to the floorplan and scan plan, runs the
early sign-off checks on them and on the 1.2 GHz grade's synthesized
levels, runs the MBIST status check, and sees its own checks fail on
broken inputs. On about four more threads it builds the ECO's patched copy,
runs lock, design and bench on the ECO configurations and runs the released
testbench unchanged on the copy's RTL. A fresh clone of `ecd9c43` passed it
in 11.7 minutes with an empty home folder on a quiet machine, and one of
`2b647c4` in 20.6 minutes beside both grades' release runs (run 024).

## Make targets

`GRADE=1060` (the default) or `GRADE=1200` selects the grade in every target,
with its own build folder (`build` or `build/1200`) and sign-off
configurations (`fogbank_part`, `fogbank_top` or `fogbank_part_1200`,
`fogbank_top_1200`, each with an `_invert` twin). These run outside CI.
[tools/README.rst](tools/README.rst) names the tool of each step.

| Target | What it does |
|---|---|
| `make signoff` | Signs off the release: rebuilds the base levels to GDS and checks them byte for byte (`flow/base_levels.sha256`), patches a copy in `build/range_invert`, makes the ECO (`build/invert`) and the top's crosstalk repair (`build/xtalk`), signs off both ECO configurations and runs `own-checks-invert`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make signoff-base` | Signs off the base levels alone (release 1.3's partition and the top of the mended RTL), with their own checks. |
| `make status-check` | Runs the MBIST runs of the bench with a checker that holds `done` and `fail` stable through the TAP's status capture. |
| `make crosstalk-timing`, `crosstalk-nets` | The crosstalk bound on setup and hold, and the glitch bound on clock, reset and `scan_en` nets (Specification, section 17). |
| `make clock-report-repeat` | Runs the clock report `CLOCK_REPEATS` times and fails unless every run gives the same files. |
| `make handoff`, `handoff-checks`, `handoff-sims` | The base levels' hand-off views, their checks (Integration Notes, section 8) and routed-netlist runs. |
| `make handoff-invert`, `handoff-checks-invert`, `handoff-sims-invert` | The same for the released levels, in `build/xtalk/handoff`. |
| `make handoff-compare-invert`, `handoff-compare-grades-invert` | Compares LEF pin by pin: each released level with its base level, both grades' tops. |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `part/`, wrappers in `lib/`, memory models in `models/` |
| `tb/`, `tests/`, `model/` | testbenches, generated cases with their generator, Python reference model |
| `eco/` | patches of the range-invert ECO to RTL, model and bench |
| `doc/` | specification, formats, interface, integration notes, review table, release notes, pictures |
| `flow/` | constraints, floorplan and bump generators, layout and ECO scripts, hand-off views, own checks |
| `tools/` | synthesis, place-and-route, simulation and equivalence settings |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | table of runs, a record of each deciding run, the sign-off record |

`make picture-final-top` and `make ir` draw `doc/images`, with `_1200` for
the 1.2 GHz grade.

## Closed

- Release 1.7 (run 024): the 1.2 GHz top's link wires to the partitions
  spaced in a routing round of their own with every other wire held, which
  takes its crosstalk setup miss from -62.5 ps to -21.2 ps (flat -58.8 ps
  to -22.5 ps), within release 1.5's -28.3 ps and -24.6 ps; `make
  crosstalk-timing` fails where a miss is worse than its pending row's
  figure; the clock report repeated 20 times at each grade and the glitch
  check run on the sign-off extraction at both grades.
- Release 1.6 (run 023): five faults of the top's RTL mended (an MBIST
  request racing a word 0, the status lost on a late drop or torn by a core
  reset, empty run blocks' lengths unchecked, a stray walker read), with
  new bench tests of which four runs fail on release 1.5's RTL, and `make
  status-check` for the torn capture; the top laid out again and padded to release 1.2's clock
  insertion at both grades; the crosstalk repair at both grades, which
  meets every bound at 1.06 GHz and every glitch bound at 1.2 GHz; the
  documents' figures of the mended RTL.
- Releases 1.0 to 1.5 (runs 013 to 022), with review rows G-01 to G-05
  and E-01 to E-05 (release notes).
- Documents, reference model, generated cases and a self-checking
  testbench with 100% line and branch coverage, in CI with mutants, and
  the own checks, each seen to fail on a broken input.

## Open

- The 1.2 GHz top misses the crosstalk timing bound on port paths, by up
  to 21.2 ps (flat 22.5 ps) at setup on two page inputs, six selection
  outputs and `sel_ready`, and by up to 4.8 ps (flat 1.4 ps) at hold on
  page inputs. The six misses stand in `signoff/pending` (Specification,
  section 17.3). The top's hold figure moved from release 1.6's -3.1 ps to
  -4.8 ps, within release 1.5's -15.1 ps. Its base top's setup is +29.0 ps,
  against +58.0 ps in release 1.3.
- A torn MBIST status capture shows only in `make status-check`, whose
  checker reaches inside the top; the crossing's constraints bound only
  the spread of arrival.
- The crosstalk checks read the flow's extraction, ignore switching
  windows, run the glitch bound at FF only, and bound coupling into a
  partition or an SRAM only as a worst case (Specification, section 17.2).
- The views' early input loads are exact for the budgets' driving cell
  only (Integration Notes, section 8.2).
- The clock report's single failure of run 017 was not reproduced, and its
  cause is not known.
- The open items of earlier releases stand (release notes, sections 5.5,
  7.4 and 8.3), among them DRC on 96 of 480 windows, IR and SRAM estimates,
  SRAMs without layout in the GDS, and three control mutants that survive
  within the bars.

`signoff/pending` lists every miss with its figure, and
`doc/design_review.rst` the state of each review case.
