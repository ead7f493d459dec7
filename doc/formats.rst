.. ===========================================================================
.. formats.rst
.. Packet, block, link and bitmap formats
.. ===========================================================================

==========================================
fogbank-dfe Packet, Block and Link Formats
==========================================

This chapter of the specification gives every bit field that crosses a port
or a level boundary. Bit 0 is the least significant bit of a word. A page
word is 256 bits wide and holds four 64-bit quarters, quarter q being bits
``64q+63`` to ``64q``. Quarters of a packet are numbered ``4w + q`` from the
start of the packet, where w is the word index.

1 Packets
=========

A packet is the sequence of page words from a word 0 up to and including the
word that carries ``page_last``. At most 64 words are kept. Words past the
64th are dropped up to ``page_last`` and the packet is marked truncated.

1.1 Packet header
-----------------

Word 0 of every packet is its header. Table 1 gives its fields.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
31:0       signature    ``32'hFBDF_E001``
35:32      kind         1 data page, 2 configuration packet
39:36      column       column descriptor used by a data page (0 for config)
47:40      blocks       block count (data page), descriptor count (config)
63:48      reserved     0
79:64      rows         row count of a data page (0 for config)
255:80     reserved     0
=========  ===========  =====================================================

A word 0 is a header only when the signature matches, the kind is 1 or 2 and
every reserved bit is 0. A configuration packet must also carry 0 in its
column and rows fields. Any other word 0 is discarded together with every
following word up to and including the next ``page_last``. A discarded packet
executes nothing, increments the 16-bit saturating discard count, and places
one error beat in the output stream at its position (section 4.2).

1.2 Configuration packet
------------------------

A configuration packet holds its header and one descriptor word for each
count in ``blocks``. Release 1.4 takes bit 6, which release 1.3 reserves,
for the invert flag (Specification, section 16). Table 2 gives a descriptor
word of each release.

=========  ===========  ===========  ==========================================
Bits       1.3          1.4          Meaning
=========  ===========  ===========  ==========================================
3:0        column       column       descriptor table entry written
4          signed       signed       1 compares as two's complement, 0 as
                                     unsigned
5          reserved     reserved     0
6          reserved     invert       1 inverts the range result of every row
                                     inside the value count (release 1.4)
63:7       reserved     reserved     0
95:64      lo           lo           lower bound, inclusive
127:96     hi           hi           upper bound, inclusive
255:128    reserved     reserved     0
=========  ===========  ===========  ==========================================

A configuration packet is executed only when it is exactly ``1 + blocks``
words long, is not truncated, and every descriptor has its reserved bits at
0. Descriptors are then written in packet order, so a later write to one
column wins. A configuration packet that fails any of these checks executes
nothing and places one error beat in the output stream. A successful
configuration packet produces no output.

Every descriptor resets to ``lo = 0``, ``hi = 32'hFFFF_FFFF``, unsigned, which
selects every row, and in release 1.4 to ``invert = 0``. A descriptor with bit
6 set fails its packet in release 1.3 and is executed in release 1.4.

1.3 Data page
-------------

A data page holds its header and ``blocks`` blocks. The first block header is
quarter 4 (word 1, quarter 0). Each block is its 64-bit header followed by
its payload quarters, and the next block header follows the last payload
quarter with no gap. Quarters after the last block are ignored.

The page covers ``rows`` rows, clipped to 16,384. Block k covers the rows
from the sum of the value counts of blocks 0 to k-1 onward.

2 Blocks
========

2.1 Block header
----------------

Table 3 gives the 64-bit block header.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
31:0       base         frame base (delta block), ignored (run block)
47:32      values       value count, at most 16,384
55:48      width        delta width b, 0 to 32 (delta block)
                        run count, 0 to 128 (run block)
59:56      kind         1 delta block, 2 run block
63:60      reserved     0
=========  ===========  =====================================================

2.2 Delta block
---------------

The payload is ``ceil(values * b / 64)`` quarters. Delta i occupies stream
bits ``i*b`` to ``i*b + b - 1``, and stream bit n is bit ``n mod 64`` of
payload quarter ``n / 64``. Bits past the last delta are ignored. Deltas are
unsigned. Value i is the frame base plus the sum of deltas 0 to i, modulo
2^32. The running total starts again at every block. A block with b = 0 has
no payload and every value equals the base.

2.3 Run block
-------------

The payload is one quarter for each run. Table 4 gives a run descriptor.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
31:0       value        the value of every row of the run
46:32      length       rows in the run
63:47      reserved     must be 0, not checked
=========  ===========  =====================================================

Runs cover the block's rows in order. The run lengths must add up to the
block's value count. Where they do not, rows past the sum are 0 and rows past
the value count are dropped, and the block's error flag is set (section 3.2).
A run of length 0 covers no row. An empty block is held to the same rule, so a
run block with value count 0 and a run of nonzero length makes its page
malformed, although the block is not sent (section 3.1).

2.4 Page checks
---------------

The distributor walks the blocks of a data page in order and stops at the
first block that fails a check. A block fails when:

- its kind is not 1 or 2, or a reserved bit is set,
- b > 32 (delta block) or the run count is over 128 (run block),
- its value count is over 16,384,
- any of its quarters lies past the last kept word of the packet,
- its rows end past the page's clipped row count, or
- it is not the last block and its value count is not a multiple of 64.

A failing block and every block after it are not sent. The page is
malformed, and so is a page whose row count is over 16,384, a truncated
packet, a page whose block value counts do not add up to its row count, or a
page with a run block whose run lengths disagree with its value count, an
empty run block included.
A malformed page still yields a bitmap of its clipped row count, with every
row that no sent block covered at 0, and ``sel_error`` set on its last beat.

3 Partition link and bitmap return
==================================

3.1 Block link
--------------

The distributor sends each block of nonzero value count to one partition, in
turn from ``u_part0`` to ``u_part3`` and on across pages. Empty blocks are not
sent and take no turn. The distributor itself reads the run descriptors of an
empty run block that has runs, once the packet has landed, and marks the page
malformed when a length is nonzero. Table 5 gives the link words of one block,
one per accepted ``blk_valid`` and ``blk_ready`` cycle.

======  ====================  ==============================================
Word    Flags                 Content
======  ====================  ==============================================
0       ``blk_first``         predicate: ``hi`` in 63:32, ``lo`` in 31:0
1                             block header, with bit 63 = signed flag and
                              bit 62 = invert flag (release 1.4)
2 ...   ``blk_last`` on last  payload quarters in order
======  ====================  ==============================================

When a block has no payload (b = 0, or no runs), ``blk_last`` is set on
word 1. The flags in word 1 are those of the block's page. They take the
place of header bits 63 and 62, which are reserved and checked 0 before the
block is sent (section 2.4), so bit 62 is always 0 in release 1.3. Bits 61:60
of word 1 are 0.

Every cycle with ``blk_valid`` high transfers one word, and the receiver
never refuses it. ``blk_ready`` is driven by a flop in the receiver, and the
sender may hold ``blk_valid`` high in cycle t only when ``blk_ready`` was
high in cycle t-2. The receiver therefore lowers ``blk_ready`` while it has
room for no more than the two words that can still arrive, plus the word in
its input register. A sender that waits longer, or samples ``blk_ready`` in
cycle t-1, also obeys the rule.

3.2 Bitmap return
-----------------

For every block it receives, a partition returns exactly
``ceil(values / 64)`` bitmap words in row order on ``bm_data``. Bit i of word
k is the predicate result of row ``64k + i`` of the block, which in release
1.4 is ``(lo <= v <= hi) XOR invert``. Bits past the value count are 0, and
so are the bits of a run block past the sum of its run lengths, whatever the
flag. ``bm_last`` marks the block's last word, and ``bm_error``,
valid with ``bm_last``, is set when the run lengths of a run block disagree
with its value count. ``bm_valid`` and ``bm_ready`` follow the same rule as
``blk_valid`` and ``blk_ready``, with the partition as sender.

4 Selection port
================

4.1 Bitmap page
---------------

Every data page drains as ``max(1, ceil(R / 128))`` beats, where R is its
clipped row count. Bit i of beat k is row ``128k + i``. Bits past R are 0.
``sel_last`` marks the last beat of the page, and ``sel_error`` is 1 only on
that beat and only for a malformed page. A page of 0 rows drains one beat of
zeros with ``sel_last``. Pages drain in stream order.

4.2 Error beat
--------------

A discarded packet and a configuration packet that fails its checks each
place one error beat at their position in the stream: ``sel_data`` all 0
with both ``sel_last`` and ``sel_error`` set. The host takes an error beat as
the end of a failed packet and restarts the stream from the packet after the
last one whose outcome it has seen.
