.. ===========================================================================
.. release_notes.rst
.. Releases of fogbank-dfe and their runs
.. ===========================================================================

=========================
fogbank-dfe Release Notes
=========================

fogbank-dfe is a columnar scan decode-and-filter engine in ASAP7, built as
four identical lane partitions (``fogbank_part``) under a shared top
(``fogbank_top``). A release is one commit from which a fresh clone, with an
empty build folder, rebuilds every level to GDS, signs it off and writes the
hand-off views. Releases 1.0 to 1.2 carry the 1.06 GHz grade, release 1.3
adds the 1.2 GHz grade, release 1.4 adds the range-invert ECO to both,
release 1.5 bounds crosstalk, release 1.6 mends five faults of the top's
RTL and release 1.7 repairs the 1.2 GHz top's link wires for crosstalk.
Run numbers are those of the Table of Runs, which also holds each run's
record.

1 Release 1.0
=============

Release 1.0 is commit ``96d2bdd`` (run 013). It holds both levels routed to
GDS with an ECO stage after routing, which mended a real hold miss in run
007 and found nothing to mend in runs 011 and 014. The b = 8 stream reaches
0.983 of its bound, since each page is walked and dealt while it lands
inside the two single-port page buffers (run 011). The hand-off views of
both levels come with their agreement checks (run 009), MBIST and the TAP
were simulated on the routed netlists (run 010), and the mutants that
survived run 006 got tests (run 008). Whole sign-off runs gave
``SIGNOFF PASS`` at both levels in runs 011 and 014 and in the release runs
013 and 015.

A fresh clone of ``96d2bdd`` ran the steps of Table 1 on eight threads. The
same commit passed CI from a fresh clone in 22.4 minutes.

======================================  ========  ============================================
Step                                    Minutes   Verdict
======================================  ========  ============================================
``make signoff``                        49.9      exit 0: ``fogbank_part`` ``SIGNOFF PASS``
                                                  (29 passed), ``fogbank_top``
                                                  ``SIGNOFF PASS`` (30 passed, record check
                                                  included), every own check passing
``make handoff``                        1.4       exit 0: 22 views and the manifest
``make handoff-checks``                 2.1       exit 0: pins of both levels, the top's view
                                                  within 5 ps of the netlist in 32 group
                                                  checks (at most 1.4 ps off)
``make handoff-sims``                   24.2      exit 0: every run passes
``signoff run --release``, partition    10.0      ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, top          20.8      ``SIGNOFF PASS`` (30 passed)
======================================  ========  ============================================

Release 1.0 had six top scan chains of 930 or 931 flops on
``scan_in[21:0]``, against the 840 that the floorplan check allows, a miss
that stood in the pending list. Its partition views had a hold derate of 3%.

2 Release 1.1
=============

Release 1.1 is commit ``46ab819``, and stays buildable from it. It lays the
top out again with a seventh scan chain on the port pair ``scan_in[22]``,
``scan_out[22]``. The top's seven chains hold 797 or 798 flops on
``scan_in[22:0]``, so no chain is longer than a partition's 829 (run 014).
The partition views' hold derate rises to 5% (run 014). The top's views all
change, and the partition's layout is the same.

A fresh clone of it (run 015) ran the steps of Table 2 on eight threads,
one step after another.

======================================  ========  ============================================
Step                                    Minutes   Verdict
======================================  ========  ============================================
``make signoff``                        48.7      exit 0: partition and top ``SIGNOFF PASS``,
                                                  record check included, every own check
                                                  passing
``make handoff``, ``handoff-checks``    3.0       exit 0: 22 views with a manifest; pins match
                                                  the GDS at both levels, the top's view
                                                  within 1.7 ps of the netlist
``make handoff-sims``                   23.1      exit 0: MBIST with a stuck bit in each macro
                                                  type, TAP and workload, from X and from
                                                  three random starts, at both levels
``signoff run --release``, partition    10.7      ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, top          27.6      ``SIGNOFF PASS`` (30 passed)
======================================  ========  ============================================

The layouts are byte-identical to those of run 014. The same commit passed
CI from a fresh clone in 19.5 minutes. The hand-off views are in
``build/handoff`` (Integration Notes, section 8).

The top's derate on the partition views covers their clock-to-output error
and gives their hold checks 5% against the 3.1% that run 012 measured on
one layout (run 014). Setup and recovery checks into the partitions read up
to 2 ps optimistic on the views. Flat timing, which times these paths
without the views, covers both on each layout. The path-by-path comparison
of run 012 was not repeated on the layouts of run 014 or run 017.

3 Release 1.2
=============

Release 1.2 recovers area and power at the top without giving away margin.
Run 016 broke the cells that layout added to the release 1.1 top into
classes, and run 017 traced each class to its cause and changed the top's
layout only:

- The router's cures for crosstalk noise, which had buffered about 6,200
  nets into or over the SRAMs and partitions, are off (Tools, section 7),
  since the sign-off timing counts no crosstalk.
- The top's scan chains are regrouped by clock leaf after the tree, and the
  kit's delay cells serve hold repair alone.
- The tree builder is held to a skew limit, and ``scan_en`` gets a planned
  tree with one trunk per region and partition.
- The layout constraints keep 10 ps more hold on the input ports, where
  sign-off and flat timing read worse than repair.

The release targets became goals and own-check bars. Release 1.2 is commit
``90d947a``. A fresh clone of it (run 018) ran the steps of Table 3 on
eight threads, one step after another.

======================================  ========  ============================================
Step                                    Minutes   Verdict
======================================  ========  ============================================
``make signoff``                        53.7      exit 0: partition and top ``SIGNOFF PASS``,
                                                  record check included, every own check
                                                  passing
``make handoff``, ``handoff-checks``    3.0       exit 0: 22 views with a manifest; pins match
                                                  the GDS at both levels, the top's view
                                                  within 4.6 ps of the netlist
``make handoff-sims``                   21.1      exit 0: MBIST with a stuck bit in each macro
                                                  type, TAP and workload, from X and from
                                                  three random starts, at both levels
``signoff run --release``, partition    10.4      ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, top          22.5      ``SIGNOFF PASS`` (30 passed)
======================================  ========  ============================================

Its layouts are byte-identical to those of run 017, and the same commit
passed CI from a fresh clone in 22.6 minutes on four threads. Table 4 gives
the release 1.1 figures that changed, beside those of release 1.2.

==================================  ======================  ======================
Figure                              Release 1.1 (run 015)   Release 1.2 (run 018)
==================================  ======================  ======================
Top placed cells                    33,268                  24,003
Cells added in layout at the top    13,786                  4,610
Top region utilization              74.7%                   63.4%
Skew of the top's registers (SS)    38.8 ps                 22.7 ps
Top registers' insertion (SS)       312 to 406 ps           374 to 457 ps
Top logic power                     13.82 mW                11.46 mW
Total power                         144.75 mW               142.39 mW
Top setup (SS), hold (FF)           +56.3, +7.2 ps          +63.6, +10.8 ps
Flat hold (FF)                      +7.5 ps                 +11.1 ps
Top shift setup                     +733.1 ps               +746.1 ps
==================================  ======================  ======================

The partition's layout and views are those of release 1.1, and the top's
views all change. The hand-off views are in ``build/handoff`` (Integration
Notes, section 8).

Four findings of this work stay open. With the crosstalk cures off, no
step of the flow and no check looks at noise on the wires over the SRAMs
and partitions, and the sign-off timing does not count it either. The skew
target of release 1.2 (25 ps at SS) is reported by ``make clock-report``,
which holds no bar on it. The clock report failed once on a trial layout
with one loaded driver without parasitics, and passed when run again on the
same files. The cause was not found (run 017). The top's hand-off view
reads the page inputs' hold up to 4.6 ps better than the netlist (release
1.1: within 1.7 ps), and the cause was not traced.

4 Release 1.3 and the 1.2 GHz Grade
===================================

Release 1.3 carries both grades: the 1.06 GHz grade of release 1.2,
unchanged in its layouts, and the 1.2 GHz grade of run 019. Release 1.3 is
commit ``2ce06ef``.

4.1 The 1.2 GHz grade
---------------------

The grade closes the same RTL at 0.833 ns and drops into the 1.06 GHz
grade's place: the same outline, pins, bumps, macros, ``LANES`` = 10 and
latency, and the same mean port-register arrival of ``clk`` within 10 ps at
every corner (Specification, section 15; Integration Notes, section 10).
Run 019 laid it out attempt by attempt:

- At 0.833 ns, release 1.2's flow with RVT and LVT cells met setup after
  the tree at both levels (partition +14.0 ps, top +39.2 ps after routing),
  so no RTL change was needed. The misses were in the clock.
- SLVT is left to the layout's repair, which swaps it in on failing paths
  alone (4.4% of the partition's cells, 6.6% of the top's). Synthesis with
  SLVT spread it over 11% of the partition and routed with half the slack.
- The partition takes the top's cures of release 1.2 (planned ``scan_en``
  tree, chains regrouped by clock leaf, delay cells for hold), which took
  its hold cells from about 1,100 to about 300. The router's crosstalk
  cures added nothing there and stay on.
- The top's tree is held to leaves of 44 sinks, padded at its root to
  release 1.2's insertion, and each partition's clock pin is delayed to the
  partition's mean register insertion, since the tree builder balanced the
  partitions' latest registers and left them 14 to 24 ps early.

Both levels of the grade gave ``SIGNOFF PASS``, recorded, with the grade's
locked limits and its own bars in the own checks (power, SLVT share of each
level and of the whole top, clock insertion at three corners). The two
grades' LEF were compared, and review rows G-01 to G-05 were closed. A
clean clone of ``0755130``, the first commit with the grade, passed CI in
25.3 minutes. The grade's design descriptions
(``designs/fogbank_part_1200.json``, ``designs/fogbank_top_1200.json``) are
generated by ``flow/grade_designs.py`` from those of the released grade,
with ``clk`` at 0.833 ns.

The grade's partition clock pins are delayed by whole buffers of about
20 ps, so in flat timing at SS its partitions' registers lie from 3.9 ps
ahead of to 9.8 ps behind the top's flops, against 11.5 to 14.9 ps ahead in
the 1.06 GHz grade (run 019). The 1.06 GHz grade's partition keeps the
settings of release 1.1 (crosstalk cures on, no delay cells for hold), and
only the 1.2 GHz grade carries the cures and the clock targets. The root
padding aims at release 1.2's figure on placement estimates after the tree,
which over five layouts came within about 5 ps of the routed figure, and
the clock report's bar judges the result. The grade's top hold at FF is
+8.9 ps (1.06 GHz: +10.8 ps), after the ECO stage mended one end at
-0.2 ps.

4.2 Release run
---------------

A fresh clone of ``2ce06ef`` (run 020) ran the steps of Table 5, both grades
side by side on six threads each, each grade one step after another.

======================================  =========  =========  ========================================
Step                                    1.06 GHz   1.2 GHz    Verdict
                                        (minutes)  (minutes)
======================================  =========  =========  ========================================
``make signoff`` (``GRADE=1200``)       75.5       76.3       exit 0: partition and top
                                                              ``SIGNOFF PASS``, record check included,
                                                              every own check passing
``make handoff``, ``handoff-checks``    2.9        3.1        exit 0: 22 views with a manifest; pins
                                                              match the GDS at both levels, the top's
                                                              view within 4.6 ps (1.06 GHz) and 2.9 ps
                                                              (1.2 GHz) of the netlist
``make handoff-sims``                   24.3       24.6       exit 0: MBIST with a stuck bit in each
                                                              macro type, TAP and workload, from X and
                                                              from three random starts, at both levels
``signoff run --release``, partition    15.8       18.0       ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, top          36.7       35.0       ``SIGNOFF PASS`` (30 passed)
``make handoff-compare-grades``         0.1 (both             exit 0: 449 pins and 607 shapes
                                        grades)               compared, no difference; fails on each
                                                              of nine broken copies
======================================  =========  =========  ========================================

The layouts of both grades are byte-identical to those of runs 018 and 019,
and the same commit passed CI from a fresh clone in 31.7 minutes. Release
1.2 (``90d947a``) predates the grade's locked limits, so its lock check now
fails on them, and release 1.3 takes its place.

4.3 Targets and results
-----------------------

Table 6 gives the targets of release 1.3 against its measured results. The
1.06 GHz figures come from the release run 018 of commit ``90d947a``:
``make signoff`` from a fresh clone, with the sign-off command's whole run
at each level and the own checks. The grade's commits since then leave its
layouts byte-identical (run 019). The 1.2 GHz figures come from run 019 at
commit ``11b315f`` (layout files as of ``6fd10ca``): both levels built in
the main build folder, the sign-off command's whole run at each level,
recorded with ``--record``, and ``make own-checks GRADE=1200``. Release run
020 rebuilt both grades from a fresh clone of ``2ce06ef`` with
byte-identical layouts, so these figures stand for release 1.3. Figures
that rest on the SRAMs' typical-only views are estimates.

.. list-table:: Table 6. Targets and results of release 1.3
   :header-rows: 1
   :widths: 14 24 24 22 16

   * - Target
     - Specification
     - 1.06 GHz grade
     - 1.2 GHz grade
     - Check
   * - Core clock
     - 0.943 ns or 0.833 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup
       uncertainty
     - partition +32.8 ps, top +63.6 ps with the partitions' views; flat
       +27.8 ps
     - partition +30.1 ps, top +58.0 ps; flat +22.9 ps
     - sign-off slack, ``make flat-timing``
   * - Hold
     - met at SS and FF with 8 ps uncertainty
     - partition +8.8 ps, top +10.8 ps (FF); flat +11.1 ps
     - partition +9.5 ps, top +8.9 ps (FF); flat +8.9 ps
     - sign-off slack, ``make flat-timing``
   * - Scan shift
     - 100 MHz, every chain at most 840 flops
     - setup +911.9 ps (partition), +746.1 ps (top); all 23 chains shift
     - +803.0 ps, +611.7 ps; all 23 chains shift
     - sign-off slack, ``make netlist-sims``
   * - Sustained rate
     - at least 0.99 of 4 x LANES values per cycle; 39.6 at 1.2 GHz
     - 40.0 of 40 (ratio 1.000), LANES = 10
     - 40.0 of 40, 48.0 billion values per second
     - bench ``workload``, goals
   * - Stream at b = 8
     - at least 0.97 of its bound
     - 0.983 (0.979 after a slow block on each partition)
     - 0.983
     - bench ``stream_b8``, sign-off goal
   * - Latency
     - at most 16 cycles without contention
     - 13 to 15 cycles idle (18 under contention)
     - the same RTL: 13 to 15
     - ``make latency``
   * - IR drop
     - at most 3% per rail at 1.25 times peak
     - 1.90% (VDD), 1.78% (VSS), estimate; command at peak: partition 0.29%
       of 0.6%, top 1.34% of 1.8%
     - 2.19%, 2.06% with the grade's macro charges; command: 0.35%, 1.52%
     - ``make ir``, sign-off ir
   * - Utilization
     - top region at most 70% after routing
     - 56.3% partition, 63.4% top region, 49.2% whole top
     - 56.1%, 63.3%, 49.0%
     - ``make layout-metrics``, ``make added-cells``
   * - Channels
     - at most 12 um
     - 8.0 to 8.05 um
     - the same outline
     - ``make layout-metrics``
   * - SLVT share
     - at most 28% of cells at each level and of the whole top
     - 0% (RVT and LVT only)
     - partition 4.4%, top 6.6%, whole top 5.0%
     - ``make layout-metrics``
   * - Clock insertion
     - reported; at 1.2 GHz the mean port-register arrival within 10 ps of
       release 1.2's
     - clock arrival 410.8, 291.1, 223.5 ps at SS, TT, FF; port registers
       416.2, 293.4, 224.1 ps (clock report)
     - 411.8, 293.9, 227.2 ps; port registers 413.4, 295.1, 227.8 ps
     - sign-off clocks, ``make clock-report``
   * - Skew
     - reported; top registers at most 25 ps apart at SS
     - top 22.7 ps; partitions' registers 11.5 to 14.9 ps ahead of the top's
       (flat, SS)
     - top 22.7 ps (command); partitions' registers 3.9 ps ahead to 9.8 ps
       behind the top's
     - ``make clock-report``
   * - Four-state reset
     - no control output unknown after reset
     - none, both levels
     - none, both levels
     - ``make netlist-sims``
   * - Cells
     - partition limit 48,000, top limit 32,000; 1.06 GHz top at most 29,000
       placed
     - partition 16,475 placed, top 24,003 (4,610 added in layout)
     - partition 16,369, top 24,263
     - sign-off size and goals, ``make added-cells``
   * - Power
     - 1.06 GHz: top logic at most 13.0 mW, total at most 144.7 mW; 1.2 GHz:
       15.0 and 170 mW
     - top logic 11.46 mW, total 142.39 mW; partition 25.66 mW
     - top logic 12.91 mW, total 160.76 mW; partition 28.95 mW
     - sign-off power and goals, ``make added-cells``
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30 and 70% of 20 caught
     - 100%, 100%; partition 90% and 95%, top 100% and 85%
     - 100%, 100%; partition 90% and 95%, top 100% and 85%
     - sign-off coverage, mutants
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations, LVS passes at both levels (the top's deck on 96 of 480
       windows a draw)
     - the same
     - sign-off drc, lvs

5 Release 1.4
=============

5.1 The range-invert ECO
------------------------

Release 1.4 is release 1.3's routed databases of both grades with the
range-invert ECO made in them, signed off under configurations of its own
(``fogbank_part_invert``, ``fogbank_top_invert``,
``fogbank_part_1200_invert``, ``fogbank_top_1200_invert``). The released
RTL, testbench, cases, model and layout scripts are unchanged. A descriptor
with bit 6 set selects the rows outside its range,
``(lo <= v <= hi) XOR invert`` for every row inside a block's value count.
Bit 5 stays reserved, IDCODE is unchanged, and a host tells the releases
apart by one configuration packet with bit 6 set (Interface, section 9).
Ports, pins, LEF, latency and throughput are release 1.3's. The ECO adds 27
cells to each partition and 38 to the top: flag flops beside the signed
flops on the same gated clocks, XORs on the lane results behind their
register, the reserved-bit check and link bit 62 (Specification, section
16). The ECO's cases are folded into the released workload, core-reset and
TAP-reset cases behind the released traffic, since the bench takes at most
twelve runs.

5.2 Results beside release 1.3
------------------------------

Table 7 gives the figures of run 021 at commit ``f6ef95a``: the sign-off
command's whole run at each ECO configuration, recorded with ``--record``,
and the own checks on the edited levels. Release 1.3's figures are those of
Table 6.

.. list-table:: Table 7. Release 1.4 beside release 1.3
   :header-rows: 1
   :widths: 20 20 12 15 12 15

   * - Figure
     - Target
     - 1.06 GHz, 1.3
     - 1.06 GHz, 1.4
     - 1.2 GHz, 1.3
     - 1.2 GHz, 1.4
   * - Sign-off
     - ``SIGNOFF PASS``
     - both levels
     - both ECO configurations
     - both levels
     - both ECO configurations
   * - Cells added by the ECO
     - at most 2%: 329 and 480; 327 and 485
     -
     - partition 27, top 38
     -
     - 27, 38
   * - Start cells moved, removed
     - none
     -
     - none (fillers removed: 37, 61)
     -
     - none (40, 63)
   * - Setup, partition and top (SS)
     - at most 5 ps below 1.3
     - +32.8, +63.6 ps
     - +32.8, +63.6 ps
     - +30.1, +58.0 ps
     - +30.1, +58.4 ps
   * - Hold, partition and top (FF)
     - at least +5 ps
     - +8.8, +10.8 ps
     - +6.1, +10.9 ps
     - +9.5, +8.9 ps
     - +9.5, +8.9 ps
   * - Flat setup (SS), hold (FF)
     - at least +22.8 or +17.9 ps, and +5 ps
     - +27.8, +11.1 ps
     - +27.8, +7.1 ps
     - +22.9, +8.9 ps
     - +22.9, +8.9 ps
   * - Power, total and top logic
     - 144.7 and 13.0 mW; 170 and 15.0 mW
     - 142.39, 11.46 mW
     - 142.50, 11.57 mW
     - 160.76, 12.91 mW
     - 160.86, 13.03 mW
   * - IR drop at 1.25 times peak, VDD and VSS
     - at most 3%
     - 1.90%, 1.78%
     - 1.90%, 1.78%
     - 2.19%, 2.06%
     - 2.19%, 2.06%
   * - Top region utilization
     - at most 70%
     - 63.4%
     - 63.5%
     - 63.3%
     - 63.4%
   * - SLVT share, whole top
     - at most 28%
     - 0%
     - 0%
     - 5.0%
     - 5.0%
   * - Longest scan chain
     - at most 840 flops
     - 829
     - 833
     - 829
     - 833
   * - Port registers' ``clk`` arrival, SS
     - within 10 ps of release 1.2's
     - 416.2 ps
     - 416.3 ps
     - 413.4 ps
     - 413.4 ps
   * - Sustained rate, b = 8 ratio
     - 0.99 of 40; 0.97
     - 40.0, 0.983
     - 40.0 over a window with ``invert`` pages, 0.983
     - 40.0, 0.983
     - 40.0, 0.983
   * - Latency, idle
     - at most 16 cycles
     - 13 to 15
     - 13 to 15
     - 13 to 15
     - 13 to 15
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100%; 90%, 95% and 100%, 85%
     - the same
     - the same
     - the same
   * - LEF of each level
     - release 1.3's
     -
     - equal in outline and all 153 and 449 pins
     -
     - the same; both grades' tops equal

5.3 Release run
---------------

Release 1.4 is commit ``9969e96``. A fresh clone (run 021) ran the steps of
Table 8, both grades side by side on six threads each, each grade one step
after another. ``make signoff`` ran at ``cf31b7e``. All four ECO
configurations gave ``SIGNOFF PASS`` with the record check, and every own
check on the edited levels passed, but two own checks failed on faults of
their own: the rebuild check's digests then held the GDS, which records its
write time, and the bad-input cases read release 1.3's sign-off report.
``9969e96`` fixed both. The clone was fast-forwarded to it, both checks
passed there at each grade, and the remaining steps ran there. No commit in
between changes an input of the sign-off runs.

.. list-table:: Table 8. Release 1.4 from a fresh clone
   :header-rows: 1
   :widths: 38 9 9 40

   * - Step
     - 1.06 GHz (minutes)
     - 1.2 GHz (minutes)
     - Verdict
   * - ``make signoff`` (``GRADE=1200``), at ``cf31b7e``
     - 84.0
     - 85.8
     - both ECO configurations ``SIGNOFF PASS`` (30 and 31 passed, record
       check included); own checks on the edited levels pass; two own-check
       faults, fixed at ``9969e96``
   * - ``make base-identical own-checks-invert-fail-on-bad-input``, at
       ``9969e96``
     - under 3
     - under 3
     - exit 0: release 1.3 rebuilt byte for byte; each own check fails on its
       broken input
   * - ``make handoff-invert``, ``handoff-checks-invert``
     - 4.7
     - 6.5
     - exit 0: 22 views with a manifest; pins match the GDS, the top's view
       within 5 ps of the netlist in all 32 group checks
   * - ``make handoff-checks-invert-fail-on-bad-input``
     - 6.2
     - 5.9
     - exit 0
   * - ``make handoff-compare-invert``
     - 0.0
     - 0.0
     - exit 0: each level's LEF equal to release 1.3's (153 and 449 pins)
   * - ``make handoff-sims-invert``
     - 57.6
     - 55.9
     - exit 0: all 8 runs pass (MBIST of the 16 macros, the TAP, the ECO's
       short workload, from X and three random starts)
   * - ``make handoff-sims-invert-fail-on-bad-input``
     - 0.7
     - 0.7
     - exit 0
   * - ``signoff run --release``, partition
     - 25.6
     - 25.2
     - ``SIGNOFF PASS`` (30 passed)
   * - ``signoff run --release``, top
     - 52.7
     - 52.0
     - ``SIGNOFF PASS`` (31 passed)
   * - ``make handoff-compare-grades-invert``
     - 0.0 (both grades)
     -
     - exit 0: 449 pins and 607 shapes, no difference

The random-start top runs took 50 to 52 minutes each beside the sign-off
runs, against about 20 for release 1.3's on a lighter load, so the ECO's
hand-off runs have an hour each. A clean clone of ``5a06b40``, with the
ECO's steps, passed CI in 38.7 minutes, and one of ``9969e96`` in 49.1
minutes, each while both grades' release runs loaded the machine (a load of
30 to 40 on 15 cores).

5.4 Build and checks
--------------------

``make signoff`` signs off release 1.4. It rebuilds both levels of release
1.3 from a clean checkout to GDS, with the ECO stage after routing, and
checks their final DEF and netlist and the partition's LEF byte for byte
against ``flow/release_1_3.sha256``. The GDS is left out, because it records
its write time. It then applies the patches in ``eco/range_invert/`` to a
copy in ``build/range_invert``, synthesizes the copy's RTL as the
equivalence reference, makes the ECO on each level's routed database
(``flow/eco_invert.tcl``, into ``build/invert``) and runs the sign-off
command on ``fogbank_part_invert`` and then ``fogbank_top_invert``. The
project's own checks follow on the edited levels (``own-checks-invert``):
flat timing with the ECO's floors, clock report, layout metrics, cells
added, scan shift and four-state netlist simulations, chain lengths, IR drop
at 1.25 times peak and latency. The released testbench then runs unchanged
on the copy's RTL, and each own check runs on a broken input, where it must
fail. With ``GRADE=1200`` the same steps run into ``build/1200`` and
``build/1200/invert``, against the grade's own bars (power, clock insertion
within 10 ps of release 1.2's, SLVT share). ``make signoff-base`` signs off
release 1.3 alone under its own configurations, with the own checks of the
base levels.

``make handoff`` writes every hand-off view of release 1.3's levels into
``build/handoff``, or ``build/1200/handoff`` with ``GRADE=1200``, with a
manifest. ``make handoff-sims`` runs MBIST, the TAP and a short workload on
the routed netlists from unknown and from random two-state starts (run 010).
``make handoff-sims-invert`` does the same on the edited levels with a short
workload of the ECO's that sets ``invert`` on half its columns.

CI also writes the partition's views after taking it to GDS. The goals, the
outline among them, need a layout and run in the whole sign-off run. For the 1.2 GHz grade it checks that the grade's design descriptions are
those of the released grade with ``clk`` at 0.833 ns, synthesizes both
levels at the grade's period and runs the early checks on each synthesized
netlist. The ECO's steps in CI run the sign-off command's lock, design and
bench checks on ``fogbank_part_invert`` and ``fogbank_top_invert``, and
``make released-bench`` fails once on each of two broken inputs.

The pictures in ``doc/images`` come from ``make picture-final-top`` (and
``picture-top`` and ``picture-part`` after placement). ``make ir`` draws the
IR maps of both rails and the combined map of the partition that the top
feeds worst. Release 1.4's final top pictures and IR maps were made with
``BUILD=build/invert`` (or ``build/1200/invert``) and by ``make
own-checks-invert``. Release 1.5 replaces the 1.06 GHz top's picture and
IR maps with those of its repaired top (``BUILD=build/xtalk``), and keeps
the 1.2 GHz ones, whose top it leaves unchanged.

5.5 Open at release 1.4
-----------------------

The items below stay open at release 1.4, beside those of sections 2 to 4.

- The ECO configurations' bench is the released testbench with one patch,
  its dispatch on the last part of a case path, because the sign-off bench
  takes at most twelve runs and the ECO's cases are folded into three
  released ones. The released testbench runs unchanged on the ECO's RTL in
  ``make released-bench``, but not under the sign-off command and not on
  the ECO'd netlists.
- ``flow/release_1_3.sha256`` holds the digests of run 021's rebuild of
  release 1.3, since release 1.3's records held none. The ECO'd levels'
  sign-off figures on unchanged paths equal release 1.3's recorded ones.
- The ECO's ``[frozen]`` tables list no removed filler under ``except``,
  since the check counts no filler as a start cell. The fillers stand in
  each level's ``reports/eco_invert_fillers.txt`` (design review, row E-02).
- No whole ``make signoff`` has run at ``9969e96`` itself (section 5.3).
- CI took 38.7 and 49.1 minutes at ``5a06b40`` and ``9969e96`` on a machine
  loaded by both grades' release runs, against an aim of about 20. The
  ECO's steps run beside the release's steps on threads of their own, and
  no run of release 1.4's CI on a quiet machine was made.
- The whole-top SLVT bar cannot fail while both levels pass theirs, since
  the whole top is a weighted mean of the two. Its bad-input case fails
  only beside a partition miss.
- The IR check's guard against activity at another period reads the
  testbench's clock line, and fails if that line changes.
- The SRAM macros have no layout in the GDS, because the kit's macros come
  as abstracts only. The chip's GDS must take the real macros.
- Three control mutants survive at the top within the bars: the drain's
  high-word buffer (proved equal from reset), the partition BIST engine
  clock enable (caught by the latency run, which may probe inside) and
  link 3's ``predicate_due``, which only slows a link that reads alone.

6 Release 1.5
=============

Release 1.5 (commit ``5489264``, run 022) keeps release 1.4's RTL and
layouts and closes three hand-off items. Crosstalk on the block's own
wires is bounded at each level and flat, and the glitch on every clock,
reset and ``scan_en`` net is held to its receivers' noise margin
(Specification, section 17). The 1.06 GHz top met both after a repair
stage that spaced 65 nets and added 8 delay cells, and the 1.2 GHz top's
six misses stood pending. The top's timing views agree with the routed
netlist within 1.0 ps optimistic in all 48 groups at both grades, and the
clock report gave one answer in 20 repeats at each grade. All four ECO
configurations gave ``SIGNOFF PASS``, also with ``--release``.

7 Release 1.6
=============

7.1 RTL mends
-------------

Release 1.6 mends five faults of the top's RTL. The new bench tests fail in
four runs on release 1.5's RTL and pass now, and ``make status-check`` holds
the status capture (run 023):

- An MBIST request whose hold rose as a word 0 was taken ran MBIST over
  that packet. The controller now waits two more cycles in HOLD before it
  reads ``engine_idle``, so no word 0 is taken from the fifth ``clk`` edge
  after the Update-DR (Interface, section 8).
- A request dropped in the first ``tck`` cycles after the run ended lost
  the status. The TAP now captures it whatever the request, and after
  ``trst_n`` counts ``all_done`` as seen until its synchroniser has
  flushed (Interface, section 7.2).
- A core reset at the TAP's capture could tear the status into a pass.
  ``done`` and ``fail`` now load only where ``all_done`` rises, with no
  reset and no clear (Specification, section 9.2).
- An empty run block whose run lengths add up to more than 0 left its page
  unflagged. The distributor now reads its run descriptors and marks the
  page malformed (Packet, Block and Link Formats, section 2.3).
- A walk that stopped at a failing block while words still landed issued a
  walker read after the walk had ended. The early decode is now gated by
  the end of the walk, and the assertions hold every read.

No partition RTL changed. Ports, pins, IDCODE, latency and throughput are
unchanged.

7.2 Layout
----------

The base partition is release 1.3's, which the committed flow rebuilds byte
for byte at both grades. The base top is laid out again from the mended
RTL by the same flow, and ``flow/base_levels.sha256`` holds the digests of
both levels. The range-invert ECO is made on these base levels as before,
and the crosstalk repair stage now runs at both grades: at 1.06 GHz with
spacing and ``HB2xp67`` delay cells, at 1.2 GHz with spacing of the reset
and long ``scan_en`` nets only (Specification, section 17.3). The 1.2 GHz
top's setup and hold misses of the crosstalk bound stay pending. The top's
tree is now padded to release 1.2's port-register insertion at both grades
(Specification, section 15.3), since the unpadded 1.06 GHz top of the
mended RTL came out 31.7 ps short. The build and checks of section 5.4
are unchanged, but for the base levels in place of release 1.3 and their
digests in ``flow/base_levels.sha256``, and ``make status-check`` joins
the own checks and CI.

7.3 Release run
---------------

Release 1.6's flow, layouts and configurations are those of commit
``1bf793b`` (run 023). A fresh clone of it rebuilt both grades from an
empty build folder, each grade on six threads, side by side. Table 10
gives the steps.

.. list-table:: Table 10. Release 1.6 from a fresh clone
   :header-rows: 1
   :widths: 38 9 9 40

   * - Step
     - 1.06 GHz (minutes)
     - 1.2 GHz (minutes)
     - Result at both grades
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 39.8
     - 40.7
     - exit 0: both ECO configurations ``SIGNOFF PASS``, every own check
       of the edited levels and every bad-input case, the base levels
       rebuilt byte for byte
   * - ``make signoff-base SIGNOFF_ARGS=--record``
     - 33.8
     - 34.0
     - exit 0: ``fogbank_part`` and ``fogbank_top`` (``_1200``)
       ``SIGNOFF PASS``, every own check of the base levels
   * - ``make abstract-top handoff-invert``
     - 1.5
     - 1.5
     - exit 0, the hand-off views with a manifest
   * - ``make handoff-checks-invert``
     - 0.3
     - 0.4
     - exit 0: pins match the GDS, the top's view passes all 48 group
       checks
   * - ``make handoff-compare-invert``
     - 0.2
     - 0.2
     - exit 0, each edited level's LEF equal to its base level's
   * - ``make handoff-sims-invert``
     - 10
     - 18
     - exit 0, all 8 runs pass at each grade
   * - ``signoff run --release`` at the four ECO configurations
     - 9 and 22
     - 10 and 22
     - ``SIGNOFF PASS`` at each, partition and top

``make handoff-compare-grades-invert`` then found no difference between the
grades' top LEF (449 pins, 607 shapes).

7.4 Open at release 1.6
-----------------------

The items below stay open at release 1.6, beside those of sections 2 to 5.

- The 1.2 GHz top misses the crosstalk timing bound on its links to
  ``u_part2`` and ``u_part3`` and its page inputs, by up to 62.5 ps at setup
  and 3.1 ps at hold, and the six misses stand in ``signoff/pending``. The
  padding that brought its insertion back moved its routing, and the setup
  miss grew from 34.5 ps on the unpadded top.
- The 1.2 GHz base top's sign-off setup is +29.0 ps, against +58.0 ps in
  release 1.3, and the ECO's floor on it counts from that figure.
- A torn MBIST status capture (fault 3 of section 7.1) shows only in
  ``make status-check``, whose checker reaches inside the top. A zero-delay
  run cannot show it at the ports, and the crossing's constraints bound
  only the spread of arrival on the path.
- The clock report's ``tck`` insertion rose from 140 ps to 202 ps at SS at
  1.06 GHz with the TAP's added flops. No bar holds it beyond the TAP's
  budgets of 10 ns.
- The ratios of the flow's and the sign-off command's extraction in
  Specification, section 17.2, were measured on release 1.4's levels. On
  release 1.6's the glitch check was run on the sign-off extraction at
  1.06 GHz only.

8 Release 1.7
=============

8.1 Layout
----------

Release 1.7 changes only the 1.2 GHz top's crosstalk repair (run 024). The
stage now also spaces, at that grade, the data nets of every setup path
that misses a factor of 2 by less than 20 ps and neither begins nor ends
at a top port, and routes them in a second round while every other wire is
held as routed (Specification, section 17.3). It spaced 58 nets on 11
paths, all link wires to the partitions but for ``u_part2/bist_fail``, and
added no cell. The RTL, the base levels, the range-invert ECO and every
1.06 GHz result are release 1.6's; the 1.06 GHz top's final DEF, netlist
and SPEF are release 1.6's byte for byte.

At 1.2 GHz the top's setup at a factor of 2 went from -62.5 ps to
-21.2 ps and flat setup from -58.8 ps to -22.5 ps, within release 1.5's
-28.3 ps and -24.6 ps. Hold at a factor of 0 reads -4.8 ps at the top and
-1.4 ps flat, against release 1.6's -3.1 ps and -2.0 ps and release 1.5's
-15.1 ps and -17.5 ps. The remaining misses are on port paths: two page
inputs, six selection outputs and ``sel_ready`` at setup, page inputs at
hold. Sign-off figures of the 1.2 GHz edited top are those of release 1.6
but for power (161.09 mW against 161.12 mW) and wire length (+374 um).

``make crosstalk-timing`` now fails where a miss is worse than the figure
of its row in ``signoff/pending``, or where the row gives none. On release
1.6's 1.2 GHz top with release 1.5's rows it fails at top and flat setup.

8.2 Release run
---------------

Release 1.7's flow, layouts and configurations are those of commit
``2b647c4`` (run 024). A fresh clone of it rebuilt both grades from an
empty build folder, each grade on six threads, side by side, with the steps
of Table 10 and the same results: both ECO and both base configurations
``SIGNOFF PASS`` at each grade with every own check, the base levels
rebuilt byte for byte, the hand-off views passing their 48 group checks
with each level's LEF equal to its base level's, all 8 routed-netlist runs
passing at each grade, and the four ECO configurations ``SIGNOFF PASS``
with ``--release``. ``make signoff`` took 47.8 and 49.7 minutes. Run 024,
section 5, gives each step.

8.3 Open at release 1.7
-----------------------

The items below stay open at release 1.7, beside those of sections 2 to 5
and 7.4, but for two of 7.4 that this release closes: ``make
clock-report-repeat`` gave equal files in 20 runs at each grade, and the
glitch check on the sign-off command's extraction held every bound at
1.2 GHz too.

- The 1.2 GHz top misses the crosstalk timing bound on port paths, at
  setup by 21.2 ps (flat 22.5 ps) on two page inputs, six selection
  outputs and ``sel_ready``, at hold by 4.8 ps (flat 1.4 ps) on page
  inputs, and the six misses stand in ``signoff/pending``. The repair
  spaces no port path, since their detours cost more setup than spacing
  gains, and the frozen placement keeps their cells.
- The top's hold figure at a factor of 0 moved from -3.1 ps to -4.8 ps
  with no page wire changed, through the earliest register clock arrival
  that the page budget counts from; which neighbour of the clock wires
  moved it was not read.

9 RTL Freeze
============

The RTL was frozen at commit ``d370e58``, and each change since names its
reason: six and then seven top scan chains (the floorplan check's chain
length, where the seventh adds the port pair ``scan_in[22]``,
``scan_out[22]``), dealing pages while they land (the b = 8 goal, reviewed
first in rows R3-1 to R3-13 of the design review), assertions armed at the
first reset (the four-state runs) and ``tdo`` at 0 outside a shift (the TAP
simulation of the routed top). The outline fixed at the freeze is now a
goal in the locked limits and a fixed figure in the floorplan script, so a
change in cell count shows as utilization. Table 9 gives it.

================  ====================  ============
Level             Die (um)              Area (um2)
================  ====================  ============
``fogbank_top``   474.552 x 97.200      46,126.5
``fogbank_part``  77.328 x 92.880       7,182.2
================  ====================  ============
