--- a/model/fogbank_model.py
+++ b/model/fogbank_model.py
@@ -47,11 +47,14 @@
     lo: int = 0
     hi: int = MASK32
     signed: bool = False
+    invert: bool = False
 
     def selects(self, value):
         if self.signed:
-            return signed32(self.lo) <= signed32(value) <= signed32(self.hi)
-        return self.lo <= value <= self.hi
+            inside = signed32(self.lo) <= signed32(value) <= signed32(self.hi)
+        else:
+            inside = self.lo <= value <= self.hi
+        return inside != self.invert
 
 
 @dataclass
@@ -216,12 +219,13 @@
     def config(self, header, kept, length, truncated):
         descriptors = kept[1:]
         good = not truncated and length == 1 + header.blocks
-        good = good and all(bits(word, 63, 5) == 0 and (word >> 128) == 0 for word in descriptors)
+        good = good and all(not reserved_descriptor_bits(word) for word in descriptors)
         if not good:
             return Outcome("bad config", [error_beat()])
         for word in descriptors:
             self.descriptors[bits(word, 3, 0)] = Descriptor(
-                lo=bits(word, 95, 64), hi=bits(word, 127, 96), signed=bool(bits(word, 4, 4)))
+                lo=bits(word, 95, 64), hi=bits(word, 127, 96), signed=bool(bits(word, 4, 4)),
+                invert=bool(bits(word, 6, 6)))
         return Outcome("config", [])
 
     # data page
@@ -269,6 +273,12 @@
         return Outcome("data", page_beats(page), page)
 
 
+# Bit 5 stays reserved, because release 1.3's cases check it, so invert
+# takes bit 6.
+def reserved_descriptor_bits(word):
+    return bits(word, 5, 5) | bits(word, 63, 7) | word >> 128
+
+
 def block_fault(block, index, blocks, position, quarter_count, start, clipped):
     if block.kind not in (BLOCK_DELTA, BLOCK_RUN) or block.reserved:
         return "kind or reserved bits"
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,6 +5,8 @@
 # ============================================================================
 
 import argparse
+import contextlib
+import dataclasses
 import pathlib
 import random
 import re
@@ -53,8 +55,8 @@
     return signature | kind << 32 | column << 36 | blocks << 40 | rows << 64 | extra
 
 
-def descriptor_word(column, lo, hi, signed=False, extra=0):
-    return column | int(signed) << 4 | (lo & MASK32) << 64 | (hi & MASK32) << 96 | extra
+def descriptor_word(column, lo, hi, signed=False, invert=False, extra=0):
+    return column | int(signed) << 4 | int(invert) << 6 | (lo & MASK32) << 64 | (hi & MASK32) << 96 | extra
 
 
 def block_header(kind, values, width, base=0, reserved=0):
@@ -174,7 +176,7 @@
 
 
 def descriptor_packet(entries):
-    return config_packet([descriptor_word(column, d.lo, d.hi, d.signed) for column, d in entries])
+    return config_packet([descriptor_word(column, d.lo, d.hi, d.signed, d.invert) for column, d in entries])
 
 
 # ----------------------------------------------------------------------------
@@ -229,8 +231,8 @@
 
     # files
 
-    def write(self, lanes):
-        folder = CASES / self.name
+    def write(self, lanes, cases=CASES):
+        folder = cases / self.name
         folder.mkdir(parents=True, exist_ok=True)
         packet_lines = [f"{flags:01x}{word:064x}" for flags, word in self.words]
         packet_lines.append(f"{WORD_END:01x}{0:064x}")
@@ -1089,6 +1091,356 @@
 
 
 # ----------------------------------------------------------------------------
+# Range-invert cases
+# ----------------------------------------------------------------------------
+
+# The bench has one run for each procedure, so each range-invert case is a
+# released case of that procedure with the ECO's own traffic added. In every
+# segment the released packets come first, word for word and with the same
+# beats, and the ECO's packets follow them. Where a reset must find the
+# ECO's traffic in flight, that traffic goes just ahead of the reset point.
+# Only the pause and event flags move, to the points that the procedure
+# needs, and the ECO's traffic draws on a generator of its own, so that the
+# released packets keep their random content.
+
+STREAM_FLAGS = WORD_PAUSE | WORD_EVENT
+
+
+class FoldedRun(Run):
+
+    def __init__(self, name, seed, own_seed):
+        super().__init__(name, seed)
+        self.own_rng = random.Random(own_seed)
+        self.spans = []
+
+    @contextlib.contextmanager
+    def own(self):
+        """Traffic of the ECO, drawn from its own generator"""
+        released = self.rng
+        words, lines = len(self.words), len(self.lines)
+        self.rng = self.own_rng
+        try:
+            yield self.rng
+        finally:
+            self.rng = released
+            self.spans.append((words, len(self.words), lines, len(self.lines)))
+
+    def released_part(self):
+        words, lines = list(self.words), list(self.lines)
+        for word_start, word_end, line_start, line_end in reversed(self.spans):
+            del words[word_start:word_end]
+            del lines[line_start:line_end]
+        return words, lines
+
+
+def check_fold(folded, released):
+    """Stops unless the released words and beats stand unchanged and in order in the folded case."""
+    words, lines = folded.released_part()
+    if [(flags & ~STREAM_FLAGS, word) for flags, word in words] != \
+       [(flags & ~STREAM_FLAGS, word) for flags, word in released.words]:
+        sys.exit(f"folded case {folded.name}: the released words differ")
+    if lines != released.lines or folded.engine.discards != released.engine.discards:
+        sys.exit(f"folded case {folded.name}: the released beats differ")
+    for flag in (WORD_PAUSE, WORD_EVENT):
+        if sum(1 for flags, _ in folded.words if flags & flag) != \
+           sum(1 for flags, _ in released.words if flags & flag):
+            sys.exit(f"folded case {folded.name}: its procedure would see another count of flag {flag}")
+
+
+def inverted(descriptor, invert=True):
+    return dataclasses.replace(descriptor, invert=invert)
+
+
+def odd_block(rng, descriptor, count, width):
+    base = straddling_base(rng, descriptor, count, width) if width < 24 else rng.getrandbits(32)
+    return delta_block(base, width, random_deltas(rng, count, width))
+
+
+def sustained_page(rng, column, size):
+    blocks = []
+    for _ in range(4):
+        base = rng.randint(-8900, -3100) & MASK32
+        blocks.append(delta_block(base, 5, random_deltas(rng, size, 5)))
+    return data_page(column, blocks)
+
+
+# Workload
+
+# The rate is measured over the first segment, from the second page's last
+# beat to the second-last page's. The ECO's sustained pages follow the
+# released ones in that segment, so the window covers both, and every second
+# column of the ECO's pages is inverted.
+def folded_workload(lanes):
+    run = FoldedRun("workload", 1, 14)
+    descriptor = model.Descriptor(lo=-3000 & MASK32, hi=3000, signed=True)
+    run.send(descriptor_packet([(3, descriptor)]))
+    size = block_size(lanes, 5, 4)
+    for _ in range(24):
+        blocks = []
+        for _ in range(4):
+            base = run.rng.randint(-8900, -3100) & MASK32
+            blocks.append(delta_block(base, 5, random_deltas(run.rng, size, 5)))
+        run.send(data_page(3, blocks))
+    with run.own() as rng:
+        unsigned = model.Descriptor(lo=0xFFFF_F000, hi=MASK32)
+        table = [(3, descriptor), (4, inverted(descriptor)), (5, unsigned), (6, inverted(unsigned))]
+        run.send(descriptor_packet(table[1:]))
+        for index in range(24):
+            run.send(sustained_page(rng, table[index % 4][0], size))
+    run.stop()
+
+    block_mix(run, 12)
+    with run.own():
+        invert_blocks(run)
+    run.stop()
+
+    for _ in range(2):
+        run.send(random_page(run.rng, 3, descriptor))
+    with run.own() as rng:
+        for column in (8, 9):
+            run.send(random_page(rng, column, run.engine.descriptors[column], max_blocks=4))
+    run.stop()
+    return run
+
+
+# Columns 7 to 15 and 0 to 2, none of which the released workload reads
+# after this point
+def invert_blocks(run):
+    rng = run.rng
+    table = [
+        (8, inverted(half_descriptor(rng, signed=False))),
+        (9, inverted(half_descriptor(rng, signed=True))),
+        (10, model.Descriptor(lo=0x10, hi=0xF, invert=True)),
+        (11, model.Descriptor(lo=5, hi=-5 & MASK32, signed=True, invert=True)),
+        (12, model.Descriptor(lo=-16 & MASK32, hi=16, invert=True)),
+        (13, model.Descriptor(lo=-16 & MASK32, hi=16, signed=True, invert=True)),
+        (14, model.Descriptor(lo=0x10, hi=0xF)),
+        (15, inverted(EXACT)),
+    ]
+    run.send(descriptor_packet(table))
+    descriptors = dict(table)
+
+    # delta and run blocks in both compare modes, run lengths that disagree
+    for _ in range(3):
+        for column in (8, 9):
+            run.send(random_page(rng, column, descriptors[column], run_errors=True))
+
+    # lo > hi, value counts off 64 and LANES, short runs, rows past the blocks
+    everything = descriptors[10]
+    run.send(data_page(10, [odd_block(rng, everything, 77, 13)]))
+    run.send(data_page(10, [odd_block(rng, everything, 64, 3), run_block(64, random_runs(rng, everything, 64, 5)),
+                            odd_block(rng, everything, 640, 1), odd_block(rng, everything, 123, 32)]))
+    run.send(data_page(10, [run_block(128, exact_runs(rng, 100, 6)), run_block(123, exact_runs(rng, 101, 4))]))
+    run.send(data_page(10, [run_block(70, exact_runs(rng, 200, 5))]))
+    run.send(data_page(10, [odd_block(rng, everything, 64, 7), odd_block(rng, everything, 64, 7)], rows=150))
+    run.send(data_page(11, [odd_block(rng, everything, 192, 29), run_block(9, [(5, 3), (-5 & MASK32, 4), (0, 2)])]))
+    for column in (12, 13):
+        run.send(signed_page(rng, column, 192 + 77, descriptors[column]))
+    run.send(data_page(14, [odd_block(rng, everything, 130, 8)]))
+
+    # one value excluded at every pattern, and runs that fall short
+    for turn, width in enumerate([0, 1, 5, 13, 32]):
+        words = max(1, min(4, 62 // width)) if width else 4
+        blocks = []
+        for index in range(4):
+            pattern = EXACT_PATTERNS[(index + turn) % 4]
+            count = 64 * (words if pattern in ("late", "early") else 1)
+            if index == 3:
+                count -= rng.randint(1, 63)
+            blocks.append(exact_block(rng, width, count, pattern))
+        run.send(data_page(15, blocks))
+    short_runs(run, 15)
+
+    # reserved bit 5 beside invert, bit 7, then invert alone
+    run.send(config_packet([descriptor_word(8, 0, 0, invert=True),
+                            descriptor_word(9, 0, 0, signed=True, invert=True, extra=1 << 5)]))
+    run.send(config_packet([descriptor_word(8, 0, 0, invert=True, extra=1 << 7)]))
+    run.send(random_page(rng, 8, descriptors[8], max_blocks=3))
+    narrower = inverted(model.Descriptor(lo=descriptors[8].lo, hi=(descriptors[8].lo + descriptors[8].hi) // 2))
+    run.send(config_packet([descriptor_word(8, narrower.lo, narrower.hi, invert=True)]))
+    descriptors[8] = narrower
+    run.send(config_packet([descriptor_word(9, descriptors[9].lo, descriptors[9].hi, signed=True)]))
+    descriptors[9] = inverted(descriptors[9], False)
+    for column in (8, 9):
+        run.send(random_page(rng, column, descriptors[column], max_blocks=3))
+
+    # invert flipped while the page before is still in the partitions
+    narrow = half_descriptor(rng, signed=False)
+    slow = model.Descriptor(lo=narrow.lo, hi=narrow.lo + 300)
+    run.send(descriptor_packet([(7, slow)]))
+    run.send(data_page(7, [odd_block(rng, slow, 2048, 1) for _ in range(4)]))
+    run.send(descriptor_packet([(7, inverted(slow))]))
+    run.send(data_page(7, [odd_block(rng, slow, 256, 1) for _ in range(4)]))
+    run.send(descriptor_packet([(7, slow)]))
+    run.send(data_page(7, [odd_block(rng, slow, 64, 1) for _ in range(3)] + [odd_block(rng, slow, 33, 1)]))
+
+    # Pages of four blocks put one block of each page in every partition,
+    # so each partition takes a block with invert set right behind one
+    # without, at b = 32 and at b = 5.
+    half = model.Descriptor(lo=0x4000_0000, hi=0xBFFF_FFFF)
+    pairs = [(0, half), (1, inverted(half)),
+             (2, model.Descriptor(lo=0xC000_0000, hi=0x3FFF_FFFF, signed=True, invert=True))]
+    run.send(descriptor_packet(pairs))
+    for column in (0, 1, 0, 2, 1, 0):
+        sizes = [64, 64, 64, rng.choice([64, 37])]
+        run.send(data_page(column, [odd_block(rng, half, count, 32) for count in sizes]))
+    around = model.Descriptor(lo=-2000 & MASK32, hi=2000, signed=True)
+    run.send(descriptor_packet([(0, around), (1, inverted(around))]))
+    for column in (0, 1):
+        run.send(data_page(column, [odd_block(rng, around, 640, 5) for _ in range(4)]))
+
+
+# Core reset
+
+# The released segments use columns 5 and 9, and the ECO's traffic columns 6
+# and 10. Before each of the three resets, pages of columns with invert set
+# go ahead of the reset point, so that they are in flight when it comes.
+# After each reset, pages of those columns must read the reset descriptor,
+# invert 0. The reset at a packet boundary is followed by a configuration
+# packet, which is offered in the first cycle that page_ready is high and
+# writes column 6 only, so the released pages behind it keep their beats.
+def folded_core_reset():
+    run = FoldedRun("core_reset", 8, 15)
+    rng = run.rng
+    narrow = model.Descriptor(lo=0x100, hi=0x1FF)
+    signed = model.Descriptor(lo=-5 & MASK32, hi=300, signed=True)
+    wide = model.Descriptor(lo=0x4000_0000, hi=0xBFFF_FFFF)
+    table = [(6, inverted(narrow)), (10, inverted(signed))]
+
+    def pages(columns, max_blocks=6):
+        for column in columns:
+            run.send(random_page(rng, column, narrow if column == 5 else signed, max_blocks=max_blocks))
+
+    def own_pages(columns, descriptors=dict(table), max_blocks=6):
+        for column in columns:
+            run.send(random_page(run.rng, column, descriptors[column], max_blocks=max_blocks))
+
+    run.send(descriptor_packet([(5, narrow), (9, signed)]))
+    pages((5, 9, 5))
+    run.send([rng.getrandbits(256)])
+    run.send([header_word(model.KIND_DATA, 5, 1, 64, signature=0)])
+    with run.own():
+        run.send(descriptor_packet(table))
+        own_pages((6, 10, 6), max_blocks=4)
+    run.stop()
+
+    # source paused after word 20 of a page
+    pages((5, 9, 5), max_blocks=3)
+    with run.own():
+        own_pages((10, 6))
+    reset_in_packet(run, reset_packet(rng, narrow), WORD_PAUSE)
+    pages((5, 9, 5, 9))
+    with run.own():
+        own_pages((6, 10), descriptors={6: model.Descriptor(), 10: model.Descriptor()}, max_blocks=3)
+        run.send(descriptor_packet(table))
+    run.stop()
+
+    # source going on through the reset
+    run.send(descriptor_packet([(5, narrow), (9, signed)]))
+    pages((9, 5), max_blocks=3)
+    with run.own():
+        own_pages((6, 10))
+    reset_in_packet(run, reset_packet(rng, narrow), WORD_EVENT)
+    pages((5, 9))
+    with run.own():
+        own_pages((10,), descriptors={10: model.Descriptor()}, max_blocks=3)
+    run.stop()
+
+    # reset at a packet boundary, then a configuration packet first
+    run.send(descriptor_packet([(5, wide)]))
+    for _ in range(4):
+        run.send(random_page(rng, 5, wide))
+    own_wide = {6: inverted(wide), 10: inverted(wide)}
+    with run.own():
+        run.send(descriptor_packet(own_wide.items()))
+        own_pages((6, 10, 6), descriptors=own_wide)
+    run.pause()
+    run.cut()
+    with run.own():
+        run.send(descriptor_packet([(6, own_wide[6])]))
+    for column in (5, 9):
+        run.send(random_page(rng, column, wide))
+    run.send(descriptor_packet([(9, wide)]))
+    for _ in range(3):
+        run.send(random_page(rng, 9, wide))
+    with run.own():
+        own_pages((6, 10), descriptors={6: own_wide[6], 10: model.Descriptor()})
+    run.stop()
+    return run
+
+
+# TAP reset
+
+# The released case is one segment with its TAP reset in the fourth page.
+# The event moves into the ECO's traffic, so that trst_n falls while pages
+# of inverted columns are in the partitions. The pages and configuration
+# packets that follow flip invert on one column, each page reading the
+# packet before it, and are accepted while trst_n is low and as it rises.
+def folded_tap_reset():
+    run = FoldedRun("tap_reset", 9, 16)
+    descriptor = half_descriptor(run.rng, signed=False)
+    run.send(descriptor_packet([(0, descriptor)]))
+    traffic(run, descriptor, 16, dense=True)
+
+    with run.own() as rng:
+        low = half_descriptor(rng, signed=False)
+        table = [(1, inverted(low)), (2, inverted(half_descriptor(rng, signed=True))), (3, low)]
+        run.send(descriptor_packet(table))
+        descriptors = dict(table)
+        for index, column in enumerate((1, 3, 2, 1)):
+            words = data_page(column, [odd_block(rng, descriptors[column], 768, 5) for _ in range(4)])
+            run.send(words, event_at=len(words) // 2 if index == 3 else None)
+
+        for index in range(24):
+            descriptors[1] = inverted(low, index % 2 == 0)
+            run.send(descriptor_packet([(1, descriptors[1])]))
+            run.send(data_page(1, [odd_block(rng, low, rng.randint(20, 130), 8)]))
+
+        for column in (3, 1, 2, 3, 1):
+            run.send(data_page(column, [odd_block(rng, descriptors[column], 64, 32) for _ in range(4)]))
+        for column in (1, 2, 3):
+            run.send(random_page(rng, column, descriptors[column], max_blocks=4))
+    run.stop()
+    return run
+
+
+FOLDED = {
+    "workload": (folded_workload, workload),
+    "core_reset": (lambda lanes: folded_core_reset(), lambda lanes: core_reset_run()),
+    "tap_reset": (lambda lanes: folded_tap_reset(), lambda lanes: tap_reset_run()),
+}
+
+
+def write_folded(folder, lanes):
+    for name, (build, build_released) in FOLDED.items():
+        folded = build(lanes)
+        check_fold(folded, build_released(lanes))
+        folded.write(lanes, folder)
+
+
+# Routed-netlist runs
+
+# The hand-off runs replay a case's first segment on the netlists from
+# unknown and random starts, so their workload is short: sustained pages on
+# four columns, every second one inverted, in both compare modes, and mixed
+# pages of the inverted columns.
+def handoff_workload(lanes):
+    run = Run("workload", 17)
+    rng = run.rng
+    signed = model.Descriptor(lo=-3000 & MASK32, hi=3000, signed=True)
+    unsigned = model.Descriptor(lo=0xFFFF_F000, hi=MASK32)
+    table = [(3, signed), (4, inverted(signed)), (5, unsigned), (6, inverted(unsigned))]
+    run.send(descriptor_packet(table))
+    size = block_size(lanes, 5, 4)
+    for index in range(8):
+        run.send(sustained_page(rng, table[index % 4][0], size))
+    for column, descriptor in table[1::2]:
+        run.send(random_page(rng, column, descriptor, max_blocks=3))
+    run.stop()
+    return run
+
+
+# ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
 
@@ -1104,8 +1456,18 @@
     parser = argparse.ArgumentParser(description="write tests/cases from the reference model")
     parser.add_argument("--lanes", type=int, help="override the LANES read from the package")
     parser.add_argument("--only", nargs="+", metavar="CASE", help="write these cases and leave the others")
+    parser.add_argument("--invert-cases", type=pathlib.Path, metavar="FOLDER",
+                        help="write only the range-invert cases, into FOLDER")
+    parser.add_argument("--invert-handoff", type=pathlib.Path, metavar="FOLDER",
+                        help="write only the range-invert workload of the routed-netlist runs, into FOLDER")
     arguments = parser.parse_args()
     lanes = arguments.lanes or package_lanes()
+    if arguments.invert_cases:
+        write_folded(arguments.invert_cases, lanes)
+        return
+    if arguments.invert_handoff:
+        handoff_workload(lanes).write(lanes, arguments.invert_handoff)
+        return
     builders = {
         "workload": lambda: workload(lanes),
         "blocks": blocks_run,
