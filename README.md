# fogbank-dfe

fogbank-dfe is a columnar scan decode-and-filter engine for a
computational-storage controller. It takes column pages on a 256-bit
valid/ready page port, decodes frame-of-reference delta blocks and run-length
blocks in four identical lane partitions (`fogbank_part`, 10 lanes each),
evaluates a range predicate on every value and returns one selection bit per
row on a 128-bit valid/ready selection port. It is built in ASAP7 with 16
SRAM macros, memory BIST and an IEEE 1149.1 TAP, in two grades of the same
RTL, outline and pins: 1.06 GHz (0.943 ns, the released grade) and 1.2 GHz
(0.833 ns), which drops into the other's place. `fogbank_top` is the block
that chip integration receives. `GRADE=1060` (the default) or `GRADE=1200`
selects the grade in every make target, with its own build folder (`build`
or `build/1200`) and sign-off configurations (`fogbank_part`, `fogbank_top`
or `fogbank_part_1200`, `fogbank_top_1200`). Release 1.4 adds an `invert`
flag to each column descriptor (descriptor bit 6), so that one pass selects
the rows outside a range. It is made as a functional ECO on release 1.3's
routed databases of both grades and signed off under configurations of its
own (`fogbank_part_invert`, `fogbank_top_invert`,
`fogbank_part_1200_invert`, `fogbank_top_1200_invert`); the released RTL,
testbench, cases, model and layout scripts are unchanged
(Specification, section 16).

![Top level after routing](doc/images/fogbank_top_final.png)

The routed top of release 1.4, with the range-invert ECO made in it: the
top region with its page buffers (north) and selection buffers (south) at
the west end, then `u_part0` to `u_part3`, with 8 um
channels between them. The upper metals are hidden. The 1.2 GHz grade's
routed top of release 1.4, with the same floorplan, is
[doc/images/fogbank_top_final_1200.png](doc/images/fogbank_top_final_1200.png).

**Status: release 1.4 signed off at its four ECO configurations.** The
range-invert ECO gives `SIGNOFF PASS` at `fogbank_part_invert`,
`fogbank_top_invert`, `fogbank_part_1200_invert` and
`fogbank_top_1200_invert`, with `[frozen]`, equivalence against the patched
RTL and every ECO goal passing, and every own check passes on the edited
levels (run 021, [runs/021_range_invert.rst](runs/021_range_invert.rst),
at commit `f6ef95a`). Release 1.4 is commit `9969e96`: from a fresh clone, both grades' ECO
configurations give `SIGNOFF PASS` also with `--release`, the hand-off
views of the edited levels pass their checks with each level's LEF equal to
release 1.3's, and the routed-netlist simulations pass (run 021). The committed flow still rebuilds release 1.3
(commit `2ce06ef`) byte for byte (`make base-identical`), and run 020's
`SIGNOFF PASS` at its own four configurations stands for it
(`make signoff-base` repeats them).

## Targets and results

The 1.06 GHz figures come from the release run 018 of commit `90d947a`
([runs/018_release.rst](runs/018_release.rst)): `make signoff` from a fresh
clone, with the sign-off command's whole run at each level and the own
checks. The grade's commits since then leave its layouts byte-identical
(run 019). The 1.2 GHz figures come from run 019
([runs/019_grade_1200.rst](runs/019_grade_1200.rst)) at commit `11b315f` (layout files as of `6fd10ca`):
both levels built in the main build folder, the sign-off command's whole run
at each level, recorded with `--record`, and `make own-checks GRADE=1200`.
Release run 020 rebuilt both grades from a fresh clone of `2ce06ef` with
byte-identical layouts, so these figures stand for release 1.3. Figures that
rest on the SRAMs' typical-only views are estimates. Every run is listed in
[runs/](runs/runs.rst).

| Target | Specification | 1.06 GHz grade | 1.2 GHz grade | Check |
|---|---|---|---|---|
| Core clock | 0.943 ns or 0.833 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | partition +32.8 ps, top +63.6 ps with the partitions' views; flat +27.8 ps | partition +30.1 ps, top +58.0 ps; flat +22.9 ps | sign-off slack, `make flat-timing` |
| Hold | met at SS and FF with 8 ps uncertainty | partition +8.8 ps, top +10.8 ps (FF); flat +11.1 ps | partition +9.5 ps, top +8.9 ps (FF); flat +8.9 ps | sign-off slack, `make flat-timing` |
| Scan shift | 100 MHz, every chain at most 840 flops | setup +911.9 ps (partition), +746.1 ps (top); all 23 chains shift | +803.0 ps, +611.7 ps; all 23 chains shift | sign-off slack, `make netlist-sims` |
| Sustained rate | at least 0.99 of 4 x LANES values per cycle; 39.6 at 1.2 GHz | 40.0 of 40 (ratio 1.000), LANES = 10 | 40.0 of 40, 48.0 billion values per second | bench `workload`, goals |
| Stream at b = 8 | at least 0.97 of its bound | 0.983 (0.979 after a slow block on each partition) | 0.983 | bench `stream_b8`, sign-off goal |
| Latency | at most 16 cycles without contention | 13 to 15 cycles idle (18 under contention) | the same RTL: 13 to 15 | `make latency` |
| IR drop | at most 3% per rail at 1.25 times peak | 1.90% (VDD), 1.78% (VSS), estimate; command at peak: partition 0.29% of 0.6%, top 1.34% of 1.8% | 2.19%, 2.06% with the grade's macro charges; command: 0.35%, 1.52% | `make ir`, sign-off ir |
| Utilization | top region at most 70% after routing | 56.3% partition, 63.4% top region, 49.2% whole top | 56.1%, 63.3%, 49.0% | `make layout-metrics`, `make added-cells` |
| Channels | at most 12 um | 8.0 to 8.05 um | the same outline | `make layout-metrics` |
| SLVT share | at most 28% of cells at each level and of the whole top | 0% (RVT and LVT only) | partition 4.4%, top 6.6%, whole top 5.0% | `make layout-metrics` |
| Clock insertion | reported; at 1.2 GHz the mean port-register arrival within 10 ps of release 1.2's | clock arrival 410.8, 291.1, 223.5 ps at SS, TT, FF; port registers 416.2, 293.4, 224.1 ps (clock report) | 411.8, 293.9, 227.2 ps; port registers 413.4, 295.1, 227.8 ps | sign-off clocks, `make clock-report` |
| Skew | reported; top registers at most 25 ps apart at SS | top 22.7 ps; partitions' registers 11.5 to 14.9 ps ahead of the top's (flat, SS) | top 22.7 ps (command); partitions' registers 3.9 ps ahead to 9.8 ps behind the top's | `make clock-report` |
| Four-state reset | no control output unknown after reset | none, both levels | none, both levels | `make netlist-sims` |
| Cells | partition limit 48,000, top limit 32,000; 1.06 GHz top at most 29,000 placed | partition 16,475 placed, top 24,003 (4,610 added in layout) | partition 16,369, top 24,263 | sign-off size and goals, `make added-cells` |
| Power | 1.06 GHz: top logic at most 13.0 mW, total at most 144.7 mW; 1.2 GHz: 15.0 and 170 mW | top logic 11.46 mW, total 142.39 mW; partition 25.66 mW | top logic 12.91 mW, total 160.76 mW; partition 28.95 mW | sign-off power and goals, `make added-cells` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 caught | 100%, 100%; partition 90% and 95%, top 100% and 85% | 100%, 100%; partition 90% and 95%, top 100% and 85% | sign-off coverage, mutants |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passes at both levels (the top's deck on 96 of 480 windows a draw) | the same | sign-off drc, lvs |

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs the sign-off
command's lock, design, bench, coverage and mutant checks (the goals, among
them the outline, need a layout and run in the whole sign-off run), takes the
partition to GDS and writes its views, places the top, proves the placed
partition netlist equal to its RTL, holds the placed layouts to the
floorplan and scan plan, runs the early sign-off checks on the placed
partition and the placed top, proves the drain's surviving mutant equal
from reset, and sees the floorplan, supply and proof checks fail on broken
inputs. For the 1.2 GHz grade it checks that the grade's design
descriptions are those of the released grade with `clk` at 0.833 ns
(`flow/grade_designs.py`, which generates them), synthesizes both levels at
the grade's period and runs the sign-off command's early checks on each
synthesized netlist. Beside these steps, on about four more threads, it
builds the range-invert ECO's patched copy, runs the sign-off command's
lock, design and bench checks on `fogbank_part_invert` and
`fogbank_top_invert`, sees the copy fail on seven broken inputs, and runs
the released testbench's twelve runs unchanged on the copy's RTL
(`make released-bench`, which also fails once on each of two broken
inputs). A clean clone of `90d947a`, release 1.2, passed it in 22.6 minutes
on four threads, and one of `0755130`, the first with the grade, in 25.3
minutes.
A clean clone of `5a06b40`, with the ECO's steps, passed it in 38.7
minutes, and one of `9969e96` in 49.1 minutes, each while both grades'
release runs loaded the machine (a load of 30 to 40 on 15 cores).

```
make signoff
```

signs off release 1.4. It rebuilds both levels of release 1.3 from a clean
checkout to GDS, with the ECO stage after routing, and checks their final
DEF and netlist and the partition's LEF byte for byte against
`flow/release_1_3.sha256` (the GDS records its write time). It then applies the patches in
`eco/range_invert/` to a copy in `build/range_invert`, synthesizes the
copy's RTL (the equivalence reference), makes the range-invert ECO on each
level's routed database (`flow/eco_invert.tcl`, into `build/invert`), runs
the sign-off command on `fogbank_part_invert` and then `fogbank_top_invert`,
and runs the project's own checks on the edited levels
(`own-checks-invert`: flat timing with the ECO's floors, clock report,
layout metrics, cells added, scan shift and four-state netlist simulations,
chain lengths, IR drop at 1.25 times peak, latency), the released testbench
unchanged on the copy's RTL, and each own check on a broken input that must
fail. It runs outside CI.

```
make signoff GRADE=1200
```

does the same for the 1.2 GHz grade into `build/1200` and
`build/1200/invert`, against the grade's own bars (power, clock insertion
within 10 ps of release 1.2's, SLVT share). `make signoff-base` (with
`GRADE=1200` for that grade) signs off release 1.3 alone under its own
configurations, with the own checks of the base levels.

```
make handoff
make handoff-sims
```

write every hand-off view of release 1.3's levels into `build/handoff`
(with `GRADE=1200`, `build/1200/handoff`) with a manifest and check them
against the layout (Integration Notes, section 8), `make
handoff-compare-grades` compares both grades' top LEF pin by pin,
and run MBIST, the TAP and a short workload on the routed netlists from
unknown and from random two-state starts (run 010). For release 1.4, `make
handoff-invert`, `handoff-checks-invert` and `handoff-sims-invert` do the
same for the edited levels into `build/invert/handoff` (with a short
workload of the ECO's with `invert` on half its columns), `make
handoff-compare-invert` compares each edited level's LEF with release
1.3's, and `make handoff-compare-grades-invert` compares both grades'
edited tops. Tool versions and which
tool runs each step are in [tools/README.rst](tools/README.rst).

## Release 1.4

Release 1.4 is release 1.3's routed databases of both grades with the
range-invert ECO made in them. A descriptor with bit 6 set selects the rows
outside its range, `(lo <= v <= hi) XOR invert` for every row inside a
block's value count; bit 5 stays reserved, IDCODE is unchanged, and a host
tells the releases apart by one configuration packet with bit 6 set
(Interface, section 9). Ports, pins, LEF, latency and throughput are
release 1.3's. The ECO adds 27 cells to each partition and 38 to the top:
flag flops beside the signed flops on the same gated clocks, XORs on the
lane results behind their register, the reserved-bit check and link bit 62
(Specification, section 16). The ECO's cases are folded into the released
workload, core-reset and TAP-reset cases behind the released traffic,
since the bench takes at most twelve runs.

The figures below come from run 021 at commit `f6ef95a`: the sign-off
command's whole run at each ECO configuration, recorded with `--record`,
and the own checks on the edited levels. Release 1.3's figures are those of
the table above.

| Figure | Target | 1.06 GHz, 1.3 | 1.06 GHz, 1.4 | 1.2 GHz, 1.3 | 1.2 GHz, 1.4 |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | both levels | both ECO configurations | both levels | both ECO configurations |
| Cells added by the ECO | at most 2%: 329 and 480; 327 and 485 | | partition 27, top 38 | | 27, 38 |
| Start cells moved, removed | none | | none (fillers removed: 37, 61) | | none (40, 63) |
| Setup, partition and top (SS) | at most 5 ps below 1.3 | +32.8, +63.6 ps | +32.8, +63.6 ps | +30.1, +58.0 ps | +30.1, +58.4 ps |
| Hold, partition and top (FF) | at least +5 ps | +8.8, +10.8 ps | +6.1, +10.9 ps | +9.5, +8.9 ps | +9.5, +8.9 ps |
| Flat setup (SS), hold (FF) | at least +22.8 or +17.9 ps, and +5 ps | +27.8, +11.1 ps | +27.8, +7.1 ps | +22.9, +8.9 ps | +22.9, +8.9 ps |
| Power, total and top logic | 144.7 and 13.0 mW; 170 and 15.0 mW | 142.39, 11.46 mW | 142.50, 11.57 mW | 160.76, 12.91 mW | 160.86, 13.03 mW |
| IR drop at 1.25 times peak, VDD and VSS | at most 3% | 1.90%, 1.78% | 1.90%, 1.78% | 2.19%, 2.06% | 2.19%, 2.06% |
| Top region utilization | at most 70% | 63.4% | 63.5% | 63.3% | 63.4% |
| SLVT share, whole top | at most 28% | 0% | 0% | 5.0% | 5.0% |
| Longest scan chain | at most 840 flops | 829 | 833 | 829 | 833 |
| Port registers' `clk` arrival, SS | within 10 ps of release 1.2's | 416.2 ps | 416.3 ps | 413.4 ps | 413.4 ps |
| Sustained rate, b = 8 ratio | 0.99 of 40; 0.97 | 40.0, 0.983 | 40.0 over a window with `invert` pages, 0.983 | 40.0, 0.983 | 40.0, 0.983 |
| Latency, idle | at most 16 cycles | 13 to 15 | 13 to 15 | 13 to 15 | 13 to 15 |
| Coverage, mutants | 90%; 85% and 70% | 100%; 90%, 95% and 100%, 85% | the same | the same | the same |
| LEF of each level | release 1.3's | | equal in outline and all 153 and 449 pins | | the same; both grades' tops equal |

From a fresh clone (run 021), both grades side by side on six threads
each, each grade one step after another. `make signoff` ran at `cf31b7e`:
all four ECO configurations gave `SIGNOFF PASS` with the record check and
every own check on the edited levels passed, but two own checks failed on
faults of their own (the rebuild check's digests then held the GDS, which
records its write time, and the bad-input cases read release 1.3's
sign-off report). `9969e96` fixed both; the clone was fast-forwarded to it,
both checks passed there at each grade, and the remaining steps ran there.
No commit in between changes an input of the sign-off runs.

| Step | 1.06 GHz (minutes) | 1.2 GHz (minutes) | Verdict |
|---|---|---|---|
| `make signoff` (`GRADE=1200`), at `cf31b7e` | 84.0 | 85.8 | both ECO configurations `SIGNOFF PASS` (30 and 31 passed, record check included); own checks on the edited levels pass; two own-check faults, fixed at `9969e96` |
| `make base-identical own-checks-invert-fail-on-bad-input`, at `9969e96` | under 3 | under 3 | exit 0: release 1.3 rebuilt byte for byte; each own check fails on its broken input |
| `make handoff-invert`, `handoff-checks-invert` | 4.7 | 6.5 | exit 0: 22 views with a manifest; pins match the GDS, the top's view within 5 ps of the netlist in all 32 group checks |
| `make handoff-checks-invert-fail-on-bad-input` | 6.2 | 5.9 | exit 0 |
| `make handoff-compare-invert` | 0.0 | 0.0 | exit 0: each level's LEF equal to release 1.3's (153 and 449 pins) |
| `make handoff-sims-invert` | 57.6 | 55.9 | exit 0: all 8 runs pass (MBIST of the 16 macros, the TAP, the ECO's short workload, from X and three random starts) |
| `make handoff-sims-invert-fail-on-bad-input` | 0.7 | 0.7 | exit 0 |
| `signoff run --release`, partition | 25.6 | 25.2 | `SIGNOFF PASS` (30 passed) |
| `signoff run --release`, top | 52.7 | 52.0 | `SIGNOFF PASS` (31 passed) |
| `make handoff-compare-grades-invert` | 0.0 (both grades) | | exit 0: 449 pins and 607 shapes, no difference |

The random-start top runs took 50 to 52 minutes each beside the sign-off
runs, against about 20 for release 1.3's on a lighter load, so the ECO's
hand-off runs have an hour each.

## Release 1.3

Release 1.3 carries both grades: the 1.06 GHz grade of release 1.2,
unchanged in its layouts, and the 1.2 GHz grade of run 019. Release 1.3 is
commit `2ce06ef`. From a fresh clone of it (run 020,
[runs/020_release.rst](runs/020_release.rst)), both grades side by side on
six threads each, each grade one step after another:

| Step | 1.06 GHz (minutes) | 1.2 GHz (minutes) | Verdict |
|---|---|---|---|
| `make signoff` (`GRADE=1200`) | 75.5 | 76.3 | exit 0: partition and top `SIGNOFF PASS`, record check included, every own check passing |
| `make handoff`, `handoff-checks` | 2.9 | 3.1 | exit 0: 22 views with a manifest; pins match the GDS at both levels, the top's view within 4.6 ps (1.06 GHz) and 2.9 ps (1.2 GHz) of the netlist |
| `make handoff-sims` | 24.3 | 24.6 | exit 0: MBIST with a stuck bit in each macro type, TAP and workload, from X and from three random starts, at both levels |
| `signoff run --release`, partition | 15.8 | 18.0 | `SIGNOFF PASS` (29 passed) |
| `signoff run --release`, top | 36.7 | 35.0 | `SIGNOFF PASS` (30 passed) |
| `make handoff-compare-grades` | 0.1 (both grades) | | exit 0: 449 pins and 607 shapes compared, no difference; fails on each of nine broken copies |

The layouts of both grades are byte-identical to those of runs 018 and 019,
and the same commit passed CI from a fresh clone in 31.7 minutes. Release
1.2 (`90d947a`) predates the grade's locked limits, so its lock check now
fails on them; release 1.3 takes its place.

## The 1.2 GHz grade

The grade closes the same RTL at 0.833 ns and drops into the 1.06 GHz
grade's place: the same outline, pins, bumps, macros, `LANES` = 10 and
latency, and the same mean port-register arrival of `clk` within 10 ps at
every corner (Specification, section 15; Integration Notes, section 10).
Run 019 ([runs/019_grade_1200.rst](runs/019_grade_1200.rst)) laid it out
attempt by attempt:

- At 0.833 ns, release 1.2's flow with RVT and LVT cells met setup after
  the tree at both levels (partition +14.0 ps, top +39.2 ps after routing),
  so no RTL change was needed. The misses were in the clock.
- SLVT is left to the layout's repair, which swaps it in on failing paths
  alone (4.4% of the partition's cells, 6.6% of the top's). Synthesis with
  SLVT spread it over 11% of the partition and routed with half the slack.
- The partition takes the top's cures of release 1.2 (planned `scan_en`
  tree, chains regrouped by clock leaf, delay cells for hold), which took
  its hold cells from about 1,100 to about 300. The router's crosstalk cures
  added nothing there and stay on.
- The top's tree is held to leaves of 44 sinks, padded at its root to
  release 1.2's insertion, and each partition's clock pin is delayed to the
  partition's mean register insertion, since the tree builder balanced the
  partitions' latest registers and left them 14 to 24 ps early.

## Release 1.2

Release 1.2 recovers area and power at the top without giving away margin.
Run 016 ([runs/016_added_cells.rst](runs/016_added_cells.rst)) broke the
cells that layout added to the release 1.1 top into classes, and run 017
([runs/017_area_recovery.rst](runs/017_area_recovery.rst)) traced each
class to its cause and changed the top's layout only:

- the router's cures for crosstalk noise, which had buffered about 6,200
  nets into or over the SRAMs and partitions, are off (Tools notes,
  section 7), since the sign-off timing counts no crosstalk;
- the top's scan chains are regrouped by clock leaf after the tree, and the
  kit's delay cells serve hold repair alone;
- the tree builder is held to a skew limit, and `scan_en` gets a planned
  tree with one trunk per region and partition;
- the layout constraints keep 10 ps more hold on the input ports, where
  sign-off and flat timing read worse than repair.

Release 1.2 is commit `90d947a`. From a fresh clone of it (run 018,
[runs/018_release.rst](runs/018_release.rst)), on eight threads, one step
after another:

| Step | Minutes | Verdict |
|---|---|---|
| `make signoff` | 53.7 | exit 0: partition and top `SIGNOFF PASS`, record check included, every own check passing |
| `make handoff`, `handoff-checks` | 3.0 | exit 0: 22 views with a manifest; pins match the GDS at both levels, the top's view within 4.6 ps of the netlist |
| `make handoff-sims` | 21.1 | exit 0: MBIST with a stuck bit in each macro type, TAP and workload, from X and from three random starts, at both levels |
| `signoff run --release`, partition | 10.4 | `SIGNOFF PASS` (29 passed) |
| `signoff run --release`, top | 22.5 | `SIGNOFF PASS` (30 passed) |

Its layouts are byte-identical to those of run 017, and the same commit
passed CI from a fresh clone in 22.6 minutes. The table below gives the
release 1.1 figures that changed, beside release 1.2's.

| Figure | Release 1.1 (run 015) | Release 1.2 (run 018) |
|---|---|---|
| Top placed cells | 33,268 | 24,003 |
| Cells added in layout at the top | 13,786 | 4,610 |
| Top region utilization | 74.7% | 63.4% |
| Skew of the top's registers (SS) | 38.8 ps | 22.7 ps |
| Top registers' insertion (SS) | 312 to 406 ps | 374 to 457 ps |
| Top logic power | 13.82 mW | 11.46 mW |
| Total power | 144.75 mW | 142.39 mW |
| Top setup (SS), hold (FF) | +56.3, +7.2 ps | +63.6, +10.8 ps |
| Flat hold (FF) | +7.5 ps | +11.1 ps |
| Top shift setup | +733.1 ps | +746.1 ps |

The partition's layout and views are those of release 1.1, and the top's
views all change. The hand-off views are in `build/handoff` (Integration
Notes, section 8).

## Release 1.1

Release 1.1 is commit `46ab819`, and stays buildable from it. From a fresh clone of it (run 015,
[runs/015_release.rst](runs/015_release.rst)), on eight threads, one step
after another:

| Step | Minutes | Verdict |
|---|---|---|
| `make signoff` | 48.7 | exit 0: partition and top `SIGNOFF PASS`, record check included, every own check passing |
| `make handoff`, `handoff-checks` | 3.0 | exit 0: 22 views with a manifest; pins match the GDS at both levels, the top's view within 1.7 ps of the netlist |
| `make handoff-sims` | 23.1 | exit 0: MBIST with a stuck bit in each macro type, TAP and workload, from X and from three random starts, at both levels |
| `signoff run --release`, partition | 10.7 | `SIGNOFF PASS` (29 passed) |
| `signoff run --release`, top | 27.6 | `SIGNOFF PASS` (30 passed) |

The layouts are byte-identical to those of run 014. The same commit passed CI from a fresh clone in 19.5 minutes.
The hand-off views are in `build/handoff` (Integration Notes, section 8).
Release 1.0 (commit `96d2bdd`, run 013) had six top chains of 930 or 931
flops on `scan_in[21:0]` and a hold derate of 3% on the partition views;
release 1.1 lays the top out again, so its top views all change, and adds
the port pair; the partition's layout is the same.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `part/`, wrappers in `lib/`, memory models in `models/` |
| `tb/`, `tests/`, `model/` | testbenches, generated cases with their generator, Python reference model |
| `doc/` | specification, formats, interface, integration notes, review table, layout and IR pictures |
| `flow/` | constraints, floorplan and bump generators, layout and ECO scripts, hand-off views, own checks |
| `tools/` | synthesis, place-and-route, simulation and equivalence settings |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | table of runs, a record of each deciding run, the sign-off record |

The pictures in `doc/images` are generated: the layouts by
`make picture-final-top` (and `picture-top`, `picture-part` after
placement), the IR maps of both rails and the combined map of the partition
that the top feeds worst by `make ir`, each with `_1200` in its name for
the 1.2 GHz grade (`GRADE=1200`). The committed final top pictures and IR
maps are release 1.4's, made with `BUILD=build/invert` (or
`build/1200/invert`) and by `make own-checks-invert`. `designs/fogbank_part_1200.json` and
`designs/fogbank_top_1200.json` are generated by `flow/grade_designs.py`
from the released grade's design descriptions, with `clk` at 0.833 ns.

## RTL freeze

The RTL was frozen at commit `d370e58`, and each change since names its
reason: six and then seven top scan chains (the floorplan check's chain
length; the seventh adds the port pair `scan_in[22]`, `scan_out[22]`),
dealing pages while they land (the b = 8 goal, reviewed first, rows R3-1 to
R3-13 of the design review), assertions armed at the first reset (the
four-state runs) and `tdo` at 0 outside a shift (the TAP simulation of the
routed top).
The outline fixed at the freeze is now a goal in the locked limits and a
fixed figure in the floorplan script, so a change in cell count shows as
utilization:

| Level | Die (um) | Area (um2) |
|---|---|---|
| `fogbank_top` | 474.552 x 97.200 | 46,126.5 |
| `fogbank_part` | 77.328 x 92.880 | 7,182.2 |

## Closed

- Release 1.4, the range-invert ECO at both grades (run 021): patches
  applied to a copy, the ECO script on release 1.3's routed databases,
  `SIGNOFF PASS` at the four ECO configurations with every ECO goal, the
  own checks on the edited levels, the hand-off views of the edited levels
  with their LEF equal to release 1.3's, and review rows E-01 to E-05; from
  a fresh clone, `SIGNOFF PASS` with `--release` at all four ECO
  configurations, the hand-off checks and all routed-netlist simulations at
  `9969e96`.
- Specification, formats, interface and integration notes, review table
  with the review of dealing during landing.
- Reference model, generated cases, self-checking testbench of 12 runs and
  100% line and branch coverage at both levels, in CI with mutants.
- The b = 8 stream at 0.983 of its bound, from walking and dealing each page
  while it lands inside the two single-port page buffers.
- Both levels routed to GDS with an ECO stage after routing, which mended a
  real hold miss in run 007 and found nothing to mend in runs 011 and 014.
- Whole sign-off runs at both levels: `SIGNOFF PASS` (runs 011, 014 and
  the release runs 013 and 015).
- The project's own checks, each seen to fail on a broken input.
- Hand-off views of both levels with their agreement checks (run 009), and
  MBIST and TAP simulations of the routed netlists (run 010).
- Tests for the surviving mutants of run 006 (run 008).
- Seven top scan chains of 797 or 798 flops on `scan_in[22:0]`, so no chain
  is longer than a partition's 829 (run 014).
- Release 1.3 (commit `2ce06ef`, run 020): both grades from a fresh clone,
  `make signoff`, hand-off views with their checks, netlist simulations,
  `--release` at all four configurations and the comparison of both grades'
  LEF, every step passing.
- The 1.2 GHz grade (run 019): both levels `SIGNOFF PASS` recorded, with
  the grade's locked limits, its own bars in the own checks (power, SLVT
  share of each level and the whole top, clock insertion at three corners),
  the comparison of both grades' LEF, and review rows G-01 to G-05.
- The report of cells added in layout (run 016), and the top's area and
  power recovery (run 017): 24,003 placed cells, 63.4% of the top region,
  22.7 ps of skew and 11.46 mW of top logic power, with the release targets
  as goals and own-check bars; release 1.2 from a fresh clone (run 018).

## Open

- The ECO configurations' bench is the released testbench with one patch,
  its dispatch on the last part of a case path, because the sign-off bench
  takes at most twelve runs and the ECO's cases are folded into three
  released ones. The released testbench runs unchanged on the ECO's RTL in
  `make released-bench`, but not under the sign-off command and not on the
  ECO'd netlists.
- `flow/release_1_3.sha256` holds the digests of run 021's rebuild of
  release 1.3, since release 1.3's records held none. The ECO'd levels'
  sign-off figures on unchanged paths equal release 1.3's recorded ones.
- The ECO's `[frozen]` tables list no removed filler under `except`, since
  the check counts no filler as a start cell; the fillers stand in each
  level's `reports/eco_invert_fillers.txt` (design review, row E-02).
- No whole `make signoff` has run at `9969e96` itself. In the fresh clone
  it ran at `cf31b7e`, where every sign-off run passed and it failed on two
  own-check faults; after their fix the two checks, the hand-off steps and
  `--release` ran at `9969e96` (run 021).
- CI took 38.7 and 49.1 minutes at `5a06b40` and `9969e96` on a machine
  loaded by both grades' release runs, against an aim of about 20. The ECO's steps run beside the
  release's steps on threads of their own, and no run of release 1.4's CI
  on a quiet machine was made.
- The 1.2 GHz grade's partition clock pins are delayed by whole buffers of
  about 20 ps, so in flat timing at SS its partitions' registers lie from
  3.9 ps ahead of to 9.8 ps behind the top's flops, against 11.5 to 14.9 ps
  ahead in the 1.06 GHz grade (run 019).
- The root padding of the 1.2 GHz grade aims at release 1.2's figure on
  placement estimates after the tree, which over five layouts came within
  about 5 ps of the routed figure; the clock report's bar judges the result.
- The 1.2 GHz grade's top hold at FF is +8.9 ps (1.06 GHz: +10.8 ps), after
  the ECO stage mended one end at -0.2 ps.
- The whole-top SLVT bar cannot fail while both levels pass theirs, since
  the whole top is a weighted mean of the two; its bad-input case fails only
  beside a partition miss.
- The IR check's guard against activity at another period reads the
  testbench's clock line, and fails if that line changes.

- The top's DRC check runs on 96 of the die's 480 windows, as the command
  draws them. The router's own check and the routing check cover the whole
  die.
- IR figures and the timing of paths through the SRAMs are estimates, since
  the SRAM views are typical only. The IR activity leaves out glitches.
- The SRAM macros have no layout in the GDS, because the kit's macros come
  as abstracts only; the chip's GDS must take the real macros.
- Three control mutants survive at the top within the bars: the drain's
  high-word buffer (proved equal from reset), the partition BIST engine
  clock enable (caught by the latency run, which may probe inside) and
  link 3's `predicate_due`, which only slows a link that reads alone.
- The skew target of release 1.2 (25 ps at SS) is reported by
  `make clock-report`, which holds no bar on it.
- The clock report failed once on a trial layout with one loaded driver
  without parasitics, and passed when run again on the same files; the
  cause was not found (run 017).
- The top's hand-off view reads the page inputs' hold up to 4.6 ps better
  than the netlist (release 1.1: within 1.7 ps); the cause was not traced.
- With the crosstalk cures off, no step of the flow and no check looks at
  noise on the wires over the SRAMs and partitions; the sign-off timing
  does not count it either.
- The 1.06 GHz grade's partition keeps the settings of release 1.1
  (crosstalk cures on, no delay cells for hold), and its partitions'
  registers run 11.5 to 14.9 ps ahead of the top's; only the 1.2 GHz grade
  carries the cures and the clock targets.
- The top's derate on the partition views covers their clock-to-output
  error and gives their hold checks 5% against the 3.1% that run 012
  measured on one layout (run 014). Setup and recovery checks into the
  partitions read up to 2 ps optimistic on the views. Flat timing, which
  times these paths without the views, covers both on each layout; the
  path-by-path comparison of run 012 was not repeated on run 014's or run
  017's.

The design review table in `doc/design_review.rst` gives the state of each
review case, and `signoff/pending` lists every miss with its figure.
