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
the first plan, and rows R2-1 to R2-5 those found in the revised plan. The
failing cases were worked at the planned ``LANES = 8``. Later work that
changes the architecture is reviewed in the same way and adds rows.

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
       to 17 on a four-block page, where a word can wait for the selection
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
     - open, the b = 8 stream reaches 0.901 of its bound against a goal of
       0.97. Each single-port page buffer carries both the landing page and
       the link reads of the page before, so a page takes 64.4 cycles for
       58 words. The goal needs a third page buffer, dual-port buffers or
       dealing while a page lands, which is an architecture change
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
     - shapes, which measures 16.6, 29.0 and 35.6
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
     - closed, run 010 (``make handoff-sims``): from X and from three
       random two-state starts, both final netlists leave reset with MBIST
       idle and its status clear, decode a ten-page workload correctly and
       report a passing MBIST run and a failing one for a stuck bit in each
       kind of macro. The top's runs fail only on ``tdo`` outside a shift,
       which DR-09 does not concern
   * - DR-10
     - A run ended with done and fail set, and ``rst_n`` cleared both. For
       two ``tck`` cycles the synchronised done was still 1 while fail was
       0, and a Capture-DR then read a pass.
     - medium
     - The TAP captures fail on the rising edge of the synchronised done
       and holds it until Test-Logic-Reset or a new request.
     - mbist, with a stuck bit in a page buffer model, then ``rst_n``
       about one ``tck`` cycle before a status capture that must show the
       failure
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
       IR run reads 1.57% (VDD) and 1.36% (VSS) at 1.25 times peak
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
