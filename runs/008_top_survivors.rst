.. ===========================================================================
.. 008_top_survivors.rst
.. Top mutant survivors and runs from unknown state
.. ===========================================================================

==========================================================
Run 008: Top Mutant Survivors and Runs from Unknown State
==========================================================

Three mutants of the top survived the sign-off command's mutant check in run
006: the inverted acknowledge of the discard count crossing (25), the
inverted capture condition of the drain's high word (104) and an inverted
term of the partition BIST's engine clock enable (98). Each now has a test or
a proof. The top's own assertions now wait for the first reset, so the
latency run and the workload activity runs start from unknown registers. The
runs were made on commit ``2fdf13e`` with the changes of this record.

1 Discard Count Crossing
========================

With the acknowledge inverted, the holding register loads on the edge after
each request, and a copy takes two ``tck`` cycles instead of four. Every value
it loads is one that the count held, so a read of the count at rest cannot
show it. The Specification, section 8.2, now gives the schedule of a copy.
The ``malformed`` run lets the first two discards of its discarded-header
segment through one at a time, just after a chosen ``tck`` edge, and reads
DISCARDS on the last edge before each copy lands and on the first edge after
it. With the mutant applied by hand to a scratch copy of the RTL the run
fails:

.. code-block:: text

   BENCH FAIL malformed: discard count on the last edge before its copy lands
   read 2, expected 1 (time 14560.000 ns, cycle 15440)

Both reads stand exactly at the edge of the schedule. Moved one ``tck`` edge
later and earlier, they read 2 and 2 instead of 1 and 3.

2 Drain High-Word Capture
=========================

Mutant 104 loads ``high_buffer`` in every cycle except the one in which the
high word is read. It then holds the buffer of the cycle before, which is the
low word's read of the same beat, and a page starts only while the drain is
not active, so both cycles name the same buffer.

``make drain-mutant-proof`` proves it. The rule writes the mutant from the
current ``rtl/top/fogbank_drain.sv`` with ``tests/cases/drain_mutant/mutate.py``
(the capture of ``high_buffer`` moved to a block of its own under the inverted
condition), synthesizes the drain and the mutant alike, and compares the two
netlists sequentially from reset (two cycles of ``rst`` at 1, registers free,
every output in every later cycle). It passes only on a decided proof of
equality, which it gave in about 5 s on the commit of this record's merge.

``make drain-mutant-proof-fails-on-bad-input`` runs the same proof on the
copy with the capture of ``high_zero`` inverted instead, which changes the
beats, and passes only when the proof reads not equivalent (exit 1). It
does. Both rules run in CI. An earlier proof of the same mutant with an open
formal tool (PDR on the drain alone from a start of zeros, with the clock
gate cell modelled by its function) also decided equal in 56 s.

3 Partition BIST Engine Clock
=============================

Mutant 98 keeps the engines' clock running while they are idle. It stops the
clock in no case that matters, because the run buffer's engine selects its
memory or reports done whenever a bank engine is busy. No port shows it, and
the sign-off testbench may not reach inside the design. The Specification,
section 4.8, now states that an idle engine's clock is stopped. The latency
run, which probes the design, counts the gated clock of the top's engines
and of each partition's once the core has left reset. Every count must be 0,
and each clock must have toggled in reset, which shows that its probe is
live. On the RTL each of the five clocks had 65 edges in reset and 0 after
it. With the mutant applied by hand the run fails:

.. code-block:: text

   MBIST engine clock 1: 65 edges in reset, 2291 after it
   LATENCY FAIL: MBIST engine clock 1 toggled 2291 times with its engines idle (cycle 2373)

The sign-off command's mutant check runs only the sign-off testbench, so 98
stays a survivor there.

4 Unknown Start
===============

From an unknown start the top's assertions fired before the core reset had
passed its synchroniser. In the latency run the merge's skid checks and the
distributor's walker check failed on the first clock edge:

.. code-block:: text

   ERROR: rtl/top/fogbank_distributor.sv:732: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/top/fogbank_merge.sv:444: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/top/fogbank_merge.sv:448: [ProcAssertFail] concurrent assertion failed

The merge, drain and MBIST controller now arm their checks at the first
reset, as the partition's modules do, and the distributor and link sender
are armed in the same way. The latency run and the workload runs on the
routed netlists no longer start registers at 0. The eleven runs of the
sign-off testbench also pass on the RTL in the simulator from an unknown
start.

5 Results
=========

The sign-off runs were ``signoff run signoff/fogbank_top.toml --only
lock,design,bench,coverage,mutants`` and the same on
``signoff/fogbank_part.toml``. Table 1 gives the figures before and after.

====================================  ==================  ==================
Figure                                Run 006             This run
====================================  ==================  ==================
Top mutants caught, all               29 of 30            30 of 30
Top mutants caught, control           18 of 20            18 of 20
Partition mutants caught, all         27 of 30            27 of 30
Partition mutants caught, control     19 of 20            19 of 20
Lines and branches, both levels       100%, 100%          100%, 100%
Latency, idle engine (cycles)         13 to 15            13 to 15
Latency, under contention (cycles)    13 to 17            13 to 17
Workload on the routed netlists       40.0 per cycle      40.0 per cycle
Register start, latency and workload  0                   unknown
====================================  ==================  ==================

6 Open
======

Mutants 98 and 104 stay survivors of the command's check, within its bars,
for the reasons above. The partition's check leaves four survivors of its
own in this draw (6, 11, 27 and 96), within its bars, which this record does
not treat. The drain proof covers the drain alone, from its own reset. The netlist workload runs hold
no RTL assertion, so their unknown start exercises only the netlist, the
memory models and the testbench.
