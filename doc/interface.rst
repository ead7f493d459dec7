.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering of fogbank-dfe
.. ===========================================================================

=====================
fogbank-dfe Interface
=====================

fogbank-dfe is seen through a page port, a selection port, a TAP and scan
ports at ``fogbank_top``, and through a block link, a bitmap return, MBIST and
scan ports at each ``fogbank_part``. The bit fields carried on these ports are
given in Packet, Block and Link Formats. A value in the reset columns below
holds once the reset has taken effect (section 7).

1 Top ports
===========

Table 1 lists the ports of ``fogbank_top``.

==================  =====  =====  =========  ========  ==================================
Port                Dir    Width  Clock      Reset     Function
==================  =====  =====  =========  ========  ==================================
``clk``             in     1                           core clock, 1.06 GHz
``rst_n``           in     1      async                core reset, active low
``page_valid``      in     1      clk                  page word valid
``page_ready``      out    1      clk        0         page word accepted
``page_data``       in     256    clk                  page word
``page_last``       in     1      clk                  last word of a packet
``sel_valid``       out    1      clk        0         selection beat valid
``sel_ready``       in     1      clk                  host takes the beat
``sel_data``        out    128    clk        none      selection bits, row 128k + i in
                                                       bit i of beat k
``sel_last``        out    1      clk        0         last beat of a page or error beat
``sel_error``       out    1      clk        0         malformed page or error beat
``tck``             in     1                           TAP clock, 25 MHz
``tms``             in     1      tck                  TAP mode select
``tdi``             in     1      tck                  TAP data in
``trst_n``          in     1      async                TAP reset, active low
``tdo``             out    1      tck fall   0         TAP data out
``tdo_en``          out    1      tck fall   0         ``tdo`` driven, in Shift-IR and
                                                       Shift-DR
``test_mode``       in     1      static               1 in scan test
``scan_en``         in     1      clk                  scan shift enable
``scan_in``         in     23     clk                  scan chain inputs
``scan_out``        out    23     clk        chain     scan chain outputs
==================  =====  =====  =========  ========  ==================================

``sel_data`` is not reset and has meaning only while ``sel_valid`` is high.
Each ``scan_out`` bit is the last flop of its chain. Chains 0 to 3 and 20 to
22 are the top's, and chains 4k + 4 to 4k + 7 are those of ``u_part`` k.

2 Partition ports
=================

Table 2 lists the ports of ``fogbank_part``, all on its west edge. Every input
goes first to a flop and every output comes straight from one.

==================  =====  =====  =========  ========  ==================================
Port                Dir    Width  Clock      Reset     Function
==================  =====  =====  =========  ========  ==================================
``clk``             in     1                           core clock
``rst_n``           in     1      async                reset, from a flop in the top
``blk_valid``       in     1      clk                  link word valid
``blk_ready``       out    1      clk        0         link may send (section 3.3)
``blk_data``        in     64     clk                  link word
``blk_first``       in     1      clk                  predicate word of a block
``blk_last``        in     1      clk                  last word of a block
``bm_valid``        out    1      clk        0         bitmap word valid
``bm_ready``        in     1      clk                  top may receive (section 3.3)
``bm_data``         out    64     clk        none      bitmap word
``bm_last``         out    1      clk        0         last word of a block
``bm_error``        out    1      clk        0         run lengths disagree, with
                                                       ``bm_last``
``bist_run``        in     1      clk                  run MBIST while high
``bist_done``       out    1      clk        0         all three engines done
``bist_fail``       out    1      clk        0         an engine failed, with
                                                       ``bist_done``
``test_mode``       in     1      static               1 in scan test
``scan_en``         in     1      clk                  scan shift enable
``scan_in``         in     4      clk                  scan chain inputs
``scan_out``        out    4      clk        chain     scan chain outputs
==================  =====  =====  =========  ========  ==================================

``bist_done`` and ``bist_fail`` stay at their final values until ``bist_run``
falls, and are 0 within two cycles after it falls.

3 Transfers
===========

3.1 Page and selection ports
----------------------------

A word or beat is transferred at a rising edge of ``clk`` at which its valid
and ready are both high. ``page_ready`` does not depend on ``page_valid`` in
the same cycle, and it can fall without a transfer. ``page_valid`` can be
raised and lowered freely, because ``page_data`` and ``page_last`` are taken
only at a transfer.

``sel_valid`` does not depend on ``sel_ready`` in the same cycle. Once
``sel_valid`` is high, it stays high with ``sel_data``, ``sel_last`` and
``sel_error`` unchanged until the beat is transferred. Only ``rst_n`` can end
a beat without a transfer. ``sel_ready`` can change freely.

A packet is the words from a word 0 up to and including the word with
``page_last``. The first word accepted after a reset is taken as a word 0. The
page port accepts one word per cycle while a page buffer is free. A page
buffer is handed back while the links still read the end of its previous
page, so ``page_ready`` can also fall inside a packet, for a cycle in which a
link read of that buffer is due or while the landing has caught up with the
words still to be read. The selection port sends one beat per two cycles on
average, because each beat is two words of a 64-bit selection buffer. While
``sel_ready`` is low the drain holds a second beat, so after ``sel_ready`` has
been low two beats can be transferred in consecutive cycles.

3.2 Stream outcomes
-------------------

Every packet has at most one output on the selection port, and outputs leave
in the order of their packets. Table 3 gives the output of each kind of
packet.

=====================================  =========================================
Packet                                 Output
=====================================  =========================================
Data page, well formed                 bitmap page of ``max(1, ceil(R / 128))``
                                       beats, ``sel_error`` 0
Data page, malformed, or with a run    bitmap page of its clipped row count,
block whose lengths disagree           ``sel_error`` on the last beat
Configuration packet that passes       none, the descriptors apply to every
                                       later page
Configuration packet that fails        one error beat
Word 0 that is not a header            one error beat, discard count plus 1
=====================================  =========================================

An error beat has ``sel_data`` at 0 with ``sel_last`` and ``sel_error`` both
set (Packet, Block and Link Formats, section 4.2). The discard count saturates
at 65,535. A malformed page of up to 128 rows with no selected row drains as a
beat that looks the same as an error beat. Both mark a failed packet.

Outputs carry no packet number, and a configuration packet that passes has no
output. Until a later output arrives, the host therefore cannot tell a failed
configuration packet from a following malformed page of up to 128 rows with
no selected row. A host that must know which packet failed sends a further
packet and, once that packet's output has arrived, attributes the beats by
their count.

3.3 Link and bitmap return
--------------------------

The link and the return follow Packet, Block and Link Formats, section 3. The
sender may hold valid high in cycle t only when ready was high in cycle t - 2,
and the receiver takes every word that is sent. Each receiver lowers its ready
while it has room for four words or fewer plus its input register, which also
covers a register stage in each direction in the channels. A sender therefore
never needs to hold a word back once valid is high.

4 Rates
=======

Table 4 gives the figures that a testbench can check against the ports.
Throughput figures for other shapes are in the Specification, section 7.

===============================================  ===============================
Figure                                           Value
===============================================  ===============================
Latency per bitmap word, b = 8, idle engine      13 cycles planned, limit 16
Sustained rate, four 640-value blocks at b = 5   ``4 x LANES`` = 40 values
                                                 per cycle, ratio at least 0.99
Selection port                                   one beat per 2 cycles on
                                                 average, two in consecutive
                                                 cycles after ``sel_ready``
                                                 was low
Run evaluation, runs of up to 64 rows            3 cycles a run from
                                                 ``blk_first`` to ``bm_last``
                                                 (393 to 395 cycles for a block
                                                 of 128 one-row runs)
Run evaluation, a run of more than 64 rows       2 cycles per 64-row bitmap
                                                 word
===============================================  ===============================

5 TAP
=====

5.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``4'b0001`` and is set to IDCODE in Test-Logic-Reset. There is no
boundary-scan register. Every register shifts from ``tdi`` into its most
significant bit and out of bit 0 to ``tdo``. ``tdo`` and ``tdo_en`` change on
the falling edge of ``tck``, and ``tdo`` is 0 while ``tdo_en`` is low. Table 5
lists the instructions.

==========  =============  ======  =========================================
IR          Instruction    Bits    Register
==========  =============  ======  =========================================
``0001``    IDCODE         32      device identification
``1000``    MBIST_CTRL     1       MBIST request
``1001``    MBIST_STAT     10      MBIST done and fail per controller
``1010``    DISCARDS       16      discard count
``1111``    BYPASS         1       bypass, captures 0
other       BYPASS         1       bypass, captures 0
==========  =============  ======  =========================================

5.2 Data registers
------------------

Table 6 gives the fields of the data registers. Update-DR writes only
MBIST_CTRL.

=============  =======  ====================================================
Register       Bits     Content
=============  =======  ====================================================
IDCODE         31:28    version, ``4'h1``
               27:12    part number, ``16'hFB0D``
               11:1     parameter ``MANUFACTURER``, default ``11'h000``
               0        1
MBIST_CTRL     0        MBIST request, read back at Capture-DR
MBIST_STAT     4:0      done of controllers 0 to 4
               9:5      fail of controllers 0 to 4
DISCARDS       15:0     discard count, saturating
=============  =======  ====================================================

With the default parameter IDCODE reads ``32'h1FB0_D001``. Controller 0 is the
top's and controllers 1 to 4 are those of ``u_part0`` to ``u_part3``. IDCODE
is the same in releases 1.3 and 1.4, which are told apart by the revision
check of section 9.

MBIST_CTRL is cleared in Test-Logic-Reset. Writing 1 while it holds 0 is a new
request, and writing 0 drops the request. MBIST_STAT reads 0 from a new
request until the run ends. When the synchronised ``all_done`` rises, the TAP
captures done and fail of every controller, also when the request has already
dropped, and holds them until ``trst_n`` falls or a new request is made.
Test-Logic-Reset reached through ``tms`` clears MBIST_CTRL and keeps the
status, and a core reset does not clear it either.

A Capture-DR of MBIST_STAT reads a finished run's status at the fifth rising
edge of ``tck`` after ``page_ready`` rises at the run's end, or at any later
edge. The count allows one edge for the synchroniser in silicon, and a
zero-delay simulation reads the status from the fourth edge.

DISCARDS reads a holding register in the ``tck`` domain. The holding register
is refreshed continuously from the count through a request/acknowledge
handshake, and it only ever holds a value that the count held. A discard
counted at least 16 ``tck`` cycles before Capture-DR is included in the value
read.

6 Shared resources and order
============================

Table 7 gives every place where requests can meet on one address or resource,
with the outcome or the statement that the order is free. Where the order is
free, the outputs are the same in every order, and only the timing of
``page_ready``, ``blk_ready`` or ``bm_ready`` can differ.

========================  ============================  ==========================================
Resource                  Requests                      Outcome
========================  ============================  ==========================================
Page buffer               receiver write, link read,    the receiver writes only after the
                          walker read                   distributor has released the buffer, and
                                                        then only below the lowest word that a
                                                        link has yet to read and outside cycles
                                                        in which a link read is due. Links read
                                                        only a landed packet. A write takes the
                                                        port ahead of a walker read.
Descriptor table          configuration write,          stream order, so a configuration packet
                          descriptor read for a page    applies to every later page and to no
                                                        earlier one (each page reads its
                                                        descriptor when the distributor starts it)
Block FIFO bank           receiver write, unpacker      read first, the write waits in that
                          read, same bank, same cycle   bank's write queue, not visible at the
                                                        ports
Run buffer                receiver write, run           order free, every run is read after it
                          evaluator read                is written
Merge input               bitmap words of up to four    order free among partitions, every word
                          partitions in one cycle       has its own row address
Selection buffer          merge writes of one page,     one write per cycle in free order, and
                          drain read                    the drain reads only finished pages,
                                                        which no write reaches
Finished-block count      ``bm_last`` of up to four     all counted in that cycle, order free
                          partitions, retired empty
                          block
Page error flag           ``bm_error``, distributor     ORed, order free
                          malformed flag
Discard count             increment, TAP copy           the copy holds the value before or after
                                                        the increment, and a later copy holds
                                                        the increment
Macros                    MBIST, traffic                never together (section 8)
MBIST request             ``rst_n``, ``trst_n``         section 7
========================  ============================  ==========================================

7 Resets
========

7.1 Core reset alone
--------------------

``rst_n`` may be asserted at any time. It must stay low for at least 4 rising
edges of ``clk``, and ``clk`` must run during them. Edge A1 below is the first
rising edge of ``clk`` after ``rst_n`` falls, and edge R1 the first after it
rises. Each is one edge later when ``rst_n`` changes within the synchroniser's
setup or hold window. "From edge n" means in every cycle that follows edge n.
Table 8 gives what the top's ports show.

============================  =======================  ========================================
Port                          While ``rst_n`` is low   After ``rst_n`` rises
============================  =======================  ========================================
``page_ready``                0 from A3                0 through R16, and has risen by R20
                                                       when no MBIST request is pending. It
                                                       can fall again once the words taken
                                                       from R17 on fill both page buffers.
other page port inputs        not taken from A3        the first word accepted is taken as a
                                                       word 0
``sel_valid``                 0 from A4                0 until the first output is ready
``sel_last``, ``sel_error``   0 from A4                0 until the first output is ready
``sel_ready``                 ignored                  ignored while ``sel_valid`` is 0
TAP ports                     unaffected               unaffected
============================  =======================  ========================================

Both edges of ``rst_n`` pass through the reset synchroniser before they reach
any port flop, so a neighbour that is not in reset sees every port change only
at a rising edge of ``clk``. Words accepted at edges A1 to A3, and beats taken
at edges A1 to A4, are transferred by logic that is not yet in reset. The
words are then lost with the rest of the packets in flight.

A word accepted at edge A3 or before, and every packet, page or beat still in
flight, is lost. A page that was partly drained does not finish. The
descriptor table returns to its reset values, the discard count is cleared,
and a running MBIST stops. MBIST_STAT keeps the status that the TAP holds.
DISCARDS follows the cleared count within 16 ``tck`` cycles of the clear, as
the crossing keeps copying the count while the core is in reset. If
MBIST_CTRL is still 1 when the core leaves reset, MBIST runs again, and
``page_ready`` stays low until it has finished (section 8).

7.2 TAP reset alone
-------------------

``trst_n`` is asynchronous to every clock. While it is low the TAP is held in
Test-Logic-Reset with IDCODE selected, ``tdo`` and ``tdo_en`` are 0,
MBIST_CTRL and MBIST_STAT are 0 and the DISCARDS holding register is 0.
``trst_n`` must rise at least 10 ns before the first rising edge of ``tck``
that is to act on ``tms``. The TAP takes ``trst_n`` as an asynchronous clear
with no removal check, so an earlier edge may act or not. DISCARDS again reads
the count 16 ``tck`` cycles after the first edge that acts.

MBIST_STAT then reads 0 until a new run ends. ``trst_n`` marks ``all_done``
as already seen until the third rising edge of ``tck`` after ``trst_n``
rises, by when the synchroniser holds every ``all_done`` that rose before the
release, so a run that ended before or during the reset is never captured.

The page and selection ports are unaffected unless an MBIST request was
pending or running. In that case the request drops, a running MBIST stops and
the memories return to the datapath with no core reset. ``page_ready`` can
rise again within 21 rising edges of ``clk`` after ``trst_n`` falls. Packets
accepted before the request keep their outputs.

7.3 Partition reset
-------------------

In the hierarchy each partition's ``rst_n`` comes from a flop of the top's
synchronised reset, and the top holds its own logic in reset for 8 cycles
longer, so the top never sends on a link while a partition is in reset. Edge P1
is the first rising edge of ``clk`` after the partition's ``rst_n`` changes.
``blk_ready``, ``bm_valid``, ``bm_last``, ``bm_error``, ``bist_done`` and
``bist_fail`` are 0 from P3 after ``rst_n`` falls. Link words that arrive from
P3 on, while the partition is in reset, are dropped. After ``rst_n`` rises,
``blk_ready`` is 1 from P5 and the first link word can arrive under the rule
of section 3.3.

8 MBIST against traffic
=======================

An MBIST request never takes a memory from traffic. When the request reaches
``clk``, the page port accepts the rest of any packet whose word 0 it has
taken, and ``page_ready`` then stays low. No word 0 is accepted from the fifth
rising edge of ``clk`` after the Update-DR that raises the request, or from
the sixth when the request changes within the synchroniser's setup or hold
window. Every accepted packet is processed and its output drained as if no
request had been made, and the host must go on taking beats. When nothing is
left in flight, the five controllers run together. When all are done, the
status is latched, ``bist_run`` falls, the wrappers return to the datapath and
``page_ready`` can rise. The Specification, section 9.1, gives the length of a
run. No MBIST access reaches the selection port.

If the request drops before MBIST starts, ``page_ready`` rises again and
nothing is run. If it drops while MBIST runs, the run stops and no status is
kept, and ``page_ready`` can rise again within 21 rising edges of ``clk``
after the Update-DR that drops the request. A request dropped after the run
has ended keeps the status (section 5.2). The Integration Notes, section 4,
give the TAP sequence.

9 Revision check
================

Release 1.4 reads descriptor bit 6 as the invert flag, which release 1.3
holds reserved (Packet, Block and Link Formats, section 1.2). Both releases
have the same ports, rates and IDCODE, so a host tells them apart by their
answer to one configuration packet. The packet holds one descriptor with bit
6 set and every reserved bit clear, and it is otherwise well formed. Table 9
gives the outcome.

===========  ==============================  ==================================
Release      Selection port                  Descriptor table
===========  ==============================  ==================================
1.3          one error beat at the           unchanged
             packet's place
1.4          no output                       the column is written, with
                                             ``invert = 1``
===========  ==============================  ==================================

Because a passing configuration packet gives no output, the host sends a data
page behind it. Release 1.3 places the error beat ahead of that page's
bitmap, and release 1.4 drains the bitmap alone. Release 1.4 executes the
packet, so the check should use a column that the host writes again before
it reads that column's pages. A core reset also returns the column to its
reset value.
