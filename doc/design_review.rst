.. ===========================================================================
.. design_review.rst
.. Design review faults, fixes and coverage
.. ===========================================================================

=========================
fogbank-dfe Design Review
=========================

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it and recomputing its budgets.
Rows DR-01 to DR-12 hold the faults found in
the first plan, rows R2-1 to R2-5 those found in the revised plan, and rows
R3-1 to R3-13 those found in the proposal to walk and deal each page while it
lands, which was reviewed from the statement of work and the specification
alone before the RTL changed. Rows G-01 to G-05 hold the faults found in
the plan of the 1.2 GHz grade, and rows E-01 to E-05 those found in the plan
of the range-invert ECO of release 1.4 (Specification, section 16). The
failing cases were worked at the planned ``LANES = 8``, and those of rows
E-01 to E-05 at the built ``LANES = 10``. Later work that changes the
architecture is reviewed in the same way and adds rows.

Table 1 gives each fault with its failing case, its severity, the fix now in
the specification and the test or run that covers it. Lower-case names are
runs of the top-level testbench. A row stays open until that test or run
exists and passes on the committed design, and an open row gives the reason
in its status.

.. list-table:: Table 1. Review faults
   :header-rows: 1
   :widths: 6 30 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Two page buffers side by side need 66.5 um of a 64 um top region.
       With 2 um halos the four top macros take 5,691 of its 6,208 um2,
       which leaves 517 um2 for about 4,000 um2 of cells at 52%.
     - high
     - The top region is sized from its macros, halos and pin channels
       first and then for its cells at 52% of the free area (128.7 x 92.9
       um, die 474.6 x 97.2 um at RTL freeze). Utilization is reported for the region
       and for the whole top.
     - floorplan script report, CI floorplan check
     - closed
   * - DR-02
     - The latency count left out the four cycles in which a page word
       crosses a 64-bit link. Counted per block, a 768-value block at
       b = 5 read 36 cycles, because decode lags the link.
     - high
     - Latency is defined per bitmap word at b = 8, where decode keeps pace
       with the link, and a wait behind earlier groups of the same block is
       contention. The unpack window loads straight from the input register
       when the block FIFO is empty. The count is 13 cycles, 15 with a
       channel stage each way.
     - latency run (``make latency``), probing the SRAM wrappers at b = 8
     - closed, 13 to 15 cycles on an idle engine at ``LANES = 10``, and up
       to 18 on a four-block page, where a word can wait for the selection
       buffer's write port
   * - DR-03
     - With write priority in the block FIFO, a read at b = 5 that met a
       write to its bank waited and the window fell below 40 bits. A cycle
       model lost 4.5% of decode in steady state and 11% while the FIFO
       filled.
     - high
     - The unpacker's read has priority and the write waits (in its bank's
       write queue since R2-5).
     - stream_b8 and workload
     - closed, the b = 8 stream reaches 0.983 of its bound (goal 0.97)
       since pages are walked and dealt while they land (rows R3-1 to
       R3-13), and the workload 1.000
   * - DR-04
     - With six blocks per page over four partitions, pages finished
       alternately 128 and 64 cycles apart, so a 20-page window read 0.981
       and a 21-page window 1.000. Blocks of 512 values lost 1.2 to 1.5%
       on the partial last group at ``LANES`` of 7 or 10.
     - medium
     - The sustained workload uses four equal blocks of five-bit deltas
       per page (640 at ``LANES = 10``), block sizes are a multiple of 64
       and of ``LANES``, and the window runs from the second page's
       ``sel_last`` to the second-last page's.
     - workload, at a ratio of 1.000
     - closed
   * - DR-05
     - Only two pages can hold a selection buffer. Pages of one to three
       blocks therefore leave partitions idle and cannot reach ``4 x
       LANES`` values per cycle.
     - medium
     - The specification states that the full rate holds for pages of
       equal blocks in multiples of four, and derives the rate for one to
       three blocks (16.6, 28.3 and 33.0 values per cycle at ``LANES =
       10``).
     - shapes, which measures 16.8, 32.9 and 35.7
     - closed
   * - DR-06
     - In a page of blocks of 64, 0 and 64 values, the empty block
       returned no ``bm_last``. The merge never counted the page finished,
       and the in-order drain stopped for good.
     - high
     - The distributor retires an empty block at the merge without sending
       it, and a page of 0 rows drains one beat of zeros with
       ``sel_last``.
     - malformed, with empty delta and run blocks, 0-row pages and a
       malformed 0-row page
     - closed
   * - DR-07
     - ``rst_n`` pulsed during word 20 of a 40-word page while the source
       went on. Word 21 was taken as a header, and when it read as a
       configuration packet, words 22 to 39 rewrote the descriptor table
       with no error.
     - high
     - Headers carry a signature and reserved bits at 0. A word 0 that
       fails is discarded up to ``page_last``, nothing is executed and the
       discard is counted, and since R2-1 it also gives an error beat. The
       Integration Notes state what the source and the host do across
       ``rst_n``.
     - core_reset, with the source going on mid-packet, a remainder that
       reads like a configuration packet, later pages that must use the
       reset descriptors, and a word offered in the first cycle that
       ``page_ready`` is high
     - closed
   * - DR-08
     - In the sustained run the engine never went idle, and an MBIST
       request never started. After ``rst_n``, ``page_ready`` rose before
       the request had crossed its synchroniser. After ``trst_n``, only a
       core reset returned the memories to the datapath.
     - high
     - The request lowers ``page_ready`` at the next packet boundary and
       MBIST runs once the engine has drained. ``page_ready`` stays low
       until the wrappers are back on the datapath, and after ``rst_n``
       until the request synchroniser has been sampled. A dropped request
       ends a run.
     - mbist, with a request during traffic, and mbist_resets, with
       ``trst_n`` and ``rst_n`` each during MBIST and followed by traffic
       that must pass
     - closed
   * - DR-09
     - From a random power-up state, a clock gate whose enable was low at
       every reset edge never clocked its flops, so an MBIST controller
       kept a random running state or old status through ``rst_n``.
     - high
     - Every clock gate's enable includes the synchronised reset.
     - gate-level simulation from random starts, four-state reset check
     - closed, run 010 (``make handoff-sims``) and the release runs 013
       and 015:
       from X and from three random two-state starts, both final netlists
       leave reset with MBIST idle and its status clear, decode a ten-page
       workload correctly and report a passing MBIST run and a failing one
       for a stuck bit in each kind of macro. Run 010 also found ``tdo``
       held outside a shift, since mended in the TAP, and every run of
       runs 013 and 015 passes
   * - DR-10
     - A run ended with done and fail set, and ``rst_n`` cleared both. For
       two ``tck`` cycles the synchronised done was still 1 while fail was
       0, and a Capture-DR then read a pass.
     - medium
     - The TAP captures fail on the rising edge of the synchronised done
       and holds it until ``trst_n`` or a new request. Done and fail are
       not cleared by a core reset, so the captured value is never torn.
     - mbist_resets, a failing run followed by core resets stepped around
       the status capture, whose status must read whole or 0, and
       ``make status-check``, which holds done and fail stable at the TAP
       from the rise of ``all_done`` to a ``clk`` period past its load edge
     - closed
   * - DR-11
     - A stock abstract blocks every layer that holds a shape. The
       partition's straps are on M6, M7 is vertical and M8 and M9 carry
       power. Some 450 link and return wires over ``u_part0`` had no
       horizontal layer.
     - medium
     - The partition abstract is written by the project's own script and
       keeps only the strap shapes on M6.
     - top global routing with no overflow, count of free M6 tracks
     - closed, the routed top has 453 wires on 1,231 free tracks over
       ``u_part0``, global routing ends with no edge short of tracks and the
       detailed router with no violation
   * - DR-12
     - At x = 25 um a VDD bump sits at y = 25 um and a VSS bump at
       y = 75 um. Each lands a 20 um square on M9, and M9 straps of both
       rails running through the column touch both squares.
     - medium
     - Under each bump M9 carries only that bump's rail, as a segment that
       ends short of the other rail's square. M8 pairs at a 5 um pitch,
       one centred under each bump row, join each rail's segments.
     - sign-off grid check, routing shorts, top LVS, IR on both rails
     - closed, the top's grid, routing, LVS and IR checks pass, and the own
       IR run of run 014 reads 1.44% (VDD) and 1.38% (VSS) at the top and
       1.91% and 1.78% with the partition's own drop, at 1.25 times peak
   * - R2-1
     - A discarded packet gave no output. A host that matches outputs to
       packets by order then gave every later bitmap to the page before
       it, and nothing showed an error.
     - high
     - A discarded packet and a failed configuration packet each place
       one error beat at their place in the stream (Packet, Block and Link
       Formats, section 4.2). The host restarts from the packet after the
       last one whose outcome it has seen.
     - malformed and config, with discarded packets and failing
       configuration packets between good pages
     - closed
   * - R2-2
     - The asynchronous assertion of ``rst_n`` reached ``page_ready`` and
       ``sel_valid`` between ``clk`` edges. A transfer could then be taken
       by one side and not the other.
     - high
     - Both edges of ``rst_n`` are synchronised to ``clk`` before any
       ready, clock gate enable or synchronous reset. The top holds its own
       logic in reset 8 cycles longer, and the top and the partitions are
       in reset together.
     - core_reset, in which ``rst_n`` falls 0.3 of a period after a
       ``clk`` edge and the testbench fails when a core output changes
       between ``clk`` edges
     - closed
   * - R2-3
     - A run block whose run lengths disagree with its value count was
       seen only inside the partition, which had no way to report it, so
       the page drained with ``sel_error`` clear.
     - medium
     - The partition has a ``bm_error`` output, valid with ``bm_last``,
       and the merge ORs it into the page's error flag.
     - blocks, with run sums short of and past the value count
     - closed
   * - R2-4
     - The TAP captured the 16-bit discard count straight from the ``clk``
       domain. A Capture-DR during an increment could read a mix of old
       and new bits.
     - medium
     - A request/acknowledge handshake through two synchronisers copies a
       stable value into a holding register in the ``tck`` domain, and the
       TAP reads that register.
     - sign-off crossings check, since a zero-delay simulation cannot show
       a torn capture
     - closed, the top's crossings check passes with the holding register
       listed as qualified by the synchronised acknowledge
   * - R2-5
     - With one skid register for both banks, every bank collision stalled
       the link until the register emptied. At b = 5 the block FIFO then
       held two words or fewer and gave decode no reserve against gaps on
       the link.
     - medium
     - Each bank has its own write queue. A blocked write waits there while
       writes to the other bank go on.
     - workload, at a ratio of 1.000
     - closed
   * - R3-1
     - After one stall of 1 to 13 cycles on a partition's link, a read
       grant of dealt last first always took the turn from the link dealt
       first, which settled at 60 cycles a block and held the period at 60
       to 61 cycles.
     - high
     - Link reads are granted round robin, at most one link starts a block
       in a cycle, and a link may read its first word in its predicate
       cycle while other links read.
     - stream_b8, whose second part gives each partition a slow block and
       measures the recovered rate
     - closed, 0.979 after the slow blocks, 0.983 without
   * - R3-2
     - The first block header of a page was caught from the write data
       only when the page started in exactly the cycle of its write, and
       otherwise every header of the page was read after landing.
     - high
     - The receiver keeps the first block header (quarter 4) of the newest
       packet, and the walker takes header 0 from it.
     - stream_b8, landing
     - closed
   * - R3-3
     - A block moved from a link's block register while its partition held
       ready low could release its page buffer, and the next page's start
       then replaced the predicate before it was sent.
     - high
     - A block counts as started when its header word has been sent, and
       a page buffer with its predicate register is released only when no
       block register holds a block of it.
     - landing, config
     - closed
   * - R3-4
     - A page whose blocks end early in a long packet could be walked and
       released while it still landed, and the next packet then overwrote
       its record, which deadlocked its waiting link.
     - high
     - A page buffer is released only once its packet has landed, its page
       has closed and every block has started.
     - malformed, landing
     - closed
   * - R3-5
     - An empty block retired at once could be credited to a selection
       buffer that a page two places earlier still held.
     - high
     - Nothing is sent to the merge for an empty block. The merge counts
       the tags that it takes and ``bm_last``.
     - malformed, landing
     - closed
   * - R3-6
     - The proposal let the distributor go on without opening a page, so a
       later entry could take the free selection buffer ahead of it.
     - medium
     - Pages and error entries open in stream order, and only tags wait
       for the open.
     - malformed, landing
     - closed
   * - R3-7
     - The landed flag let the first link read fall one cycle after the
       schedule that the period assumed.
     - medium
     - Kept as a register, because the bound is the links' shared read
       path (59 reads a page) and a bypass raised idle latency to 16
       cycles for no gain.
     - stream_b8, latency run
     - closed, 0.983 with the register, 0.982 with the bypass
   * - R3-8
     - Headers in adjacent words (blocks of 10, 100, 3 and 57 quarters, or
       an empty block before the last) are read after landing, so such
       pages run no faster than before.
     - medium
     - Accepted. Only the b = 8 stream has a rate goal, and its headers are
       14 words apart. A 256-bit register for the last written word was
       left out.
     - landing, blocks
     - closed, results correct at the earlier rate
   * - R3-9
     - An early first read added a cycle of latency to small blocks on an
       idle engine.
     - medium
     - The first word is read early only while other links read or wait.
     - latency run, landing
     - closed, 13 to 15 cycles idle, 14 to 18 under contention
   * - R3-10
     - Blocks can now follow each other on a link with no idle cycle, which
       the hardened partition had not seen.
     - medium
     - No partition change. Back-to-back delta, run and b = 0 blocks occur
       in the runs that both levels' sign-off benches share.
     - blocks, workload, malformed
     - closed
   * - R3-11
     - Tags now go out for blocks waiting in block registers, and the
       proposal gave no merge queue depth.
     - medium
     - A tag waits while its partition's queue of four blocks is full, and
       a link starts a block only after its tag has gone.
     - blocks, with 12 blocks a page behind slow blocks
     - closed
   * - R3-12
     - Block registers, started and landed flags and waiting tags were
       missing from the MBIST idle test and the reset list.
     - low
     - The distributor is idle only with every block register empty and
       no release waiting, and the core reset clears them.
     - landing, mbist, mbist_resets, core_reset
     - closed
   * - R3-13
     - Sections 2, 5 and 7.2 of the specification and the Interface
       chapter's page buffer row kept the old rules.
     - low
     - Rewritten with the new release and open rules.
     - none, text only
     - closed
   * - G-01
     - The plan of the grade still gave six top scan chains and 44 scan
       pins, where the released top has seven chains of 797 or 798 flops
       and 46 scan pins.
     - high
     - The plan and specification give 23 chains and 46 scan pins. The grade
       has the released grade's RTL and stitch.
     - ``make handoff-compare-grades`` (both grades' top LEF, pin by pin),
       scan shift through all 23 chains on the grade's routed netlists
       (``make netlist-sims GRADE=1200``)
     - closed, both grades' top LEF agree in 449 pins (run 020), all 23 chains shift (runs 019, 020)
   * - G-02
     - Release 1.2's power bars of 144.7 mW and 13.0 mW of top logic fail
       at 1.2 GHz by frequency alone (161.2 and 12.98 mW), before SLVT
       leakage.
     - high
     - The grade's budgets are 170 mW in all and 15.0 mW of top logic.
       Release 1.2's bars stay with the 1.06 GHz grade.
     - goals of ``fogbank_top_1200``, ``make added-cells GRADE=1200``
     - closed, 160.8 mW and 12.9 mW (run 019)
   * - G-03
     - An extra register stage changes the 1.06 GHz grade's latency,
       netlist and views, and release 1.2's lock check fails on the grade's
       two new limits files.
     - medium
     - Any RTL change is shared by both grades, which are laid out and
       signed off again. Release 1.3 carries both grades.
     - release 1.3's sign-off of all four configurations from a fresh clone
     - closed, no RTL change; all four configurations signed off from a fresh clone of release 1.3 (run 020)
   * - G-04
     - At ``LANES = 8`` the ratio goal passes at 32 values per cycle, and a
       smaller die met the outline's maximum area.
     - medium
     - The grade's locked goals hold at least 39.6 values per cycle and the
       outline's area from both sides.
     - goals of ``fogbank_top_1200``, ``make handoff-compare-grades``
     - closed, 40.0 values per cycle, the outline's 46,126 um2 (run 019) and the LEF comparison (run 020)
   * - G-05
     - A grade whose tree is 25 ps later at FF takes the chip's hold at the
       page inputs from about +11 to about -14 ps.
     - medium
     - The grade keeps each corner's mean port-register arrival of ``clk``
       within 10 ps of release 1.2's. The top's tree is padded at its root
       to that insertion (Specification, section 15.3).
     - ``make clock-report GRADE=1200``, whose bar fails beyond 10 ps
     - closed, 413.4, 295.1 and 227.8 ps, within 2.8, 1.7 and 3.7 ps (run 019)
   * - E-01
     - The XOR changes the function of the range-compare or bitmap word
       register. Since only register names match, a copy of each changed
       register's fan-in cone runs back to the lane-value and bound
       registers, 10 lanes of two 32-bit compares and the run evaluator's.
       That is about 1,300 to 2,200 cells a partition against 2% of its
       placed cells (about 330), and the copied compares lose the placement
       and cell choice that closed them at 0.833 ns.
     - high
     - The ECO is the smallest logic edit in the routed database: new flag
       flops with copies of the signed flops' input cones (the read muxes
       of the table and the queue), one XOR on each lane result and on the
       run evaluator's result, the reserved-bit check and link bit 62. The
       resynthesized patched RTL is the reference for equivalence
       (Specification, section 16.3).
     - ``[frozen]`` check, ``cells_added`` goal and equivalence check of
       each ECO configuration
     - closed, 27 cells a partition and 38 at the top at both grades, equivalence passing at all four ECO configurations (run 021)
   * - E-02
     - The routed databases of release 1.3 are filled, so with every start
       cell locked no site is free. Removing fillers to make room was
       expected to count each as a removed start cell under ``placement``,
       which would then fail in all four ECO configurations.
     - high
     - The ECO removes only the fillers in the sites that its cells take
       and lists them in ``reports/eco_invert_fillers.txt``. The
       ``[frozen]`` check counts no filler as a start cell, and an
       exception that names a removed filler fails as matching no change.
       The fillers therefore stand in the ECO's report and not under
       ``except``, where only ``*invert*`` stands. This departs from the
       fix first planned, which listed them under ``except``, because its
       premise did not hold.
     - the ECO's filler list, ``[frozen]`` placement of each ECO
       configuration
     - closed with the change above, ``[frozen]`` placement with no change at all four ECO configurations, 37 to 63 fillers listed a level (run 021)
   * - E-03
     - In one partition, block A (``invert = 0``) is followed by block B
       (``invert = 1``) at b = 32. A new prefix flop clocked from the
       running-total stage's gated leaf does not load when the prefix stage
       loads B's first group. The running-total stage then pairs B's group
       with A's flag, and B's first 10 rows leave uninverted. Equivalence
       also fails register by register.
     - high
     - Each new flop is clocked from the same gated clock as the signed
       flop beside it, with the same scan enable. The result stage's flag
       (``out_invert``) is clocked with the lane result registers.
     - workload (folded case), with a block of ``invert = 1`` right behind
       one of ``invert = 0`` at b = 32 in each partition, and the
       equivalence check of each ECO configuration
     - closed, the folded workload passes on the ECO's RTL and netlists and fails on the released RTL, equivalence passing (run 021)
   * - E-04
     - Upsizing an ASAP7 cell widens it, so legalization moves a locked
       neighbour or overlaps it, and buffer removal deletes start cells.
       Either fails ``placement`` and the goal of no moved cell.
     - medium
     - No timing repair runs after the edit, and the ECO script stops when
       a start cell other than a removed filler has been moved, resized or
       removed. The SLVT share is measured again on the ECO'd levels.
     - ``[frozen]`` placement and the ``cells_moved`` and
       ``cells_removed`` goals of each ECO configuration, SLVT share of
       ``make layout-metrics`` on the ECO'd levels (``make
       own-checks-invert``)
     - closed, no start cell moved, resized or removed at all four ECO configurations, SLVT share 0% and 5.0% (run 021)
   * - E-05
     - The released cases send a descriptor with bit 5 set and expect the
       packet to fail, and the released testbench reads IDCODE as
       ``32'h1FB0_D001`` exactly. Putting ``invert`` in bit 5 and raising
       the IDCODE version changes both outcomes, so the released testbench
       would have to be edited for the ECO.
     - medium
     - ``invert`` takes bit 6, bit 5 stays reserved, and IDCODE is
       unchanged. The released cases run on the ECO's RTL and netlists
       with their outcomes held. The sign-off bench takes at most twelve
       runs and the released top bench has twelve, so the ECO's cases are
       folded into the workload, core_reset and tap_reset cases behind
       the released traffic and named by path. ``bench.patch`` makes the
       testbench dispatch on the last part of that path, which departs
       from the plan's testbench that ran unchanged.
     - bench, gate simulation and mutants of each ECO configuration,
       the released testbench unchanged on the ECO's RTL (``make
       released-bench``), ``make netlist-sims`` on the ECO'd netlists
     - closed with the change above, the released testbench's twelve runs passing on the ECO's RTL, gate simulation at all four ECO configurations (run 021)
