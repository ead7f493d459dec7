.. ===========================================================================
.. 002_placement.rst
.. Placement of both levels at 0.943 ns
.. ===========================================================================

=================================
Run 002: Placement of Both Levels
=================================

Both levels were synthesized, floorplanned and placed at 0.943 ns from a
clean clone of commit 9fdaeac by ``.ci/run``, which took 17.5 minutes on four
threads. The partition was placed first and its abstract and timing view
written from the placed database. The top was then placed with the four
partitions as hard blocks. Scan flops, clock gates, 5% OCV and the 30 ps
setup uncertainty are in every figure, and clocks are still ideal.

1 Results
=========

Table 1 gives the figures of the two placed databases.

===============================  ====================  ==================================
Figure                           fogbank_part          fogbank_top
===============================  ====================  ==================================
Die (um)                         77.112 x 92.880       469.368 x 97.200
Utilization                      53.6%                 57.7% top region, 47.1% die
Worst setup slack (ps)           +42.8                 +94.6
Total negative slack (ps)        0                     0
Worst hold slack (ps)            -5.9 (not repaired)   -6.3 (not repaired)
Scan chains (flops)              828, 829, 828, 829    1,247 to 1,248, and 16 at the ports
Channels (um)                    --                    8.0 to 8.05
Free M6 tracks over a partition  --                    1,231 (449 wires over u_part0)
Equivalence to RTL               equivalent            not run
Early sign-off                   partial, no failure   partial, no failure
===============================  ====================  ==================================

The paths that the plan watches, from ``make paths-part`` and
``make paths-top``:

.. code-block:: text

   running_total_bits   32 registers
   running_total_loop   slack_ps    87.7  from u_running_total.total[0]  to u_running_total.total[31]
   block_link           slack_ps   257.2  from u_distributor.g_link[3].u_link.blk_valid  to u_part3/blk_valid
   bitmap_return        slack_ps   684.8  from u_part0/bm_data[4]  to u_merge.input_data[4]

The running-total loop, one 32-bit add behind the start mux, keeps 88 ps at
the slow corner. The longest link runs from the distributor's link register
for ``u_part3`` across the strip to the partition's pin, and keeps 257 ps
against the setup time that the partition's timing view gives that pin.

The worst partition paths run from the sequencer's row counter into the run
evaluator (+42.8 ps) and from the running total into the range compare
(+44.7 ps). The worst top path runs through the distributor's block header
check (+94.6 ps).

2 Changes from the trial placements
===================================

Trial placements of earlier states of the RTL and flow gave three changes,
each of which is in this run.

The link and return wires cross up to three partitions along the strip. Buffering
for slew alone left them on small repeaters, so the flow now repairs setup
once after the placement-stage buffering (``flow/place_repair.tcl``).

The top's cells are held in the top region during global placement and
released afterwards. Left free, the merge logic spread into the channels and
its path to the selection buffer write data was the worst of the top.

The scan ports took the page port's 380 and 420 ps budgets in functional
mode, where they carry nothing, and the path from ``u_part3``'s scan output
to ``scan_out[19]`` across the strip set the top's worst slack at -9.5 ps.
They now take a nominal 100 ps in functional mode, with their real budget of
2 ns in shift mode. Table 2 gives the top before and after. The RTL of the
top also changed between the two runs, so the gain is not the budget's alone.

=====================  ===========================  ==========================
Figure                 Trial (scan at 420 ps)       Run 002
=====================  ===========================  ==========================
Worst setup (ps)       -9.5                         +94.6
Total negative (ps)    -11.5                        0
Worst path             ``u_part3`` to scan_out[19]  distributor header check
=====================  ===========================  ==========================

3 Not run
=========

Clock tree synthesis, hold repair, global and detailed routing, GDS, IR
drop and the whole sign-off run were not made. The top chains exceed the
plan's length of about 1,100 flops and stand in the pending list. The hold
figures above are readings before any repair. The partition's timing view
used by the top is one placed, ideal-clock estimate applied at every corner,
so the top's figures are estimates.
