.. ===========================================================================
.. 018_release.rst
.. Release 1.2 from a fresh clone
.. ===========================================================================

========================================
Run 018: Release 1.2 from a Fresh Clone
========================================

1 Run
=====

Release 1.2 is commit ``90d947a``, which holds the layout changes of run 017
and the sign-off record of its whole runs. A fresh clone of it was built in
a new folder on eight threads, one step after another, with nothing taken
from an earlier build. Table 1 gives the steps.

==========================================  =========  ==================================================
Step                                        Minutes    Result
==========================================  =========  ==================================================
``make signoff``                            53.7       exit 0: partition ``SIGNOFF PASS`` (29 passed),
                                                       top ``SIGNOFF PASS`` (30 passed), record check
                                                       included, every own check and its bad inputs
``make handoff``                            1.4        exit 0: 22 views with a manifest
``make handoff-checks``                     1.6        exit 0: pins match the GDS at both levels, the
                                                       top's view within 4.6 ps of the netlist in all
                                                       32 group checks
``make handoff-checks-fail-on-bad-input``   2.5        exit 0: each check fails on its broken copy
``make handoff-sims``                       21.1       exit 0: all 8 runs pass (MBIST 2,583 ``clk``
                                                       cycles at the top, 2,565 in a partition)
``make handoff-sims-fail-on-bad-input``     0.3        exit 0
``signoff run --release``, partition        10.4       ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, top              22.5       ``SIGNOFF PASS`` (30 passed)
==========================================  =========  ==================================================

Both final DEFs are byte-identical to those of run 017, so the figures of
run 017 stand for the release. The same commit passed CI from a fresh clone
in 22.6 minutes on four threads.

2 Figures
=========

The release targets, as the own check ``added-cells`` reads them in this
run:

.. code-block:: text

   placed cells fogbank_top    24,003                    <= 29,000     pass
   utilization  top region     63.4% (3761 of 5935 um2)  <= 70%        pass
   logic power  fogbank_top    11.462 mW                 <= 13.0 mW    pass
   total power  fogbank_top    142.392 mW                <= 144.7 mW   pass
   placed cells fogbank_part   16,475                    <= 16,475     pass

The skew of the top's registers at SS is 22.7 ps by the clock report, which
reports it but holds no bar on it. The top's sign-off setup is +63.6 ps at
SS and its hold +10.8 ps at FF, the partition's +32.8 and +8.8 ps, and flat
timing's +27.8 and +11.1 ps.

The hand-off timing check found the view within 4.6 ps of the netlist, where
release 1.1 had 1.7 ps. The largest differences are on the hold of the page
inputs, which the view reads 4.6 ps (typical) and 3.7 ps (fast) better than
the netlist. Their cause was not traced; the check's bar of 5 ps holds.
