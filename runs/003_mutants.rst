.. ===========================================================================
.. 003_mutants.rst
.. Mutant runs and the tests they asked for
.. ===========================================================================

==========================================
Run 003: Mutants and the Tests They Led To
==========================================

The sign-off command's mutant check was run on the top with
``signoff run signoff/fogbank_top.toml --only mutants``, once the testbench
passed, and again after each change to the tests. The check draws 30
mutants over all modules and 20 more in control logic, and needs 85% and 70%
of them caught.

Table 1 gives the three runs.

==========  ===========  ===========  =====================================================
Commit      All          Control      Change before the run
==========  ===========  ===========  =====================================================
ffeab07     25 of 30     17 of 20     first passing testbench
c1f99ef     28 of 30     18 of 20     width sweep, run sums, queued blocks
cc66d4a     29 of 30     19 of 20     memory models drive all ones after a non-read cycle
==========  ===========  ===========  =====================================================

The first run left survivors in the partition's carry-save prefix, the run
evaluator's padding, the unpacker's field spread, the descriptor queue, the
run buffer's MBIST write enable, the discard count crossing, an MBIST clock
gate enable and the drain's high-word capture. The ``blocks`` run then gained
a sweep of every delta width from 0 to 32 through every partition on a
column that selects one value only, so any wrong decoded value shows, run
blocks whose run lengths fall short of or run past the value count in every
way the formats allow, and short blocks queued behind slow ones. That caught
the prefix, padding, spread and queue mutants.

The memory models had returned the stored word on a write cycle and left the
read data undefined after an idle cycle, which the simulator shows as zero.
Both hid faults, so the models now drive all ones after any cycle without a
read. That caught the run buffer's MBIST write enable stuck at 1, which had
turned every March read into a write of the expected value.

Two mutants survive:

- The inverted acknowledge of the discard count crossing
  (``u_discard_xfer.u_sync_acknowledge``). The holding register is then
  loaded one ``tck`` after each request instead of after the acknowledge,
  and in a zero-delay simulation the count is stable at that time, so the
  TAP reads a value the counter held. Only a simulation with the clocks'
  real phases, or the sign-off crossings check on the netlist, can show it.
  Neither has been run.
- The inverted capture condition of the drain's high word
  (``u_drain.high_buffer``). Reading of the drain suggests that it changes a
  beat only where the page ends inside the beat's high word, which the
  ``blocks`` and ``malformed`` runs contain. It survived the models' change
  as well, and why no run shows it is not yet understood. It is open.

The control draw's clock gate enable of the partition's MBIST engines was
proved equivalent in the last run.
