.. ===========================================================================
.. 015_release.rst
.. Release 1.1 from a fresh clone
.. ===========================================================================

=======================================
Run 015: Release 1.1 from a Fresh Clone
=======================================

Release 1.1 is commit ``46ab819``. It differs from release 1.0 (run 013) by
the seventh top scan chain on ``scan_in[22]`` and ``scan_out[22]`` and by the
partition views' hold derate of 5% (run 014). A fresh clone of it, with an
empty build folder, ran the steps of Table 1 one after another on eight
threads, so that no layout rule ran beside a sign-off run. The same commit
passed CI from a fresh clone with an empty ``HOME`` in 19.5 minutes.

=============================================  ==========  ====================================
Step                                           Minutes     Verdict
=============================================  ==========  ====================================
``make signoff``                               48.7        exit 0: ``fogbank_part`` SIGNOFF
                                                           PASS (29 passed), ``fogbank_top``
                                                           SIGNOFF PASS (30 passed, record
                                                           included), every own check passing
``make handoff``                               1.4         exit 0: 22 views and the manifest
``make handoff-checks``                        1.6         exit 0: pins of both levels, view
                                                           within 5 ps of the netlist in 32
                                                           group checks (at most 1.7 ps off)
``make handoff-checks-fail-on-bad-input``      2.6         exit 0: each check fails on its
                                                           broken view
``make handoff-sims``                          23.1        exit 0: every run passes
``make handoff-sims-fail-on-bad-input``        0.3         exit 0
``signoff run`` partition ``--release``        10.7        SIGNOFF PASS (29 passed)
``signoff run`` top ``--release``              27.6        SIGNOFF PASS (30 passed)
=============================================  ==========  ====================================

The layouts are byte-identical to those of run 014 (final DEF, netlist and
SPEF of both levels compared), and the record check passes against
``runs/signoff.csv``, which run 014 recorded. The sign-off figures are those
of run 014: top setup +56.3 ps (SS), hold +7.2 ps (FF), shift setup
+733.1 ps, power 144.7 mW, IR 1.34% (VDD) and 1.16% (VSS) of 1.8% at peak;
partition setup +32.8 ps, hold +8.8 ps, IR 0.29% of 0.6%. The own checks
read flat setup +27.8 ps (slow) and hold +7.5 ps (fast), IR at 1.25 times
peak 1.91% (VDD) and 1.78% (VSS) of 3%, latency 13 to 15 cycles on an idle
engine, all 23 top chains and 4 partition chains shift, and the four-state
check passes at both levels.

Table 2 gives the simulations of the routed netlists (``make handoff-sims``),
each from unknown registers (X) and from three random two-state starts.
Cycles are ``clk`` cycles of the run, and MBIST cycles those in which the
page port is held at the top, or from ``bist_run`` to ``bist_done`` at the
partition.

=======  ======  =========  ===========  =======
Level    Start   Seconds    Cycles       MBIST
=======  ======  =========  ===========  =======
top      X       9          67,508       2,583
top      seed 1  1,259      67,508       2,583
top      seed 2  1,270      67,508       2,583
top      seed 3  1,285      67,508       2,583
part     X       1          20,452       2,565
part     seed 1  83         20,452       2,565
part     seed 2  84         20,452       2,565
part     seed 3  92         20,452       2,565
=======  ======  =========  ===========  =======

Every run passes. Each top run makes one passing MBIST run and four with a
stuck bit in one macro of each type, and the TAP reports only the faulted
controller. The MBIST cycle counts equal those of runs 010 and 013.

What is not signed off: the top's DRC deck ran on 96 of the die's 480
windows, IR and SRAM timing are estimates, and the SRAMs have no layout in
the GDS.
