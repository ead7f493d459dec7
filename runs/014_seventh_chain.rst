.. ===========================================================================
.. 014_seventh_chain.rst
.. Seventh top scan chain and the partition views' hold derate
.. ===========================================================================

===============================================================
Run 014: Seventh Top Scan Chain and the Views' Hold Derate
===============================================================

1 Cause
=======

After run 011 the floorplan check's chain length stayed open. The stitch
report of the release layout (run 013) gave the top's six chains:

.. code-block:: text

   chain  0  flops   930  first u_bist.all_done$_DFFE_PP_  last u_discard_xfer.held_count[8]$_DFFE_PP_
   chain  1  flops   931  ...
   chain  2  flops   931  ...
   chain  3  flops   930  ...
   chain 20  flops   931  ...
   chain 21  flops   931  ...

The six top chains on ``scan_in[21:0]`` had been set for 4,993 top scan
flops, and walking pages while they land added 591, so the 5,584 top flops
gave chains of 930 and 931 against the partitions' 828 and 829. Test time
follows the longest chain, and the specification asks that no chain be
longer than a partition's.

Two ways were weighed. With the 22 ports kept, chains balanced across top
and partitions (top flops stitched ahead of the partitions' chain inputs)
would hold at best 18,840 / 22, or 856 and 857 flops, still over 829, and the
partitions' chains would no longer reach the ports on their own, so a
partition's patterns could not be applied to it unchanged at the top. A
seventh top chain on one more port pair gives 5,584 / 7, or 797 and 798, and
leaves the partitions' chains as they were. The seventh chain was taken:
``scan_in[22]`` and ``scan_out[22]`` on the west edge, next to the other
scan ports.

The same relayout carries the change to the partition views' hold derate
that run 012 left open: the worst hold check into a partition needed 3.1%
at FF on run 011's layout, and the views had 3%. They now take 5% early on
their checks, with the reason in the constraints.

2 Runs
======

Table 1 gives the runs, on eight threads in one build folder, of commit
``bc0ba4f`` and, for the first layout, of the same files before the derate
change was made. The partition
was laid out again from its scan stitch, because that script is shared with
the top; its DEF, netlist and SPEF came out byte-identical to run 011's, and
its GDS differs only in the date stamps of its structures.

=====================================  ==========  ========================================
Run                                    Minutes     Result
=====================================  ==========  ========================================
Top layout, seven chains, old derate   6           whole run stopped after 12 minutes,
                                                   since the derate change restarts the
                                                   layout
Top layout, seven chains, 5% derate    6           ECO found no miss
``signoff run`` top, ``--record``      31          FAIL: levels (see below)
own checks (``make own-checks``)       11          every check passes
``signoff run`` partition, record      9           SIGNOFF PASS (28 passed)
``signoff run`` top, ``--record``      25          SIGNOFF PASS (29 passed), recorded
=====================================  ==========  ========================================

The first whole top run failed one item:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail fogbank_part: no run of its own has judged this GDS

The partition's GDS had been written again with new date stamps, and the
partition's own run had not yet judged it. The same run read the top's power
as 42.1 mW against 144.8 mW before, because without a judging run it took
the partition's power from its Liberty view, which has none. Its record was
thrown away, the partition's whole run judged the new GDS, and the top's was
run again.

3 Figures
=========

Table 2 compares the top with run 011, whose layouts the release run 013
reproduced. Sign-off figures are the command's; flat timing, clocks,
utilization and IR come from ``make own-checks`` on the same layout. The
partition's figures did not move (setup +32.8 ps, hold +8.8 ps).

====================================  ===================  ===================
Figure                                Run 011              Run 014
====================================  ===================  ===================
Top chains (flops)                    930, 931             797, 798
Setup, func, SS (ps)                  +47.9                +56.3
Hold, FF (ps)                         +8.8                 +7.2
Setup, shift, SS (ps)                 +742.6               +733.1
Power (mW)                            144.8                144.7
Synthesized / placed cells            19,769 / 33,192      19,619 / 33,268
Wire (um)                             358,224              349,686
Mutants, all / control                100% / 85%           100% / 85%
Flat setup / hold, func, SS (ps)      +27.8 / +22.6        +27.8 / +20.3
Flat setup / hold, func, FF (ps)      +286.6 / +8.1        +278.6 / +7.5
Flat setup, shift, SS / FF (ps)       +738.5 / +832.6      +727.7 / +842.5
Top registers' insertion, SS (ps)     304 to 393           312 to 406
Top registers' skew, SS (ps)          31.3                 38.8
Top region, routed utilization        74.3%                74.7%
IR at 1.25 x peak, VDD / VSS          1.91% / 1.78%        1.91% / 1.78%
Latency, idle / contention (cycles)   13 to 15 / up to 18  13 to 15 / up to 18
====================================  ===================  ===================

The netlist scan shift run passes through all 23 chains, and the four-state
check passes at both levels. The three control mutants that survive are
those of run 011. The flat setup figure lies inside a partition.

4 Open
======

The scan ports now number 23 pairs, one more than the plan's 22, which the
interface, the integration notes and the specification give. The views'
derates were fitted on run 011's layout, and flat timing judges the
boundary on each new layout: here its worst hold check across a partition
boundary at FF is +37.1 ps (``u_part0/rst_n``), and +57.5 ps on a data pin.
The comparison of run 012, path by path, was not repeated.
