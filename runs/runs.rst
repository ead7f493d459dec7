.. ===========================================================================
.. runs.rst
.. Table of runs
.. ===========================================================================

=============
Table of Runs
=============

Table 1 lists every run that reached a stage, newest last. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked
uncertainty, with ideal clocks before the clock tree. Hold before the clock
tree is not yet repaired, so its figure is only a reading. A dash means the
stage that gives the figure was not run.

====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================
Run   Commit     Level         Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================
001   1cf13f2    fogbank_part  synthesis    -17.9     -66.9     --        --        --     14,361 cells, LANES 10
001   1cf13f2    fogbank_top   synthesis    -60.1     -4,756    --        --        --     17,355 cells
002   9fdaeac    fogbank_part  placement    +42.8     0         -5.9      --        --     53.6% of core
002   9fdaeac    fogbank_top   placement    +94.6     0         -6.3      --        --     57.7% top region, 47.1% die
====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================

Records:

- Run 001: First Synthesis and Choice of LANES
- Run 002: Placement of Both Levels
- Run 003: Mutants and the Tests They Led To
