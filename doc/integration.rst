.. ===========================================================================
.. integration.rst
.. Integration notes for fogbank-dfe
.. ===========================================================================

=============================
fogbank-dfe Integration Notes
=============================

fogbank-dfe sits between the controller's flash page fetch, which drives its
page port from the north, and the host DMA, which takes its selection port to
the south. The controller carries four engines, and each has its own clock,
reset, TAP and scan connections. The ports and registers are given in the
Interface chapter and the bit fields in Packet, Block and Link Formats.

1 Clocks
========

Table 1 gives the clocks that the chip must supply.

=========  ===========================  ==========  ================================
Port       Source                       Frequency   Note
=========  ===========================  ==========  ================================
``clk``    controller core clock        1.06 GHz    north edge, middle of the strip
``clk``    tester, in scan shift        100 MHz     with ``test_mode`` at 1
``tck``    chip TAP controller          25 MHz      asynchronous to ``clk``
=========  ===========================  ==========  ================================

The block's constraints allow 30 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks. Jitter and skew at the block's clock pin must fit
within them. ``tck`` and ``clk`` need no phase relation, because every signal
between them passes a synchroniser inside the block.

The block's clock trees add an insertion delay from the ``clk`` pin to the
mean port register of 418 ps at the slow corner, 297 ps at the typical and
229 ps at the fast corner, and from the ``tck`` pin 202, 140 and 104 ps
(1.06 GHz grade, clock report of run 023). The ``clk`` figures stay within
10 ps of release 1.2's at both grades (Specification, section 15.3). The port budgets of section 9 count from these
arrivals, so the chip's tree must deliver ``clk`` to the pin that much earlier
than to the registers that meet the block's ports, or the budgets shrink by
the difference.

2 Resets and the page stream
============================

2.1 Core reset
--------------

``rst_n`` must stay low for at least 4 rising edges of ``clk`` with ``clk``
running. It has no effect while ``test_mode`` is 1. A core reset loses every
packet, page and beat in flight and returns every column descriptor to its
reset value, which selects every row. Across ``rst_n`` the page source and the
host must do the following:

- The page source stops sending and starts again at a packet boundary, with
  the configuration packets for every column in use, then the first data
  page whose bitmap the host has not received in full.
- The host drops the beats of any page whose ``sel_last`` it had not seen
  when ``rst_n`` fell.
- The source may drive ``page_valid`` at any time. ``page_ready`` rises
  after the reset as Interface, section 7.1, gives, or later when an MBIST
  request is still pending.

``rst_n`` and ``trst_n`` need no order between them. At power-up both must
be held low until ``clk`` and ``tck`` run, and ``rst_n`` then as above. MBIST
needs no core reset before or after it.

A source that goes on sending the rest of a packet after ``rst_n`` rises loses
that packet. The engine takes the first word accepted after the release as a
word 0, discards it with every word up to and including the next
``page_last``, and places one error beat in the stream.

2.2 Error beats
---------------

Every data page gives one bitmap page. A configuration packet gives no output
when it passes its checks and one error beat when it fails. A packet whose
first word is not a valid header gives one error beat. Outputs leave in packet
order. The host takes an error beat as the end of a failed packet and restarts
the stream from the packet after the last one whose outcome it has seen.
Because a configuration packet that passes gives no output, a restart must
send again the configuration packets that the host cannot account for. A
repeated descriptor write changes nothing, so a restart that begins with the
configuration of every column in use is always safe.

2.3 TAP reset
-------------

``trst_n`` resets only the TAP. It may be held low in functional operation,
and it does not disturb traffic. It drops an MBIST request, and a running
MBIST then ends with no core reset.

3 Device identification
=======================

IDCODE holds version ``4'h1`` and part number ``16'hFB0D``. Its manufacturer
field, bits 11:1, is the parameter ``MANUFACTURER`` of ``fogbank_top``, which
is 0 by default. Chip integration sets it to its JEDEC code, and the top is
then rebuilt, because the value is part of the top's netlist. The four engines
of a controller carry the same IDCODE and are told apart by their place in the
chip's TAP chain. ``tdo_en`` is high while ``tdo`` carries data, for a chip
that shares a TDO line.

4 MBIST through the TAP
=======================

MBIST tests all 16 macros and needs no core reset before or after it. The page
source must finish the packet it is sending, and the host must keep taking
beats until the engine has drained. Table 2 gives the TAP sequence.

====  ============================================  ==========================================
Step  TAP operation                                 Effect
====  ============================================  ==========================================
1     ``trst_n`` low, or 5 ``tck`` cycles with      Test-Logic-Reset, IDCODE selected
      ``tms`` at 1
2     Shift-IR ``1000``, Update-IR                  MBIST_CTRL selected
3     Shift-DR ``1``, Update-DR                     request raised, MBIST_STAT cleared
4     wait                                          ``page_ready`` falls after the current
                                                    packet, the engine drains, then MBIST
                                                    runs (Specification, section 9.1)
5     Shift-IR ``1001``, Update-IR                  MBIST_STAT selected
6     Capture-DR and Shift-DR of 10 bits, repeated  done when bits 4:0 read ``11111``
      until done
7     read bits 9:5                                 0 for a pass, and a 1 names the failing
                                                    controller (bit 5 the top, bits 6 to 9
                                                    ``u_part0`` to ``u_part3``)
8     Shift-IR ``1000``, Shift-DR ``0``,            request dropped, status kept until
      Update-DR                                     ``trst_n`` or the next request
====  ============================================  ==========================================

Traffic resumes when the run ends, at step 6. Step 8 must not be left out,
because a request that is still high starts MBIST again after every core
reset. The Specification, section 9.1, gives the length of a run, and
polling every 16 ``tck`` cycles is enough. Interface, section 5.2, gives the
first ``tck`` edge at which a Capture-DR reads the status.

5 Scan
======

Scan test uses ``test_mode`` at 1, which holds every synchronised reset
released, and ``scan_en`` at 1 for shift and 0 for capture, both at 100 MHz on
``clk``. Table 3 gives the chains.

==========  =============  ===========================================  ===========
Chains      Level          Ports                                        Flops
==========  =============  ===========================================  ===========
0 to 3      top            ``scan_in[3:0]``, ``scan_out[3:0]``          800 or 801
4 to 7      ``u_part0``    ``scan_in[7:4]``, ``scan_out[7:4]``          828 or 829
8 to 11     ``u_part1``    ``scan_in[11:8]``, ``scan_out[11:8]``        828 or 829
12 to 15    ``u_part2``    ``scan_in[15:12]``, ``scan_out[15:12]``      828 or 829
16 to 19    ``u_part3``    ``scan_in[19:16]``, ``scan_out[19:16]``      828 or 829
20 to 22    top            ``scan_in[22:20]``, ``scan_out[22:20]``      800 or 801
==========  =============  ===========================================  ===========

A shift through the longest chain, a partition's, takes 829 cycles, or
8.3 us. The lengths
are those of the routed design, stitched after global placement. The order
of the top's chains is set after the clock tree, by clock leaf, so patterns
must be made from the routed netlist. The netlist scan shift run
(``make netlist-sims``) measures the length of every chain.
The TAP flops and the reset synchronisers are not on the chains. Clock gates
pass the clock while ``scan_en`` is 1.

6 Power and bumps
=================

The block has one supply, VDD and VSS, fed from a bump array over the block at
50 um pitch, centred on the die. Table 4 gives the bumps of the 474.552 um
die, in um from the die's south-west corner (``flow/bumps.py`` computes them
from the die).

==========  =======================================================  ========
Row         Columns                                                  Bumps
==========  =======================================================  ========
y = 23.6    x = 12.3, 62.3 and on to 462.3, VDD first, alternating   10
y = 73.6    x = 12.3, 62.3 and on to 462.3, VSS first, alternating   10
==========  =======================================================  ========

Each bump lands a 20 um square on M9, drawn as eight straps of 1.6 um
because the rules allow M9 no wider than 2 um. The straps under each square
are the block's supply pins. The static IR limit of 3% at 1.25 times
peak power counts from the bumps down. Drop in the package and in the chip
above the bumps is outside it. The macros are charged 52 mW at peak (16 mW in
the top region and 9 mW per partition), and the logic's share comes from the
sustained run's activity.

7 Pins
======

Table 5 gives the side of each interface. The die is 474.552 x 97.200 um
(Specification, section 11), with the top region at the west end.

=============  ========================================================  =====  ============================
Interface      Ports                                                     Pins   Side
=============  ========================================================  =====  ============================
Page           ``page_valid``, ``page_ready``, ``page_data[255:0]``,     259    north, over the top region
               ``page_last``
Selection      ``sel_valid``, ``sel_ready``, ``sel_data[127:0]``,        132    south, over the top region
               ``sel_last``, ``sel_error``
Clock          ``clk``                                                   1      north, middle of the strip
Reset          ``rst_n``                                                 1      west
TAP            ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,           6      west
               ``tdo_en``
Scan           ``test_mode``, ``scan_en``, ``scan_in[22:0]``,            48     west
               ``scan_out[22:0]``
=============  ========================================================  =====  ============================

The north and south pins are on M5 and the west pins on M4, each at the die
edge. Along the north edge they run from west to east as ``page_data[0]`` to
``page_data[255]`` (x = 3.5 to 128.0 um), ``page_last``, ``page_ready`` and
``page_valid``, with ``clk`` alone at x = 237.3 um. Along the south edge they
run as ``sel_data[0]`` to ``sel_data[127]`` (x = 3.7 to 125.4 um),
``sel_error``, ``sel_last``, ``sel_ready`` and ``sel_valid``. The west edge
holds, from south to north, ``scan_out[0]`` to ``scan_out[22]`` (y = 5.1 to
38.8 um), ``scan_in[0]`` to ``scan_in[22]`` (y = 41.4 to 75.1 um),
``scan_en``, ``test_mode``, ``tck``, ``tdi``, ``tdo``, ``tdo_en``, ``tms``,
``trst_n`` and ``rst_n`` (y = 92.1 um). The floorplan script writes these
places, and the hand-off LEF (section 8) holds them exactly.

8 Hand-off Views
================

``fogbank_top`` is the block that chip integration receives, and the
partition's views are those that the top's layout read. ``make handoff``
writes the views of both levels into ``$(BUILD)/handoff`` from the routed
databases and committed files alone, and builds those databases first where
they are missing. From a clean checkout it takes about eight minutes on three
threads. ``MANIFEST`` in the same folder gives the commit, the SHA-256 of both
source databases and that of every view. Table 6 lists the files, where
``LEVEL`` is ``fogbank_top`` or ``fogbank_part``.

=========================  ==========================================  ===============================
File                       Content                                     Written by
=========================  ==========================================  ===============================
``LEVEL.gds``              layout, the top's with the partition in it  GDS merge of the layout flow
``LEVEL.lef``              abstract with size, pins and obstructions   ``flow/abstract.py``
``LEVEL_CORNER.lib``       timing view at ``slow``, ``typical`` and    ``flow/timing_model.tcl``
                           ``fast``
``LEVEL.v``                netlist with ``VDD`` and ``VSS`` and no     ``flow/handoff_netlist.tcl``
                           tap, filler or decap cells
``LEVEL_CORNER.spef``      parasitics of the routed level              final report of the layout flow
``LEVEL_MODE.sdc``         constraints of ``func`` and ``shift``       ``flow/handoff_sdc.tcl``
``MANIFEST``               commit, sources, stage and SHA-256          ``flow/handoff_manifest.py``
=========================  ==========================================  ===============================

8.1 Layout and abstract
-----------------------

The top's GDS is the layout flow's own, whose merge step has placed the
partition's layout in it, and the rule checks that its partition cell equals
the partition's GDS. The SRAM macros have no layout in either file, since the
platform's macros come as abstracts only. Library cells used at both levels
hold each shape twice in the top's GDS, because the merge adds the
partition's copies of them. The repeats are exact and change no geometry.

The top's abstract has its signal pins on M4 at the west edge and on M5 at the
north and south edges, as section 7 places them. Its supply pins are the bump
straps on M9, with one port for each of the 10 ``VDD`` and 10 ``VSS`` bumps.
Every layer from M1 to M9 is obstructed over the die, except at the pins and
0.1 um in front of each signal pin. The partition's abstract has its supply
pins on the M6 straps and leaves M6 open between them.

8.2 Timing views and constraints
--------------------------------

Each Liberty view is written in a session of its own from the level's layout
constraints without their driving cells. The setup and hold arcs include the
block's 5% OCV derates, while the clock-to-output arcs are at nominal delay.
The chip's cell-delay derate must therefore be applied to the block as to any
cell, and no check derate.

An input pin of a view carries the whole capacitance of its routed net, which
a chip's timer takes as one lumped load. On the routed net the wire's
resistance shields the driver from part of that load, so the lumped load gives
the driver more delay. Some page inputs of the top carry up to 24 fF of wire
before their first cell, and the constraints' driving cell
(``BUFx2_ASAP7_75t_R``) takes up to 19 ps longer into that load lumped than
into the routed net. Each input of the top's view therefore holds, as the
lower end of its capacitance range, the load on which that driving cell has
its routed delay at the view's corner. Timers take the lower end in early
analysis and the upper end, the whole capacitance, in late analysis. The lower
end is exact for that driving cell. Note that a stronger driver is shielded
more, so its early arrival at such a pin lies earlier than the view gives.

The SDC files hold the committed constraints of each mode as they resolve on
the routed level, and no longer need the sign-off procedures that the
committed files source. Each port budget counts from one named register whose clock
arrival lies near the mean at every corner. The sign-off timer counts a
budget from the late arrival of that register for setup and from its early
arrival for hold, on inputs and outputs alike. With the Liberty view, a
budget is restated against the block's clock pin by those arrivals, which an
input delay adds and an output delay takes off. Table 7 gives them for the
released 1.06 GHz top (run 023).

=========  ===================================  ===================================
Corner     ``clk``, early and late (ps)         ``tck``, early and late (ps)
=========  ===================================  ===================================
slow       385.9, 446.9                         188.6, 215.8
typical    274.2, 316.8                         130.3, 148.8
fast       211.0, 243.0                         97.0, 110.6
=========  ===================================  ===================================

Read this way, the hand-off files give port slacks within 1.6 ps of the
committed files, whose register is picked at each corner alone. The router's
timer reads a reference register on an output with its early arrival for
setup and a reconvergence credit, which gave output slacks up to 46 ps below
sign-off's. ASAP7 has one set of extraction rules, so the three SPEF files of
a level hold the same extraction.

8.3 Checks
----------

``make handoff-checks`` compares the views with the layout. The pin check
requires every LEF pin to match the GDS pin shapes and labels in name, layer
and place to 0.001 um, and the LEF size to match the GDS boundary. The timing
check times the top's netlist with its SPEF and the top's Liberty view in a
harness, under the same port budgets restated against the clock ports, at
setup and hold at every corner. In each group of ports the view's worst slack
may lie at most 1.0 ps above the netlist's (optimistic) and at most 5 ps below
it (pessimistic). The resets are not judged, because their bound ignores clock
latency, which a view cannot hold. ``make handoff-checks-fail-on-bad-input``
shows each check failing on broken copies of the views, among them a view
whose hold arcs at ``sel_ready`` are 3.5 ps short.

Table 8 gives the range of the view's difference from the netlist over the
eight judged groups of ports, positive where the view is optimistic. The
views without the early input loads of section 8.2 were measured on release
1.4's edited levels, and the views with them on the released levels (run
023).

===========  =======  =====  ================  ================
Grade (GHz)  Corner   Check  Without (ps)      With (ps)
===========  =======  =====  ================  ================
1.06         slow     setup  -2.7 to +0.1      -2.7 to -0.1
1.06         slow     hold   -0.5 to +5.6      -1.0 to -0.2
1.06         typical  setup  -2.8 to +0.1      -2.9 to -0.2
1.06         typical  hold   -0.3 to +4.6      -2.3 to -0.1
1.06         fast     setup  -3.3 to +0.1      -3.3 to -0.1
1.06         fast     hold   -0.6 to +3.7      -2.1 to +0.0
1.2          slow     setup  -1.2 to +0.1      -1.6 to -0.2
1.2          slow     hold   -0.2 to +1.3      -4.1 to -0.2
1.2          typical  setup  -1.1 to +0.2      -1.8 to -0.1
1.2          typical  hold   -0.1 to +2.8      -3.9 to -0.1
1.2          fast     setup  -4.2 to +0.0      -1.9 to -0.1
1.2          fast     hold   -0.1 to +2.9      -3.7 to -0.2
===========  =======  =====  ================  ================

Without the early loads, the page inputs' hold was the largest optimistic
difference at every corner, and the scan inputs' and TAP outputs' hold reached 1.4 and 1.1 ps. At
``page_data[78]`` (1.06 GHz, typical) the driving cell took 31.7 ps into the
view's lumped 19.1 fF against 16.3 ps into the routed net, while the view's
own hold arc read 3.6 ps pessimistic, so the view read that input's hold
11.5 ps better than the netlist. The TAP outputs' difference came from the
same effect at the ``tck`` pin, which launches them. The harness gives view
and netlist the same budgets and driving cell, and a chip's timer reads the
view in the same way, so the view was corrected and the harness left as it
was.

With the early loads every group reads pessimistic. The largest difference,
4.5 ps on the page inputs' hold at SS, is what a lumped load leaves: at the
routed delay its slew is smaller than on the routed net, and the view's hold
arcs grow as the slew falls. Single page inputs read up to 9.3 ps
pessimistic.

The top's sign-off reads the partition views, which the top's constraints
derate as run 012 sets out (early delay 0.92, early check 1.05). On release
1.4's edited levels of both grades the views were compared with flat timing
path by path as in run 012, both sides on the sign-off command's extraction,
by the worst setup and hold path through every partition pin. Scan input
slacks are corrected for the different reference registers of the two
timings. Table 9 gives the range of the views' error on the paths into the
partitions, positive where the views are optimistic.

=========  =========================  =====  ================  ================
Corner     Paths                      Count  1.06 GHz (ps)     1.2 GHz (ps)
=========  =========================  =====  ================  ================
SS setup   top to partition           276    -4.9 to +2.0      -2.5 to +1.8
SS setup   scan inputs                16     -2.1 to +1.5      -4.3 to +1.5
SS setup   recovery at ``rst_n``      4      +1.6 to +1.7      +1.7 to +2.1
SS hold    top to partition           276    -7.2 to -2.1      -6.4 to -2.6
SS hold    scan inputs                16     -6.4 to -4.0      -6.9 to -0.6
FF setup   top to partition           276    -2.9 to +0.8      -1.3 to +0.7
FF setup   scan inputs                16     -0.8 to +1.1      -3.5 to +0.9
FF setup   recovery at ``rst_n``      4      +0.5 to +0.6      +0.7 to +0.8
FF hold    top to partition           276    -4.1 to -1.0      -3.8 to -1.8
FF hold    scan inputs                16     -4.5 to -2.6      -4.2 to +0.4
=========  =========================  =====  ================  ================

Setup and recovery into the partitions read up to 2.1 ps optimistic on the
views. No derate covers them, because their constraints are negative (run
012). The hold checks into the partitions read pessimistic, except one scan
input at 0.4 ps optimistic (FF, 1.2 GHz). Flat timing, which times these
paths without the views, is the judge of both on each layout.

9 Port Budgets
==============

Each port's budget outside the block is an input or output delay on its clock,
counted from the arrival at the block's registers that section 1 gives.
Minimum delays are 0, so hold at every port is the block's own. Table 10 gives
the budgets of both modes. In ``func`` the scan ports carry nothing, because
``scan_en`` and ``test_mode`` are held at 0, and they take a nominal 100 ps.
In ``shift`` ``test_mode`` is held at 1 and ``scan_en`` is free, so shift and
capture are both timed at 100 MHz.

======================================  =====================  =====================
Ports                                   ``func`` (0.943 ns)    ``shift`` (10 ns)
======================================  =====================  =====================
``page_*`` inputs, ``sel_ready``        input 380 ps           input 380 ps
``page_ready``, ``sel_*`` outputs       output 420 ps          output 420 ps
``scan_in``, ``scan_out``               100 ps                 2 ns
``tdi``, ``tms``, ``tdo``, ``tdo_en``   10 ns of 40 ns         10 ns of 40 ns
``rst_n``, ``trst_n``                   asynchronous           asynchronous
======================================  =====================  =====================

The resets are asynchronous at the pins, and inside the block they reach
their synchronisers within one ``clk`` period. The budgets of the page and
selection ports are those of the statement of work, and ``page_ready`` and ``sel_ready`` take the budget of the port they
belong to (Specification, section 13).

10 The 1.2 GHz Grade
====================

The 1.2 GHz grade drops into the 1.06 GHz grade's place. It has the same
outline, pins, bumps, protocol and latency in cycles, and ``make
handoff-compare-grades`` fails on any difference in the top's LEF size or
in any pin's name, direction, layer or shapes. Its views are written as in
section 8 with ``GRADE=1200``, into ``build/1200/handoff``, and its sign-off
levels are ``fogbank_part_1200`` and ``fogbank_top_1200``.

Table 11 gives what differs for integration.

=====================================  ==========================  ==========================
Item                                   1.06 GHz grade              1.2 GHz grade
=====================================  ==========================  ==========================
``clk`` period in ``func``             0.943 ns                    0.833 ns
``clk`` insertion, SS, TT, FF (ps)     418.1, 297.1, 228.5         416.7, 294.5, 225.2
``tck`` insertion, SS, TT, FF (ps)     202.3, 139.6, 103.9         155.1, 107.8, 81.1
``clk`` reference, SS (ps)             385.9 early, 446.9 late     380.9 early, 447.3 late
``clk`` reference, TT (ps)             274.2 early, 316.8 late     270.3 early, 316.3 late
``clk`` reference, FF (ps)             211.0 early, 243.0 late     207.7 early, 241.7 late
``tck`` reference, SS (ps)             188.6 early, 215.8 late     143.5 early, 166.6 late
``tck`` reference, TT (ps)             130.3 early, 148.8 late     99.9 early, 115.7 late
``tck`` reference, FF (ps)             97.0 early, 110.6 late      75.3 early, 86.9 late
Threshold flavours                     RVT, LVT                    RVT, LVT, SLVT (4.1% of
                                                                   the cells)
Placed cells, partition and top        16,502 and 25,138           16,396 and 24,334
Power at the sustained workload        142.6 mW, top logic 11.7    161.1 mW, top logic 13.3
                                       mW                          mW
IR drop at 1.25 times peak, VDD, VSS   1.90%, 1.78%                2.20%, 2.06%
Latency on an idle engine              13 to 15 cycles             13 to 15 cycles
=====================================  ==========================  ==========================

The port budgets of section 9 hold at the shorter period, so the page and
selection ports keep their absolute delays (Specification, section 15.1).
The chip's tree can stay balanced as for the 1.06 GHz grade, since the
grade's mean port-register arrival of ``clk`` lies within 10 ps of it at
every corner. The insertion is the clock report's mean arrival at the
port registers (run 023), and the references are the arrivals of the
register that each view's SDC counts its budgets from, as Table 7 gives
them. ``tck`` is not padded, and at 1.2 GHz arrives up to 47 ps earlier
than at 1.06 GHz, within the TAP's budgets of 10 ns. The grade's Liberty views give the same
pins at the shorter period, and Table 8 gives how its view agrees with the
netlist.

11 The Range-Invert ECO (Release 1.4)
=====================================

The invert flag of the Specification, section 16, is added as an ECO on
the routed databases of the base levels in both grades: release 1.3's
partition (commit 2ce06ef) and the top laid out from release 1.6's RTL. The
ECO adds no port and moves no pin, and the ``[frozen]`` table of each ECO
configuration holds ports, pins, pin order and outline to those of the base
level. Each ECO'd level therefore keeps its base level's LEF in its grade,
and a socket built for release 1.3 takes the release of the same grade. Clocks, port budgets, latency, throughput and IDCODE are unchanged,
and the host can tell the releases apart by the revision check of
Interface, section 9. Every scan chain keeps its ports. The ECO's flops join
their neighbours' chains. The partition's chains then hold 828 to 833
flops instead of 828 or 829, and the top's own chains 800 to 814 at
1.06 GHz and 800 to 813 at 1.2 GHz instead of 800 or 801, within the limit
of 840 (``make scan-chain-lengths``, run 023). Scan patterns must be made from the ECO'd
netlists.

Table 12 gives the files that carry the ECO. ``GRADE_BUILD`` is ``build`` for
the 1.06 GHz grade and ``build/1200`` for the 1.2 GHz grade, and ``LEVEL`` is
``fogbank_part`` or ``fogbank_top``. ``make eco-invert-part`` and ``make
eco-invert-top`` write them for the grade that ``GRADE`` selects.

================================================  ====================================  ===================================
File                                              Content                               Written by
================================================  ====================================  ===================================
``GRADE_BUILD/invert/LEVEL/final/LEVEL.def``      ECO'd layout                          finishing step of the layout flow
``GRADE_BUILD/invert/LEVEL/final/LEVEL.gds``      ECO'd layout, the top's with the      GDS merge of the layout flow
                                                  ECO'd partition in it
``GRADE_BUILD/invert/LEVEL/final/LEVEL.v``        ECO'd netlist                         finishing step of the layout flow
``GRADE_BUILD/invert/LEVEL/final/LEVEL.spef``     parasitics of the ECO'd level         finishing step of the layout flow
``GRADE_BUILD/invert/LEVEL/final/LEVEL.sdc``      constraints as the layout read them   finishing step of the layout flow
``GRADE_BUILD/invert/fogbank_part/abstract/``     ECO'd partition's LEF and Liberty     ``make abstract-invert-part``
                                                  views, which the top's ECO reads
``GRADE_BUILD/invert/LEVEL/reports/``             ``eco_invert.rpt`` (edits and         ``flow/eco_invert.tcl``
                                                  figures before and after) and
                                                  ``eco_invert_fillers.txt``
``GRADE_BUILD/invert/LEVEL/synth/LEVEL.v``        netlist of the patched RTL, the       ``make range-invert-synth``
                                                  reference for equivalence
================================================  ====================================  ===================================

The base configurations build the base levels from the RTL, testbench,
cases, model and layout scripts in the tree, which the ECO leaves unchanged.
``make signoff-base`` signs off ``fogbank_part`` and ``fogbank_top``, and with
``GRADE=1200`` ``fogbank_part_1200`` and ``fogbank_top_1200``, into the
grade's build folder. ``make signoff`` rebuilds the base levels, checks them
byte for byte against the digests in ``flow/base_levels.sha256`` and signs off the ECO's
configurations of the grade. ``make handoff-invert``,
``handoff-checks-invert`` and ``handoff-sims-invert`` write and check the
hand-off views of the ECO'd levels in ``GRADE_BUILD/invert/handoff``, as
section 8 describes for the base levels, and ``make handoff-compare-invert``
compares each ECO'd level's LEF with its base level's. Run 021 gives the
results of release 1.4.

12 Open Items
=============

The items below touch integration. ``signoff/pending`` lists every open item
of the project with its figure.

- IR drop and the timing of paths through the SRAMs rest on the SRAMs'
  typical-only views and are estimates. The drop also leaves out glitches.
- The SRAM macros have no layout in the GDS, because the platform's macros
  come as abstracts only. The chip's GDS must take the real macros.
- The top's DRC runs on the windows that the sign-off command draws, not on
  the whole die. The router's own check covers the whole die.
- The ECO removes the fillers in the sites that its cells take. They are
  listed in each level's ``reports/eco_invert_fillers.txt`` and not under the
  ``except`` list of the ``[frozen]`` table, where only ``*invert*`` stands.
  The ``[frozen]`` check counts no filler as a start cell, and an exception
  that names a removed filler fails as matching no change. This departs from
  the fix of Design Review, E-02, which listed them under ``except``.
- The sign-off bench takes at most twelve runs, and the released top bench
  has twelve. The ECO's cases are therefore folded into the released
  ``workload``, ``core_reset`` and ``tap_reset`` cases behind the released
  traffic, and the ECO's design descriptions name them by path in place of
  the released runs. ``eco/range_invert/bench.patch`` makes the testbench
  dispatch on the last part of that path, which is its only change. This
  departs from Design Review, E-05, under which the testbench ran unchanged.
  The same patch makes the partition's hand-off bench send the flag in link
  word 1, and ``make handoff-sims-invert`` runs a short workload of 450
  words with ``invert`` on half its columns, which the patched generator
  writes into ``build/range_invert/handoff``.
- The released testbench also runs unchanged, with its twelve released
  runs, on the ECO's RTL (``make released-bench``), but only in the
  project's own simulation run, not under the sign-off command, and not on
  the ECO'd netlists.

13 Crosstalk
============

The block's setup and hold are bounded for crosstalk on its own wires
(Specification, section 17). Every coupling capacitor of each level's
extracted parasitics is counted twice at the slow corner for setup and not
at all at the fast corner for hold, at each level and flat, in both modes,
and the glitch on every clock, reset and ``scan_en`` net is bounded against
its receivers' noise margin. ``make crosstalk-timing`` and ``make
crosstalk-nets`` run both checks, and ``make signoff`` runs them on the
released levels.

At 1.06 GHz the released top meets both, after a repair that spaced 125
nets and added 8 delay cells on page inputs (Specification, section 17.3).
The worst figures are +44.1 ps (top) and +14.0 ps (flat) at setup and
+10.7 ps and +5.5 ps at hold. At 1.2 GHz the repair spaces the reset and
long ``scan_en`` nets, which brings every glitch bound within its margin,
and the link wires to the partitions, which now close setup at a factor of
2 by 20 ps or more. The top still misses the timing bound by up to 21.2 ps
(flat 22.5 ps) at setup on ``page_data[113]`` and ``page_data[109]``, six
selection outputs and ``sel_ready``, and by up to 4.8 ps at hold on page
inputs. These misses are open, and chip integration should keep
neighbours of the page and selection port wires quiet, or time the page
inputs with more minimum input delay: the worst misses hold by 4.8 ps, so
5 ps at 1.2 GHz would bring them within the bound, where the budget of
section 9 is 0 ps.

The bound covers coupling between wires of one level. It does not cover
coupling between chip wires routed over the block and the block's wires,
or between the top's wires and the inside of a partition or an SRAM, since
no extraction of the block sees both. The Specification, section 17.2,
bounds the latter from the abstracts: it can add up to 7.4 ps to a clock
net and 13.4 ps to a reset net of the top. The bound takes no account of
switching windows, so it overstates.
