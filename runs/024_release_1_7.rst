.. ===========================================================================
.. 024_release_1_7.rst
.. Release 1.7, the 1.2 GHz top's link wires spaced for crosstalk
.. ===========================================================================

==========================================================
Run 024: Release 1.7, the 1.2 GHz Link Wires and Crosstalk
==========================================================

1 Run
=====

Release 1.6 laid the top out again and padded its clock root at both
grades, and its 1.2 GHz top then missed the crosstalk timing bound
(Specification, section 17.1) by 62.5 ps at setup, flat timing by 58.8 ps,
where release 1.5 had listed 28.3 ps and 24.6 ps. A miss that stays open
may not grow past its listed figure. Release 1.7 repairs the cause on
release 1.6's databases: the crosstalk repair stage now spaces the link
wires to the partitions at 1.2 GHz, in a routing round of their own with
every other wire held. No RTL, base level, range-invert ECO or 1.06 GHz
result changed. Every configuration was then signed off from a fresh clone
of the release commit (section 5).

2 The Check That Failed First
=============================

``make crosstalk-timing`` now fails where a miss is worse than the
``WNS <figure> ps`` of its row in ``signoff/pending``, to the row's 0.1 ps,
and where a row gives no such figure. ``make
crosstalk-timing-fails-on-bad-input`` has two new cases on the partition's
setup session with the bar raised to 1,000 ps: a row without the figure,
and a row whose figure (+999.0 ps) is better than the miss. Both fail for
their reason, beside the earlier cases.

On release 1.6's 1.2 GHz top (the release 1.6 clone's build of ``1bf793b``,
with this check) and release 1.5's rows, the top and flat setup sessions
failed and the hold sessions passed as pending:

.. code-block:: text

   FAIL  crosstalk_fogbank_top_func_setup_1200: WNS -62.5 ps at factor 2 under the bar of
         0.0 ps, TNS -286.1 ps, 14 failing endpoints, worse than the pending figure of -28.3 ps
   pend  crosstalk_fogbank_top_func_hold_1200: WNS -3.1 ps at factor 0 ... (row -15.1 ps)
   FAIL  crosstalk_flat_func_setup_1200: WNS -58.8 ps at factor 2 under the bar of 0.0 ps,
         TNS -282.8 ps, 14 failing endpoints, worse than the pending figure of -24.6 ps
   pend  crosstalk_flat_func_hold_1200: WNS -2.0 ps at factor 0 ... (row -17.5 ps)

3 Cause
=======

The top's own reading of release 1.6's range-invert top, before the repair,
had 14 setup paths under 0 ps at a factor of 2: six link paths from
``u_distributor``'s link registers to ``u_part2`` and ``u_part3``
(``blk_data[48]`` -62.7 ps, ``blk_data[12]`` -56.5 ps, ``blk_data[8]``
-34.3 ps, ``blk_data[60]`` -29.0 ps, the two ``blk_last`` -19.3 and
-12.2 ps), four page inputs (worst ``page_data[113]`` -22.4 ps), three
selection outputs (worst ``sel_data[53]`` -11.6 ps) and ``sel_ready``.
The worst link path runs through an ``INVx2``, an ``INVx2``, a ``BUFx3``
and an ``INVx4`` with 29.2, 35.1, 29.3 and 20.1 fF of load: repeater
segments on M6 from channel to channel over the partitions, each beside a
neighbour. The top is 97.2 um tall, and the links leave the distributor
along the north band where the page inputs run from their pins to the page
receiver. At this grade the repair stage spaced only reset and ``scan_en``
nets, so nothing repaired the link wires.

4 Repair
========

All trials ran the repair stage on release 1.6's 1.2 GHz range-invert top,
in a build whose base levels and range-invert ECO match release 1.6's.
Table 1 gives the stage's own report (the top's reading in ``func`` at the
bounding factors, and setup at a factor of 1), and for the kept setting
``make crosstalk-timing``.

.. list-table:: Table 1. Repair trials on the 1.2 GHz top
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Setting
     - Setup, x2
     - Setup, x1
     - Hold, x0
     - Rerouted nets, note
   * - release 1.6's repair (reset and ``scan_en`` nets spaced)
     - -62.5 ps
     - +25.5 ps
     - -5.2 ps
     - 923
   * - every setup path under 40 ps spaced but those from page inputs
     - -61.4 ps
     - -35.9 ps
     - -4.2 ps
     - 3,816; ``page_data[139]`` from +20.6 to -61.4 ps and ``sel_data[76]`` from +12.6 to -57.2 ps at x2
   * - paths to or from any port left out, 20 ps margin, one round
     - -36.8 ps
     - +26.1 ps
     - -4.7 ps
     - 1,146; ``page_data[139]`` torn up by the router though not spaced, its input cell's load up 2.3 fF
   * - as above, port paths' wires held during routing
     - -21.0 ps
     - +26.2 ps
     - -4.2 ps
     - 1,033
   * - two rounds, port-path wires held in the second
     - -19.9 ps
     - +25.5 ps
     - -4.7 ps
     - 1,124; crosstalk timing top -20.0 ps and hold -4.7 ps, flat -21.8 ps and hold -1.2 ps
   * - two rounds, port-path and clock wires held in the second
     - -19.6 ps
     - +25.5 ps
     - -4.7 ps
     - 1,111; crosstalk timing top hold -3.5 ps, flat hold -4.3 ps
   * - two rounds, every other wire held in the second (kept)
     - -20.9 ps
     - +25.5 ps
     - -4.8 ps
     - 981 (release 1.6's 923 and the 58 spaced link nets); crosstalk timing top -21.2 ps, flat -22.5 ps

The kept setting (``flow/eco_xtalk.mk``, commit ``d9ea60a``) spaces, at
1.2 GHz, the data nets of every setup path under 20 ps at a factor of 2
that neither begins nor ends at a top port: 11 of 51 paths, 58 nets, all on
the links but for ``u_part2/bist_fail``. The first round is release 1.6's
repair and gives its database; in the second each other net is made a
special net with its wire shapes as fixed special wires, the 58 nets are
routed under the spacing rule, and each held net gets its own wire back.
The stage fails when a held net's wire differs afterwards; a copy of the
script that left one held net without its wire failed so (``ECO FAIL  1
held nets were rerouted``). The 1.06 GHz settings are unchanged, and the
stage there gave release 1.6's final DEF, netlist and SPEF byte for byte.

With every link path now at +20 ps or more at a factor of 2, the misses
left are on port paths that the stage does not touch. The page inputs'
hold is read against the earliest register clock arrival, which their
budget takes as its reference. At FF and a factor of 0 that arrival moved
from ``u_distributor.predicate[10]`` (204.4 ps) to
``u_distributor.g_link[1].u_link.hold_data[81]`` (202.5 ps), so the top's
hold figure moved from -3.1 ps to -4.8 ps with no page wire changed. No
clock wire changed either, so the move comes from the extraction of the
clock wires beside the rerouted link wires; which neighbour moved it was
not read. The hold figures may not fall below release 1.5's listed
-15.1 ps (top) and -17.5 ps (flat).

Table 2 gives the 1.2 GHz figures of ``func`` from ``make
crosstalk-timing`` and ``make crosstalk-nets`` in the release run.

==========================  ===================  ===================  ===================
Figure                      Release 1.5          Release 1.6          Release 1.7
==========================  ===================  ===================  ===================
Top setup, factor 2         -28.3 ps, 8 ends     -62.5 ps, 14 ends    -21.2 ps, 9 ends
Top setup, factor 1         +52.1 ps             +25.5 ps             +25.5 ps
Flat setup, factor 2        -24.6 ps, 8 ends     -58.8 ps, 14 ends    -22.5 ps, 11 ends
Top hold, factor 0          -15.1 ps, 14 ends    -3.1 ps, 3 ends      -4.8 ps, 6 ends
Flat hold, factor 0         -17.5 ps, 19 ends    -2.0 ps, 2 ends      -1.4 ps, 2 ends
Top reset glitch, worst     --                   92 of 215 mV         93 of 215 mV
==========================  ===================  ===================  ===================

The top's setup misses at a factor of 2 are ``page_data[113]`` (-21.2 ps)
and ``page_data[109]`` (-16.5 ps), ``sel_data[53]``, ``[16]``, ``[24]``,
``[14]``, ``[21]`` and ``[31]`` (-20.4 to -1.6 ps) and ``sel_ready``
(-1.0 ps). ``signoff/pending`` lists the six rows with these figures.

5 Release Run
=============

The release run started from a fresh clone of ``2b647c4`` with its build
folder empty, both grades side by side on six threads each, each grade one
step after another. Table 3 gives each step. CI ran beside it (section 6).

================================================  ========  =======  ====================================================
Step                                              1.06 GHz  1.2 GHz  Verdict
                                                  (min)     (min)
================================================  ========  =======  ====================================================
``make signoff SIGNOFF_ARGS=--record``            47.8      49.7     exit 0: both ECO configurations ``SIGNOFF PASS``,
                                                                     every own check and bad-input case, the base levels
                                                                     rebuilt byte for byte
``make signoff-base SIGNOFF_ARGS=--record``       33.9      33.9     exit 0: both base configurations ``SIGNOFF PASS``,
                                                                     every own check of the base levels
``make crosstalk-nets`` on the sign-off SPEF      0.3       0.4      exit 0: every glitch bound within its margin
``make abstract-top handoff-invert``              1.5       1.8      exit 0, the hand-off views with a manifest
``make handoff-checks-invert``                    0.4       0.4      exit 0: pins match the GDS, the top's view passes
                                                                     all 48 group checks
``make handoff-checks-invert-fail-on-bad-input``  1.3       1.4      exit 0
``make handoff-compare-invert``                   0.2       0.2      exit 0, each level's LEF equals its base level's
``make handoff-sims-invert``                      7.4       5.8      exit 0, all 8 runs pass at each grade
``make handoff-sims-invert-fail-on-bad-input``    0.2       0.3      exit 0
``signoff run --release``, partition              8         9        ``SIGNOFF PASS`` (30 passed)
``signoff run --release``, top                    20        20       ``SIGNOFF PASS`` (31 passed)
================================================  ========  =======  ====================================================

The hand-off simulations of the 1.2 GHz grade started after those of
1.06 GHz had ended, since both rebuild the ECO copy's input list. ``make
handoff-compare-grades-invert`` found no difference between the grades'
top LEF. Sign-off figures equal release 1.6's at every configuration but
the 1.2 GHz edited top, whose power is 161.09 mW (161.12 mW) and logic
power 13.27 mW (13.29 mW), with setup +28.5 ps and hold +8.9 ps as before.
The clock report of the 1.2 GHz edited top gives 416.6, 294.5 and
225.2 ps at SS, TT and FF, against release 1.2's 416.2, 293.4 and 224.1 ps.
The crosstalk figures of Table 2 were read in the release clone, and equal
those of the build in which the setting was found; the tops' final DEF,
netlist and SPEF of both are equal.

``make crosstalk-nets`` on the sign-off command's extraction of the edited
levels (``parasitics/SS.spef`` of each ``_invert`` run) held every bound at
both grades. At 1.2 GHz the worst against its margin were ``_15967_``
(partition reset, 191 of 302 mV), ``_08283_`` (top reset, 99 of 215 mV)
and ``net4441`` (top ``scan_en``, 140 of 302 mV); at 1.06 GHz ``net872``
(top reset, 171 of 302 mV) and ``net5365`` (top ``scan_en``, 148 of
257 mV), as in release 1.5.

``make clock-report-repeat`` ran 20 times at each grade on the released
levels (in the build where the setting was found, whose final levels equal
the clone's) and every run gave the reference's files and exit status.

6 CI
====

CI ran from a fresh clone of ``2b647c4`` with an empty home folder
(``.ci/run``, four threads and about four more for the ECO's steps) beside
both grades' release runs, and exited 0 in 1,233 s (20.6 minutes). A
second run, at ``ecd9c43`` on a quiet machine, exited 0 in 702 s (11.7
minutes). The commits after ``2b647c4`` change documents, records and
pictures only.

7 Not Run or Open
=================

- The 1.2 GHz top misses the crosstalk timing bound on port paths: at
  setup by 21.2 ps (flat 22.5 ps) on two page inputs, six selection
  outputs and ``sel_ready``, at hold by 4.8 ps (flat 1.4 ps) on page
  inputs. The six rows stand in ``signoff/pending``. The top's hold figure
  moved from release 1.6's -3.1 ps to -4.8 ps, and flat hold from -2.0 ps
  to -1.4 ps, within release 1.5's -15.1 ps and -17.5 ps.
- The selection outputs and ``sel_ready`` were not repaired: spacing them
  took ``sel_data[76]`` to -57.2 ps at a factor of 2 (Table 1), and the
  frozen placement keeps their cells.
- The held-wire round was seen to fail on one broken copy of the stage
  only; the stage has no bad-input target of its own.
- The repair trials of Table 1 ran in one build, each replacing the last
  one's database, so only the kept setting's database remains.
- Earlier releases' open items stand (release notes, sections 5.5 and
  7.4), but for those that this release closes: the clock report was
  repeated on the released levels, and the glitch check ran on the sign-off
  extraction at both grades.
