.. ===========================================================================
.. 011_walk_while_landing.rst
.. Layouts and whole runs after dealing during landing
.. ===========================================================================

============================================================
Run 011: Layouts and Whole Runs after Dealing during Landing
============================================================

The distributor now walks and deals each page while it lands (Specification,
sections 3.1 to 3.4 and 7.1, review rows R3-1 to R3-13), the top has six
scan chains on ``scan_in[21:0]`` and ``scan_out[21:0]``, the floorplan takes
each level's outline as fixed, the layout flow has an ECO stage, ``tdo`` is 0
outside a shift, and the top's derate on the partition views was set from a
path-by-path comparison with flat timing. Both levels were laid out again
and run through the whole sign-off at each step below, on eight threads in a
clean worktree with a build folder of its own.

1 Runs
======

A ``make signoff`` of ``1d97801`` (six chains, ECO stage, armed assertions)
gave the partition ``SIGNOFF PASS`` with 29 checks and was stopped in the
top's layout once the distributor change was merged.

The first top run with the distributor change (``1a2ab92``) passed 27 checks
and failed three, each for a reason outside the layout:

.. code-block:: text

   FAIL  levels  build/signoff/fogbank_part/report.json says PASS, but changed since:
                 rtl/top/fogbank_distributor.sv, ...
   FAIL  goals   nothing fails under the pending row fogbank_top:goals:bench_b8_ratio: remove the row
   FAIL  record  bench_b8_ratio: 0.9831, recorded as 0.9008

The partition's run had hashed the top's RTL, which changed after it. The
b = 8 row left ``signoff/pending`` and both levels were run again with
``--record``. The floorplan check on that layout failed on the top's chains:

.. code-block:: text

   FAIL  chain length
         a chain holds 931 flops, over 840

Walking pages while they land added 591 top scan flops (5,594), so six chains
hold 930 or 931. The row ``floorplan_fogbank_top_chain_length`` returned to
``signoff/pending`` with that figure, since a seventh chain needs ports
beyond ``scan_in[21:0]``. The routed top's TAP simulation (run 010) then found
``tdo`` held at the last shifted bit outside a shift, against the interface,
and the TAP was changed (``361020d``). The partition run with ``--record`` on
that commit passed, but its record file was overwritten in the worktree
before it was copied, so the partition was run again on the final commit.

The final runs (``12483e4``) gave ``SIGNOFF PASS`` at both levels, the
partition with 28 checks and the top with 29, both recorded with
``--record``. The top's ECO stage found no miss and left the routed database
unchanged. ``make own-checks`` then passed every check in 10.7 minutes on
four threads.

2 Figures
=========

Table 1 gives the main figures before and after. Sign-off figures are the
command's, own figures those of ``make own-checks``.

======================================  ====================  ====================
Figure                                  Run 006 (d370e58)     Run 011 (12483e4)
======================================  ====================  ====================
Top verdict                             OPEN (b = 8 goal)     PASS
b = 8 ratio (goal 0.97)                 0.901                 0.983
Workload ratio                          1.000                 1.000
Top setup, SS (ps)                      +56.1                 +47.9
Top hold, FF (ps)                       +8.1                  +8.8
Top shift setup, SS (ps)                +749.0                +742.6
Flat setup, slow / hold, fast (ps)      +27.8 / +8.0          +27.8 / +8.1
Top synthesis / placed cells            18,107 / 30,428       19,769 / 33,192
Top registers                           5,082                 5,673
Top power (mW)                          144.4                 144.8
IR at 1.25 x peak, VDD / VSS (own)      1.90% / 1.79%         1.91% / 1.78%
Top region utilization, routed          67.5%                 74.3%
Longest top chain (flops)               1,249                 931
Latency idle / contention (cycles)      13-15 / 17            13-15 / 18
Top mutants, all / control              96.7% / 90%           100% / 85%
Partition verdict                       PASS                  PASS, same layout
======================================  ====================  ====================

The partition's layout is the one of run 006, since its RTL and scripts did
not change in a way that reaches it. Its setup slack is +32.8 ps at SS and
its hold +8.8 ps at FF.

3 Open
======

The top's chains are longer than the 840 flops that the floorplan check
allows (pending). Three control mutants survive at the top within its bars:
the drain's high-word buffer (proved equal from reset, run 008), the
partition BIST engine clock enable (caught by the latency run, run 008) and
link 3's ``predicate_due`` (it only slows a link that reads alone, which no
port rule fixes). The top's DRC ran on 96 of the die's 480 windows.
