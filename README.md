# fogbank-dfe

fogbank-dfe is a columnar scan decode-and-filter engine for a
computational-storage controller. It takes column pages on a 256-bit
valid/ready page port, decodes frame-of-reference delta blocks and run-length
blocks in four identical lane partitions (`fogbank_part`, 10 lanes each),
evaluates a range predicate on every value and returns one selection bit per
row on a 128-bit valid/ready selection port. It is built in ASAP7 at
1.06 GHz (0.943 ns) with 16 SRAM macros, memory BIST and an IEEE 1149.1 TAP.

![Top level after routing](doc/images/fogbank_top_final.png)

The routed top: the top region with its page buffers (north) and selection
buffers (south) at the west end, then `u_part0` to `u_part3`, with 8 um
channels between them. The upper metals are hidden.

**Status: not signed off.** Both levels are routed to GDS. The partition
gives `SIGNOFF PASS` and the top `SIGNOFF OPEN`, whose one open item is the
goal on the b = 8 stream (section "Open"). The RTL is frozen (section "RTL
freeze").

## Targets and results

Figures come from run 006 (`runs/006_final_runs.rst`): both levels rebuilt
from commit `d370e58` into an empty build folder by the steps of
`make signoff`, run one by one: the layouts, the sign-off command's whole
run at each level, and the project's own checks (`make own-checks`). Later
commits change no RTL, constraint or layout script, except that the flow's
finishing step now runs only for a new route. A clean `make signoff` of commit
`1905a11` in a fresh clone then gave the same verdicts, with the command's
record check passing at both levels, a byte-identical top DEF and the same
own check figures. Figures that rest on the SRAMs' typical-only views are
estimates. The two scan rows come from the later layout with six top chains
(section "RTL freeze"), whose partition is byte-identical to run 006's. The
runs are listed in [runs/](runs/runs.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | partition +32.8 ps, top +56.1 ps with the partitions' views; flat across the hierarchy +27.8 ps | sign-off slack, `make flat-timing` |
| Hold | met at SS and FF with 8 ps uncertainty | partition +8.8 ps, top +8.1 ps (FF); flat +8.0 ps | sign-off slack, `make flat-timing` |
| Scan shift | 100 MHz | setup +911.9 ps (partition), +719.1 ps (top); all 22 chains shift | sign-off slack, `make netlist-sims` |
| Sustained rate | at least 0.99 of 4 x LANES values per cycle | 40.0 of 40 (ratio 1.000), LANES = 10 | bench `workload` |
| Stream at b = 8 (review DR-03) | at least 0.97 of its bound | 27.8 of 30.9 values per cycle (0.901), **open** | bench `stream_b8` |
| Latency | at most 16 cycles without contention | 13 to 15 cycles on an idle engine (17 under contention) | `make latency` |
| IR drop | at most 3% per rail at 1.25 times peak | 1.90% (VDD), 1.79% (VSS), estimate; command at peak: partition 0.29% of 0.6%, top 1.35% of 1.8% | `make ir`, sign-off ir |
| Utilization | 52% starting figure | floorplan 51.8% (partition and top region); routed 56.3% partition, 67.5% top region, 55.5% whole top | `make layout-metrics` |
| Channels | at most 12 um | 8.0 to 8.05 um | `make layout-metrics` |
| SLVT share | at most 28% of cells | 0% (RVT and LVT only) | `make layout-metrics` |
| Clock tree | skew and insertion reported | partition 168 to 221 ps, skew 15.6 ps; top 305 to 388 ps, skew 24.1 ps; partitions 4 to 8 ps from the top's registers (slow corner) | `make clock-report` |
| Scan chains | about 830 flops each, at most 840 | partition 828 and 829, top 832 and 833 | `make netlist-sims`, floorplan check |
| Four-state reset | no control output unknown after reset | none, both levels | `make netlist-sims` |
| Cells | partition about 24,000 (limit 48,000), top about 16,000 (limit 32,000) | partition 14,440 at synthesis (16,475 placed), top 18,107 at synthesis (30,428 placed) | sign-off size |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Mutants | 85% of 30 and 70% of 20 caught | partition 90% and 95%, top 96.7% and 90% | sign-off mutants |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passes at both levels (the top's deck runs on 96 of 480 windows a draw; four draws passed) | sign-off drc, lvs |

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, takes the
partition to GDS and writes its views, places the top, proves the placed
partition netlist equal to its RTL, holds the placed layouts to the
floorplan and scan plan, runs the early sign-off checks on the placed
partition and the placed top, and sees the floorplan and supply checks fail
on broken inputs. A clean run of commit `5943a0a` took 19.5 minutes on four
threads, and one of `38398c5` 18.7 minutes.

```
make signoff
```

rebuilds both levels from a clean checkout to GDS, runs the sign-off command
on the partition and then on the top, and runs the project's own checks
(`own-checks`: flat timing, clock report, layout metrics, scan shift and
four-state netlist simulations, IR drop at 1.25 times peak, latency), each
with a run on a broken input that must fail. It runs outside CI. From a clean
clone of commit `1905a11` it took 37 minutes on eight threads, most of it in
the two sign-off runs, and exited 0: the partition `SIGNOFF PASS`, the top
`SIGNOFF OPEN` (the b = 8 goal), every own check passing. Tool
versions and which tool runs each step are in [tools/README.rst](tools/README.rst).

Hand-off views are written to `build/fogbank_part/final/` (DEF, GDS,
netlist, SPEF, SDC), `build/fogbank_part/abstract/` (LEF, Liberty for each
corner) and `build/fogbank_top/final/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `part/`, wrappers in `lib/`, memory models in `models/` |
| `tb/`, `tests/`, `model/` | testbenches, generated cases with their generator, Python reference model |
| `doc/` | specification, formats, interface, integration notes, review table, layout and IR pictures |
| `flow/` | constraints, floorplan and bump generators, layout scripts, own checks |
| `tools/` | synthesis, place-and-route, simulation and equivalence settings |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | table of runs, a record of each deciding run, the sign-off record |

The pictures in `doc/images` are generated: the layouts by
`make picture-final-top` (and `picture-top`, `picture-part` after
placement), the IR maps by `make ir` (copied from `build/ir`).

## RTL freeze

The RTL is frozen at commit `d370e58`. From here an RTL change needs a reason
from a report, a review or a failing test. A change since widens the
top's scan ports to 22 for six top chains, because the floorplan check
reported top chains of 1,249 flops against the partitions' 829. The outline
was derived at 52% utilization (51.8% in both regions) and is now fixed in
the floorplan script, so a change in cell count shows as utilization:

| Level | Die (um) | Area (um2) |
|---|---|---|
| `fogbank_top` | 474.552 x 97.200 | 46,126.5 |
| `fogbank_part` | 77.328 x 92.880 | 7,182.2 |

## Closed

- Specification, formats, interface and integration notes, review table.
- Reference model, generated cases, self-checking testbench of 11 runs and
  100% line and branch coverage at both levels, in CI with mutants.
- Both levels routed to GDS: scan stitched by location, clock trees balanced
  against the partitions' insertion delay, a bump array of two rows at
  50 um with M7 to M9, no routing overflow and no DRC violation.
- The partition's own abstract (straps only on M6) and a Liberty view for
  each corner, each written in a session of its own.
- Whole sign-off runs at both levels (run 006). The partition passes.
- The project's own checks, each seen to fail on a broken input.
- RTL freeze, with the outline above.

## Open

- The stream at b = 8 reaches 0.901 of its bound (27.8 of 30.9 values per
  cycle) against the goal of 0.97 (review DR-03, `bench_b8_ratio` in
  `signoff/pending`). A page takes 64.4 cycles for 58 words, because each
  single-port page buffer carries both the landing page and the link reads of
  the page before, and blocks are dealt only once their page has landed. The
  goal needs a third page buffer, dual-port buffers or dealing while a page
  lands, which changes the architecture and needs a review first.
- The top's DRC check runs on 96 of the die's 480 windows, as the command
  draws them. The whole run's draw and three more (`--only drc --seed 2`,
  `3` and `4` on the layout of run 006) passed, but these draws overlap and
  do not cover the whole die. The router's own check and the routing check
  cover the whole die.
- IR figures and the timing of paths through the SRAMs are estimates, since
  the SRAM views are typical only. The IR activity leaves out glitches.
- Three mutants survive at the top: the discard count's acknowledge
  synchroniser (#25), which no zero-delay simulation can show, the drain's
  high-word capture (#104), shown equivalent from reset by reasoning but not
  proved within the command's time, and the partition BIST's engine clock
  enable (#98), which only changes power. The bars pass.
- The bench's latency and workload runs start registers at 0 in the
  simulator, because the top's own RTL assertions fire on a four-state start
  before reset. The partition's assertions wait for the first reset; the
  top's do not yet.

The design review table in `doc/design_review.rst` gives the state of each
review case, and `signoff/pending` lists every miss with its figure.
