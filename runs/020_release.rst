.. ===========================================================================
.. 020_release.rst
.. Release 1.3, both grades from a fresh clone
.. ===========================================================================

=====================================================
Run 020: Release 1.3, Both Grades from a Fresh Clone
=====================================================

1 Run
=====

Release 1.3 is commit ``2ce06ef``, which carries the 1.06 GHz grade of
release 1.2 and the 1.2 GHz grade of run 019 with their sign-off records. A
fresh clone of it was built in a new folder with nothing taken from an
earlier build. The two grades ran side by side, each in its own build
folder on six threads, and each grade's steps one after another. Table 1
gives the steps. Both grades shared the machine's 15 cores, so the minutes
are longer than those of a grade alone.

=============================================  ==========  ==========  ===============================================
Step                                           1.06 GHz    1.2 GHz     Result at both grades
                                               (minutes)   (minutes)
=============================================  ==========  ==========  ===============================================
``make signoff`` (``GRADE=1200``)              75.5        76.3        exit 0: partition ``SIGNOFF PASS`` (29 passed),
                                                                       top ``SIGNOFF PASS`` (30 passed), record check
                                                                       included, every own check and its bad inputs
``make handoff``                               1.2         1.5         exit 0: 22 views with a manifest
``make handoff-checks``                        1.7         1.6         exit 0: pins match the GDS at both levels, the
                                                                       top's view within 4.6 ps (1.06 GHz) and 2.9 ps
                                                                       (1.2 GHz) of the netlist in all 32 group checks
``make handoff-checks-fail-on-bad-input``      2.7         3.0         exit 0: each check fails on its broken copy
``make handoff-sims`` (``GRADE=1200``)         24.3        24.6        exit 0: all 8 runs pass at each grade (MBIST
                                                                       2,583 ``clk`` cycles at the top, 2,565 in a
                                                                       partition)
``make handoff-sims-fail-on-bad-input``        0.3         0.5         exit 0
``signoff run --release``, partition           15.8        18.0        ``SIGNOFF PASS`` (29 passed) at each grade
``signoff run --release``, top                 36.7        35.0        ``SIGNOFF PASS`` (30 passed) at each grade
=============================================  ==========  ==========  ===============================================

After both grades, ``make handoff-compare-grades`` compared the two grades'
top LEF: 449 pins and 607 pin shapes, no difference in outline or pins, and
``make handoff-compare-grades-fails-on-bad-input`` saw it fail on each of
nine broken copies.

The final DEFs of both levels are byte-identical to those of release 1.2
(run 018) for the 1.06 GHz grade and to those of run 019 for the 1.2 GHz
grade, so the figures of those runs stand for the release. CI passed on a
fresh clone of the same commit in 31.7 minutes on four threads, beside this
run.
