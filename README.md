# fogbank-dfe

fogbank-dfe is a columnar scan decode-and-filter engine for a
computational-storage controller. It takes column pages on a 256-bit
valid/ready page port, decodes frame-of-reference delta blocks and run-length
blocks in four identical lane partitions (`fogbank_part`, 10 lanes each),
evaluates a range predicate on every value and returns one selection bit per
row on a 128-bit valid/ready selection port. It is built in ASAP7 at
1.06 GHz (0.943 ns) with 16 SRAM macros, memory BIST and an IEEE 1149.1 TAP.

![Top level after placement](doc/images/fogbank_top_place.png)

The top after placement: the top region with its page buffers (north) and
selection buffers (south) at the west end, then `u_part0` to `u_part3`.

**Status: not signed off.** Both levels are synthesized and placed at the
real clock. Clock tree, routing, GDS and the whole sign-off run are not done
yet (section "Open").

## Targets and results

Layout figures come from run 002, a clean CI build of commit `9fdaeac`, and
bench and mutant figures from the sign-off command's bench and mutant checks
on commit `cc66d4a`. Later commits change no RTL. The runs are recorded in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | placed, ideal clocks: partition WNS +42.8 ps, top +94.6 ps, TNS 0 | run 002 |
| Running-total loop | one cycle at 0.943 ns | +87.7 ps after placement | run 002 |
| Longest link | one cycle, register at both ends | +257.2 ps to `u_part3` after placement | run 002 |
| Sustained rate | at least 0.99 of 4 x LANES values per cycle | 40.0 of 40 (ratio 1.000), LANES = 10 | CI bench, `workload` |
| Stream at b = 8 (review DR-03) | at least 0.97 of its bound | 25.5 of 30.9 values per cycle (0.826), **open** | CI bench, `stream_b8` |
| Cells | partition about 24,000 (limit 48,000), top about 16,000 (limit 32,000) | partition 14,361, top 17,806 at synthesis | run 002 |
| Utilization | 52% starting figure | partition 51.9% at floorplan, 53.6% placed; top region 51.8% and 57.7% | run 002 |
| Channels | at most 12 um | 8.0 to 8.05 um | run 002 |
| SLVT share | at most 28% of cells | 0% (RVT and LVT only) | run 002 |
| Scan chains | about 1,100 flops each | partition 829, top 1,248, **open** | run 002 |
| Free M6 tracks over a partition | room for the link and return wires | 1,231 tracks, 449 wires over `u_part0` | run 002 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 19 of 20 | CI |
| Equivalence | placed partition netlist equal to RTL | equivalent | CI |
| Latency | at most 16 cycles | planned 13, **not measured** | |
| IR drop | at most 3% per rail at 1.25 times peak | **not measured** | |
| Hold | met at FF with 8 ps uncertainty | **not repaired yet** (-6.3 ps before the clock tree) | run 002 |

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs the sign-off
command's lock, design, bench and mutant checks on both levels, synthesizes
and places the partition and the top, proves the placed partition netlist
equal to its RTL, holds the placed layouts to the floorplan and scan plan,
runs the early sign-off checks on both levels, and sees every own check fail
on a broken input. Tool versions and which tool runs each step are in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `part/`, wrappers in `lib/`, memory models in `models/` |
| `tb/`, `tests/`, `model/` | testbench, generated cases with their generator, Python reference model |
| `doc/` | specification, formats, interface, integration notes, review table |
| `flow/` | constraints, floorplan generator, layout scripts, own checks |
| `tools/` | synthesis, place-and-route and equivalence settings |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | table of runs and a record of each deciding run |

## Closed

- Specification, formats, interface and integration notes, review table.
- Reference model, generated cases, self-checking testbench of 11 runs,
  passing on both levels, with mutants in CI.
- Full-size RTL at 10 lanes, constraints by mode and level, synthesis, a
  floorplan derived from the synthesized area, power grid, scan, and both
  levels placed at 0.943 ns within the slow corner's timing.
- CI in about 16 minutes from a clean checkout.

## Open

- The stream at b = 8 reaches 0.826 of its bound against 0.97: the page port
  stands idle about 16 cycles of each 58-word page. It is the goal
  `bench_b8_ratio` in the top's sign-off configuration and stands in
  `signoff/pending`.
- The top's four scan chains hold up to 1,248 flops against about 1,100,
  because the top has 4,999 scan flops and four of the twenty scan ports
  (`signoff/pending`).
- Two mutants survive (29 of 30 and 19 of 20 are caught): the discard
  count crossing's acknowledge, which no zero-delay simulation can show, and
  the drain's high-word capture, whose escape is not yet understood. Run 003
  in `runs/` has both.
- Not built yet: clock trees, hold repair, routing, GDS, per-corner views of
  the routed partition, the bump array and M9, IR analysis, the latency
  simulation, the scan shift simulation, the four-state check, flat timing
  and the whole sign-off run. The partition's timing view at the top is one
  placed estimate, derated by 10%.
- The design review table in `doc/design_review.rst` gives the state of each
  review case.
