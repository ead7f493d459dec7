.. ===========================================================================
.. 010_handoff_sims.rst
.. MBIST and TAP simulations of the final netlists
.. ===========================================================================

============================================
Run 010: MBIST and TAP on the Final Netlists
============================================

``make handoff-sims`` was run on the routed netlists of run 006, the top with
its four partitions and the partition alone. Those layouts were built from
commit ``d370e58``, and the clean ``make signoff`` of ``1905a11`` rebuilt
them byte for byte. The netlists were read from that build folder
(``HANDOFF_LAYOUTS``), with the platform's cell models, no specify blocks
and the project's macro models. Each level ran once from X in four states
and once from each of three random two-state starts (seeds 1, 2 and 3), in
which every flop, latch and memory word starts at a drawn 0 or 1. Three
simulations ran at a time, on one thread each, and the target took 23
minutes.

1 Runs
======

A top run releases ``trst_n`` and then ``rst_n``, checks the TAP and sends
the first segment of the ``blocks`` case (a configuration packet and ten
pages of 39 delta and run blocks) with three packets that must be discarded.
It then requests MBIST through the TAP five times, once with no fault and
then with one stuck bit in a page buffer, a selection buffer, a bank and a
run buffer. The stuck bit is forced on the read word of one macro model, and
the rest of the design is untouched. After each MBIST run the request is
dropped and ``rst_n`` is pulsed, so that a status capture falls about one
``tck`` period after ``rst_n`` falls, as in DR-10. The workload is sent again
at the end. A partition run sends the same pages as link blocks, runs MBIST
with no fault and with a stuck bit in each of its three macros, and sends
the pages again after MBIST and after a core reset. Beats and bitmap words
are checked against the case's expected output, which the reference model
wrote.

Table 1 gives the values that the benches expect.

=================================  ============================================
Check                              Expected
=================================  ============================================
Ports in and after each reset      Interface, sections 7.1 and 7.3, with
                                   ``page_ready`` high by R20
IDCODE                             ``32'h1FB0_D001`` after ``trst_n`` and
                                   after five ``tms`` ones from Shift-DR and
                                   from Shift-IR
Instruction capture                ``0001`` in every instruction scan
BYPASS, unused instruction         one bit of delay, capturing 0
``tdo_en``, ``tdo``                ``tdo_en`` high in the shift states only,
                                   ``tdo`` 0 while it is low
MBIST status                       ``01f`` with no fault, and the faulted
                                   controller's fail bit set otherwise
Status across ``rst_n``            unchanged one ``tck`` after the fall and
                                   after the reset
Discard count                      3 after the bad packets, 0 after ``rst_n``
Page port held for MBIST           at least 2,560 cycles
``bist_done``, ``bist_fail``       0 in reset and with ``bist_run`` low, held
                                   while it is high, 0 from P3 after it falls
=================================  ============================================

Table 2 gives the instances faulted in each top run. Each partition run
faults ``u_bank0``, ``u_bank1`` and ``u_run_buffer`` in turn.

=======  ====================================================================
Start    Instances
=======  ====================================================================
X        ``u_page_buffer0``, ``u_select_buffer1``, ``u_part0.u_bank1``,
         ``u_part3.u_run_buffer``
seed 1   ``u_page_buffer1``, ``u_select_buffer0``, ``u_part1.u_bank0``,
         ``u_part2.u_run_buffer``
seed 2   ``u_page_buffer0``, ``u_select_buffer0``, ``u_part2.u_bank1``,
         ``u_part1.u_run_buffer``
seed 3   ``u_page_buffer1``, ``u_select_buffer1``, ``u_part3.u_bank0``,
         ``u_part0.u_run_buffer``
=======  ====================================================================

2 Results
=========

Table 3 gives each run. MBIST is the number of cycles for which the top held
its page port, or at the partition the cycles from ``bist_run`` to
``bist_done``. Times are wall-clock seconds on a machine busy with other jobs.

=======  ======  ========  ======  ========  =====================================
Run      Start   Cycles    MBIST   Time (s)  Verdict
=======  ======  ========  ======  ========  =====================================
top      X       67,762    2,583   14        fail, ``tdo`` outside a shift only
top      seed 1  67,762    2,583   1,287     fail, ``tdo`` outside a shift only
top      seed 2  67,762    2,583   1,309     fail, ``tdo`` outside a shift only
top      seed 3  67,762    2,583   1,300     fail, ``tdo`` outside a shift only
part     X       20,452    2,565   2         pass
part     seed 1  20,452    2,565   80        pass
part     seed 2  20,452    2,565   77        pass
part     seed 3  20,452    2,565   71        pass
=======  ======  ========  ======  ========  =====================================

Every MBIST run reported what its fault asked for, and only the faulted
controller failed. The status read the same one ``tck`` after ``rst_n`` fell
and after the reset, ``page_ready`` rose at R17 after every reset, and the
discard count read 3 and then 0. The random starts did leave MBIST state to
clear. A probe of the top from seed 1 read the top's MBIST sequencer in its
hold state, ``u_part0``'s run flop at 1 and ``u_part2``'s ``bist_fail`` flop
at 1 before reset, and all three at 0 after it. The run from seed 1 then
read a clear status and a free page port. These lines come from the top's
run from seed 2:

.. code-block:: text

   START 0c53f9ad47cafb76 38e5042a8fb65d66
     page_ready rose at release edge R17
     tdo is 1 while tdo_en is low (BYPASS, time 2820.000 ns)
     MBIST status 01f after 5 polls, page port held 2583 cycles
     MBIST status one tck after rst_n fell = 01f
     fault: bit 59 of word 31 stuck at 1 in u_part2.u_bank1, controller 3
     MBIST status 11f after 5 polls, page port held 2583 cycles
     MBIST status one tck after rst_n fell = 11f
     MBIST status after the core reset = 11f
     TAP discard count after the core reset = 0
   HANDOFF FAIL top, end of run: tdo was 1 with tdo_en low at 77 of 1463 tck
   edges, first in step BYPASS at 2820.000 ns (time 63900.000 ns, cycle 67762)

This line ends the partition's run from seed 1:

.. code-block:: text

   HANDOFF PASS part: 117 blocks and 615 bitmap words checked, 4 MBIST runs, 20452 cycles

3 tdo Outside a Shift
=====================

Interface, section 5.1, states that ``tdo`` is 0 while ``tdo_en`` is low.
The netlist loads ``tdo`` from bit 0 of the selected register at every
falling edge of ``tck``, in every state, so after a scan it keeps the last
bit shifted in. It first shows after the BYPASS scan of ``16'hB5A3``, whose
last bit is 1, and is seen at 77 of 1,463 ``tck`` edges in every top run.
The TAP's RTL has the same form, so the fault lies between the RTL and the
Interface, not in the layout. A chip that enables its TDO driver with
``tdo_en`` never sees the value. Either the output register is gated with
the shift states, which after the freeze is an ECO with its RTL patch in
``eco/``, or section 5.1 is changed to say that ``tdo`` holds the last bit
shifted. Neither change is made here. The bench counts the edges and fails
the run at its end, so that every later check still runs.

4 Bench Changes
===============

Two faults of the benches showed in the first runs and were corrected.
With a random start, ``bm_valid`` can be 1 before the reset has acted, and
the partition bench had applied the return's two-cycle rule from time 0.
The rule now applies from P3 of the first reset. The partition's
``bist_done`` falls at the third edge after ``bist_run`` falls, through its
input register, its engines and its output register. The bench had expected
it at the second edge. Interface, section 2, gives "within two cycles after
it falls", and with the edges counted from P1, as for ``rst_n`` in section
7.3, that is 0 from P3, which the bench now checks. Table 4 gives the runs
before and after.

=========================================  ====================  ======
Change                                     Before                After
=========================================  ====================  ======
Return rule from P3 of the first reset     part seed 1 failed    pass
                                           at cycle 0
``bist_done`` 0 from P3 after the fall     part X failed in its  pass
                                           first MBIST run
=========================================  ====================  ======

5 Bad Inputs
============

``make handoff-sims-fail-on-bad-input`` took 19 seconds, and each run failed
for the reason it was broken for. Table 5 gives them.

=======================================  =====================================
Input                                    Verdict
=======================================  =====================================
Missing top netlist                      ``no netlist``
Partition line that is not Verilog       simulator exit 1, syntax error
Missing case folder                      ``packets.hex unreadable``
One expected bit flipped                 top ``beat mismatch, beat 0``, part
                                         ``bitmap word 0 differs``
Partition ``bist_fail`` port tied to 0   top ``MBIST status 01f, expected
                                         11f``, part ``bist_fail 0, expected
                                         1``
Time-out of 3 seconds                    ``timed out after 3 s``
=======================================  =====================================

6 Not Checked
=============

- The runs are zero-delay, so they say nothing about the clock crossings'
  timing. The discard count's acknowledge mutant of run 003 stays for the
  sign-off crossings check.
- A fault is one stuck bit in the read word of one macro. Coupling, address
  decoder and write faults were not injected.
- The two-state runs cannot show an unknown value. The four-state run from X
  covers that.
- The scan ports are tied off and ``scan_out`` is left open. The benches
  connect by port name and fit the top's 20 chains or the planned 22, but no
  netlist with 22 chains has been run.
- Only the first segment of the ``blocks`` case is sent. The other cases run
  in the sign-off gate simulation.
- The page port is held for 2,583 cycles for a run, against the estimate of
  about 2,600 in the Integration Notes, section 4, which still calls the
  length an estimate.
