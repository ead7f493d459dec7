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
tree is not yet repaired, so its figure is only a reading. Sign-off rows
give the sign-off command's figures on the routed layout, hold at the fast
corner. Rows marked stopped or failed are runs whose miss led to the change
named in their record; a dash there means the run did not reach the figure. Overflow is that of global routing and DRC the command's count. A
dash means the stage that gives the figure was not run.
Rows from run 021 on name the range-invert ECO's configurations short:
``part_invert`` for ``fogbank_part_invert`` and ``part1200_inv`` for
``fogbank_part_1200_invert``, and so for the top. Rows of stage ``xtalk ECO``
(run 022) give the top's own reading with coupling counted twice for setup
and not at all for hold, and ``d236355+`` marks that commit with the run's
scripts not yet committed. Run 023's and run 024's ``xtalk ECO`` rows give
the stage's own report at the bounding factors, run 023's ``clock rpt`` rows
the clock report's mean port-register insertion against release 1.2's, run
024's ``xtalk chk`` row ``make crosstalk-timing`` at the top with coupling
counted twice, its ``glitch`` row ``make crosstalk-nets`` on the sign-off
command's extraction, its ``clock rpt`` rows ``make clock-report-repeat``
with the mean port-register insertion against release 1.2's, and a commit with ``+`` the run's settings not yet
committed.

====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================
Run   Commit     Level         Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================
001   1cf13f2    fogbank_part  synthesis    -17.9     -66.9     --        --        --     14,361 cells, LANES 10
001   1cf13f2    fogbank_top   synthesis    -60.1     -4,756    --        --        --     17,355 cells
002   9fdaeac    fogbank_part  placement    +42.8     0         -5.9      --        --     53.6% of core
002   9fdaeac    fogbank_top   placement    +94.6     0         -6.3      --        --     57.7% top region, 47.1% die
004   605cc22    fogbank_part  sign-off     --        --        -3.3      0         --     failed: partial parasitics
004   778d3e4    fogbank_part  sign-off     +33.1     0         +11.0     0         0      16,539 cells, 62.8%
004   0fece05    fogbank_part  sign-off     +33.5     0         +9.6      0         0      16,551 cells, 62.5%
005   778d3e4    fogbank_top   placement    -551.1    --        --        --        --     stopped: scan_en budget
005   d282e25    fogbank_top   route        --        --        --        0         0      final report stopped (M8)
005   de55845    fogbank_top   clock tree   -389.8    --        +20.7     --        --     stopped: scan_en into views
005   0fece05    fogbank_top   sign-off     +91.2     0         +7.1      0         0      30,443 cells, die 473.7 x 97.2
006   d370e58    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, 62.3%
006   d370e58    fogbank_top   sign-off     +56.1     0         +8.1      0         0      30,428 cells, die 474.6 x 97.2
006   38398c5    fogbank_top   clean        +56.1     0         +8.1      0         0      failed: level check, GDS re-merged
006   1905a11    fogbank_top   clean        +56.1     0         +8.1      0         0      make signoff, same layouts
007   2fdf13e    fogbank_part  ECO          +37.1     0         +9.4      --        --     17,028 cells, 599 added
008   2fdf13e    fogbank_top   mutants      --        --        --        --        --     30 of 30, 18 of 20 caught
009   2fdf13e    fogbank_top   hand-off     --        --        --        --        --     22 views, 2 scan-out misses
010   1905a11    both          netlist sim  --        --        --        --        --     top fails on tdo only
011   1d97801    fogbank_part  sign-off     +32.8     0         +8.8      0         0      stopped after the partition
011   1a2ab92    fogbank_top   sign-off     +49.0     0         +8.5      0         0      failed: levels, goals, record
011   361020d    fogbank_part  sign-off     +32.8     0         +8.8      0         0      record file lost, rerun
011   12483e4    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, PASS, recorded
011   12483e4    fogbank_top   sign-off     +47.9     0         +8.8      0         0      33,192 cells, PASS, recorded
012   2fdf13e    fogbank_top   timing       +56.1     0         +8.1      --        --     views derated against flat
013   8237389    fogbank_top   CI           --        --        --        --        --     failed: goals need a layout
013   96d2bdd    both          clean        +47.9     0         +8.8      0         0      make signoff, both PASS
013   96d2bdd    fogbank_part  release      --        --        --        --        --     failed: DEF read while rewritten
013   96d2bdd    fogbank_part  release      +32.8     0         +8.8      0         0      SIGNOFF PASS --release
013   96d2bdd    fogbank_top   release      +47.9     0         +8.8      0         0      SIGNOFF PASS --release
014   --         fogbank_top   sign-off     --        --        --        --        --     stopped: derate change next
014   bc0ba4f    fogbank_top   sign-off     +56.3     0         +7.2      0         0      failed: levels, GDS re-dated
014   bc0ba4f    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, PASS, recorded
014   bc0ba4f    fogbank_top   sign-off     +56.3     0         +7.2      0         0      33,268 cells, PASS, recorded
015   46ab819    both          clean        +56.3     0         +7.2      0         0      make signoff, both PASS
015   46ab819    fogbank_part  release      +32.8     0         +8.8      0         0      SIGNOFF PASS --release
015   46ab819    fogbank_top   release      +56.3     0         +7.2      0         0      SIGNOFF PASS --release
016   46ab819    both          report       --        --        --        --        --     13,786 cells added at the top
017   --         fogbank_top   route        +57.0     0         +8.5      0         --     A: 24,800 cells, noise cures off
017   --         fogbank_top   clock tree   --        --        --        --        --     failed: chain walk, CKINV
017   --         fogbank_top   clock tree   --        --        --        --        --     three tree options tried
017   --         fogbank_top   route        +62.6     0         +10.2     0         --     B: 23,538 cells, leaf order
017   --         fogbank_top   route        +40.1     0         +5.8      0         --     C: 23,790 cells, skew limit
017   --         fogbank_top   route        +38.5     0         +9.6      0         --     G: 24,435 cells
017   --         fogbank_top   placement    --        --        --        --        --     failed: scan_en plan, page_last
017   --         fogbank_top   route        +87.8     0         -4.6      0         --     H1: 23,357 cells, ECO needed
017   --         fogbank_top   route        +55.4     0         +0.2      0         --     H2: 23,027 cells
017   --         fogbank_top   route        +57.7     0         +5.4      0         --     J1: 23,800 cells
017   --         fogbank_top   own checks   --        --        --        --        --     clock report failed once
017   --         fogbank_top   route        +85.8     0         +0.2      0         --     J2: 24,103 cells, no delay cells
017   --         fogbank_top   route        +55.7     0         +3.6      0         --     J3: 23,726 cells
017   --         fogbank_top   route        +66.9     0         +5.3      0         --     J4: 23,188 cells
017   --         fogbank_top   route        +50.2     0         +11.2     0         --     K1: 24,003 cells, taken
017   --         fogbank_top   route        +46.3     0         +0.8      0         --     K2: 23,159 cells
017   1ea5ab8    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, PASS, recorded
017   1ea5ab8    fogbank_top   sign-off     +63.6     0         +10.8     0         0      24,003 cells, PASS, recorded
018   90d947a    both          clean        +63.6     0         +10.8     0         0      make signoff, both PASS
018   90d947a    fogbank_part  release      +32.8     0         +8.8      0         0      SIGNOFF PASS --release
018   90d947a    fogbank_top   release      +63.6     0         +10.8     0         0      SIGNOFF PASS --release
019   8a0d0e5    fogbank_part  route        +14.0     0         +10.2     0         --     0: 0.833 ns, RVT/LVT, 17,467 cells
019   8a0d0e5    fogbank_top   route        +39.2     0         +9.7      0         --     0: port registers 396.6 ps SS
019   0755130    fogbank_part  route        +13.3     0         +8.1      0         --     A: SLVT in synthesis, 11.2% SLVT
019   0755130    fogbank_part  sign-off     +18.9     0         +8.4      0         0      A: PASS but record, 29.4 mW
019   0755130    fogbank_top   route        +46.0     0         +6.1      0         --     A: port registers 419.5 ps SS
019   --         fogbank_part  route        +29.6     0         +10.6     0         --     B: SLVT by repair, 4.5%
019   --         fogbank_top   route        +56.0     0         +8.9      0         --     B: port registers 400.8 ps SS
019   --         fogbank_part  route        +19.1     0         +9.6      0         --     C: cures, 16,369 cells
019   --         fogbank_top   route        +45.9     0         +0.1      0         --     C: port registers 440.8 ps SS
019   --         fogbank_top   clock tree   --        --        --        --        --     C2: tree 65 ps early
019   --         fogbank_top   clock tree   --        --        --        --        --     failed: D hook variable scope
019   6fd10ca    fogbank_top   route        +52.1     0         -0.2      0         --     D: 413.4 ps SS, ECO +4.1 ps
019   6fd10ca    fogbank_part  sign-off     +30.1     0         +9.5      0         0      16,369 cells, PASS, recorded
019   6fd10ca    fogbank_top   sign-off     +58.0     0         +8.9      0         0      24,263 cells, PASS, recorded
020   2ce06ef    all four      clean        --        0         --        0         0      make signoff, each grade PASS
020   2ce06ef    fogbank_part  release      +32.8     0         +8.8      0         0      SIGNOFF PASS --release
020   2ce06ef    fogbank_top   release      +63.6     0         +10.8     0         0      SIGNOFF PASS --release
020   2ce06ef    part_1200     release      +30.1     0         +9.5      0         0      SIGNOFF PASS --release
020   2ce06ef    top_1200      release      +58.0     0         +8.9      0         0      SIGNOFF PASS --release
021   dec7db8    part_invert   sign-off     +32.8     0         +6.1      0         0      failed: record, no row yet
021   dec7db8    part1200_inv  sign-off     --        --        --        0         --     stopped, rerun to record
021   dec7db8    top_invert    sign-off     --        --        --        0         --     stopped, rerun to record
021   f6ef95a    part_invert   sign-off     +32.8     0         +6.1      0         0      16,502 cells, PASS, recorded
021   f6ef95a    top_invert    sign-off     +63.6     0         +10.9     0         0      24,041 cells, PASS, recorded
021   f6ef95a    part1200_inv  sign-off     +30.1     0         +9.5      0         0      16,396 cells, PASS, recorded
021   f6ef95a    top1200_inv   sign-off     +58.4     0         +8.9      0         0      24,301 cells, PASS, recorded
021   cf31b7e    all four      clean        --        0         --        0         0      sign-off PASS, two own-check faults
021   9969e96    part_invert   release      +32.8     0         +6.1      0         0      SIGNOFF PASS --release
021   9969e96    top_invert    release      +63.6     0         +10.9     0         0      SIGNOFF PASS --release
021   9969e96    part1200_inv  release      +30.1     0         +9.5      0         0      SIGNOFF PASS --release
021   9969e96    top1200_inv   release      +58.4     0         +8.9      0         0      SIGNOFF PASS --release
022   d236355+   top_invert    xtalk ECO    +18.1     0         +9.5      0         0      x2/x0 figures; 15 nets spaced, 8 delay cells
022   d236355+   top_invert    xtalk ECO    +18.1     0         +9.5      0         0      x2/x0; resets spaced too, 65 nets, kept
022   d236355+   top1200_inv   xtalk ECO    -233.6    -2,406    +8.2      0         0      failed: attempt A, x1 setup -101.4 ps
022   d236355+   top1200_inv   xtalk ECO    -134.2    -561.0    -4.4      0         0      failed: attempt B, x1 setup -50.2 ps
022   d236355+   top1200_inv   xtalk ECO    -67.8     -92.7     -9.0      0         0      failed: attempt C, x1 setup +44.8 ps
022   d236355+   top_invert    sign-off     +63.9     0         +10.8     0         0      failed: frozen except named no change
022   db9f45b    part_invert   sign-off     +32.8     0         +6.1      0         0      16,502 cells, PASS
022   db9f45b    top_invert    sign-off     +63.9     0         +10.8     0         0      24,049 cells, PASS, added-cells failed
022   db9f45b    part1200_inv  sign-off     +30.1     0         +9.5      0         0      16,396 cells, PASS
022   db9f45b    top1200_inv   sign-off     +58.4     0         +8.9      0         0      24,301 cells, PASS
022   db9f45b    part_invert   release      +32.8     0         +6.1      0         0      SIGNOFF PASS --release
022   db9f45b    part1200_inv  release      +30.1     0         +9.5      0         0      SIGNOFF PASS --release
022   db9f45b    top_invert    release      --        --        --        0         --     stopped: memory ran out
022   db9f45b    top1200_inv   release      +58.4     0         +8.9      0         0      SIGNOFF PASS --release
022   db9f45b    top_invert    release      +63.9     0         +10.8     0         0      SIGNOFF PASS --release, again
022   5489264    part_invert   sign-off     +32.8     0         +6.1      0         0      PASS, second clone
022   5489264    part1200_inv  sign-off     +30.1     0         +9.5      0         0      PASS, second clone
022   5489264    top_invert    sign-off     --        --        --        0         --     stopped: memory ran out
022   5489264    top1200_inv   sign-off     --        --        --        0         --     stopped to free memory
023   490ceb4+   fogbank_top   bench        --        --        --        --        --     failed: new tests on release 1.5's RTL, 4 of 12 runs
023   c8386aa+   top_invert    xtalk ECO    --        --        --        --        --     failed: setup margin 15 ps, flat setup x2 -8.3
023   c8386aa+   top_invert    xtalk ECO    -21       --        --        --        --     failed: hold margin 12 ps, HB2 on page_data[171]
023   c8386aa+   top1200_inv   xtalk ECO    --        --        --        --        --     failed: hold repair, misses left, flat setup worse
023   c56da35    fogbank_top   sign-off     +79.4     0         +10.6     0         0      24,981 cells, unpadded tree, failed: levels, record
023   c56da35    top_1200      sign-off     +54.3     0         +5.6      0         0      24,324 cells, unpadded at the ports, failed: levels, power, ir, record
023   c56da35    top_invert    xtalk ECO    +43.0     0         +5.6      --        --     13 cells added, 122 nets spaced
023   c56da35    top1200_inv   xtalk ECO    -34.5     -175.8    -5.8      --        --     80 nets spaced, pending
023   c56da35    part_invert   sign-off     +32.8     0         +6.1      0         0      16,502 cells, PASS, first clone
023   c56da35    part1200_inv  sign-off     +30.1     0         +9.5      0         0      16,396 cells, PASS, first clone
023   c56da35    top_invert    sign-off     --        --        --        0         0      PASS, first clone, clock report failed
023   c56da35    top1200_inv   sign-off     --        --        --        0         0      PASS, first clone, clock report failed
023   c56da35    top_invert    clock rpt    --        --        --        --        --     failed: insertion -31.7 ps at SS, first clone
023   c56da35    top1200_inv   clock rpt    --        --        --        --        --     failed: insertion +10.0 ps at SS, first clone
023   c56da35+   top1200_inv   clock rpt    --        --        --        --        --     failed: target 465.7 ps, -15.5 ps at SS
023   3c8a7dc    top_invert    clock rpt    --        --        --        --        --     +1.9 ps at SS, target 470.0 ps
023   3c8a7dc    top1200_inv   clock rpt    --        --        --        --        --     +0.5 ps at SS, target 468.0 ps
023   3c8a7dc    top1200_inv   xtalk ECO    -62.5     -294.6    -5.2      --        --     padded to 468.0 ps, 81 nets spaced
023   3c8a7dc    top_invert    xtalk ECO    +41.9     0         +10.0     --        --     padded to 470.0 ps, 8 cells added
023   3c8a7dc    fogbank_top   sign-off     +81.8     0         +11.3     0         0      25,092 cells, failed: levels, record
023   3c8a7dc    top_1200      sign-off     +29.0     0         +8.9      0         0      24,297 cells, failed: levels, power, ir, record
023   1bf793b    part_invert   sign-off     +32.8     0         +6.1      0         0      16,502 cells, PASS
023   1bf793b    top_invert    sign-off     +82.3     0         +11.1     0         0      25,138 cells, PASS
023   1bf793b    part1200_inv  sign-off     +30.1     0         +9.5      0         0      16,396 cells, PASS
023   1bf793b    top1200_inv   sign-off     +28.5     0         +8.9      0         0      24,334 cells, PASS
023   1bf793b    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, PASS
023   1bf793b    fogbank_top   sign-off     +81.8     0         +11.3     0         0      25,092 cells, PASS
023   1bf793b    part_1200     sign-off     +30.1     0         +9.5      0         0      16,369 cells, PASS
023   1bf793b    top_1200      sign-off     +29.0     0         +8.9      0         0      24,297 cells, PASS
023   1bf793b    part_invert   release      +32.8     0         +6.1      0         0      SIGNOFF PASS --release
023   1bf793b    part1200_inv  release      +30.1     0         +9.5      0         0      SIGNOFF PASS --release
023   1bf793b    top_invert    release      +82.3     0         +11.1     0         0      SIGNOFF PASS --release
023   1bf793b    top1200_inv   release      +28.5     0         +8.9      0         0      SIGNOFF PASS --release
024   9615a32    top1200_inv   xtalk chk    -62.5     -286.1    -3.1      --        --     failed: release 1.6's top against release 1.5's rows, flat -58.8
024   9615a32+   top1200_inv   xtalk ECO    -61.4     -252.9    -4.2      --        --     failed: all paths under 40 ps, 3,816 nets rerouted, x1 -35.9
024   9615a32+   top1200_inv   xtalk ECO    -36.8     -143.1    -4.7      --        --     failed: port paths not spaced, one round, page input torn up
024   9615a32+   top1200_inv   xtalk ECO    -21.0     -76.4     -4.2      --        --     port-path wires held, one round
024   9615a32+   top1200_inv   xtalk ECO    -19.9     -78.9     -4.7      --        --     two rounds, port-path wires held
024   9615a32+   top1200_inv   xtalk ECO    -19.6     -78.9     -4.7      --        --     two rounds, port-path and clock wires held
024   d9ea60a    top1200_inv   xtalk ECO    -20.9     -80.7     -4.8      --        --     two rounds, every other wire held, kept
024   2b647c4    part_invert   sign-off     +32.8     0         +6.1      0         0      16,502 cells, PASS
024   2b647c4    top_invert    sign-off     +82.3     0         +11.1     0         0      25,138 cells, PASS
024   2b647c4    part1200_inv  sign-off     +30.1     0         +9.5      0         0      16,396 cells, PASS
024   2b647c4    top1200_inv   sign-off     +28.5     0         +8.9      0         0      24,334 cells, PASS
024   2b647c4    fogbank_part  sign-off     +32.8     0         +8.8      0         0      16,475 cells, PASS
024   2b647c4    fogbank_top   sign-off     +81.8     0         +11.3     0         0      25,092 cells, PASS
024   2b647c4    part_1200     sign-off     +30.1     0         +9.5      0         0      16,369 cells, PASS
024   2b647c4    top_1200      sign-off     +29.0     0         +8.9      0         0      24,297 cells, PASS
024   2b647c4    part_invert   release      +32.8     0         +6.1      0         0      SIGNOFF PASS --release
024   2b647c4    part1200_inv  release      +30.1     0         +9.5      0         0      SIGNOFF PASS --release
024   2b647c4    top_invert    release      +82.3     0         +11.1     0         0      SIGNOFF PASS --release
024   2b647c4    top1200_inv   release      +28.5     0         +8.9      0         0      SIGNOFF PASS --release
024   d9ea60a+   top1200_inv   xtalk ECO    --        --        --        --        --     failed as meant: broken copy, one held net without its wire
024   2b647c4    top_invert    clock rpt    --        --        --        --        --     20 runs equal, +1.9 ps at SS
024   2b647c4    top1200_inv   clock rpt    --        --        --        --        --     20 runs equal, +0.4 ps at SS
024   2b647c4    top1200_inv   glitch       --        --        --        --        --     sign-off SPEF, every bound held, worst 191 of 302 mV
====  =========  ============  ===========  ========  ========  ========  ========  =====  ==========================

Records:

- Run 001: First Synthesis and Choice of LANES
- Run 002: Placement of Both Levels
- Run 003: Mutants and the Tests They Led To
- Run 004: Partition to GDS and its Whole Sign-off Runs
- Run 005: Top to GDS and its First Whole Run
- Run 006: Final Runs of Both Levels and RTL Freeze
- Run 007: ECO Stage on a Partition Hold Miss and on Both Levels
- Run 008: Top Mutant Survivors and Runs from Unknown State
- Run 009: Hand-off Views of Both Levels
- Run 010: MBIST and TAP on the Final Netlists
- Run 011: Layouts and Whole Runs after Dealing during Landing
- Run 012: Derate of the Partition Views
- Run 013: Release 1.0 from a Fresh Clone
- Run 014: Seventh Top Scan Chain and the Views' Hold Derate
- Run 015: Release 1.1 from a Fresh Clone
- Run 016: Cells Added in Layout, Release 1.1
- Run 017: Top Area and Power Recovery, Cause by Cause
- Run 018: Release 1.2 from a Fresh Clone
- Run 019: The 1.2 GHz Grade, Attempt by Attempt
- Run 020: Release 1.3, Both Grades from a Fresh Clone
- Run 021: Release 1.4, the Range-Invert ECO at Both Grades
- Run 022: Release 1.5, Crosstalk, View Accuracy and the Clock Report
- Run 023: Release 1.6, Five RTL Faults and a New Top
- Run 024: Release 1.7, the 1.2 GHz Link Wires and Crosstalk
