.. ===========================================================================
.. 009_handoff_views.rst
.. Hand-off views of both levels and their checks
.. ===========================================================================

=======================================
Run 009: Hand-off Views of Both Levels
=======================================

Both levels were rebuilt into an empty build folder from commit ``2fdf13e``
with ``make final-top THREADS=3``, which took 6.2 minutes. The routed
netlists, DEFs and partition views came out byte-identical to those of the
last full run, whose sign-off reports therefore apply to them. ``make
handoff``, ``make handoff-checks`` and ``make
handoff-checks-fail-on-bad-input`` then ran on that tree with the hand-off
scripts, which were not yet committed. The views took 1.1 minutes, and the
two check targets, which write the views again first, 1.9 and 2.8 minutes.

1 Views
=======

The folder holds the 22 views that the Integration Notes list in section 8,
and ``MANIFEST`` gives their SHA-256. Two runs wrote the same checksums. The
routed databases and netlists are these:

.. code-block:: text

   Source .../fogbank_part/6_final.odb  a96958b2ca1b0aaa272e3f6e4811e37b573f619a479e9e9b155ac2ce1bfe30dc
   Source .../fogbank_top/6_final.odb  ea7bab92fa7bdc3d45c45f5bda9d96b42ab0f9fae7a3ed94fbd321767f8ad0f0
   fogbank_part.v  Verilog  -  handoff, flow/handoff_netlist.tcl  15ad1a102a51359b5d9fdbc32f2d89460612004c0e2d0e27739971c55ca00da0
   fogbank_top.v   Verilog  -  handoff, flow/handoff_netlist.tcl  6f0a4014087173b5dcdf3d20e1e797c2ee9c919a48e5ca0602f7097da91d6218

The top's ``6_final.gds`` already holds the partition, because the top's
settings name the partition's final GDS for the merge. Its ``fogbank_part``
cell equals the partition's GDS once exact repeats are set aside:

.. code-block:: text

   handoff_gds.py: .../fogbank_top/6_final.gds holds fogbank_part as in .../fogbank_part/6_final.gds
   note: 19140 shapes stand twice in 168 cells of .../fogbank_top/6_final.gds
   note: cells without layout: fakeram7_128x64, fakeram7_64x256, fakeram_256x64

The netlists leave out 29,319 physical cells at the top and 20,003 in the
partition. ``timing_model.tcl`` now takes the level's name from the flow, and
``abstract.py`` writes the top's abstract with ``--bumps``. With both
changes, the partition's LEF and its three Liberty views were written again
into a scratch folder and came out byte-identical to those of
``abstract-part``, which the hand-off copies.

2 Timing of the View
====================

The first harness set the derates of the view's cell to 1, assuming that its
arcs held the layout's derates already. The outputs then read 16 to 35 ps
more optimistic than the netlist, while the inputs agreed within 2 ps. The
view's clock-to-output arcs turned out to be at nominal delay. Into
``page_ready`` at the slow corner, the arc gave 660.4 ps against the
netlist's 693.3 ps, which is 660.4 ps times 1.05. Its setup and hold arcs do
hold the derates. The harness now keeps the constraints' own derates, which
reach the view's delay arcs as they reach every cell of the netlist.

The port budgets count from a reference register. The router's timer reads
such a register on an output with its early arrival for setup, and adds a
reconvergence credit, while the sign-off timer takes its late arrival for
setup and its early one for hold on inputs and outputs alike. On sign-off's
own parasitics and constraints, the router's timer read ``page_ready`` at
+128.1 ps where sign-off reports +160.5 ps, and the scan outputs at +108.2
ps against +153.9 ps. The open timer gave +160.52 ps on the same files. The
check now restates every budget against the clock ports the way sign-off
reads it, and the netlist so timed gave sign-off's figures within 0.3 ps on
every output group and within 4.5 ps on the inputs. On the hand-off
parasitics, which the layout flow extracted without via resistance, the
committed constraints read within 7.9 ps of the sign-off report.

Table 1 gives the worst slack of each group of ports. Both netlist columns
come from the top's netlist with its SPEF, and the view's from
``fogbank_top_CORNER.lib`` in its harness, all in ps.

.. code-block:: text

   Corner   Check  Ports              Netlist, committed  Netlist, hand-off  View, hand-off  View - netlist  Result
   slow     setup  page inputs        +96.7               +96.1              +96.1           +0.0            pass
   slow     setup  page_ready         +155.4              +156.0             +155.5          -0.5            pass
   slow     setup  selection outputs  +109.0              +109.6             +109.1          -0.5            pass
   slow     setup  sel_ready          +128.5              +127.9             +128.0          +0.1            pass
   slow     setup  TAP inputs         +29632.4            +29632.3           +29632.1        -0.2            pass
   slow     setup  TAP outputs        +9663.4             +9663.5            +9662.6         -0.9            pass
   slow     setup  scan inputs        +172.7              +172.1             +171.9          -0.2            pass
   slow     setup  scan outputs       +156.9              +157.5             +173.6          +16.1           FAIL
   slow     setup  resets             +750.5              +750.5             +858.6          +108.2          not judged
   typical  setup  page inputs        +232.8              +234.1             +233.9          -0.1            pass
   typical  setup  page_ready         +270.8              +269.6             +268.8          -0.8            pass
   typical  setup  selection outputs  +239.8              +238.6             +237.8          -0.8            pass
   typical  setup  sel_ready          +256.6              +257.9             +258.0          +0.2            pass
   typical  setup  TAP inputs         +29743.5            +29743.5           +29743.5        -0.1            pass
   typical  setup  TAP outputs        +9767.3             +9767.2            +9766.5         -0.8            pass
   typical  setup  scan inputs        +369.6              +370.9             +370.6          -0.2            pass
   typical  setup  scan outputs       +365.2              +364.0             +375.2          +11.2           FAIL
   typical  setup  resets             +807.7              +807.7             +883.7          +76.0           not judged
   typical  hold   page inputs        +24.2               +25.4              +26.9           +1.6            pass
   typical  hold   page_ready         +184.5              +183.3             +183.5          +0.2            pass
   typical  hold   selection outputs  +85.9               +84.7              +84.8           +0.1            pass
   typical  hold   sel_ready          +50.1               +51.3              +51.0           -0.3            pass
   typical  hold   TAP inputs         +29.7               +29.7              +29.7           +0.1            pass
   typical  hold   TAP outputs        +20151.2            +20151.3           +20151.4        +0.2            pass
   typical  hold   scan inputs        +35.2               +36.4              +36.7           +0.3            pass
   typical  hold   scan outputs       +83.9               +82.7              +82.8           +0.1            pass
   fast     hold   page inputs        +17.2               +17.5              +19.2           +1.7            pass
   fast     hold   page_ready         +131.8              +131.5             +131.6          +0.1            pass
   fast     hold   selection outputs  +60.4               +60.2              +60.4           +0.2            pass
   fast     hold   sel_ready          +32.4               +32.7              +32.5           -0.3            pass
   fast     hold   TAP inputs         +18.7               +18.6              +18.6           +0.1            pass
   fast     hold   TAP outputs        +20109.9            +20110.0           +20110.5        +0.5            pass
   fast     hold   scan inputs        +20.4               +20.7              +21.0           +0.3            pass
   fast     hold   scan outputs       +57.5               +57.2              +57.5           +0.3            pass

The two misses are the scan outputs at setup. Sixteen of the twenty chains
end in a partition, and the top's constraints derate the partition's view by
10%, where the top's view can only take the chip's 5% on its nominal arcs.
With the partition's derate lines taken out of the netlist's constraints, the
slow figure moved from +101.9 to +119.0 ps against the view's +118.0 ps,
under the restatement used at that point. The comment beside that derate says
that it stands until routed views of the partition exist for each corner,
which they now do. Dropping it is a change of the top's constraints, so it is
left to their owner. Until then the check fails, unless ``signoff/pending``
gets rows for ``handoff_timing_slow_setup_scan_outputs`` and
``handoff_timing_typical_setup_scan_outputs``.

Table 2 gives the worst difference between view and netlist at each step.

=========================================  ==============  ===============
Harness                                    Inputs (ps)     Outputs (ps)
=========================================  ==============  ===============
View's derates set to 1                    1.7             34.7
Constraints' derates kept                  1.7             16.1
Scan outputs left aside                    1.7             0.9
=========================================  ==============  ===============

3 Pins
======

.. code-block:: text

   handoff_pins.py: fogbank_part, LEF 77.328 x 92.880 um, 151 signal and 2 supply pins in 187 rectangles; GDS 1059 pin shapes and 159 labels on M1, M2, M4, M5, M6
   note: 806 supply pin shapes and labels on M1, M2, M5, layers that the abstract leaves out of its supply pins
   PASS  fogbank_part: every pin agrees in name, layer and place to 0.001 um, and the size with the boundary
   handoff_pins.py: fogbank_top, LEF 474.552 x 97.200 um, 441 signal and 2 supply pins in 601 rectangles; GDS 601 pin shapes and 461 labels on M4, M5, M9
   PASS  fogbank_top: every pin agrees in name, layer and place to 0.001 um, and the size with the boundary

The top's abstract also passed the floorplan's plan of pin sides and layers
as it was written.

4 Bad Inputs
============

Every case failed for the reason broken:

.. code-block:: text

   --- moved_pin
   failed as expected: FAIL  page_data[0]: no pin shape on M5 at (3556, 97116, 3580, 97200) nm
   --- wide_lef
   failed as expected: FAIL  boundary (0, 0, 474552, 97200) nm, LEF size 474554 x 97200 nm
   --- no_gds
   failed as expected: handoff_pins.py: cannot read .../bad-inputs/no_gds/fogbank_part.gds: Unable to open file
   --- slow_arc
   failed as expected: FAIL  handoff_timing_slow_setup_page_ready: view +86.1 ps, netlist +156.0 ps
   --- no_typical_view
   failed as expected: Error: handoff_timing.tcl, 10 .../no_typical_view/fogbank_top_typical.lib is missing or empty
   --- half_spef
   failed as expected: handoff_timing.py: committed at fast: unannotated drivers (15890, 0)
   --- unread_result
   failed as expected: handoff_timing.py: cannot read line 880 of .../bad-inputs/unread/slow_view.tsv
   every hand-off check failed on its bad input

5 Not Checked
=============

The harness compares the top's view in the ``func`` mode only. The ``shift``
files were timed on the netlist only as the router's timer reads reference
registers, where they gave the committed file's slacks within 12.6 ps. They
were not restated as sign-off reads them. The
partition's views are the copies that the top's layout and sign-off already
read, and have no harness of their own. The SPEF files are the layout flow's
extraction, which has no via resistance, while sign-off extracts its own. The
top's GDS is the flow's file, on which sign-off ran DRC and LVS, and the
repeated library shapes in it were not cleaned. Whether any wire of the top
runs within 0.1 um of the die edge on M4 or M5, where the abstract opens the
layer in front of a pin, was not checked.
