.. ===========================================================================
.. 021_range_invert.rst
.. Release 1.4, the range-invert ECO at both grades
.. ===========================================================================

=====================================================================
Run 021: Release 1.4, the Range-Invert ECO at Both Grades
=====================================================================

1 Run
=====

Release 1.4 adds the ``invert`` flag of the Specification, section 16, as a
functional ECO on the routed databases of release 1.3 (``2ce06ef``) in both
grades. Both grades were first rebuilt from the committed flow, each in its
own build folder on six threads. The final DEF and netlist of both levels
and the partition's LEF were then written to ``flow/release_1_3.sha256``
(``make base-digests``), which ``make base-identical`` checks in every later
build. The GDS is left out, because it records its write time: the fresh
clone's GDS differed from this build's in 996 bytes of timestamps alone.
Release 1.3's records hold no digests, so the list rests on this rebuild.
The ECO'd levels' sign-off figures on the paths that the edit leaves alone
equal release 1.3's recorded ones (section 3), and runs 018 to 020 found
the same flow's layouts byte-identical from run to run.

The copy of the patched RTL, model, case generator and bench
(``make range-invert-copy``) and its synthesis (``make range-invert-synth``)
came next, then the ECO at both levels (``make eco-invert-top``), the
sign-off command on the four ECO configurations with ``--record``, and the
own checks on the edited levels. Both grades ran side by side, with CI on
a fresh clone beside them.

2 The ECO by level and grade
============================

The script found every object by query and made the same edit at both
grades. Each partition gains seven flag flops that are twins of the signed
flops beside them (four descriptor-queue entries, sequencer, prefix and
running total), the result stage's flag flop with ten XNORs on the lane
results, and one XOR on the run evaluator's held result. The top gains 16
configuration-table flops, ``config_invert`` and the two page latches, the
link bit 62 and the reserved-bit check. Table 1 gives the ECO's own report
(``reports/eco_invert.rpt``). Its timing figures are the flow's readings
with both corners loaded, before and after the edit.

.. list-table:: Table 1. The ECO by level and grade
   :header-rows: 1

   * - Level
     - Cells added
     - Fillers removed, added
     - Nets routed again
     - Setup SS before, after (ps)
     - Hold FF before, after (ps)
   * - partition, 1.06 GHz
     - 27
     - 37, 41
     - 72
     - +27.8, +27.8
     - +8.9, +7.1
   * - top, 1.06 GHz
     - 38
     - 61, 43
     - 138
     - +50.2, +50.2
     - +11.2, +11.2
   * - partition, 1.2 GHz
     - 27
     - 40, 43
     - 71
     - +19.1, +19.1
     - +9.6, +9.6
   * - top, 1.2 GHz
     - 38
     - 63, 36
     - 145
     - +52.1, +52.1
     - +4.1, +4.1

No start cell was moved, resized or removed, and no timing repair ran after
the edit. Each level's ECO takes about a minute. The partition's only new
hold end is the flag flop of the result stage, whose path from the running
total's flag reads +7.1 ps at FF at 1.06 GHz. The top's flow figures do not
move, because none of the top's worst paths runs through the edit. The
1.2 GHz top's hold reading of +4.1 ps is the flow's, before and after alike,
and the sign-off command reads +8.9 ps (section 3).

3 Sign-off
==========

Table 2 gives the sign-off command's figures at the four ECO
configurations beside release 1.3's. Every configuration gave
``SIGNOFF PASS``, with ``[frozen]``, equivalence against the patched RTL's
netlist and every goal passing.

.. list-table:: Table 2. Sign-off of the ECO configurations beside release 1.3
   :header-rows: 1

   * - Figure
     - ``fogbank_part_invert``
     - ``fogbank_top_invert``
     - ``fogbank_part_1200_invert``
     - ``fogbank_top_1200_invert``
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - Setup, SS (ps), release 1.3 in brackets
     - +32.8 (+32.8)
     - +63.6 (+63.6)
     - +30.1 (+30.1)
     - +58.4 (+58.0)
   * - Hold, FF (ps)
     - +6.1 (+8.8)
     - +10.9 (+10.8)
     - +9.5 (+9.5)
     - +8.9 (+8.9)
   * - Cells added, goal
     - 27, at most 329
     - 38, at most 480
     - 27, at most 327
     - 38, at most 485
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Nets routed again
     - 72
     - 138
     - 71
     - 145
   * - Placed cells
     - 16,502 (16,475)
     - 24,041 (24,003)
     - 16,396 (16,369)
     - 24,301 (24,263)
   * - Power (mW)
     - 25.66 (25.66)
     - 142.50 (142.39), top logic 11.57 (11.46)
     - 28.95 (28.95)
     - 160.86 (160.76), top logic 13.03 (12.91)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 90%, 95%
     - 100%, 85%
     - 90%, 95%
     - 100%, 85%

The partition's setup and power are release 1.3's, since the edit leaves
the worst paths alone. The workload's measured window now runs to 3,053 ns
instead of 1,604.5 ns at 0.943 ns, as it takes in the ECO's pages, at the
same 40.0 values per cycle. No mutant survived in the new logic: the
partition's draw took ``invert_flag`` of a queue entry stuck at 0 (caught by
``core_reset``) and ``out_invert`` inverted (caught by ``shapes``). The
survivors are those of release 1.3's draw.

Table 3 gives the project's own checks on the edited levels, run as
``make own-checks-invert`` runs them (the flat-timing floors of the ECO,
the partition's placed-cell bar raised by the ECO's 2%).

.. list-table:: Table 3. Own checks on the edited levels
   :header-rows: 1

   * - Check
     - 1.06 GHz
     - 1.2 GHz
   * - Flat timing, setup SS and hold FF (floors +22.8 or +17.9, and +5 ps)
     - +27.8, +7.1 ps (release 1.3: +27.8, +11.1)
     - +22.9, +8.9 ps (release 1.3: +22.9, +8.9)
   * - Port registers' mean ``clk`` arrival, SS, TT, FF
     - 416.3, 293.4, 224.2 ps
     - 413.4, 295.1, 227.8 ps
   * - Top region utilization, SLVT share
     - 63.5%, 0%
     - 63.4%; 4.4%, 6.6%, 5.0% (partition, top, whole top)
   * - Longest scan chain, limit 840
     - 833 flops, all 23 chains shift
     - 833 flops, all 23 chains shift
   * - Four-state reset
     - no control output unknown, both levels
     - no control output unknown, both levels
   * - IR drop at 1.25 times peak, VDD and VSS, limit 3%
     - 1.90%, 1.78%
     - 2.19%, 2.06%
   * - Latency idle, under contention (cycles)
     - 13 to 15, 14 to 18
     - 13 to 15, 14 to 18

The flat hold of the 1.06 GHz grade falls from +11.1 to +7.1 ps at FF. The
end is the partition's new ``out_invert`` flop, fed from the running
total's flag flop by a short path, and it stays above the ECO's floor of
+5 ps. The hand-off views of the edited 1.06 GHz levels agree with the
netlist within 5 ps in all 32 group checks, their pins with the GDS, and
each level's LEF with release 1.3's in outline and all 153 and 449 pins
(``make handoff-checks-invert``, ``make handoff-compare-invert``).

4 Release from a fresh clone
============================

A fresh clone of ``cf31b7e`` was built in a new folder, with nothing taken
from an earlier build, both grades side by side on six threads each and
each grade's steps one after another. Table 4 gives the steps.
``make signoff`` ran at ``cf31b7e``. Both ECO configurations of each grade
gave ``SIGNOFF PASS`` with the record check, at figures equal to those of
section 3 but for the bench's run time, and every own check on the edited
levels passed, but the target failed on two own checks: ``base-identical``,
whose digests then included the GDS, which records its write time, and the
own checks' bad-input cases, which read release 1.3's sign-off report,
which ``make signoff`` no longer writes. ``9969e96`` fixed both. The clone
was fast-forwarded to ``9969e96``, where both checks passed at each grade,
and the hand-off and ``--release`` steps ran there. The commits in between
change the hand-off simulations' bench patch, workload and time limit, the
own checks' lists and the documents, and no input of the sign-off runs.

.. list-table:: Table 4. Release 1.4 from a fresh clone
   :header-rows: 1

   * - Step
     - 1.06 GHz (minutes)
     - 1.2 GHz (minutes)
     - Result
   * - ``make signoff`` (``GRADE=1200``), at ``cf31b7e``
     - 84.0
     - 85.8
     - both ECO configurations ``SIGNOFF PASS`` (30 and 31 passed, record
       check included), own checks on the edited levels passing, exit 1 on
       the two own-check faults above
   * - ``make base-identical own-checks-invert-fail-on-bad-input``, at
       ``9969e96``
     - under 3
     - under 3
     - exit 0
   * - ``make handoff-invert``, ``handoff-checks-invert``
     - 4.7
     - 6.5
     - exit 0: 22 views, pins match the GDS, the top's view within 5 ps of
       the netlist in all 32 group checks
   * - ``make handoff-checks-invert-fail-on-bad-input``
     - 6.2
     - 5.9
     - exit 0
   * - ``make handoff-compare-invert``
     - 0.0
     - 0.0
     - exit 0: 153 and 449 pins, no difference from release 1.3
   * - ``make handoff-sims-invert``
     - 57.6
     - 55.9
     - exit 0: all 8 runs pass at each grade
   * - ``make handoff-sims-invert-fail-on-bad-input``
     - 0.7
     - 0.7
     - exit 0
   * - ``signoff run --release``, partition
     - 25.6
     - 25.2
     - ``SIGNOFF PASS`` (30 passed)
   * - ``signoff run --release``, top
     - 52.7
     - 52.0
     - ``SIGNOFF PASS`` (31 passed)
   * - ``make handoff-compare-grades-invert``
     - 0.0 (both grades)
     -
     - exit 0: 449 pins and 607 shapes, no difference

5 What failed
=============

- **Fillers under except.** A first ``[frozen]`` table listed the removed
  fillers under ``except``. The check counts no filler as a start cell, so
  each such name matched no change and the ``listed`` item failed. The
  fillers now stand in ``reports/eco_invert_fillers.txt``, and only
  ``*invert*`` stands under ``except``. This departs from the fix of design
  review row E-02, whose premise did not hold.
- **Twelve runs.** The bench takes at most twelve runs and the released top
  bench has twelve, so the ECO's cases could not be runs of their own. They
  are folded into the released ``workload``, ``core_reset`` and
  ``tap_reset`` cases, behind the released traffic, which the patched
  generator checks word for word. Cases named by path need the testbench to
  dispatch on the path's last part (``bench.patch``). The released
  testbench also runs unchanged on the patched RTL in ``make
  released-bench``. All three folded cases fail on the released RTL, at the
  first ECO page (``workload`` page 24, ``core_reset`` page 5,
  ``tap_reset`` page 16).
- **XOR ahead of the result register.** An earlier trial of the edit put
  the XOR between the range compare and its result register. That path is
  the partition's critical one, and the flow read about 35 ps less setup on
  it, below zero. The XOR now stands behind the register, with a flag flop
  beside it, and the partition's setup is unchanged.
- **First sign-off runs.** The first whole run of the 1.06 GHz partition
  failed the record check alone, as no row of the new configurations stood
  in ``runs/signoff.csv``. The 1.2 GHz partition's run and the 1.06 GHz
  top's were stopped, since they would fail it too, and all four were run
  again with ``--record``.
- **Hand-off runs.** The first ``make handoff-sims-invert`` replayed the
  folded workload's first segment (2,502 words, five times the released
  blocks case's 511). The partition's runs failed at bitmap word 1000, the
  first of the ECO's pages, inverted against the expected word, since the
  released partition bench builds link word 1 without the flag. The top's
  run from X passed in 19 s, and its three random starts ran past the
  30-minute limit. The bench patch now gives the partition bench the flag,
  and the runs take a short workload of 450 words with ``invert`` on half
  its columns. All eight runs then passed at both grades in the fresh
  clone, the top's random starts in 50 to 52 minutes each beside the
  sign-off runs, past the hand-off's 30-minute limit, which the ECO's runs
  now raise to an hour.
- **Chain lengths.** The new check of the edited levels' chain lengths
  failed on every table at first, on a comparison that awk read as an
  output redirection. It now passes at 833 flops and fails on a table with
  a chain of 841.

6 Not run or not checked
========================

- The base configurations of release 1.3 were not signed off again. The
  rebuild's digests are this run's own, since release 1.3's records hold
  none; the ECO'd levels' sign-off figures where the edit leaves the worst
  paths alone (partition setup +32.8 and +30.1 ps, top setup +63.6 ps,
  partition power 25.66 and 28.95 mW) equal release 1.3's recorded ones.
- The released testbench runs unchanged on the ECO's RTL only (``make
  released-bench``). On the ECO'd netlists the sign-off command's gate
  simulation runs the copy's bench, whose only change is the dispatch, and
  the routed-netlist simulations run the project's netlist benches, the
  partition's hand-off bench with the flag added in link word 1.
- The ECO's timing repair stage was never needed, and none is written:
  the script stops on any change of a start cell's type, so a threshold
  swap after the edit would first need the script changed.
- The revision check of the Interface notes, section 9, is not a run of
  its own. The folded workload sends a descriptor with bits 6 and 5 set
  (one error beat) and one with bit 6 alone (no beat), and the released
  ``config`` run holds release 1.3's error beat for bit 5.
