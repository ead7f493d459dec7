.. ===========================================================================
.. 007_eco_stage.rst
.. ECO stage on a hold miss and on both levels
.. ===========================================================================

==============================================================
Run 007: ECO Stage on a Partition Hold Miss and on Both Levels
==============================================================

The layout flow now has an ECO stage between routing and the finishing step
of each level (``make eco-part``, ``make eco-top``, script ``flow/eco.tcl``),
which ``final-part``, ``final-top`` and ``make signoff`` run. It extracts the
routed database, reads the SPEF once for each corner and times the layout
constraints at the slow and the fast corner. Where an endpoint has negative
slack, or a pin breaks a slew, capacitance, fanout or antenna limit, it
repairs by sizing and buffering, places only the new and resized cells,
routes the touched nets again and extracts once more. Its report
(``reports/5_4_eco.rpt``) gives the figures before and after and every cell
added, resized or moved and every net rerouted. Where nothing fails, the
routed database is left as the router wrote it and the finishing step is not
run again.

All runs here were made from commit ``2fdf13e`` with the ECO stage added, on
four threads.

1 The Miss
==========

The partition was laid out to miss hold on purpose, in a build folder of its
own, by giving the flow's hold and setup margins below zero on the command
line. The level's configuration was not changed.

.. code-block:: text

   make route-part THREADS=4 BUILD=.../miss HOLD_SLACK_MARGIN=-20 SETUP_SLACK_MARGIN=-25

With a negative margin the flow's repair stops padding paths that meet hold
only narrowly, so hold may fail by up to that margin. Setup stayed met
despite its own negative margin. The
sign-off command's timing checks (``signoff run signoff/fogbank_part.toml
--only timing``, on a copy of this layout taken through the finishing step
without the ECO) failed on hold in both modes at all three corners:

.. code-block:: text

   fail hold/func/SS: -0.016435 ns (at least 0), blk_data[29] to u_block_rx.in_data[29]$_DFF_P_/D; 52 of 6880 endpoints miss
   fail hold/func/FF: -0.012384 ns (at least 0), blk_data[29] to u_block_rx.in_data[29]$_DFF_P_/D; 70 of 6880 endpoints miss
   SIGNOFF FAIL fogbank_part (not signed off): 7 passed; failed: slack

The worst paths run from the block link inputs, whose minimum input delay
is 0, into the partition input register.

2 Repair
========

``make eco-part`` and then ``make final-part`` on that build ran the ECO
stage and the finishing step. The stage found 117 failing hold endpoints over the two corners (49
slow, 68 fast). One round of hold repair, aimed at the partition's 6 ps
reserve, took on the 201 endpoints below that margin and mended them:

.. code-block:: text

   ECO  round 1: 606 cells placed anew, 1123 nets to route
   RESULT  599 cells added, 0 removed, 7 resized, 0 moved, 1129 nets rerouted, in 1 of 2 rounds, written to 5_4_eco.odb
   RESULT  left failing, endpoints over all corners: setup 0, hold 0; violations: electrical 0, antenna 0, router 0

No cell of the routed layout moved. The stage took the wires off 1,123 nets,
and the router moved six more to make room. It routed clean in four
iterations. The stage took 16 seconds and the finishing step 31.

Table 1 gives the figures before and after, from the stage and from the
sign-off command on the hand-off DEF.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
Hold WNS, fast, stage (ps)          -12.0           +9.9
Hold TNS, fast, stage (ps)          -472.7          0
Hold WNS, slow, stage (ps)          -14.6           +25.4
Failing hold endpoints, fast        68              0
Failing hold endpoints, slow        49              0
Setup WNS, slow, stage (ps)         +35.8           +35.7
Hold, sign-off, FF (ps)             -12.4           +9.4
Hold, sign-off, TT (ps)             -13.9           +13.2
Hold, sign-off, SS (ps)             -16.4           +26.0
Setup, sign-off, SS (ps)            +37.1           +37.1
Slew, capacitance, sign-off         0, 0 over       0, 0 over
Sign-off timing checks              7 passed,       8 passed
                                    slack failed
Cells, fillers aside                16,429          17,028
Cell area, fillers aside (um2)      4,390.4         4,435.5
Router violations                   0               0
==================================  ==============  ==============

The stage's hold figures lay within 1.8 ps of the sign-off command's, and
where they were better, by at most 1.8 ps (slow corner, before repair). The
hold margin of 6 ps covers that. Its setup figures were 1.3 and 1.4 ps
lower.

``make final-top`` then built the top on this partition. Its views were
written from the post-ECO database, and the top's own ECO found nothing to
repair.

3 Normal Build
==============

Both levels were built from an empty build folder by ``make route-part``
and then ``make final-top``, on four threads, in 6 minutes 21 seconds
together. Neither ECO found a miss, and each left its routed database as the
router wrote it:

.. code-block:: text

   ECO of fogbank_part on 5_3_fillcell.odb
   RESULT  no miss found, so the routed database is left unchanged
   ECO of fogbank_top on 5_3_fillcell.odb
   RESULT  no miss found, so the routed database is left unchanged

Both hand-off DEFs are byte-identical to the last layouts of run 006. A
second call, after a change to the ECO script, ran both stages again and left
the GDS files, the partition's views and the top's flow untouched. A call
with no change runs neither stage. Table 2 gives the stage's figures on the
normal build.

==================================  ==============  ==============
Figure                              fogbank_part    fogbank_top
==================================  ==============  ==============
Setup WNS, slow (ps)                +27.8           +46.7
Hold WNS, fast (ps)                 +8.9            +8.0
Hold WNS, slow (ps)                 +30.9           +22.7
Setup WNS, fast (ps)                +221.6          +294.2
Slew, capacitance, fanout           0, 0, 0         0, 0, 0
Antenna, router violations          0, 0            0, 0
Cells, fillers aside                17,481          34,375
==================================  ==============  ==============

The sign-off command's timing checks passed on this partition (``--only
timing``), with hold at +8.8 ps at FF and setup at +32.8 ps at SS. The
top's hold agrees with run 006 on the same layout (+8.1 ps at FF). The
stage and the command name the same worst setup path, from the unpacker's
bit pointer into a bank SRAM's address. The stage reads it 5.0 ps worse.
Its launch clock and data delays come out slightly longer all along the
path, which errs on the safe side.

4 Bad Inputs
============

``make eco-fails-on-bad-input`` runs the stage on a database cut off at
1 MB and on constraints without a clock. Both runs stop with an error and
leave no report. The first stops at the database read, and the second ends
with this line:

.. code-block:: text

   ECO FAIL  the constraints define no clock

5 Not Checked
=============

Only the timing checks of the sign-off command ran on the repaired
partition. Equivalence, gate simulation, routing, antenna, DRC and LVS were
not run on it. The miss exercised hold repair alone. Setup, slew,
capacitance, fanout and antenna repair, a second round and an ECO at the top
have not run on a real miss. The stage times only the slow and fast
corners, while the sign-off command also times TT. The router stop on a pin
without access, noted for ECOs on this machine, was not met. The stage would
end with the router's error there.
