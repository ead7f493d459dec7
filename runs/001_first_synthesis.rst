.. ===========================================================================
.. 001_first_synthesis.rst
.. First synthesis and the choice of LANES
.. ===========================================================================

============================================
Run 001: First Synthesis and Choice of LANES
============================================

The partition was synthesized alone at the slow corner (SS, RVT and LVT
cells) against the functional constraints at 0.943 ns, once for each of three
lane counts, with ``make synth-part LANES=N`` into separate build folders. The
top was then synthesized with the partitions as black boxes at the chosen
lane count. The RTL was that of the commit which adds the partition datapath.

Table 1 gives the figures from each run's synthesis summary.

=====================  ========  ========  ========  ============
Figure                 6 lanes   8 lanes   10 lanes  Top (10)
=====================  ========  ========  ========  ============
Cells                  12,098    13,442    14,361    17,355
Scan flops             2,872     3,098     3,316     4,879
Clock gates            31        31        31        35
Area with scan (um2)   3,785     3,996     4,180     7,386
Worst setup (ps)       -9.7      -2.4      -17.9     -60.1
SLVT share             0%        0%        0%        0%
=====================  ========  ========  ========  ============

The specification asks for the lane count from 6 to 10 that brings the
partition nearest 24,000 cells. Every width falls well short of that
estimate, so ``LANES`` is set to 10 (14,361 cells, 60% of the estimate). The
sustained rate is then 40 values per cycle, 42.4 billion values per second.

The areas in Table 1 include the macros (1,766 um2 in the partition). The
partition's cells with scan flops take about 2,414 um2 against the plan's
3,100 um2, so the plan's estimates overstate the partition in count and in
area alike. The floorplan is sized from the synthesized area.

The top has 17,355 cells against its estimate of 16,000. Its worst path at
synthesis runs from the merge's skid state into a clock gate enable
(``u_merge``, 60 ps short), which is the first RTL timing fix at the top.

What was not run here: placement, scan stitching and any timing with wires.
