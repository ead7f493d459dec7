.. ===========================================================================
.. 017_area_recovery.rst
.. Top area and power recovery, attempts and causes
.. ===========================================================================

=====================================================
Run 017: Top Area and Power Recovery, Cause by Cause
=====================================================

1 Causes
========

Run 016 broke the 13,786 cells that layout added to the release 1.1 top
into classes. Each class was traced to its cause in the layout logs before
anything was changed.

- **Slew repair on the global routes.** At global routing the router's
  repair reported 6,217 nets "into or over blocks that need sharper edges"
  and added 6,382 buffers in 5,797 nets. Those are cures for crosstalk noise
  on wires over the SRAMs and partitions, which the router makes by default.
  The sign-off timing counts no crosstalk and no limit asks for them. This
  was also the cause of the class that run 016 put behind synthesized
  minimum inverters: most of those buffers sat on nets of the top region
  routed over its SRAMs, and with the cures off the INVx1 class fell from
  3,141 cells to 204 without any change to synthesis.
- **Hold on scan inputs.** About 1,600 hold chains ended at a scan input.
  The chains were stitched by place after global placement, before the tree
  existed, so a scan input often followed a flop on another branch and saw
  the derate on the clock path below their common point. The hold chains
  were built from fast ``BUFx2`` cells, because the platform's bar on
  ``*xp*`` cells also bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``.
- **Skew.** The tree builder spends skew on setup unless it is given a limit,
  which left the top's registers at 311.7 to 406.2 ps, a spread of 38.8 ps.
  The early tail was the configuration entries behind their clock gates and
  the late one the merge skid entries.
- **scan_en.** Repair buffered the enable for slew alone, close to the
  loads, with 847 cells.

2 Changes
=========

Each change below was judged at the clock tree or global route, and on the
routed result, before the next one was added. All of them are in the top's
layout only; the partition's layout and views are those of release 1.1.

- Crosstalk-noise cures off at the top, set in the router's own settings
  (Tools notes, section 7) and kept in its database from the floorplan on.
- After the tree, each top chain is regrouped by the leaf net that clocks
  its flops, the groups in the order of their mean place along the chain,
  with the first and last flop kept (``flow/fogbank_top/cts.tcl``). The
  changes of leaf along the seven chains fell from 3,434 to 520.
- The kit's delay cells are freed for hold repair alone, after the tree and
  on the global routes. On the global routes the flow's own repair is
  turned off for the top and ``flow/fogbank_top/global_route.tcl`` runs the
  same steps with the delay cells freed for the hold step only.
- The tree builder gets a skew limit, and builds a balanced tree. Limits of
  20, 25 and 30 ps gave the same tree, and a limit on useful skew alone gave
  the old one.
- ``scan_en`` gets a planned tree (``flow/fogbank_top/control_trees.tcl``):
  the script finds every input port that reaches more than 256 pins through
  buffers and inverter pairs, takes out the tree that placement made, and
  builds one trunk buffer for the top region and one for each partition and
  its channel, with ``BUFx4f`` leaves over clusters of at most 48 loads and
  ``BUFx12f`` branches over at most 8 leaves. Only ``scan_en`` qualifies. Its
  first version stopped at inverters and took out only 170 of 385 cells;
  the second follows inverter pairs.
- The input ports' minimum delay is taken 10 ps earlier in the layout
  constraints (``fogbank_top_layout.sdc``), with the reason there, because
  their hold read worse after extraction and in flat timing than repair had
  seen it.

Hold repair that pads only the ends under its margin (the router's own
option) was tried and left out. It gave the fewest cells, but every such
layout came out of routing at +0.2 to +5.3 ps of hold at FF, or needed the
ECO.

3 Attempts
==========

Table 1 gives every attempt, each a whole top layout from the floorplan on
eight or six threads (about 3 minutes), with the partition of release 1.1.
Cells are placed standard cells. Setup and hold are the ECO stage's reading
of the routed top with both corners loaded, before any ECO change; the
release 1.1 layout read +48.2 and +7.5 ps there, against sign-off's +56.3
and +7.2 ps. Skew is the spread of the top's registers at SS, from the clock
report (``make clock-report``) where a value has no mark and from the same
measure on the clock pins in a probe session (p). Slew, hold, setup and wire
length count the cells of each repair by name, and the delay cells are
counted whichever repair placed them.

===========  ======  =====  =====  =====  ======  ======  =====  =======  ======
Attempt      Cells   Slew   Hold   Delay  Setup   Wire    Setup  Hold FF  Skew
                                   cells  repair  length  (ps)   (ps)     (ps)
===========  ======  =====  =====  =====  ======  ======  =====  =======  ======
Release 1.1  33,268  6,405  3,461  0      2,793   492     +48.2  +7.5     38.8
A            24,800  350    2,389  0      2,034   0       +57.0  +8.5     35.8
B            23,538  450    1,075  444    2,000   0       +62.6  +10.2    31.4 p
C            23,790  454    1,207  527    2,035   0       +40.1  +5.8     20.8 p
G            24,435  401    1,618  1,626  2,035   0       +38.5  +9.6     --
H1           23,357  346    725    279    1,892   0       +87.8  -4.6     --
H2           23,027  352    389    345    1,892   0       +55.4  +0.2     --
J1           23,800  340    1,157  1,099  1,920   0       +57.7  +5.4     16.7
J2           24,103  355    1,462  0      1,892   0       +85.8  +0.2     --
J3           23,726  344    1,086  996    1,914   0       +55.7  +3.6     --
J4           23,188  340    562    534    1,892   0       +66.9  +5.3     --
K1           24,003  346    1,490  1,443  1,893   0       +50.2  +11.2    22.7
K2           23,159  348    644    497    1,892   0       +46.3  +0.8     --
===========  ======  =====  =====  =====  ======  ======  =====  =======  ======

The attempts differ as follows.

- A: crosstalk-noise cures off. The repair on the global routes added 24
  buffers where it had added 6,382.
- B: A, with the chains regrouped by leaf and delay cells for hold after
  the tree. Hold after the tree took 437 cells against 1,337 in A.
- C: B with the skew limit. The tree's insertion rose by about 55 ps at SS
  (registers 396.7 to 417.5 ps) and 70 clock buffers.
- G: C with the top's own repair on the global routes, delay cells there
  too, and the first ``scan_en`` tree. The hold repair on the global routes
  padded 1,051 ends although only 6 missed the margin.
- H1, H2: G with the second ``scan_en`` tree and hold repair that pads only
  the ends under its margin, of 5 and 10 ps. H1 left one end at -4.6 ps
  that the ECO mended with 394 cells; H2 ended at +0.2 ps.
- J1 to J4: the same at default padding with a margin of 5 ps (J1) and
  10 ps (J3), without delay cells (J2), and padding only ends under a 15 ps
  margin (J4). The worst hold at FF was on the page port's inputs in each.
  In J1 a probe at the fast corner alone read +2.2 ps there and flat timing
  +0.7 ps.
- K1: J1 with the input ports' minimum delay 10 ps earlier in layout. K2:
  the same with padding only under a 10 ps margin.

Between J1 and J2 only the delay cells differ: after the tree hold repair
took 438 cells with them and 766 without, and on the global routes 673 and
676. The power of G, read by the sign-off command's power check alone, was
2.539 mW clock, 4.877 mW sequential and 4.109 mW combinational, or 11.5 mW
of top logic against 13.8 mW in release 1.1.

4 Result
========

K1 is the committed flow. Built again from commit ``1ea5ab8`` on eight
threads in the main build folder, its top DEF is byte-identical to K1's.
The partition, whose GDS the earlier build had stamped anew, was signed off
again first. Both whole runs passed and were recorded with ``--record``:

.. code-block:: text

   SIGNOFF PASS fogbank_part: 28 passed   (674 s)
   SIGNOFF PASS fogbank_top: 29 passed    (1,578 s)
   figures: ... synth_cells=19619 cell_area_um2=3885.4 wire_length_um=3.5922e+05
            power_mw=142.39 setup_slack_ns=0.063569 hold_slack_ns=0.010812
            throughput_ratio=1 logic_power_mw=11.462

Table 2 gives the top's sign-off figures against release 1.1 (run 014).
The partition's are unchanged.

======================================  ============  ============
Figure                                  Release 1.1   Run 017
======================================  ============  ============
Placed cells                            33,268        24,003
Cell area (um2)                         4,815.8       3,885.4
Setup, SS (ps)                          +56.3         +63.6
Hold, FF (ps)                           +7.2          +10.8
Shift setup, SS (ps)                    +733.1        +746.1
Power, total (mW)                       144.75        142.39
Clock, registers, gates (mW)            2.39, 4.59,   2.51, 4.80,
                                        6.83          4.15
Wire (um), vias                         349,686,      359,216,
                                        343,397       285,981
IR drop at peak                         1.34%         1.34%
Mean port register, clk, SS/TT/FF (ps)  358, 256,     411, 291,
                                        199           224
======================================  ============  ============

Every own check passed in 473 s (``make own-checks``). Its main readings:

.. code-block:: text

   flat timing  func slow   setup WNS  27.8 ps   hold WNS 31.2 ps
   flat timing  func fast   setup WNS 273.9 ps   hold WNS 11.1 ps
   flat timing  shift slow  setup WNS 744.2 ps   shift fast hold WNS 11.1 ps
   clk top flops   5592  insertion 373.9 .. 457.3  mean 415.3  skew 22.7   (slow)
   clk top flops   5592  insertion 200.2 .. 248.1  mean 224.0  skew 17.1   (fast)
   u_part0..3 mean from top flops, flat, slow: -11.5, -11.8, -14.9, -14.6 ps
   utilization  top region  63.4% (3761 of 5935 um2)   whole top 49.2%
   IR at 1.25 times peak: VDD 1.900%, VSS 1.783% of 3% (estimate)
   latency: idle 13 to 15 cycles, contention 14 to 18
   scan shift: all 23 chains pass; four-state checks pass at both levels
   added cells: placed 24,003 <= 29,000, top region 63.4% <= 70%,
                logic power 11.462 mW <= 13.0, total 142.392 mW <= 144.7

Against release 1.1 the partitions' registers now run 11 to 15 ps ahead of
the top's at SS in flat timing (they were within 6 ps). The balanced tree
meets the partition's insertion as the partition's own run gives it, and
in flat timing the partition's registers come 12 to 14 ps earlier than
that, as they did in release 1.1, where the unbalanced tree happened to
clock the partitions about as much later. Flat timing keeps its worst
setup (+27.8 ps, inside a partition) and its hold rose to +11.1 ps.

Table 3 gives the classes of added cells at the top, by the report of run
016, before and after.

======================  ===========  ========
Class                   Release 1.1  K1
======================  ===========  ========
Slew (``load_slew``)    6,405        346
Hold                    3,461        1,490
Setup (``rebuffer``)    2,793        1,893
Wire length             492          0
Clock tree              364          415
Control tree            0            146
Port buffers            105          203
Other                   166          117
Total                   13,786       4,610
======================  ===========  ========

By driver, ``scan_en`` now takes 204 cells (146 of its planned tree), the
page port's inputs 776 (655 of them hold cells, from the 10 ps kept for
their hold), INVx1 204 and the link registers' ``blk_data`` 265, mostly
setup repair on the long wires to the partitions. Of the added cells 3,312
stand in the top region and 1,298 in the channels.

5 Failed runs
=============

Three runs stopped before a result, and one check failed once.

- The first run of B stopped in the clock-tree step (``FLW-0930``): the walk
  of chain 22 met a ``CKINVDCx20`` that repair had put on the scan path as
  one of a pair of inverters, and passed only buffers and ``INV`` cells. The
  walk now passes ``CKINV`` cells too, and B was run again.
- The first runs of H1 and H2 stopped after global placement
  (``FLW-0941``): the ``scan_en`` planner then stopped on any input port
  behind an odd count of inverters, and ``page_last`` has one in its logic.
  Such a port is now left to repair with a note, since it is logic and no
  control net.
- Three trials of the tree builder's options (limits of 25 and 30 ps, and a
  limit on useful skew alone) were run to the clock tree only. The first two
  gave C's tree, the third B's.
- The clock report (``make clock-report``) on J1 failed once at the slow
  corner with one loaded driver without parasitics. Run again on the same
  files, and in the debug copy that names the driver, it passed and named
  none. The cause was not found, and the failure did not come back in the
  own checks of runs 017 and 018.

6 Not done
==========

- The partition's layout was left as it was. The same changes there would
  take it through layout, sign-off and its views again.
- Synthesis was not changed: with the crosstalk cures off, the minimum
  inverters of synthesis drive only 204 added cells.
- The sign-off timing does not judge crosstalk, and with the cures off no
  step of the flow looks at it. Noise on the wires over the SRAMs and the
  partitions is therefore unchecked.
- The scan chain order changes after the tree, so any pattern set must be
  made from the routed netlist.
