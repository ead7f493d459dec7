.. ===========================================================================
.. specification.rst
.. fogbank-dfe design specification
.. ===========================================================================

=========================
fogbank-dfe Specification
=========================

1 Design
========

fogbank-dfe is a columnar scan decode-and-filter engine. It sits in a
computational-storage controller between the flash page fetch and the host
DMA, decodes column pages and returns one selection bit per row. The host then
receives no row that fails its predicate. Pages arrive on a 256-bit
valid/ready page port. Frame-of-reference delta blocks and run-length blocks
are decoded in four identical lane partitions, a range predicate is evaluated
on every value, and the bitmaps leave on a 128-bit valid/ready selection port.
The engine is built in ASAP7 at 1.06 GHz (period 0.943 ns) and sustains 40
values per cycle, or 42.4 billion values per second, with 10 lanes per
partition. Release 1.4 added an invert flag to the column descriptor, made
as an ECO on the routed base levels (section 16).

The hierarchy has two levels. Table 1 gives the names that the RTL,
constraints, scripts and limits use.

======================  =====================================================
Item                    Name
======================  =====================================================
Top level and module    ``fogbank_top``
Partition               ``fogbank_part``, hardened once, instances
                        ``u_part0`` to ``u_part3`` from west to east
Clocks (SDC name)       ``clk`` (core), ``tck`` (TAP)
Modes                   ``func``, ``shift``
Resets                  ``rst_n`` (core), ``trst_n`` (TAP)
Lanes per partition     parameter ``LANES`` of ``fogbank_part``, 10
                        (allowed 6 to 10)
======================  =====================================================

``LANES`` was set by the first synthesis to bring the partition nearest its
estimate of 24,000 cells. The partition had 12,098, 13,442 and 14,361 cells
at 6, 8 and 10 lanes, so ``LANES`` is 10. The throughput scales with it. The
top instantiates the partition without a parameter override. The bit fields
of packets, blocks, link words and selection beats are given in the chapter
Packet, Block and Link Formats.

2 Data flow
===========

A packet is landed whole in one of two page buffers. The distributor takes
packets in stream order. It executes configuration packets on the column
descriptor table once they have landed, and it walks a data page while the
page lands and deals its blocks to the partitions in turn, each block preceded
by its predicate word. A partition decodes a block into values, compares each
value with the predicate and returns one bitmap word for every 64 rows. The
merge writes the words into the page's selection buffer, and the selection
drain sends finished pages in stream order.

Table 2 lists the units in data-flow order. Every cell of the design belongs
to one of them.

==========================  =======  ==========================================
Unit                        Level    Section
==========================  =======  ==========================================
Page receiver               top      3.1
Configuration               top      3.2
Distributor                 top      3.3
Link                        both     3.4
Block receiver              part     4.1
Block FIFO                  part     4.2
Unpacker                    part     4.3
Prefix and running total    part     4.4
Range predicate             part     4.5
Run evaluator               part     4.6
Bitmap sender               part     4.7
Merge                       top      3.5
Selection drain             top      3.6
TAP                         top      3.7 and 9.2
MBIST                       both     3.8, 4.8 and 9.1
Wrappers                    both     3.9
==========================  =======  ==========================================

3 Top units
===========

3.1 Page receiver
-----------------

The page receiver registers ``page_valid``, ``page_data`` and ``page_last`` at
the pins and frames packets by ``page_last``. It lands each packet in a free
page buffer at one word per cycle and keeps at most 64 words. Words past the
64th are dropped up to ``page_last`` and the packet is marked truncated.

Word 0 is checked as it arrives (Packet, Block and Link Formats, section 1.1)
and is not written. Its fields go to the buffer's packet record, which the
distributor can read from the next cycle while the rest of the packet lands.
The receiver also keeps the first block header (quarter 4) of the newest
packet, and it shows the distributor the buffer, address and data of every
write. A buffer counts as landed from the cycle after its last kept word is
written. Only a word that is written takes the buffer's port.

A packet whose word 0 is not a header is discarded up to and including its
``page_last``. It increments the discard count and enters the stream order as
an error entry, which drains as one error beat. ``page_ready`` is low while
both page buffers are held, while an MBIST request holds the port at a packet
boundary (section 9.1), and in reset. Inside a packet it is also low for a
cycle when the next word could land at or above a word that a link has yet
to read from the same buffer, and when a link read of that buffer is due in
the cycle in which the word would be written (section 3.3).

3.2 Configuration
-----------------

The configuration unit holds the 16-entry column descriptor table, with
``lo``, ``hi`` and the signed flag of each column. The distributor hands it
each configuration packet when the packet's turn comes in the stream. The
packet is checked as a whole (Packet, Block and Link Formats, section 1.2)
before any descriptor is written, and its descriptors are then written in
packet order. A packet that fails a check writes nothing and becomes an error
entry. A core reset returns every descriptor to ``lo = 0``, ``hi =
32'hFFFF_FFFF``, unsigned. Release 1.4 adds an invert flag to each
descriptor, which resets to 0 (section 16).

3.3 Distributor
---------------

The distributor takes packets in stream order. A discarded packet and a
configuration packet are handled once they have landed, and a configuration
packet's descriptors are read from its buffer at one word per cycle. A data
page is started as soon as its word 0 is in the record, while its other words
still land. Its descriptor is latched then into the predicate register of its
page buffer. A configuration packet therefore changes the predicate of every
later page and of no earlier one.

The walker follows the block headers from quarter 4 and stops at the first
block that fails a check (Packet, Block and Link Formats, section 2.4). It
takes the first header from the record and every later one from the write
data, in the cycle in which the header's word is written. The walker needs
three cycles for a block, so a header in the same word as the one before, or
in the next word (behind an empty block, for instance), has been written by
the time the walker reaches it. Such a header is read through the walker's
own read once the packet has landed. A header whose word never comes lies
past the end of the packet. A block is dealt once its last quarter has been
written, or once the packet has landed, because only then is it known whether
the block lies past the end.

Blocks of nonzero value count are dealt to the partitions in turn, from
``u_part0`` to ``u_part3`` and on across pages. Each link holds the block
that it sends and, in its block register, the next block dealt to it, so a
block can be dealt while its page still lands (section 3.4). An empty block
is sent to no partition and takes no part in the merge's count. An empty run
block that has runs is retired only after the packet has landed and the
header fetch has stopped behind it. The walker then reads the block's run
descriptors through its own read, one page word per cycle, and any nonzero
length marks the page malformed.

A page opens when it has started and one of the two selection buffers is
free. It then takes that selection buffer and its place in the output order.
The walk and the deals do not wait for the open. Pages and error entries
still open in stream order, because the walker closes each packet before it
starts the next. An error entry takes its place once its packet has landed,
with no selection buffer. Block tags go to the merge in deal order, one a
cycle, from the cycle in which the page is open. A tag waits while its
partition's tag queue (four blocks) is full, and a link starts a block only
after its tag has gone. A page is closed once it has landed, its walk has
ended and every tag has gone. The open gives the merge the page's last beat,
from its clipped row count. The close gives it the number of bitmap words
that the walked blocks cover and whether the page is malformed, a truncated
packet included.

The links share one page buffer read per cycle, which lets every link carry
one word per cycle. A link reads only a page that has landed. The walker has
a read of its own on the buffer that it walks, and a landing write or a
walker read takes a buffer's port first. Link reads are granted round robin,
from the link after the one served last. A page buffer is released to the
page receiver once its page has been closed and every block of it has sent
its header word, while links may still be reading it. Its predicate register
is therefore not written again before the predicate has been sent. The
receiver then writes a word only below the lowest word that a link has yet
to read from that buffer. A link cannot wait for a read without a bubble on
its link, so the receiver also keeps its writes out of every cycle in which a
link read of the buffer is due, and out of the second cycle after a link read
that lost its turn.

The distributor counts as idle (section 9.1) only when no packet has
started, every link's block register is empty and no page buffer waits for
its release.

3.4 Link
--------

Each partition has one 64-bit block link from the top and one 64-bit bitmap
return to it. Both are valid/ready, registered at both ends, and follow the
rule of Packet, Block and Link Formats, section 3.1, under which the receiver
takes every word that is sent. A block crosses as its predicate word, its
header word and its payload quarters.

The sender takes a dealt block into its block register while it still sends
the block before. The next block can start in the cycle in which the last
payload quarter of the block before is sent, once its page has landed and its
tag has gone, so its predicate follows with no idle cycle. At most one link
starts a block in a cycle, the one dealt last first, which spreads the first
reads of links that wait for the same page. The predicate comes from the
predicate register of the block's page buffer and the header from the block
register, so neither takes the buffer's port. The first payload word is read
in the header cycle, or already in the predicate cycle while another link
reads too. Every later word is read in the cycle in which the holding register
sends its last quarter, so that it arrives as the register empties. The block
register is free again once the header has been sent, so a block follows a
header-only block after at least two idle cycles.

The longest link, to ``u_part3``, is about 420 um of wire and is repeated in
the channels. One register stage in each direction may be added there if
placed timing needs it. Such stages lengthen the ready loop by two cycles, and
the rule must still hold at the partition's pins. Each receiver therefore
lowers its ready while it has room for four words or fewer plus its input
register. That covers the added stages, and it is needed from the start
because the partition is hardened before the top's placed timing is known.

3.5 Merge
---------

The merge registers each partition's bitmap return. It keeps a queue for each
partition of the blocks dealt to it, because a partition returns its blocks in
order. Every bitmap word is written at its row address (the block's first row
divided by 64, plus the word's index) in the selection buffer of its page.

A selection buffer takes one write per cycle. When several partitions return
words of one page in the same cycle, they are written one after another and
the others wait in their input registers. The merge counts, for each page, the
blocks whose tags it has taken and has not yet seen end with ``bm_last``, and
ORs ``bm_error`` into the page's error flag. A page is finished once it has
been closed and that count is zero. Each selection buffer word has a
written flag, which is cleared as the page drains, and a word that no block
wrote drains as 0.

3.6 Selection drain
-------------------

The drain sends finished pages in stream order. A beat is two selection buffer
words, with the lower row address in bits 63:0. A page drains at one beat per
two cycles while ``sel_ready`` is high, because the buffer gives one word per
cycle. A page of R clipped rows drains as ``max(1, ceil(R / 128))`` beats with
``sel_last`` on the last. ``sel_error`` is set on that beat when the page is
malformed (Packet, Block and Link Formats, section 4), and a page one of whose
blocks returned ``bm_error`` is malformed too. An error entry drains as one
error beat. The selection buffer is free for a new page once the page's last
beat has been accepted.

3.7 TAP
-------

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction
register. It holds BYPASS and IDCODE, an MBIST request register, an MBIST
status register and a view of the discard count. There is no boundary-scan
register. The instruction codes and data registers are given in Interface,
section 5.

3.8 MBIST controller
--------------------

The top's MBIST controller takes the request from the TAP, holds traffic, runs
the March C- engines of the four top macros and sequences the four partitions'
engines (section 9.1).

3.9 Wrappers
------------

SRAMs, clock gates and synchronisers are instantiated only through the
wrappers in Table 3.

=========================  ===================================================
Wrapper                    Content
=========================  ===================================================
``fogbank_sram_64x256``    ``fakeram7_64x256`` with the MBIST port mux
``fogbank_sram_256x64``    ``fakeram_256x64`` with the MBIST port mux
``fogbank_sram_128x64``    ``fakeram7_128x64`` with the MBIST port mux
``fogbank_clock_gate``     ICG cell, test enable on ``scan_en``
``fogbank_sync2``          two flops, no reset
``fogbank_reset_sync``     reset synchroniser, both edges on ``clk``
                           (section 8.3)
=========================  ===================================================

4 Partition units
=================

4.1 Block receiver
------------------

The block receiver takes each link word into the partition input register.
Word 0 loads the block's predicate, and word 1 its header and signed flag.
Delta payload goes to the block FIFO and run descriptors to the run buffer.
``blk_ready`` comes from a flop and is lowered while the FIFO, counting its
write queues, or the run buffer has no more room than section 3.4 requires.

4.2 Block FIFO
--------------

The two encoded-block buffers form one FIFO of 512 64-bit words. Word n is
held in bank n mod 2, and both writes and reads move from bank to bank. When
the unpacker's read and a write meet on one bank, the read goes first and the
write waits in that bank's write queue. Writes to the other bank go on
meanwhile. A collision costs the unpacker nothing, and the FIFO keeps filling.
When the FIFO and both queues are empty, the unpack window loads straight from
the partition input register, which saves two cycles of latency.

4.3 Unpacker
------------

The unpacker holds a 128-bit window of the payload stream and extracts
``LANES`` fields of b bits per cycle by a funnel shift. Because the window
takes one 64-bit word per cycle, a partition decodes ``LANES`` values per
cycle while ``LANES x b <= 64`` and 64/b values per cycle on average above
that. A block with b = 0 has no payload and gives zero deltas at ``LANES`` per
cycle. A block's last group can hold fewer than ``LANES`` fields, and the next
block starts on a fresh payload quarter.

4.4 Prefix and running total
----------------------------

An inclusive prefix sum over the group's deltas gives each lane's offset and
the group sum. Each lane's value is the prior total plus its offset, modulo
2^32, where the prior total is the frame base at the block's start and the
running total otherwise. The running total is updated as ``total <= (start ?
base : total) + group_sum``. That one 32-bit add behind a 2:1 mux is the
design's one-cycle loop, and it must close at 0.943 ns within the SLVT limit.

4.5 Range predicate
-------------------

Each lane tests ``lo <= v <= hi``, as two's complement when the block's signed
flag is set and as unsigned otherwise. A lane past the block's value count
gives 0. In release 1.4 the block's invert flag inverts the result of every
row inside the value count, for lanes and runs alike (section 16).

4.6 Run evaluator
-----------------

The run evaluator reads one run descriptor at a time from the 128-word run
buffer, tests the run's value once and expands the result over the run's
length. The run buffer has a single port, which the receiver's writes take
first. A run is therefore read only in a cycle without a write, and at most
every second cycle, because a read waits for the data of the one before. The
link writes a block's runs at up to one per cycle, so a block whose runs hold
up to 64 rows each takes one cycle to land each run and two to read and
evaluate it. A run of more than 64 rows gives one span per bitmap word, and
its words leave as fast as the merge raises ``bm_ready`` (section 6). The
rates that result are given in Interface, Table 4. A run of length 0 covers no
row. When the run lengths do not add up to the block's value count, rows past
their sum are 0, rows past the value count are dropped, and ``bm_error`` is
set with the block's ``bm_last``.

4.7 Bitmap sender
-----------------

The bitmap sender packs the results into 64-bit words in row order, with bits
past the value count at 0. It takes ``LANES`` results per cycle from the range
predicate or a span of up to 64 rows from the run evaluator, and it sends each
word on ``bm_data`` from its output register. ``bm_last`` marks the block's
last word (Packet, Block and Link Formats, section 3.2).

4.8 Partition MBIST
-------------------

The partition holds three March C- engines, one for each bank and one for the
run buffer, which run in parallel while ``bist_run`` is high. ``bist_done`` is
high when all three are done and ``bist_fail`` when any failed. Both come from
flops.

The three engines share one clock gate. Its enable is the partition's reset,
the registered ``bist_run``, and any engine that still selects its memory or
reports done. The engines are therefore clocked in reset, during a run and
until they are back in idle after ``bist_run`` falls. An idle engine's clock
is stopped, and it must not toggle while the partition carries traffic
outside scan shift.

5 Memories
==========

The design holds 16 single-port macros, each behind a wrapper that adds the
MBIST mux. Table 4 lists them.

=====================  ===================  ===============  ==========  ======
Memory                 Macro                Size (um)        Count       Level
=====================  ===================  ===============  ==========  ======
Page buffer            ``fakeram7_64x256``  33.25 x 46.80    2           top
Selection buffer       ``fakeram_256x64``   16.72 x 42.00    2           top
Encoded-block bank     ``fakeram_256x64``   16.72 x 42.00    2 per part  part
Run-descriptor buffer  ``fakeram7_128x64``  16.72 x 21.60    1 per part  part
=====================  ===================  ===============  ==========  ======

All macro pins are on the macro's left edge on M4. The views give a
clock-to-output of 218 ps and setup and hold of 50 ps. Because they are
typical only, a 10% derate is applied, and any figure that rests on them is an
estimate. ``fakeram7_64x256`` and ``fakeram7_128x64`` come with no simulation
model, and the project writes its own. Read data is valid in the cycle after
the read and is not held after it.

A page buffer is read by the links only after its packet has landed. It is
written again once its page has been closed and every block of it has sent its
header, and then only below the lowest word that a link has yet to read from
it (section 3.3). Each page's bitmap fills at most one selection buffer
(16,384 rows).

6 Pipeline and latency
======================

Latency is counted for each bitmap word. It runs from the clock edge that
reads the page word holding the word's last delta to the edge that writes the
word into its selection buffer. The limit is 16 cycles on an idle engine,
which holds one page of one block and nothing else, with ``sel_ready`` high
and at b = 8. At b = 8 a partition decodes one payload quarter per cycle and
keeps pace with the link (``LANES x b >= 64``). At narrower widths decode is
slower than the link. A word then waits behind earlier groups of its own
block, and that wait counts as contention (Design Review, DR-02). Table 5
gives the pipeline.

========  ==============================================================
Edge      Stage
========  ==============================================================
0         page buffer read
1 to 4    distributor link register, one 64-bit quarter per cycle, the
          last at edge 4
5         partition input register, at the end of the longest link
6         unpack window, loaded through the block FIFO bypass
7         lane fields (funnel shift and extract)
8         prefix sums and group sum
9         running total and lane values
10        range compare
11        bitmap word register (partition output)
12        merge input register
13        selection buffer write
========  ==============================================================

The count of Table 5 is 13 cycles. A channel register stage in each link
direction gives 15. Without the FIFO bypass the count would be 15, and 17 with
the channel stages, which is why the bypass is part of the design.

The latency simulation (``make latency``) probes the SRAM wrappers and reports
every bitmap word at b = 8. At ``LANES = 10`` it measures 13 to 15 cycles on
the idle engine, for two reasons that Table 5 leaves out. Lanes take rows in
groups of ten, and a word of 64 rows can end inside a group. That group also
needs the next link quarter, so its range compare (edge 10) comes one edge
later. The merge raises ``bm_ready`` in only two cycles of every four while
idle, because its two-entry skid buffer must hold every word that the link
rule of Packet, Block and Link Formats, section 3.1, lets arrive after ready
falls. A finished word therefore waits 0 to 2 cycles before edge 12. A link
that reads alone reads a block's first word in the header cycle (section
3.4), so no word of an idle engine waits in the link's holding register.

Words of a page with several blocks can also wait for the selection buffer's
single write port (section 3.5). The simulation reports such a page of four
blocks separately as contention, without the limit, and measures 14 to 18
cycles there. There the links also read a block's first word a cycle early,
while the others read, and a word whose last delta lies in that first word
waits a cycle longer. In both cases a word that is not written, a write that
matches no word, wrong data or a timeout fails the run.

7 Throughput
============

7.1 Sustained rate
------------------

A partition evaluates ``LANES`` values per cycle when ``LANES x b <= 64``,
because the block FIFO gives one 64-bit word per cycle. The four partitions
give ``4 x LANES`` values per cycle, which is 40 at ``LANES = 10`` (42.4
billion per second). The distributor reads one page word per cycle and can
feed all four links at 64 bits per cycle each.

The sustained workload uses pages of four equal blocks of 640 five-bit deltas.
Each block is 1 header quarter and 50 payload quarters. The four blocks take
51 words, so with its header word a page is 52 words and 2,560 values, and
the four partitions finish their blocks together. For another ``LANES`` the
block size is the largest multiple of both 64 and ``LANES`` for which four
blocks fit in one packet (768 at ``LANES = 8``). The bench prints ``FIGURE
values_per_cycle`` (rows drained over the cycles between the ``sel_last`` of
the second page and that of the second-last page) and ``FIGURE lanes``. The
limit is a ratio of at least 0.99 to ``4 x LANES``. A block decodes in 64
cycles, so a one-cycle bubble per block would cost 1.6%, and only the
window's edges fit in the margin. The workload run measures 40 values per
cycle on the RTL, a ratio of 1.000.

Above ``LANES x b = 64`` a partition is held to 64/b values per cycle, and
the page port, which carries one word per cycle, can be the tighter limit.
The bound for a stream of equal pages is the smaller of ``4 x min(LANES,
64/b)`` and the values per page over the words per page. At b = 8 the largest
four equal blocks that fit in a packet hold 448 values each, in 1 header
quarter and 56 payload quarters, and they start at quarters 4, 61, 118 and
175. A page is then 1 + 57 = 58 words and 1,792 values, and the bound is the
smaller of 32 and 1,792 / 58 = 30.9 values per cycle. The goal for the b = 8
stream is a ratio of at least 0.97 to that bound, which is a page period of
at most 59.8 cycles.

Every page passes through four resources, and the period P is set by the
busiest. Table 6 gives what each must carry for one page at b = 8.

=========================  ==================================  ===============
Resource                   Work per page                       Cycles
=========================  ==================================  ===============
Page port                  N = 58 words                        N
Each link                  2 + 56 = 58 words of its block      58 + g
Link read path             R = 59 reads                        R + i
Each page buffer's port    W = 57 writes and R reads, every    (W + R + I) / 2
                           second page
=========================  ==================================  ===============

Word 0 stays in the record, so W = 57. The four blocks read words 1 to 15,
15 to 29, 29 to 43 and 44 to 57. Words 15 and 29 hold quarters of two blocks
and are read once for each, and block 3's header, the last quarter of word
43, goes out from the link's block register, so R = 57 + 2 = 59. The links
share one read path into both buffers, so all reads of a page fall within
one period. g counts the cycles per block in which a link sends nothing, i
the cycles per page in which the read path is idle, and I the cycles in
which a buffer's port is idle over the two periods from the landing of one of
its pages to the landing of the next. The period is::

    P = max(N, 58 + g, R + i, (W + R + I) / 2)
      = max(58, 58 + g, 59 + i, 58 + I / 2)

The read path sets the floor at 59 cycles, a ratio of 58 / 59 = 0.983. The
goal leaves at most 0.8 idle cycles per page on the read path, 1.8 on a link
and 3.6 on a buffer's port. Three parts of the design bring the period to
that floor. The walker has dealt every block of a page by the cycle after the
last word is written, from the write data and the record, so no walker read
takes the port. The links start at the landing, one a cycle, and the
round-robin grants settle them into one read each per four cycles, which
fills every cycle of the read path. Each link holds its next block in its
block register and starts it with no idle cycle.

The testbench's stream_b8 run measures 30.37 values per cycle, a ratio of
0.983, or 59.0 cycles a page. In a trace of the run every period from the
third page on is 59 cycles. The read path is busy in all of them (i = 0),
each link is idle in one (g = 1), the page port waits one cycle for a link
read (N + 1 = 59) and each buffer's port is idle in two cycles over two
periods (I = 2). The same run then gives each partition in turn one slow
block (a run block of 100 runs) and measures the stream behind it over the
eight pages before the last of each segment. ``FIGURE b8_recovered_ratio``,
the smallest of the four ratios, reads 0.979.

A selection buffer takes the next page once the drain has started its page,
about 75 cycles after that page's last word lands (59 on the links and 16 for
decode, the merge and the drain start). The page two later lands its last
word 2P = 118 cycles after it, so that page opens about 42 cycles before its
own last word lands, and its tags have gone before its links can start.

7.2 Rate by page shape
----------------------

The rate of ``4 x LANES`` holds for pages whose blocks are equal, a multiple
of four in number and each a multiple of ``LANES`` values, because a block's
last group can be partly empty (section 4.3). Four blocks of 512 values reach
39.4 values per cycle at ``LANES = 10``. A page holds a selection buffer from
the cycle it opens until its last beat is accepted, and only two pages can
hold one. For a 3,072-row page at b = 5 and ``LANES = 10`` the holding time is
the decode time of its longest partition queue, plus 15 cycles of pipeline and
drain start, plus 48 cycles of drain (24 beats at two cycles each), a fixed 63
cycles in all.

With one block per page, two partitions work at a time, and two pages take 308
+ 63 = 371 cycles. With two blocks per page, two pages take 154 + 63 = 217
cycles. With three, the blocks of each page queue behind those of the page
before it, and four pages take 3 x 103 + 63 = 372 cycles. With four equal
blocks, the next page's blocks reach the block FIFOs before the partitions
finish, and no partition waits. Table 7 gives the resulting estimates and the
rates that the testbench measures. The shapes run measures the first three
rows, and the workload run the fourth.

================  =============  ====================  ==========  ==========
Blocks per page   Block values   Cycles per period     Estimate    Measured
================  =============  ====================  ==========  ==========
1                 3,072          371 for 2 pages       16.6        16.8
2                 1,536          217 for 2 pages       28.3        32.9
3                 1,024          372 for 4 pages       33.0        35.7
4                 640            64 for 1 page         40.0        40.0
================  =============  ====================  ==========  ==========

The rates are in values per cycle. With four blocks per page the same count
keeps the full rate while a block's decode time is at least the 15 cycles of
pipeline and drain start plus the page's drain time. At b = 5 and ``LANES =
10`` that holds for blocks of about 400 values or more (pages of about 1,600
rows). Run blocks go at the rates of Interface, Table 4.

8 Clocks, modes and resets
==========================

8.1 Clocks and modes
--------------------

Table 8 gives the clocks of each mode.

=========  ========  ==========  ================================================
Clock      func      shift       Domain
=========  ========  ==========  ================================================
``clk``    0.943 ns  10 ns       datapath, MBIST, scan chains
``tck``    40 ns     40 ns       TAP only, asynchronous to ``clk``
=========  ========  ==========  ================================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, with 5% OCV
early and late. Setup and hold are checked at SS (0.63 V, 100 C) and hold also
at FF. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis. In
``shift``, ``test_mode`` is 1 and ``scan_en`` is left free, so shift and
capture paths are both timed at 100 MHz.

8.2 Crossings
-------------

Only three kinds of signal cross between ``tck`` and ``clk``. Each crossing is
bounded by a maximum delay of one ``clk`` period. Table 9 lists them.

=====================  ==========  ==============================================
Signal                 Direction   Method
=====================  ==========  ==============================================
MBIST request          tck to clk  ``fogbank_sync2``
MBIST done and fail    clk to tck  ``all_done`` through ``fogbank_sync2``, the
                                   done and fail bits loaded only where it
                                   rises, through a core reset too, and read
                                   when it is seen to rise
Discard count          clk to tck  request and acknowledge, each through
                                   ``fogbank_sync2``, into a holding register
=====================  ==========  ==============================================

The discard count handshake runs continuously. The clk side copies the counter
into a stable register when it sees a request, and the TAP side loads its
holding register when it sees the acknowledge. The TAP thus reads only a value
that the counter held.

A copy takes four ``tck`` cycles. The rising edges of ``tck`` are counted
from the first one after ``trst_n`` rises, which is edge 1. The request
toggles on edges 4k + 1. The ``clk`` side copies the count on the third
rising edge of ``clk`` after the toggle, two edges for the request
synchroniser and one for the copy, and returns the acknowledge on the same
edge. The acknowledge passes its synchroniser on edges 4k + 2 and 4k + 3, and
the holding register loads on edge 4k + 4. A discard reaches the count one
``clk`` cycle after its word 0 is transferred.

A change of the count is therefore in the holding register 3 to 7 ``tck``
cycles later. A Capture-DR of DISCARDS reads it on the eighth rising edge of
``tck`` after the change or any later one, and never before the fourth. The
schedule holds while three ``clk`` periods and the synchroniser's setup fit in
one ``tck`` period, which both modes meet, and when ``tck`` has had two rising
edges while ``trst_n`` was low. In silicon each synchroniser can take one
cycle more, so a copy can take five ``tck`` cycles. The 16 cycles of
Interface, section 5.2, allow for that.

8.3 Resets
----------

``rst_n`` is asynchronous at the port. ``fogbank_reset_sync`` takes it through
two flops with an asynchronous clear and then two plain flops, and the
synchronised reset changes only on a ``clk`` edge in both directions. No flop,
ready output, clock gate enable or synchronous reset sees a reset edge between
``clk`` edges. The top synchronises ``rst_n``, drives each partition's
``rst_n`` from a flop of its synchronised reset, and holds its own logic in
reset for 8 more cycles after the release. The partitions synchronise it
again. The top and the partitions are thus in reset together, and the
partitions leave reset first.

All other core flops reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. Every ready and valid output of the top is forced low
through the synchronised reset, so ``page_ready`` and ``sel_valid`` fall a
few ``clk`` edges after ``rst_n``, once the assertion has passed the
synchroniser. A word or beat transferred before then is taken by logic that
is not yet in reset and is lost with the rest of the stream in flight. The
partition's ready and valid outputs come from flops that are reset at the
same edge as the logic behind them. No port therefore accepts a transfer
while the logic behind it is in reset. Every clock gate's enable includes the
synchronised reset, which lets gated flops see the reset. ``test_mode = 1``
holds the synchronised resets released to keep a scan shift undisturbed. The
TAP flops keep the asynchronous ``trst_n`` of IEEE 1149.1.

A core reset alone (``rst_n``) empties every buffer and discards every page in
flight, including a packet partly received and a page partly drained. The
links' block registers, the block tags that wait for the merge and the page
buffer releases that wait for the links are cleared with them. It returns the
descriptor table to its reset values, clears the discard count and
``all_done``, and stops a running MBIST. The done and fail bits behind
``all_done`` are not reset, so that a core reset at the TAP's status capture
cannot tear the value taken (section 9.2). The TAP keeps its state,
instruction and MBIST status. Its view of the discard count follows the
cleared count, because the crossing goes on copying the count during the
reset. After the release ``page_ready`` stays low until the MBIST request
synchroniser has been sampled, at least 3 cycles after the top leaves reset. A
request that is still high then starts MBIST again before traffic resumes.

A TAP reset alone (``trst_n``) returns the TAP to Test-Logic-Reset, selects
IDCODE, clears the MBIST status held in the TAP and drops the MBIST request. It
also marks ``all_done`` as seen until three ``tck`` edges after its release,
when the synchroniser has flushed, so that no run that ended before or during
the reset is captured. A running MBIST then ends and the memories
return to the datapath with no core reset. Traffic is not otherwise affected.

The port behaviour during and after each reset, with cycle counts, is given in
Interface, section 7.

9 MBIST and TAP
===============

9.1 MBIST sequence
------------------

There are five MBIST controllers. Controller 0 is the top's, with four
engines, and controllers 1 to 4 are those of ``u_part0`` to ``u_part3``, with
three engines each. Every engine runs March C- with a solid background:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).

A rising request, or a request that is still high when the core leaves reset,
sets a hold. The page receiver lowers ``page_ready`` at the next packet
boundary. Because ``page_ready`` is a flop computed from the hold, a word 0
can still be taken at the second edge after the hold rises, and the registered
idle state shows that packet a cycle later. The hold therefore reads the idle
state only from its third cycle. When nothing is in flight in the top or the
partitions and both selection buffers have drained, the top raises
``bist_run`` to its own engines and to the four partitions. When all five
controllers are done, it latches done and fail for each, drops ``bist_run``
and raises ``all_done``, which stays high until a new request or a core reset.
The wrappers are then back on the datapath and the hold drops. ``page_ready``
can then rise with no core reset.

If the request falls while MBIST runs, the engines stop at once, the memories
return to the datapath and no status is kept. A request that falls after the
run has ended keeps the status.

On an idle engine a run takes 2,587 ``clk`` cycles (2.44 us at 1.06 GHz),
from the edge at which the request leaves its synchroniser to ``page_ready``
high. The hold takes 4 of them before ``bist_run`` rises. ``bist_run`` is
high for 2,566, of which the march of the 256-word macros takes 10 x 256 =
2,560, and the release takes 17.

9.2 TAP status capture
----------------------

The TAP captures done and fail on the rising edge of the synchronised
``all_done``, whether or not the request is still high, and holds them until
``trst_n`` or a new request. A Test-Logic-Reset reached through ``tms`` keeps
them. Done and fail are loaded only at the edge at which ``all_done`` rises.
Neither a new request nor a core reset clears them, although both clear
``all_done``, so the TAP never takes a value that a clear has torn. A core reset therefore cannot
turn a failed run into a pass. The discard count that the TAP shows is the
holding register of section 8.2. It saturates at 65,535 and follows the count
to 0 during a core reset.

10 Test
=======

Every flop is on a scan chain except the TAP's, which keep the asynchronous
``trst_n``, and the reset synchronisers. Chains use SDFH flops and are
stitched by location after global placement. After the clock tree
is built, each top chain is regrouped by the leaf of the tree that clocks
its flops, with its flops and both ends kept, so that a scan input mostly
follows a flop on the same leaf. Test time follows the longest
chain, so no chain is longer than the partition's. There are four chains in
each partition and seven in the top, 23 at the top's ports. The partition's
3,314 scan flops give chains of 828 and 829, and the top's 5,602 give chains
of 800 and 801. The floorplan check allows at most 840 flops in a chain. Six
top chains on 22 ports were set for 4,993 top flops; walking pages while they
land (section 3.3) then added 591, which left those chains at 930 and 931, so
the top took a seventh chain on ``scan_in[22]`` and ``scan_out[22]``. With
22 ports, even chains balanced across top and partitions would hold 857
flops, and the partitions' chains would no longer reach the ports alone. The
longest chain, a partition's, shifts in 8.3 us at 100 MHz.

Clock gates are ICG cells behind ``fogbank_clock_gate``. They are placed at
each pipeline stage's valid, at each unit that can be idle and at the MBIST
controllers. Their test enable is ``scan_en``, and their enable includes the
synchronised reset (section 8.3).

11 Floorplan
============

11.1 Outline
------------

The outline is a strip of about 5:1 in a single row. The top region is at the
west end beside the TAP pins, and the four partitions follow it from west to
east with channels between them. The page port is on the north edge and the
selection port on the south edge, both over the top region. Each macro has a
2 um halo, widened to 5 um at its pin edge, and no halo is counted past a core
edge against which the macro stands. ``clk`` enters on the north edge at the
middle of the strip, and ``rst_n``, the TAP and the scan ports are on the west
edge.

The outline was sized at RTL freeze from the synthesized areas at 52%
utilization, as Tables 10 and 11 derive it, and the floorplan script now takes
it as fixed. The top region takes the width that the partitions and channels
leave. A later change in cell count therefore shows as utilization in the
floorplan report and the layout metrics. The floorplan script stops when the
synthesized cells would fill more than 64% of a region's free area, and the
floorplan check fails when the placed utilization of a partition or of the top
region leaves the band of 46% to 64%.

11.2 Top region
---------------

The top region is sized from its macros first. The page buffers stand along
the north edge under the page pins, and the selection buffers along the south
edge over the selection pins, with their pins facing the logic between them.
The TAP, MBIST and scan logic sit against the west edge. Table 10 derives the
region.

==========================================  =================================
Item                                        Value
==========================================  =================================
Page buffers with halos                     2 x 40.25 x 48.80 = 3,928 um2
Selection buffers with halos                2 x 23.72 x 44.00 = 2,087 um2
Macros with halos                           6,016 um2
Region height (page buffer over selection)  46.80 + 4.08 + 42.00 = 92.88 um
Cells with scan flops (synthesized)         3,078 um2
Free area for the cells at 52%              5,935 um2, after rounding the
                                            width to the site grid
Region area                                 6,016 + 5,935 = 11,951 um2
Region                                      128.67 x 92.88 um, 51.9%
==========================================  =================================

The region's height is a multiple of 2.16 um, so that the page buffers'
pins, flush with the north edge, fall on M4 tracks. Utilization is reported
for the top region and for the whole top, because the channels and margins
are further top area, used by repeaters and clock buffers.

11.3 Partition
--------------

In a partition the two banks are stacked against the east edge in R0, with
their pins facing west, and the run buffer stands beside them in the
north-east. The lanes fill the middle between the west pins and the banks.
Table 11 derives the partition, whose die is its core.

==========================================  =================================
Item                                        Value
==========================================  =================================
Banks with halos                            2 x 21.72 x 44.00 = 1,911 um2
Run buffer with halo                        23.72 x 23.60 = 560 um2, of which
                                            47 um2 is shared with a bank's
                                            halo
Macros with halos                           2,424 um2
Cells with scan flops (synthesized)         2,467 um2
Free area for the cells at 52%              4,758 um2, after rounding the
                                            width to the site grid
Core area                                   7,182 um2 at 92.88 um high
Core                                        77.328 x 92.880 um, 51.8%
==========================================  =================================

11.4 Die and channels
---------------------

The channels are 8.0 um wide, against the limit of 12 um. Along the strip the
core holds the top region, the four partitions and the four channels, 470.23
um in all. With the core margin of 2.16 um the die is 474.552 x 97.200 um, or
4.88 to 1. This is the outline fixed at RTL freeze. The height is set by the
top region's macro stack, and the partitions match it.

Top-level link and return wires cross the partitions on M6 between the
partition's straps and drop to the partition pins in the channels, where their
repeaters stand. Over ``u_part0`` the links and returns of the three other
partitions (3 x 137 wires) with their MBIST, reset and scan wires come to 449
wires in the placed top. M6 runs east to west at a pitch of 64 nm, which gives
1,451 tracks over the partition's 92.88 um, and 1,231 are left free by the
straps. The CI floorplan check holds the crossing wires to at most half of the
free tracks. The partition abstract is written by the project's own script,
which keeps only the strap shapes on M6, because a stock abstract blocks every
layer that holds a shape.

12 Power
========

Bumps at 50 um pitch form two rows along the strip at y = 25 and 75 um, with
a column every 50 um from x = 25 um. Nine columns fit on the die, the last at
x = 425 um. VDD and VSS alternate along both rows and columns. The die has 9
bumps of each rail, and each partition has one or two of each over it. Each
bump lands a 20 um square on M9. Under each square M9 carries only that
bump's rail, as a segment that ends short of the other rail's square. M8
carries VDD and VSS strap pairs along the bump rows, each
joined by vias to its own rail's M9 segments only. M7 straps carry the current
down to the partitions' M6 pins and to the top's M5 and M6 grid. Partitions
have M1 and M2 rails, M5 and M6 straps, and macro grids from M4 to M5.

The static limit is 3% at 1.25 times peak power, which is 2.4% at peak, since
static drop scales with current. Peak is the sustained workload's power. Table
12 shares the limit between the levels, because their drops add. A partition
fed on all its M6 straps drops far less than the path from two bump rows.

=================  ============================  ==========  =================
Level              Path                          At peak     mV at 0.63 V
=================  ============================  ==========  =================
``fogbank_top``    bumps to partition pins       1.8%        11.3
``fogbank_part``   partition pins to its cells   0.6%        3.8
Sum                                              2.4%        15.1
=================  ============================  ==========  =================

The IR sources are the points of each rail's M9 under its bumps. Each 256x64
and 128x64 macro is charged 3 mW and each 64x256 macro 5 mW on top of its
Liberty power. The charges come to 16 mW in the top region and 9 mW in each
partition. The Liberty power comes from the typical-only views and is an
estimate. The logic's power comes from the sustained run's activity.

13 Timing budgets
=================

Port budgets are counted from the mean clock arrival at the port flops. Table
13 gives them with the time left inside at the 0.943 ns period after the 30 ps
uncertainty, before setup, clock-to-output and OCV.

==========================  ===================  ===========  ===============
Ports                       Budget outside       Inside       Note
==========================  ===================  ===========  ===============
``page_*`` inputs           input delay 380 ps   533 ps       flop at pin
``page_ready``              output delay 420 ps  493 ps       flop at pin
``sel_*`` outputs           output delay 420 ps  493 ps       flop at pin
``sel_ready``               input delay 380 ps   533 ps       flop at pin
Partition ports             60%, 566 ps          347 ps       flop at pin
TAP ports                   25% of 40 ns         30 ns
Scan ports in ``shift``     2 ns of 10 ns        8 ns
==========================  ===================  ===========  ===============

``page_ready`` takes the selection port's output delay and ``sel_ready`` the
page port's input delay, since the statement of work gives none for them. The
566 ps outside a partition leaves the top about 530 ps for a link wire of
about 420 um, which needs about 225 ps with repeaters. Hold inside a partition
keeps 6 ps in reserve beyond the 8 ps uncertainty, because flat timing reads
it worse than the partition alone.

14 Sizes and limits
===================

Table 14 gives the sign-off levels. Each level's cell limit is twice its
estimate in the plan, which was 24,000 cells for a partition and 16,000 for
the top's own logic.

================  ========================  =========  ========  =========  ============
Level             Planned cells             Signal     Supply    IR drop    Goal
                                            layers     layers    at peak
================  ========================  =========  ========  =========  ============
``fogbank_part``  14,400 at synthesis,      M2 to M5   M5, M6    0.6%       none
                  16,500 placed
``fogbank_top``   19,600 at synthesis,      M2 to M7   M7 to M9  1.8%       throughput
                  24,000 placed, and 4                                      ratio >= 0.99,
                  partitions                                                b = 8 ratio
                                                                            >= 0.97
================  ========================  =========  ========  =========  ============

The planned sizes are those at ``LANES = 10``, the top of its allowed range
(section 1). The design then holds about 90,000 placed cells in all (four
partitions of 16,500 and a top of 24,000), against the statement of work's
estimate of 112,000. Layout adds about 2,100 cells to a partition and 4,600
to the top as repair, hold, clock and control buffers, tap cells aside. The
top's goals hold it to 29,000 placed cells and its own logic (clock tree,
registers and gates) to 13.0 mW on the workload. The estimate is not reached because a partition at its
largest allowed lane count synthesizes to 14,400 cells against the 24,000
estimated, and the units of section 2 hold no other function that would add
cells. Nothing was added to reach the estimate.

The other limits are those of the statement of work. Utilization starts at 52%
in the partitions and the top region, channels are at most 12 um, SLVT cells
are at most 28% of the cells, static drop is at most 3% per rail at 1.25 times
peak power, and latency is at most 16 cycles. The project's own scripts
measure what the sign-off command does not: utilization of each partition, of
the top region and of the whole top, channel width, SLVT share, latency, flat
timing across the hierarchy, skew and insertion delay, every scan chain's
shift, the four-state check that no control output is unknown after reset, and
the free M6 tracks over the partitions.

15 The 1.2 GHz Grade
====================

A second grade of the block closes ``clk`` at 0.833 ns (1.2 GHz) at the slow
corner, 0.63 V and 100 C with 5% OCV. Every other figure of this
specification holds. The grade has the same RTL, outline (474.552 x
97.200 um), pins, bumps, macros, ``LANES = 10``, protocol and latency in
cycles, so it drops into the 1.06 GHz grade's place. At 40 values per cycle
it gives 48.0 billion values per second. ``GRADE=1200`` selects it in the
build, with its own build folder and the sign-off levels
``fogbank_part_1200`` and ``fogbank_top_1200``.

15.1 Budgets
------------

The page port keeps its absolute input delay and the selection port its
output delay, so the time left inside shrinks by the 110 ps of period. The
partition ports keep 60% of the period outside. Table 15 gives the budgets
at 0.833 ns, after the 30 ps setup uncertainty.

==========================  ===================  ===========  ===============
Ports                       Budget outside       Inside       Note
==========================  ===================  ===========  ===============
``page_*`` inputs           input delay 380 ps   423 ps       flop at pin
``page_ready``              output delay 420 ps  383 ps       flop at pin
``sel_*`` outputs           output delay 420 ps  383 ps       flop at pin
``sel_ready``               input delay 380 ps   423 ps       flop at pin
Partition ports             60%, 500 ps          303 ps       flop at pin
TAP ports                   25% of 40 ns         30 ns
Scan ports in ``shift``     2 ns of 10 ns        8 ns
==========================  ===================  ===========  ===============

The 500 ps outside a partition leave the top about 470 ps for a link wire
of about 420 um, which needs about 225 ps with repeaters. The asynchronous
resets and the crossings between ``clk`` and ``tck`` are bounded by one
functional period, 833 ps. Hold inside a partition keeps its 6 ps reserve
for flat timing. Scan shift stays at 100 MHz and the TAP at 25 MHz.

15.2 Cells
----------

Synthesis maps both grades to RVT and LVT cells. At 0.833 ns the layout's
repair may also use SLVT cells, which it swaps in on paths that miss. SLVT
cells are at most 28% of the cells of each level and of the whole top,
counted by the project's own layout metrics. Hold is repaired after every
swap with the kit's delay cells. The partition of this grade carries the
top's cures of release 1.2: a planned ``scan_en`` tree, scan chains
regrouped by clock leaf after the tree, and delay cells for hold repair
alone.

15.3 Clock
----------

Chip integration balances its tree to the block's mean port-register
arrival of ``clk``, so both grades keep that of release 1.2 (416.2, 293.4
and 224.1 ps at the slow, typical and fast corners) within 10 ps. The top's
tree is built below that insertion and padded at its root to it. Each
partition's clock pin is then delayed until the partition's registers meet
the top's flops on the mean, since the tree builder balances a partition's
latest register rather than its mean. Release 1.6 pads the 1.06 GHz top in
the same way, since the tree of its mended RTL came out 31.7 ps short
without padding.

15.4 Power and IR drop
----------------------

Dynamic power rises by 1.2 / 1.06 and SLVT cells add leakage. The grade's
budgets at the sustained workload are 170 mW in total and 15.0 mW of the
top's own logic (clock tree, registers and gates). The IR analysis charges
each 256x64 and 128x64 macro 3.4 mW and each 64x256 macro 5.7 mW on top of
its Liberty power, the 1.06 GHz charges scaled by 1.2 / 1.06. The limits of
section 12 hold, with peak power taken from the workload at 0.833 ns.

16 The Range-Invert ECO (Release 1.4)
=====================================

Release 1.4 added an ``invert`` flag to each column descriptor, so that one
pass selects the rows outside a range (``v < lo`` or ``v > hi``). The flag is
added as a functional ECO on the routed databases of the base levels in both
grades. The RTL, testbench, cases, model and layout scripts in the tree
carry no flag, and make builds the base levels from them. The base
partition is release 1.3's (commit 2ce06ef), which the committed flow
rebuilds byte for byte, since release 1.6 changes no partition RTL. The
base top is laid out by the same flow from release 1.6's RTL, which mends
the MBIST controller, the TAP status capture and the distributor. ``make
signoff-base`` signs off the base levels, ``fogbank_part`` and
``fogbank_top``, or ``fogbank_part_1200`` and ``fogbank_top_1200`` with
``GRADE=1200``. The ECO is
signed off under configurations of its own, ``fogbank_part_invert`` and
``fogbank_top_invert`` at 1.06 GHz and ``fogbank_part_1200_invert`` and
``fogbank_top_1200_invert`` at 1.2 GHz, each with its grade's limits
unchanged.

16.1 Function
-------------

Descriptor bit 6 is ``invert`` (Packet, Block and Link Formats, section 1.2).
Bit 5 stays reserved, because the released cases use it to test the
reserved-bit check, and the reserved bits are 5, 63:7 and 255:128. A
descriptor with any of them set still fails the whole configuration packet,
which writes nothing and places one error beat. A core reset returns every
descriptor to ``invert = 0`` with its other reset values, so a host that
never sets the bit sees the function of the base RTL. A TAP reset leaves the
descriptor table alone.

The result of a row is ``(lo <= v <= hi) XOR invert``, taken after the signed
or unsigned compare, for every row inside the block's value count, in delta
and run blocks alike. Rows past the value count stay 0. In a run block the
rows past the sum of the run lengths also stay 0 and ``bm_error`` is set as
before, whatever the flag. With ``lo > hi`` the range is empty, so
``invert = 1`` selects every row inside the value count. A configuration
packet changes the flag for every later page and for no earlier one, as it
does the bounds.

IDCODE is unchanged, because the released testbench reads it exactly. A host
tells release 1.3 from release 1.4 by the revision check of Interface,
section 9.

16.2 Flag path and pipeline
---------------------------

The flag follows the signed flag at every step. It is written, latched and
read in the same cycles as ``lo``, ``hi`` and ``signed``, so that no block is
evaluated with the bounds of one descriptor and the flag of another. Table 16
gives the steps.

===========  ========================  ==============================================
Step         Unit                      Change
===========  ========================  ==============================================
Check        page receiver             bit 6 leaves the reserved-bit check
Parse        distributor               ``config_invert`` from bit 6, beside
                                       ``config_signed`` from bit 4
Store        configuration             one flop a column (16), reset to 0
Page latch   distributor               ``predicate_invert`` for each page buffer
                                       (2), latched with ``predicate_signed`` when a
                                       data page starts
Link         link word 1               bit 62 carries the flag, beside the signed
                                       flag in bit 63
Queue        descriptor queue          one flop an entry (4), from bit 62 of the
                                       header word
Pipeline     sequencer, prefix,        one flop a stage, beside the signed flop
             running total
Result       range predicate           ``out_invert``, loaded with the lane
                                       results
Runs         run evaluator             the head entry's flag
===========  ========================  ==============================================

Bits 63:60 of a page's block header are reserved and checked 0 before the
block is dealt (Packet, Block and Link Formats, section 2.4). The
distributor puts the signed flag in bit 63 of link word 1, and release 1.4
puts the invert flag of the block's page buffer in bit 62, which release 1.3
sends as 0.

In the partition the range compare's result register is unchanged. The flag
flop ``out_invert`` beside it takes the running total's flag in the same
cycle, and the XOR stands behind the register, on the path into the bitmap
word (``s10_selected`` in ``fogbank_part.sv``), ahead of the bitmap sender's
value-count mask. That path has room, while an XOR ahead of the register
would lengthen the compare's own path. The run evaluator XORs the run's held
result (``current_bit``) with the head entry's flag on its way to the span.
The head descriptor is popped only with the block's last span, so the flag
belongs to the block for every span, and rows past the run sum are masked
after the XOR.

Every new flop but ``out_invert`` is clocked from the same gated clock as
the signed flop beside it.
The pipeline's clock gates open a stage only when it loads, so a flop on
another gate would pair a block's bounds with the flag of the block before
(Design Review, E-03). ``out_invert`` is clocked with the lane result
registers.

The top gains 19 flops (16 in the table, ``config_invert`` and the two page
latches) and each partition 8 (four queue entries, one in each of the
sequencer, prefix and running total, and ``out_invert``). No port, pipeline
stage or loop is added, so the latency of section 6, the throughput of
section 7, the ports, the pins and the scan ports are those of the base
levels.

16.3 Build
----------

Every change to RTL, model, case generator or testbench is a patch in
``eco/range_invert/``, made against the released files:

- ``rtl.patch`` adds the flag to the RTL,
- ``model.patch`` adds it to the reference model and adds the ECO's cases to
  the case generator, and
- ``bench.patch`` changes the testbench's dispatch of a run (section 16.4)
  and makes the partition's hand-off bench send the flag in link word 1.

``make range-invert-copy`` copies ``rtl/``, ``model/``, ``tb/`` and
``tests/gen_cases.py`` into ``build/range_invert`` and applies the three
patches there with no fuzz. It fails when a patch does not apply or changes a
file outside its own set. The patched generator then writes the ECO's cases
into ``build/range_invert/cases``, and the copy's design descriptions are
written into ``build/range_invert/designs``. Both grades share the copy,
which is rebuilt only when the content of an input changes. ``make
range-invert-synth`` synthesizes the copy's RTL by the release's own
synthesis into ``invert/LEVEL/synth`` under the grade's build folder. That
netlist is the reference for equivalence.

``make eco-invert-part`` and ``make eco-invert-top`` first make the grade's
base databases by the committed flow and then run ``flow/eco_invert.tcl``
on each level's routed database, the partition first. The partition's ECO
is one master for all four instances. ``make abstract-invert-part`` writes
the ECO'd partition's abstract and timing views, and the top's ECO reads
them. The script finds every cell by query and makes the smallest logic edit:

- Each new flop but ``out_invert`` is a twin of the signed flop beside it,
  with the same cell, clock net and scan enable. Its input is a copy of that
  flop's input cone, which includes the read mux of the descriptor table or
  queue. ``out_invert`` takes the clock net and scan enable of the lane
  result registers.
- Each lane result and the run evaluator's held result reach their loads
  through one XOR with the block's flag.
- The page receiver's reserved-bit check reads a tie-high in place of
  descriptor bit 6.
- Link word 1 bit 62 is driven from the page latch of the buffer being
  dealt, in place of header bit 62.

The edit copies no compare. Whole fan-in cones would take in the compares,
about 1,300 to 2,200 cells a partition, and lose their placement and cell
choice (Design Review, E-01).

Each new cell is placed in the nearest run of filler sites to the cells that
it serves. Only the fillers in those sites are removed, and the sites left
over are filled again. Each new flop is stitched into the scan chain of its
neighbour, just ahead of it. Only the touched nets are unrouted, and they are
routed again by incremental global routing and detailed routing, with up to
three rounds of antenna repair. No timing repair runs after the edit. The
script stops when a start cell other than a removed filler has been moved,
resized or removed, or when a net is left unrouted. The flow's finishing
step then writes the final DEF, netlist, SPEF and GDS into ``invert/LEVEL``
under the grade's build folder (``build/invert`` or ``build/1200/invert``).
``reports/eco_invert.rpt`` gives the edits, the figures before and after,
the cells and fillers added and the nets routed again, and
``reports/eco_invert_fillers.txt`` lists the removed fillers.

``make signoff`` makes the ECO in the grade that ``GRADE`` selects, runs
the sign-off command on its two configurations (``signoff-part-invert`` and
``signoff-top-invert``) and then the project's own checks
(``own-checks-invert``). These run on the ECO'd levels (flat timing with the
ECO's floors, clock report, layout metrics, added cells, netlist
simulations, scan chain lengths, IR drop, and latency on the copy's RTL),
check the rebuilt base levels' final DEF and netlist and the partition's
LEF byte for byte against the digests in ``flow/base_levels.sha256``
(``make base-identical``), run the released
testbench and cases unchanged on the copy's RTL (``make released-bench``) and
see each of the project's checks fail once on a broken input. ``make
signoff-base`` signs off the base levels alone.

16.4 Verification
-----------------

Each ECO configuration names the copy's design description, so its bench,
gate simulation, coverage and mutants run the patched RTL and netlists under
the copy's testbench. Its ``synth`` file is the patched RTL's netlist, so the
equivalence check proves the ECO'd netlist against the patched RTL register
by register. Its ``[frozen]`` table starts from the grade's routed base
DEF and keeps ports, pins, pin order, outline, placement and the clock tree.
Every cell that the ECO adds has ``invert`` in its name, and ``*invert*`` is
the table's only exception. The check counts no filler as a start cell, and
an exception that names a removed filler fails as matching no change, so the
removed fillers are listed in the ECO's report instead (Design Review,
E-02).

The sign-off bench takes at most twelve runs, and the released top bench has
twelve. The ECO's cases are therefore folded into three released runs
(``workload``, ``core_reset`` and ``tap_reset``). A folded case holds the
released case's packets word for word with the same expected beats, and the
ECO's traffic follows them in each segment, or goes just ahead of a reset
that must find it in flight. Only the pause and event flags move. The
patched generator stops when the released words, beats or discard count
differ, or when a flag count changes. The copy's descriptions name each
folded case by its path in place of the released run
(``+test=../../build/range_invert/cases/workload``), and ``bench.patch``
makes the testbench run the procedure named by the path's last part. That is
the only change to the top-level testbench. The other runs read the released cases, so
every released outcome is still checked. Table 17 gives the ECO's traffic in
each folded case.

=============  ==============================================================
Case           ECO traffic
=============  ==============================================================
workload       24 sustained pages of four equal five-bit blocks on four
               columns, every second one inverted, in the measured window.
               Delta and run blocks with ``invert`` in both compare modes,
               ``lo > hi``, value counts that are not a multiple of 64 or of
               ``LANES``, run blocks whose lengths fall short or disagree, and
               rows that no block covers. A descriptor with bits 6 and 5 set
               beside a good one, and one with bit 7 set. ``invert``
               changed between two pages while the first is still in the
               partitions. A block with ``invert = 1`` right behind one with
               ``invert = 0`` in each partition, at b = 32 and b = 5.
core_reset     Pages of inverted columns in flight at each of the released
               case's three core resets (source paused inside a packet,
               source going on, packet boundary), and pages after each reset
               that must read ``invert = 0``. A configuration packet offered
               in the first cycle that ``page_ready`` is high after the reset
               at the packet boundary.
tap_reset      ``trst_n`` falls while pages of inverted columns are in the
               partitions. Configuration packets that flip ``invert`` on one
               column, each followed by a page that reads it, are accepted
               while ``trst_n`` is low and as it rises.
=============  ==============================================================

The workload's rate is measured from the second page's ``sel_last`` to the
second-last page's in its first segment, which now holds the ECO's 24 pages
behind the 24 released ones. At 0.943 ns the window therefore ends at
3,053 ns instead of 1,604.5 ns (run 021), and the power check's activity covers the
inverted pages too.

CI builds the copy (``make range-invert-copy``), runs the bench of both
ECO configurations at 1.06 GHz (``make function-invert``) and runs the
released testbench, unchanged, with its twelve released runs on the copy's
RTL in the simulator (``make released-bench``). ``make
range-invert-copy-fails-on-bad-input`` shows the copy failing on a missing,
stale or misplaced patch, on missing or unknown cases and on a missing
released file. On the ECO'd netlists ``make own-checks-invert`` runs the
scan shift through every chain and the four-state check that no control
output is unknown after reset (``make netlist-sims``). Each new flop joins
its neighbour's chain, and ``make scan-chain-lengths`` holds the chains that
the scan run traced to the floorplan's limit of 840 flops.

16.5 Targets
------------

The ECO keeps the limits of both grades and adds targets of its own. The
cell budget is 2% of each base level's placed cells (16,475 and 25,092 at
1.06 GHz, 16,369 and 24,297 at 1.2 GHz), and setup may fall at most 5 ps
below the base level's figure at each level and in flat timing. The cells
of the crosstalk repair (section 17.3) count against the top's budget.
Table 18 gives the targets. Run 023 gives the results.

============================  ==================  ==================  ==============================
Target                        1.06 GHz            1.2 GHz             Checked by
============================  ==================  ==================  ==============================
Cells added, partition        at most 329         at most 327         goal ``cells_added``
Cells added, top              at most 501         at most 485         goal ``cells_added``
Start cells moved or removed  none                none                goals ``cells_moved`` and
                                                                      ``cells_removed``,
                                                                      ``[frozen]`` placement
Setup, partition              at least +27.8 ps   at least +25.1 ps   goal ``setup_slack_ns``
Setup, top                    at least +76.8 ps   at least +24.0 ps   goal ``setup_slack_ns``
Setup, flat                   at least +22.8 ps   at least +17.9 ps   flat timing floor
Hold, each level and flat     at least +5 ps      at least +5 ps      goal ``hold_slack_ns``,
                                                                      flat timing floor
Scan chain                    at most 840 flops   at most 840 flops   ``make scan-chain-lengths``
SLVT share                    section 14          section 14          layout metrics
LEF of each level             base level's        base level's        ``[frozen]`` ports, pins,
                                                                      pin order and outline,
                                                                      ``make
                                                                      handoff-compare-invert``
============================  ==================  ==================  ==============================

17 Crosstalk
============

17.1 Timing bound
-----------------

The top's link, page and selection wires run up to 90 um between repeaters,
on M6 over the partitions and on M2 and M4 in the 2.16 um core margin along
the north edge, beside other wires of the same buses. Counted from each net's
side, coupling is 37% of the extracted capacitance of the top and 22% of the
partition's in the flow's final SPEF, and 40% to 86% on the long wires of
the paths that miss below. Sign-off and flat timing ground every coupling
capacitor at its own value, which holds only while the neighbours are quiet.

The bound times each level with every coupling capacitor scaled by one
factor, through the timer's own reading of coupling
(``read_spef -coupling_reduction_factor``). A neighbour that switches
against the victim doubles the voltage step across the capacitor and draws
twice its charge, so a factor of 2 bounds the late arrival (the Miller
factor). A neighbour that switches with the victim leaves no step across it
and draws no charge, so a factor of 0 bounds the early arrival. A factor of
1 is the present reading, and gives the flat timing and level figures
exactly. Table 19 gives the cases.

=========  ======  ======  ============  ===========================
Check      Corner  Factor  Modes         Bar
=========  ======  ======  ============  ===========================
Setup      SS      2       func, shift   WNS of at least 0 ps
Hold       FF      0       func, shift   WNS of at least 0 ps
=========  ======  ======  ============  ===========================

The bars keep the uncertainties of 30 ps for setup and 8 ps for hold and
the 5% OCV, because these stand for jitter, tree variation and derates,
which coupling does not replace. The bound already takes every neighbour at
its worst, so it gets no margin of its own, and each case must close at 0
ps. The bars hold at each level and flat, in both modes and both grades.

Each level is timed as sign-off and flat timing time it. The partition is
timed alone with its netlist, final SPEF and own constraints. The top is
timed alone with the partition's Liberty view of the corner, and flat, with
the partition's SPEF read into each of the four instances. Every SPEF is the
flow's final SPEF of its level, which the project's other own checks read
too. The constraints are read over the present parasitics, so that the port
budgets keep the reference pins that sign-off picks, and the parasitics are
then read again at the factor. The partition's views were written at a
factor of 1, so the top alone scales its own wires only, and flat timing
scales both levels.

``make crosstalk-timing`` runs the twelve cases of a grade on the data that
``BUILD`` names and fails when a bar is missed, an input is missing, a
loaded driver has no parasitics, a SPEF holds no coupling capacitor or a
report lacks its figures. Each report also gives the figures at a factor of
1, the shift of every clock's register arrivals and, for the worst paths,
the shift at their launch and capture registers. A miss may stand in
``signoff/pending`` under the key ``crosstalk_LEVEL_MODE_CHECK``, with
``_1200`` added at 1.2 GHz. ``make crosstalk-timing-fails-on-bad-input``
shows the check failing on a missing SPEF, a SPEF without coupling, a SPEF
with half its nets, a raised bar, a report without figures and a stale
pending row.

The bound leaves out the following, and the first two make it overstate:

- Switching windows. Every neighbour is taken to switch in the victim's
  window, also one that switches in another cycle, one held constant in the
  mode and one that carries the victim's own signal on an earlier segment.
- The clock. One factor is applied to every net, so at setup the capture
  clock is slowed with the data and at hold it is sped up. Table 21 gives
  how far the ``clk`` register arrivals move. A path's slack moves by its
  capture shift less its launch shift (the reverse at hold), and each report
  gives the slack of its worst paths without that share.
- Coupling between the top's wires and the inside of a partition or an
  SRAM. The top's extraction sees a partition or a macro as its abstract and
  the partition's extraction sees no top wire, so neither SPEF holds it.
- Glitches on quiet nets, and the SRAMs' typical-only views, so figures on
  paths through an SRAM are estimates.

Table 20 gives the figures of the edited levels in ``func`` before the
crosstalk repair of section 17.3, with the figure at a factor of 1 in
brackets. ``shift`` gives the same hold figures, and its setup closes by
545 ps or more at every level.

================  =====  ======================  ======================
Level             Grade  Setup, SS, factor 2     Hold, FF, factor 0
================  =====  ======================  ======================
``fogbank_part``  1060   +14.0 ps (+27.8)        +5.1 ps (+7.1)
``fogbank_top``   1060   +3.2 ps (+75.7)         +5.2 ps (+11.8)
flat              1060   -9.9 ps (+27.8)         +5.5 ps (+7.1)
``fogbank_part``  1200   +18.7 ps (+19.1)        +4.2 ps (+9.6)
``fogbank_top``   1200   -62.7 ps (+26.1)        -3.7 ps (+9.0)
flat              1200   -59.0 ps (+22.9)        -1.4 ps (+9.0)
================  =====  ======================  ======================

The partition meets both bars in both grades, and so does the 1.06 GHz top
alone. At 1.06 GHz flat timing misses setup on ``u_part2``'s scan output to
``scan_out[14]``, a port wire that runs the length of the partitions. At
1.2 GHz the top misses on two groups of wires. The link wires to
``u_part2`` and ``u_part3`` hop from channel to channel in repeater segments
of 80 to 90 um on M6 over the partitions, each beside a neighbour for its
whole length, and miss setup by up to 62.7 ps. The page inputs run 50 to
85 um from their pins along the north edge to the page receiver at the
east end of the top region, behind the kit's weakest input cells, and miss
both setup and hold. The misses remain when the clock's share is taken
out. Section 17.3 gives their repair.

Table 21 gives the shift of the ``clk`` register arrivals from a factor of
1, over the registers of each level.

================  =====  =====================  =====================
Level             Grade  Factor 2 (SS)          Factor 0 (FF)
================  =====  =====================  =====================
``fogbank_part``  1060   +3.4 to +9.2 ps        -4.2 to -1.6 ps
``fogbank_top``   1060   +1.9 to +18.9 ps       -10.5 to -0.8 ps
flat              1060   +5.4 to +18.9 ps       -10.5 to -2.4 ps
``fogbank_part``  1200   +3.8 to +7.8 ps        -4.3 to -2.0 ps
``fogbank_top``   1200   +0.0 to +16.5 ps       -9.2 to +0.0 ps
flat              1200   +3.8 to +16.5 ps       -9.2 to -2.0 ps
================  =====  =====================  =====================

The spread of the shift is at most 17.0 ps at setup and 9.7 ps at hold, so
the clock can give or take at most that much on a path, against margins of
19 to 76 ps at setup and 7 to 12 ps at hold at a factor of 1.

17.2 Coupled share and glitch
-----------------------------

The top's wires cross the partitions on M6 and M7 and pass over the SRAMs,
and each level's extraction sees only that level's own wires. Coupling onto
a net is therefore bounded in two parts. The coupling that each level's
final SPEF holds is checked by ``make crosstalk-nets`` on both levels of the
edited release. The coupling to the inside of a partition or an SRAM, which
neither extraction sees, is bounded here as a worst case.

A net's coupled share is Cc / (Cc + Cg + Cpin). Cc and Cg are the sums of
the net's coupling and ground capacitors in the final SPEF, and Cpin is the
sum of its loads' input pin capacitance in the fast corner's Liberty. An
output port counts no load, so the share of a port net is an upper value.
The check sorts every net into one of four classes, which the following
table defines with the receivers of each class.

==========  ==============================================  ==============================
Class       Nets                                            Receivers
==========  ==============================================  ==============================
clock       ``clk`` and ``tck`` from their ports through    flop and SRAM clock pins,
            buffers, inverters and clock gates              clock gates, partition
                                                            clock pins
reset       ``rst_n`` and ``trst_n`` from their ports, and  asynchronous reset pins and
            the outputs of the reset synchronisers, of the  the synchronous reset logic
            top's held reset ``rst`` and of the partition
            reset flops ``part_rst_n``, through buffers,
            inverters and gates whose every input is a
            reset or ``test_mode`` net
scan_en     ``scan_en`` from its port through the buffers   scan enables of flops and
            of its planned tree                             clock gates
data        every other net                                 listed, not held
==========  ==============================================  ==============================

Noise margin
~~~~~~~~~~~~

The margins are taken from the PDK's transistor models at the fast corner
of the cell views, 0.77 V and 0 C, where aggressors switch fastest. For each
Vt flavour ngspice sweeps the transfer curve of the kit's x1 inverter (one n
and one p device of three fins at 20 nm gate length) with the fast model
card. VIL and VIH are the inputs at which the gain is -1. The low margin is
VIL - VOL and the high margin VOH - VIH, and a receiver's margin is the
lesser of the two for its flavour. An SRAM or partition pin takes the lowest
margin of all flavours, because the cell behind it is not known at the
level. The following table gives the margins, which the check derives again
on every run.

=======  =========  =========  ==========  ===========  =========
Flavour  VIL        VIH        Low margin  High margin  Margin
=======  =========  =========  ==========  ===========  =========
RVT      0.334 V    0.413 V    302 mV      330 mV       302 mV
LVT      0.305 V    0.418 V    257 mV      311 mV       257 mV
SLVT     0.281 V    0.431 V    215 mV      281 mV       215 mV
=======  =========  =========  ==========  ===========  =========

The inverter's margins stand for every receiving input. The stacked devices
of the reset logic's gates (AND, OR, AO, OA) move their input thresholds
from an inverter's, which these margins do not cover. The slow corner
(0.63 V, 100 C) has lower margins, down to 177 mV for SLVT, with slower
aggressors and weaker holding drivers, and is not checked.

Glitch bound
~~~~~~~~~~~~

The victim is quiet and held by its driver. Two bounds are taken, and the
lesser must stay within the margin:

- Charge sharing, with every aggressor switching at once and the victim's
  driver off: Vdd x Cc / (Cc + Cg + Cpin).
- Holding driver (Devgan's metric): Vdd x R_hold x sum of 0.8 x Cc,i / s_i
  over the aggressors, where s_i is aggressor i's fastest transition. The
  cell views measure transitions from 10% to 90% of the supply, so a ramp
  moves 0.8 Vdd in one transition.

R_hold is the steepest slope of the driver's delay against load in its fast
corner delay tables, at the fastest input transition. For the kit's x1 RVT
inverter the slope is 2.72 kOhm. The same models hold that inverter's output
against a 300 mV excursion, near the margin, with 2.2 kOhm (pull-down) and
2.7 kOhm (pull-up), so the slope does not understate the holding driver. A
net driven from an input port is held by ``BUFx2_ASAP7_75t_R``, the driving
cell of the constraints. The aggressors' transitions come from static
timing of each level at the fast corner with its final SPEF, the coupling
capacitors counted to ground. An aggressor driven by a tie cell is quiet,
and one whose transition is not known takes the fastest transition of
either level.

The check fails when:

- the glitch bound of a clock, reset or scan_en net exceeds its margin,
- a level's SPEF holds no coupling capacitor,
- a class port is missing (``clk``, ``tck``, ``rst_n``, ``trst_n`` and
  ``scan_en`` at the top, ``clk``, ``rst_n`` and ``scan_en`` in the
  partition), or a class holds no net, or
- an input cannot be read.

A miss can be listed in ``signoff/pending`` under
``crosstalk_glitch_LEVEL_CLASS``, with ``_1200`` appended for the 1.2 GHz
grade, and a listed key with nothing to excuse fails. ``make
crosstalk-nets-fails-on-bad-input`` sees the check fail on a partition SPEF
without coupling capacitors, on one with every coupling capacitor 30 times
larger, and on one without ``scan_en``.

The following table gives the largest glitch bound of each class against
its margin on the released levels, after the crosstalk repair of section
17.3, from the flow's final SPEF (run 024).

=================  ========  ====================================  ====================================
Level              Class     1.06 GHz                              1.2 GHz
=================  ========  ====================================  ====================================
``fogbank_part``   clock     75 of 302 mV (``_03511_``)            35 of 302 mV (``_03515_``)
``fogbank_part``   reset     202 of 302 mV (``_15239_``)           198 of 302 mV (``_15967_``)
``fogbank_part``   scan_en   107 of 257 mV (``net819``)            157 of 302 mV (``scan_en``)
``fogbank_top``    clock     57 of 302 mV (``_06651_``)            51 of 302 mV (``_06653_``)
``fogbank_top``    reset     114 of 215 mV (``_08285_``)           93 of 215 mV (``_08283_``)
``fogbank_top``    scan_en   160 of 257 mV (``net5365``)           80 of 215 mV
                                                                   (``scan_en_u_part1_trunk_net``)
=================  ========  ====================================  ====================================

Before the repair one reset net of the top missed at each grade.
``net872`` at 1.06 GHz is the output of a ``BUFx3`` on 98 um of wire, 81%
of it on M6 over ``u_part0``, with a share of 74.5% and a bound of 358 mV
against 302 mV. ``net4650`` at 1.2 GHz is the output of an ``INVx1`` on
41 um over an SRAM, with a bound of 286 mV against 257 mV. The repair
spaces every reset net and the long ``scan_en`` nets (section 17.3).

The sign-off command's extraction (``parasitics/SS.spef``) of the same
levels holds the same nets but more coupling. On the released 1.06 GHz
levels it has 453,766 coupling capacitors against the flow's 191,810 in the
partition and 851,820 against 592,334 in the top. On release 1.4's levels
it gave twice (partition) and 1.36 times (top) the coupling capacitance,
0.60 and 0.68 times the ground capacitance, a total per net 9% lower and a
coupled share 0.27 and 0.22 higher at the median, so the two extractions do
not agree on the share. On the sign-off SPEF of the released 1.06 GHz
levels every bound holds, the worst against its margin being ``net872``
(top reset, 171 of 302 mV) and ``net5365`` (top ``scan_en``, 148 of
257 mV), and so it does on that of the released 1.2 GHz levels, with
862,174 coupling capacitors in the top, the worst being ``_15967_``
(partition reset, 191 of 302 mV) and ``_08283_`` (top reset, 99 of 215 mV)
(run 024). ``GLITCH_SPEF_fogbank_part`` and ``GLITCH_SPEF_fogbank_top``
select another SPEF.

Unseen coupling
~~~~~~~~~~~~~~~

The partition's abstract obstructs M1 to M5 over its whole area and the
SRAMs' views obstruct M1 to M4. A top wire over a partition therefore runs
on M6 or M7 over the partition's M5 signals, and a wire over an SRAM on M5
to M7 over its M4. Inside a partition its signals on M2 to M5 can lie
under any of the top's M6 crossing wires. Neither level's extraction sees
these neighbours. Their coupling is bounded by a full plane of switching
wires on the nearest layer inside, with the largest capacitance per um of
a minimum-width wire to that plane in the extraction rules' OVER and UNDER
tables. The following table gives the values used.

================================  ==============
Wire and plane                    fF/um
================================  ==============
M6 over M5                        0.073
M7 over M5                        0.047
M5 over M4                        0.063
M6 over M4                        0.050
M7 over M4                        0.044
M5 under M6                       0.068
M2, M3, M4 under M6               0.052, 0.041,
                                  0.047
================================  ==============

The unseen coupling is taken out of the net's ground capacitance as far as
that goes, which gives the largest share, and its aggressors switch at the
fastest transition of either level. A full M6 crossing of a partition
(77.3 um) adds 5.7 fF. The following table gives, for each level and class,
the net whose bound with the unseen coupling stands highest against its
margin, with that net's share and bound.

=================  ========  ===========================================  ===========================================
Level              Class     1.06 GHz                                     1.2 GHz
=================  ========  ===========================================  ===========================================
``fogbank_top``    clock     ``clknet_1_0_0_clk``, 63.0%, 485 of 302 mV   ``clknet_2_1__f_clk``, 55.6%, 428 of 302 mV
``fogbank_top``    reset     ``_08285_``, 84.8%, 653 of 215 mV            ``_08283_``, 80.1%, 617 of 215 mV
``fogbank_top``    scan_en   ``net5277``, 74.0%, 570 of 215 mV            ``net4506``, 81.1%, 624 of 302 mV
``fogbank_part``   clock     ``_03511_``, 37.5%, 289 of 302 mV            ``_03518_``, 49.9%, 384 of 302 mV
``fogbank_part``   reset     ``_15239_``, 77.7%, 598 of 302 mV            ``_15967_``, 73.8%, 568 of 302 mV
``fogbank_part``   scan_en   ``net71``, 65.3%, 503 of 302 mV              ``scan_en``, 58.2%, 448 of 302 mV
=================  ========  ===========================================  ===========================================

The clock trunk ``clknet_1_0_0_clk`` runs over ``u_part0`` and ``u_part1``
on M6 and gains 11.3 fF. The top's reset and scan_en nets of the table
cross a partition on M6. The delay change of a net is 2 x R_hold x its
unseen coupling, for neighbours switching against it. The following table
gives the largest delay change of each class.

=================  ========  ==============  ==============
Level              Class     1.06 GHz        1.2 GHz
=================  ========  ==============  ==============
``fogbank_top``    clock     7.3 ps          7.3 ps
``fogbank_top``    reset     13.4 ps         10.5 ps
``fogbank_top``    scan_en   5.8 ps          8.6 ps
``fogbank_part``   clock     4.0 ps          4.6 ps
``fogbank_part``   reset     11.9 ps         20.5 ps
``fogbank_part``   scan_en   6.2 ps          11.5 ps
=================  ========  ==============  ==============

The largest share of all is that of data wires crossing a partition on M6,
98.1% (``_06005_`` in the 1.2 GHz top). With the unseen coupling added, the
glitch bound exceeds the margin on control nets of both levels, the clock
trunk over ``u_part0`` and ``u_part1`` among them, where the extracted
coupling alone gives at most 67 mV on any clock net. The bound assumes a
full plane of partition signals under every crossing wire, all switching at
once at the fastest transition. The partition's M5 runs across the M6 wires
rather than along them, so it covers at most half of a crossing wire's
length. On clock nets the delay change reaches 7.3 ps on the trunk and
4.6 ps inside a partition, against hold slack of +6.1 ps (partition) and
+11.1 ps (top) at 1.06 GHz and +9.5 ps and +8.9 ps at 1.2 GHz, and the top's
skew limit of 25 ps. It fits within either level's hold slack alone but
leaves little of it, so a timing bound with coupling must carry it.

17.3 Repair
-----------

The crosstalk misses are repaired at their cause, in a stage after the
range-invert ECO on the edited top's routed database (``make
eco-xtalk-top``), at both grades. The stage moves, resizes and removes no
cell of the edited top, and the partition is not changed. It applies two
cures:

- Spacing. Every reset net, every ``scan_en`` net of 40 um or more and
  every data net on a path that misses setup at a factor of 2 by less than
  a margin is routed again under a rule of twice the minimum spacing at the
  default width, the rule that the clock tree's root nets already have. The
  reset nets run from ``rst_n``, ``trst_n`` and the outputs of the reset
  synchroniser, ``rst`` and the ``part_rst_n`` flops through buffers and
  inverters. Twice the spacing about halves a wire's coupling to its
  neighbours. The margin is 40 ps at 1.06 GHz and 20 ps at 1.2 GHz.
- Delay, at 1.06 GHz only. Each register input that misses hold at a
  factor of 0 by less than 10 ps gets ``HB2xp67`` delay cells in the filler
  sites beside it, one for every 20 ps of the miss, where its setup at a
  factor of 2 is at least 150 ps for each cell.

At 1.06 GHz the margins of 40 ps and 10 ps cover flat timing, which reads
up to 35 ps worse at setup (on a partition's scan output to its port) and
9.4 ps worse at hold than the top alone. An ``HB4xp67`` would gain 37 to
48 ps of hold but cost 90 to 150 ps of setup, and behind a page input's
``HB1xp67`` even an ``HB2xp67`` costs up to 147 ps, hence the setup guard.

At 1.2 GHz the page inputs, behind the kit's weakest input cells
(``HB1xp67``) on 50 to 85 um of wire, and the selection outputs, whose
wires end at the same pin rows, have less setup than a detour or a delay
cell costs them. The stage therefore spaces no path that begins or ends at
a top port and delays no hold endpoint at this grade, and it routes in two
rounds. The first spaces the reset and ``scan_en`` nets as at 1.06 GHz. The
second spaces the data nets of the other setup paths under the margin, the
link wires to ``u_part2`` and ``u_part3`` among them, and routes them while
every other net's wire is held as a fixed special wire, attached again
afterwards and checked unchanged, so that no page-input or selection wire
moves. The margin of 20 ps covers flat timing, which read the links within
4 ps of the top's reading.

At 1.06 GHz the stage spaced 125 nets, added 8 delay cells and rerouted
1,351 nets. At 1.2 GHz it spaced 139 nets, 58 of them on 11 setup paths
in the second round, added no cell and rerouted 981 nets. The following
table gives the figures of ``func`` before it (run 023) and after it (run
024), from ``make crosstalk-timing`` and ``make crosstalk-nets``, with the
figure at a factor of 1 in brackets.

===========================  ===================  ===================  ===================  ===================
Figure                       1.06 GHz, before     1.06 GHz, after      1.2 GHz, before      1.2 GHz, after
===========================  ===================  ===================  ===================  ===================
Top setup, factor 2          +3.2 ps (+75.7)      +44.1 ps (+76.0)     -62.7 ps (+26.1)     -21.2 ps (+25.5)
Top hold, factor 0           +5.2 ps (+11.8)      +10.7 ps (+11.8)     -3.7 ps (+9.0)       -4.8 ps (+9.0)
Flat setup, factor 2         -9.9 ps (+27.8)      +14.0 ps (+27.8)     -59.0 ps (+22.9)     -22.5 ps (+22.9)
Flat hold, factor 0          +5.5 ps (+7.1)       +5.5 ps (+7.1)       -1.4 ps (+9.0)       -1.4 ps (+9.0)
Top reset glitch, worst      358 of 302 mV        114 of 215 mV        286 of 257 mV        93 of 215 mV
===========================  ===================  ===================  ===================  ===================

At 1.2 GHz every link path now closes setup at a factor of 2 by 20 ps or
more, and the misses that stand in ``signoff/pending`` are all on port
paths: ``page_data[113]`` and ``page_data[109]``, six selection outputs
and ``sel_ready`` at setup, and page inputs at hold. The page inputs' hold
counts from the earliest register clock arrival, which their budget takes
as its reference. A repair of these paths needs stronger input and output
cells or a later page receiver clock, which the frozen placement of the
ECO keeps as they are.
