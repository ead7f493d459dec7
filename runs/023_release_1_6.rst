.. ===========================================================================
.. 023_release_1_6.rst
.. Release 1.6, five RTL faults mended and a new top
.. ===========================================================================

====================================================
Run 023: Release 1.6, Five RTL Faults and a New Top
====================================================

1 Run
=====

Release 1.6 mends five faults of the released RTL, all in the top: an
MBIST request that met a word 0 in the cycle after the hold rose, the MBIST
status lost on a request dropped as the run ended, a status that a core
reset could tear at the TAP's capture, empty run blocks whose run lengths
were never read, and a walker read issued after a failing walk. No
partition RTL changed, so the partition is release 1.3's, rebuilt byte for
byte. The top was laid out again from the mended RTL by the committed flow
at both grades, and the range-invert ECO and the crosstalk repair were made
on it. Every configuration was then signed off from a fresh clone of the
release commit (section 5).

2 RTL and Tests
===============

Table 1 gives each fault, its mend and the bench runs that now hold it.
Every test is a new segment of an existing run, since the sign-off bench
takes at most twelve runs.

.. list-table:: Table 1. Faults, mends and tests
   :header-rows: 1
   :widths: 6 32 32 30

   * - Fault
     - Cause
     - Mend
     - Test
   * - 1
     - HOLD chose RUN on ``engine_idle``, which did not yet show a word 0 that the page ready flop let in after ``bist_hold`` rose
     - HOLD waits two more cycles before it reads ``engine_idle``, so every word 0 that the ready flop still lets in is seen
     - ``mbist``: Update-DR swept against a word 0, a configuration packet, and a page after a core reset
   * - 2
     - the TAP loaded the status on the synchronised rise of ``all_done`` only while the request was still 1
     - the load no longer needs the request, and after ``trst_n`` the TAP counts ``all_done`` as seen until its synchroniser has flushed
     - ``mbist_resets``: drops 0 to 88 ``clk`` edges after ``page_ready`` rises, and ``trst_n`` after a run
   * - 3
     - a core reset cleared ``done`` and ``fail`` within a ``clk`` period of the TAP's load
     - ``done`` and ``fail`` load only where ``all_done`` rises, with no reset and no clear
     - ``mbist_resets``: core resets stepped around the capture; ``make status-check``
   * - 4
     - the distributor retired an empty run block without reading its run lengths
     - the walker reads an empty run block's run descriptors, and a nonzero sum marks the page malformed
     - ``blocks``: empty run blocks with lengths 1 to 100 and zero-length twins
   * - 5
     - the early decode of ``walker_read`` fired in the finishing cycle after a failing walk
     - the seek term of the early decode is gated by the end of the walk, and ``a_walker_read`` and ``a_lengths_read`` hold every read
     - ``malformed``: walks stopped at each failing header while words land

The reference model marks a page malformed when an empty run block's run
lengths add up to more than 0, as Packet, Block and Link Formats 2.3 asks.
``make status-check`` runs ``mbist`` and ``mbist_resets`` again with a
checker bound into the top, which fails when ``done`` or ``fail`` changes
between the rise of ``all_done`` and one ``clk`` period past the TAP's load
edge. A zero-delay run cannot show the torn capture at the port, so this is
the check of fault 3. ``make status-check-fails-on-bad-input`` runs it on a
copy whose core reset clears ``done`` and ``fail`` again and sees it fail
with "changed from".

The new testbench was run on the released RTL (the ``rtl/`` folder of
``490ceb4`` with this release's testbench, cases and model) by the sign-off
command's bench check alone. Four runs failed and the other eight passed:

.. code-block:: text

   fail run/test=blocks: BENCH FAIL blocks: beat mismatch in page 194 beat 1
   fail run/test=malformed: %Error: fogbank_distributor.sv:973: Assertion
        failed in fogbank_tb.dut.u_distributor.a_walker_read
   fail run/test=mbist: BENCH FAIL mbist: beat mismatch in page 26 beat 0
   fail run/test=mbist_resets: BENCH FAIL mbist_resets: MBIST status after a
        drop 0 clk edges after page_ready rose read 0, expected 1f

``make status-check`` on the released RTL failed on the same ``mbist`` and
``mbist_resets`` failures, before its checker met a core reset at the
capture, so the checker itself is seen to fail only on the broken copy of
the mended RTL above.

The figures that the mends decide are in the documents: no word 0 is taken
from the fifth ``clk`` edge after the Update-DR (the sixth with the
synchroniser's window), an MBIST run takes 2,587 ``clk`` cycles (4 of hold,
2,566 of ``bist_run`` and 17 of release), ``page_ready`` rises within 21
edges of a drop, and the status can be read from the fifth ``tck`` edge
after ``page_ready`` rises (Interface, sections 5 and 8).

3 Layout
========

3.1 Base levels
---------------

The committed flow rebuilt both grades' base levels from an empty build
folder in about 17 minutes on six threads a grade. The partition's final
DEF, netlist and LEF equal release 1.3's digests, which
``flow/base_levels.sha256`` keeps unchanged, and the top's final DEF and
netlist are new. A rebuild of the 1.06 GHz top after a change of its
configuration that touched only the 1.2 GHz grade gave the same digests.

3.2 Clock insertion
-------------------

The first new tops were signed off and repaired for crosstalk, and the
four ECO configurations gave ``SIGNOFF PASS`` on them in a first release
clone. The clock report of its own checks then failed. Chip integration
balances its tree to the top's mean port-register arrival, which must stay
within 10 ps of release 1.2's (Specification, section 15.3):

.. code-block:: text

   FAIL  clock_port_mean_clk_slow: mean 384.5 ps, -31.7 ps from release 1.2's 416.2 ps
   FAIL  clock_port_mean_clk_typical: mean 274.0 ps, -19.4 ps from release 1.2's 293.4 ps
   FAIL  clock_port_mean_clk_fast: mean 211.4 ps, -12.7 ps from release 1.2's 224.1 ps
   FAIL  clock_port_mean_clk_slow_1200: mean 426.2 ps, +10.0 ps from release 1.2's 416.2 ps

The 1.06 GHz top had no padding, since release 1.2's own tree set the
reference, and the tree of the mended RTL came out shorter. The 1.2 GHz
top was padded to release 1.2's 474.1 ps on placement estimates, but its
routing came out 49.5 ps below them, against 57.9 ps for release 1.2's.
The clone's run was stopped, and ``clock_targets.tcl`` now runs at both
grades with a target of its own for each. A first 1.2 GHz target of
465.7 ps gave one ``BUFx2`` at the root (456.1 ps) and 400.7 ps after
routing, 15.5 ps short, and 468.0 ps gave two ``BUFx3`` (468.6 ps). Table 2
gives the clock report on the released tops.

==========  ===============  ===============  ===============
Corner      Release 1.2      1.06 GHz         1.2 GHz
==========  ===============  ===============  ===============
SS          416.2 ps         418.1 ps (+1.9)  416.7 ps (+0.5)
TT          293.4 ps         297.1 ps (+3.7)  294.5 ps (+1.1)
FF          224.1 ps         228.5 ps (+4.4)  225.2 ps (+1.1)
==========  ===============  ===============  ===============

The padding moved the 1.2 GHz top's routing too. Its own setup at a factor
of 1 fell from +47.7 ps to +26.1 ps in the flow's reading, on the links to
``u_part2`` and ``u_part3``, and its crosstalk setup miss grew from 34.5 ps
to 62.7 ps (section 3.3). Table 3 gives the base tops' sign-off figures
beside release 1.3's.

==========================  ==============  ==============  ==============  ==============
Figure                      1.06 GHz, 1.3   1.06 GHz, 1.6   1.2 GHz, 1.3    1.2 GHz, 1.6
==========================  ==============  ==============  ==============  ==============
Synthesized cells           19,619          19,929          20,004          19,995
Placed cells                24,003          25,092          24,263          24,297
Setup (SS)                  +63.6 ps        +81.8 ps        +58.0 ps        +29.0 ps
Hold (FF)                   +10.8 ps        +11.3 ps        +8.9 ps         +8.9 ps
Excepted endpoints          434             442             434             442
==========================  ==============  ==============  ==============  ==============

The mended RTL brings eight more endpoints under the existing timing
exceptions, with no exception added; which endpoints they are was not
read. The ECO's goals on the
edited tops count from these figures: at most 501 and 485 cells added, and
setup at least +76.8 ps and +24.0 ps.

3.3 Crosstalk and its repair
----------------------------

``make crosstalk-timing`` and ``make crosstalk-nets`` were run on the
edited levels before the repair (``build/invert``) and after it
(``build/xtalk``). Table 4 gives the ``func`` figures at the bounding
factor, with the figure at a factor of 1 in brackets. The partition's
figures are release 1.4's, +14.0 ps (+27.8) and +5.1 ps (+7.1) at 1.06 GHz
and +18.7 ps (+19.1) and +4.2 ps (+9.6) at 1.2 GHz.

===========================  ===================  ===================  ===================  ===================
Figure                       1.06 GHz, before     1.06 GHz, after      1.2 GHz, before      1.2 GHz, after
===========================  ===================  ===================  ===================  ===================
Top setup, factor 2          +3.2 ps (+75.7)      +44.1 ps (+76.0)     -62.7 ps (+26.1)     -62.5 ps (+25.5)
Top hold, factor 0           +5.2 ps (+11.8)      +10.7 ps (+11.8)     -3.7 ps (+9.0)       -3.1 ps (+9.0)
Flat setup, factor 2         -9.9 ps (+27.8)      +14.0 ps (+27.8)     -59.0 ps (+22.9)     -58.8 ps (+22.9)
Flat hold, factor 0          +5.5 ps (+7.1)       +5.5 ps (+7.1)       -1.4 ps (+9.0)       -2.0 ps (+9.0)
Top reset, worst glitch      358 of 302 mV        114 of 215 mV        286 of 257 mV        92 of 215 mV
Top scan_en, worst glitch    160 of 257 mV        160 of 257 mV        199 of 215 mV        80 of 215 mV
===========================  ===================  ===================  ===================  ===================

Before the repair the glitch bound failed on one reset net of the top at
each grade, ``net872`` at 1.06 GHz (98 um, 81% of it on M6 over
``u_part0``) and ``net4650`` at 1.2 GHz (41 um over an SRAM, driven by an
``INVx1``). The repair spaces the reset nets and the ``scan_en`` nets of
40 um or more at both grades. At 1.06 GHz it also spaces the data nets of
the paths within 40 ps of a setup miss at factor 2 and puts ``HB2xp67``
delay cells before the register inputs within 10 ps of a hold miss at
factor 0. Its report reads:

.. code-block:: text

   setup margin at factor 2 (ps)                      40.0
   hold margin at factor 0 (ps)                       10.0
   setup paths under the margin                          7
   nets given the spacing rule                         125
   hold endpoints under the margin                       8
   hold endpoints left for want of setup                 0
   Figure                                           Before      After  After, x1
   setup WNS, slow (ps)                                3.2       41.9       76.0
   hold WNS, fast (ps)                                 3.7       10.0       11.8
   cells added                                           8
   start cells moved or resized                          0
   nets rerouted                                      1351

At 1.2 GHz the stage spaced 81 nets, added no cell and rerouted 923 nets.
Its setup and hold misses on the links to ``u_part2`` and ``u_part3`` and
the page inputs stand in ``signoff/pending`` with the figures of the last
column.

3.4 Repair settings
-------------------

The settings of release 1.5 (15 ps of setup margin, 8 ps of hold margin,
``HB4xp67`` cells, one for each 12 ps of miss, kept off inputs with less
than 60 ps of setup at factor 2) missed on the first new 1.06 GHz top. The
trials below were made on builds of that top that were not kept, so only
these figures of them remain:

- Setup margin 15 ps. Flat setup at factor 2 read -8.3 ps on ``u_part2``'s
  scan output to ``scan_out[15]``, a path that the top alone read more than
  15 ps better. Flat timing read up to 35 ps worse than the top alone at
  setup and 9.4 ps worse at hold, so the margins were raised to 40 ps and
  then 10 ps.
- ``HB4xp67`` delay cells gained 37 to 48 ps of hold at FF and factor 0 in
  front of a page-receiver flop, but cost 90 to 150 ps of setup at SS, far
  more than a miss of a few ps needs. ``HB2xp67`` has about half the delay
  at both corners, so it takes their place, counted at 20 ps a cell.
- Hold margin 12 ps. The stage put an ``HB2xp67`` in front of
  ``page_data[171]``'s flop, whose hold at factor 0 was +11.0 ps. Behind the
  input's ``HB1xp67``, whose slew reaches 430 ps at factor 2, the cell cost
  147 ps, and setup read -21 ps (top) and -12.7 ps (flat) at factor 2. The
  setup guard is now counted for each delay cell (150 ps a cell), and the
  hold margin is 10 ps.
- At 1.2 GHz, the hold repair with the same settings left the hold misses
  and made flat setup worse, so the stage there spaces only the reset and
  ``scan_en`` nets.

With these settings the first new 1.06 GHz top met all twelve cases (top
setup +41.3 ps and flat hold +1.4 ps at their factors), and so does the
padded top of section 3.2, with more margin.

4 Sign-off
==========

The release clone's ``make signoff`` and ``make signoff-base`` ran every
configuration with ``--record``, which renewed the top's rows of
``runs/signoff.csv``; the partition's rows came out unchanged. Table 5
gives the sign-off command's figures.

==========================  =========  ==========  ========  ============  ==========  ===============
Configuration               Setup      Hold (FF)   Cells     Added         Power       Verdict
==========================  =========  ==========  ========  ============  ==========  ===============
``fogbank_part``            +32.8 ps   +8.8 ps     16,475    --            25.66 mW    ``SIGNOFF PASS``
``fogbank_top``             +81.8 ps   +11.3 ps    25,092    --            142.52 mW   ``SIGNOFF PASS``
``fogbank_part_invert``     +32.8 ps   +6.1 ps     16,502    27            25.66 mW    ``SIGNOFF PASS``
``fogbank_top_invert``      +82.3 ps   +11.1 ps    25,138    46            142.63 mW   ``SIGNOFF PASS``
``fogbank_part_1200``       +30.1 ps   +9.5 ps     16,369    --            28.95 mW    ``SIGNOFF PASS``
``fogbank_top_1200``        +29.0 ps   +8.9 ps     24,297    --            161.01 mW   ``SIGNOFF PASS``
``fogbank_part_1200_inv``   +30.1 ps   +9.5 ps     16,396    27            28.95 mW    ``SIGNOFF PASS``
``fogbank_top_1200_inv``    +28.5 ps   +8.9 ps     24,334    37            161.12 mW   ``SIGNOFF PASS``
==========================  =========  ==========  ========  ============  ==========  ===============

The tops' power is the whole block's, the partitions' one instance. The
top's own logic takes 11.72 mW at 1.06 GHz and 13.29 mW at 1.2 GHz on the
edited levels. Lines and branches are covered 100% at both levels, and the
mutant scores are release 1.5's (partition 90% and 95%, top 100% and 85%),
with the same survivors. The own checks on the edited levels passed at
both grades: flat timing +27.8 ps and +7.1 ps (1.06 GHz), +22.9 ps and
+9.0 ps (1.2 GHz); the clock report of Table 2; IR drop 1.90% and 1.78%
(1.06 GHz), 2.20% and 2.06% (1.2 GHz); top region utilization 64.8% and
63.3%; the longest chain 833 flops; latency 13 to 15 cycles on an idle
engine; the status check with no change of ``done`` or ``fail`` in the
capture window; the twelve released bench runs on the ECO copy's RTL; and
every bad-input case.

5 Release Run
=============

The release run started from a fresh clone of ``1bf793b`` with its build
folder empty, both grades side by side on six threads each, each grade one
step after another. Table 6 gives each step. CI ran beside it (section 6).

================================================  ========  =======  ====================================================
Step                                              1.06 GHz  1.2 GHz  Verdict
                                                  (min)     (min)
================================================  ========  =======  ====================================================
``make signoff SIGNOFF_ARGS=--record``            39.8      40.7     exit 0: both ECO configurations ``SIGNOFF PASS``,
                                                                     every own check and bad-input case, the base levels
                                                                     rebuilt byte for byte
``make signoff-base SIGNOFF_ARGS=--record``       33.8      34.0     exit 0: both base configurations ``SIGNOFF PASS``,
                                                                     every own check of the base levels
``make abstract-top handoff-invert``              1.5       1.5      exit 0, the hand-off views with a manifest
``make handoff-checks-invert``                    0.3       0.4      exit 0: pins match the GDS, the top's view passes
                                                                     all 48 group checks
``make handoff-checks-invert-fail-on-bad-input``  2         2        exit 0
``make handoff-compare-invert``                   0.2       0.2      exit 0, each level's LEF equals its base level's
``make handoff-sims-invert``                      10        18       exit 0, all 8 runs pass at each grade
``make handoff-sims-invert-fail-on-bad-input``    0         0        exit 0
``signoff run --release``, partition              9         10       ``SIGNOFF PASS`` (30 passed)
``signoff run --release``, top                    22        22       ``SIGNOFF PASS`` (31 passed)
================================================  ========  =======  ====================================================

The hand-off simulations of both grades were started together, and the
1.06 GHz run stopped at once: both runs rebuilt the shared ECO copy's input
list, and one moved the other's file away. It was started again alone once
the copy stood, and passed. ``make handoff-compare-grades-invert`` found no
difference between the grades' top LEF (449 pins, 607 shapes). The tops'
final DEFs of the release clone equal those of the build in which the
repair settings were found, and the figures of section 3 were read there.

6 CI
====

CI ran twice from a fresh clone with an empty home folder (``.ci/run``,
four threads and about four more for the ECO's steps): at ``c56da35`` in
1,748 s beside the first release clone, and at ``1bf793b`` in 991 s (16.5
minutes) beside both grades' release runs. A third run, at ``8e6c88c``
on a quiet machine, took 618 s (10.3 minutes). All three exited 0. CI now runs the
MBIST status check and its bad-input case. The commits after ``1bf793b``
change documents, records and pictures only.

7 Not Run or Open
=================

- The 1.2 GHz top misses the crosstalk timing bound (Table 4). Its six
  misses stand in ``signoff/pending``. The padding of section 3.2 moved its
  routing, and its setup miss grew from 34.5 ps to 62.5 ps; no further
  repair was tried on the padded top.
- The 1.2 GHz base top's setup fell from +58.0 ps (release 1.3) to
  +29.0 ps, on the links to ``u_part2`` and ``u_part3``.
- Fault 3 is seen only by ``make status-check``. On the released RTL the
  check fails on the bench's own failures first, so its checker was seen
  to fail only on the broken copy of the mended RTL.
- The repair trials of section 3.4 ran on builds that were not kept.
- ``make clock-report-repeat`` was not run on this release.
- The glitch check on the sign-off command's extraction was run at
  1.06 GHz only (Specification, section 17.2).
