.. ===========================================================================
.. 013_release.rst
.. Release 1.0 from a fresh clone
.. ===========================================================================

=======================================
Run 013: Release 1.0 from a Fresh Clone
=======================================

Release 1.0 is commit ``96d2bdd``. A fresh clone of it, with an empty build
folder, ran the steps of Table 1 on eight threads, with the hand-off rules
and the simulations side by side once ``make signoff`` had finished. The
same commit passed CI from a fresh clone with an empty ``HOME`` in 22.4
minutes.

=============================================  ==========  ====================================
Step                                           Minutes     Verdict
=============================================  ==========  ====================================
``make signoff``                               49.9        exit 0: ``fogbank_part`` SIGNOFF
                                                           PASS (29 passed), ``fogbank_top``
                                                           SIGNOFF PASS (30 passed, record
                                                           included), every own check passing
``make handoff``                               1.4         exit 0: 22 views and the manifest
``make handoff-checks``                        2.1         exit 0: pins of both levels, view
                                                           within 5 ps of the netlist in 32
                                                           group checks (at most 1.4 ps off)
``make handoff-checks-fail-on-bad-input``      3.6         exit 0: each check fails on its
                                                           broken view
``make handoff-sims``                          24.2        exit 0: every run passes
``make handoff-sims-fail-on-bad-input``        0.4         exit 0
``signoff run`` partition ``--release``        10.0        SIGNOFF PASS (29 passed)
``signoff run`` top ``--release``              20.8        SIGNOFF PASS (30 passed)
=============================================  ==========  ====================================

The layouts are byte-identical to those of run 011 (both hand-off DEFs
compared), and the record check passes against ``runs/signoff.csv``. The own
checks read as in run 011: flat setup +27.8 ps (slow) and hold +8.1 ps
(fast), IR at 1.25 times peak 1.91% (VDD) and 1.78% (VSS) of 3%, latency 13
to 15 cycles on an idle engine, all 22 top chains and 4 partition chains
shift, and the four-state check passes at both levels.

A first release attempt on commit ``8237389`` was stopped ten minutes in,
because the CI of that commit failed on the top's function run:

.. code-block:: text

   ERROR goals  error die_area_um2: this run measured no figure die_area_um2

The locked outline goal needs a layout, which the function run has not. The
goals left the function run (``96d2bdd``), the whole sign-off run checks
them, and the release started again on that commit.

The first ``--release`` run of the partition failed on every layout check
with a DEF that the parser could not read (``DEFPARS-5500``). The hand-off
rules, started beside it, run the layout rules' copy steps again and were
rewriting the partition's hand-off DEF while the command read it. The top's
release run was stopped, both were run again once the hand-off rules had
finished, and the partition's then passed. The steps of a release must
therefore not run layout targets beside a sign-off run.

Table 2 gives the simulations of the routed netlists (``make handoff-sims``),
each from unknown registers (X) and from three random two-state starts.
Cycles are ``clk`` cycles of the run, and MBIST cycles those in which the
page port is held at the top, or from ``bist_run`` to ``bist_done`` at the
partition.

=======  ======  =========  ===========  =======
Level    Start   Seconds    Cycles       MBIST
=======  ======  =========  ===========  =======
top      X       10         67,508       2,583
top      seed 1  1,367      67,508       2,583
top      seed 2  1,362      67,508       2,583
top      seed 3  1,385      67,508       2,583
part     X       1          20,452       2,565
part     seed 1  62         20,452       2,565
part     seed 2  64         20,452       2,565
part     seed 3  55         20,452       2,565
=======  ======  =========  ===========  =======

Every top run passes, ``tdo`` included, which run 010 had found held outside
a shift. Each top run makes one passing MBIST run and four with a stuck bit
in one macro of each type, and the TAP reports only the faulted controller.

What is not signed off: the top's scan chains hold 930 or 931 flops against
the 840 that the floorplan check allows (pending). The top's DRC deck ran on
96 of the die's 480 windows, IR and SRAM timing are estimates, and the SRAMs
have no layout in the GDS.
