#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench's input and expected files
# ============================================================================

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fogbank_model as model  # noqa: E402
from fogbank_model import MASK32, SIGNATURE  # noqa: E402

CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "fogbank_pkg.sv"

# ----------------------------------------------------------------------------
# File codes, shared with tb/fogbank_tb.sv
# ----------------------------------------------------------------------------

# packets.hex: flags nibble above the 256-bit word
WORD_LAST = 0x1
WORD_PAUSE = 0x2
WORD_EVENT = 0x4
WORD_END = 0x8

# expected.hex: 32-bit control word above the 128-bit beat, with a data
# page's packet length from bit 4 and its clipped rows from bit 16 on its
# last beat
BEAT_LAST = 0x1
BEAT_ERROR = 0x2
BEAT_MARKER = 0x4
BEAT_END = 0x8
BEAT_WORDS_SHIFT = 4
BEAT_ROWS_SHIFT = 16

MARKER_CUT = 1
MARKER_SYNC = 2

QUARTER_LIMIT = 4 * model.MAX_WORDS


# ----------------------------------------------------------------------------
# Field encoders
# ----------------------------------------------------------------------------

def header_word(kind, column=0, blocks=0, rows=0, signature=SIGNATURE, extra=0):
    return signature | kind << 32 | column << 36 | blocks << 40 | rows << 64 | extra


def descriptor_word(column, lo, hi, signed=False, extra=0):
    return column | int(signed) << 4 | (lo & MASK32) << 64 | (hi & MASK32) << 96 | extra


def block_header(kind, values, width, base=0, reserved=0):
    return (base & MASK32) | values << 32 | width << 48 | kind << 56 | reserved << 60


def delta_block(base, width, deltas, header_width=None):
    count = len(deltas)
    stream = 0
    for index, delta in enumerate(deltas):
        stream |= delta << (index * width)
    quarters = (count * width + 63) // 64
    payload = [(stream >> (64 * index)) & model.MASK64 for index in range(quarters)]
    width_field = width if header_width is None else header_width
    return [block_header(model.BLOCK_DELTA, count, width_field, base)] + payload


def run_block(values, runs):
    payload = [(value & MASK32) | length << 32 for value, length in runs]
    return [block_header(model.BLOCK_RUN, values, len(runs))] + payload


def words_from_quarters(quarters):
    quarters = quarters + [0] * (-len(quarters) % 4)
    return [sum(quarters[4 * w + q] << (64 * q) for q in range(4)) for w in range(len(quarters) // 4)]


def data_page(column, blocks, rows=None, count=None, fill_words=0):
    """A data page from blocks (lists of quarters); rows and count default to the true ones."""
    if rows is None:
        rows = sum(model.BlockHeader.read(block[0]).values for block in blocks)
    if count is None:
        count = len(blocks)
    quarters = [0, 0, 0, 0] + [quarter for block in blocks for quarter in block]
    words = words_from_quarters(quarters)
    words[0] = header_word(model.KIND_DATA, column, count, rows)
    return words + [0] * fill_words


def config_packet(descriptors, count=None):
    count = len(descriptors) if count is None else count
    return [header_word(model.KIND_CONFIG, blocks=count)] + list(descriptors)


# ----------------------------------------------------------------------------
# Random content
# ----------------------------------------------------------------------------

def random_deltas(rng, count, width):
    return [rng.getrandbits(width) if width else 0 for _ in range(count)]


def straddling_base(rng, descriptor, count, width):
    """A base that puts one of the range's edges inside the block's values."""
    span = count * ((1 << width) - 1) // 2
    edge = rng.choice([descriptor.lo, descriptor.hi])
    return (edge - int(span * rng.uniform(0.2, 0.8))) & MASK32


def run_values(rng, descriptor):
    edges = [descriptor.lo, descriptor.hi]
    candidates = [edge + offset for edge in edges for offset in (-1, 0, 1)]
    candidates += [rng.getrandbits(32) for _ in range(2)]
    candidates += [edge + rng.randint(-50, 50) for edge in edges]
    return rng.choice(candidates) & MASK32


def random_runs(rng, descriptor, values, count, mismatch=0):
    """count runs covering values + mismatch rows, some of length 0."""
    total = max(0, values + mismatch)
    cuts = sorted(rng.randint(0, total) for _ in range(count - 1))
    lengths = [high - low for low, high in zip([0] + cuts, cuts + [total])]
    return [(run_values(rng, descriptor), length) for length in lengths]


DELTA_WIDTHS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 16, 17, 20, 24, 29, 31, 32]


def random_page(rng, column, descriptor, max_blocks=6, run_errors=False):
    """A legal page of mixed delta and run blocks that fits in one packet."""
    while True:
        block_count = rng.randint(1, max_blocks)
        budget = QUARTER_LIMIT - 4
        blocks = []
        for index in range(block_count):
            last = index == block_count - 1
            if rng.random() < 0.35:
                runs = rng.randint(1, min(128, max(1, budget - 1)))
                values = 64 * rng.randint(1, 12) if not last else rng.randint(1, 700)
                mismatch = 0
                if run_errors and rng.random() < 0.3:
                    mismatch = rng.choice([-1, 1]) * rng.randint(1, 40)
                block = run_block(values, random_runs(rng, descriptor, values, runs, mismatch))
            else:
                width = rng.choice(DELTA_WIDTHS)
                limit = (budget - 1) * 64 // width if width else 4096
                groups = min(12, limit // 64)
                if groups < 1:
                    break
                values = 64 * rng.randint(1, groups) if not last else rng.randint(1, min(700, limit))
                base = straddling_base(rng, descriptor, values, width) if width < 24 else rng.getrandbits(32)
                block = delta_block(base, width, random_deltas(rng, values, width))
            if len(block) > budget:
                break
            budget -= len(block)
            blocks.append(block)
        if len(blocks) == block_count:
            return data_page(column, blocks)


def half_descriptor(rng, signed):
    if signed:
        low = -rng.randint(1000, 100000)
        return model.Descriptor(lo=low & MASK32, hi=(low + rng.randint(2000, 200000)) & MASK32, signed=True)
    low = rng.randint(0, 0xC000_0000)
    return model.Descriptor(lo=low, hi=low + rng.randint(0x1000, 0x3FFF_FFFF), signed=False)


def descriptor_packet(entries):
    return config_packet([descriptor_word(column, d.lo, d.hi, d.signed) for column, d in entries])


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class Run:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = model.Engine()
        self.words = []
        self.lines = []
        self.notes = {}

    # stream

    def send(self, words, event_at=None):
        outcome = self.engine.packet(words)
        for index, word in enumerate(words):
            flags = WORD_LAST if index == len(words) - 1 else 0
            if index == event_at:
                flags |= WORD_EVENT
            self.words.append((flags, word))
        for beat in outcome.beats:
            self.beat(beat, outcome, len(words))
        self.notes[outcome.kind] = self.notes.get(outcome.kind, 0) + 1
        return outcome

    def beat(self, beat, outcome, words=0):
        control = (BEAT_LAST if beat.last else 0) | (BEAT_ERROR if beat.error else 0)
        if beat.last and outcome.page is not None:
            control |= min(words, 0xFFF) << BEAT_WORDS_SHIFT | outcome.page.clipped << BEAT_ROWS_SHIFT
        self.lines.append((control, beat.data))

    def pause(self):
        flags, word = self.words[-1]
        self.words[-1] = (flags | WORD_PAUSE, word)

    def sync(self):
        self.lines.append((BEAT_MARKER, MARKER_SYNC | self.engine.discards << 16))

    def stop(self):
        self.pause()
        self.sync()

    def cut(self):
        """Core reset: what is in flight is lost and the model starts afresh."""
        self.engine.reset()
        self.lines.append((BEAT_MARKER, MARKER_CUT))

    # files

    def write(self, lanes):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        packet_lines = [f"{flags:01x}{word:064x}" for flags, word in self.words]
        packet_lines.append(f"{WORD_END:01x}{0:064x}")
        expected_lines = [f"{control:08x}{data:032x}" for control, data in self.lines]
        expected_lines.append(f"{BEAT_END:08x}{lanes | self.engine.discards << 16:032x}")
        write_hex(folder / "packets.hex", "page words and flags", packet_lines)
        write_hex(folder / "expected.hex", "expected beats and markers", expected_lines)
        beats = sum(1 for control, _ in self.lines if not control & BEAT_MARKER)
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(self.notes.items()))
        print(f"{self.name:14s} {len(self.words):5d} words {beats:5d} beats  ({summary})")


def write_hex(path, description, lines):
    rule = "// " + "=" * 76
    banner = [rule, f"// {path.name}", f"// Generated by tests/gen_cases.py: {description}", rule]
    path.write_text("\n".join(banner + lines) + "\n")


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def block_size(lanes, width, blocks_per_page):
    """Largest block that is a multiple of 64 and LANES and fits the page."""
    step = 64 * lanes // gcd(64, lanes)
    fits = ((QUARTER_LIMIT - 4) // blocks_per_page - 1) * 64 // width
    size = fits // step * step
    return size if size else fits // 64 * 64


def gcd(a, b):
    while b:
        a, b = b, a % b
    return a


def workload(lanes):
    run = Run("workload", 1)
    descriptor = model.Descriptor(lo=-3000 & MASK32, hi=3000, signed=True)
    run.send(descriptor_packet([(3, descriptor)]))
    size = block_size(lanes, 5, 4)
    for _ in range(24):
        blocks = []
        for _ in range(4):
            base = run.rng.randint(-8900, -3100) & MASK32
            blocks.append(delta_block(base, 5, random_deltas(run.rng, size, 5)))
        run.send(data_page(3, blocks))
    run.stop()

    # every block kind after the measured window, and traffic after MBIST
    block_mix(run, 12)
    run.stop()
    for _ in range(2):
        run.send(random_page(run.rng, 3, descriptor))
    run.stop()
    return run


# ----------------------------------------------------------------------------
# Exact-value blocks
# ----------------------------------------------------------------------------

# With lo = hi the predicate selects a single value, so a row that decodes
# off by any amount reads 0 where 1 was expected. These blocks land on that
# value at chosen rows.
TARGET = 0x5A3C_96E1
EXACT = model.Descriptor(lo=TARGET, hi=TARGET)


def landing_base(deltas, row):
    """Base that puts the given row of a delta block exactly on TARGET."""
    return (TARGET - sum(deltas[:row + 1])) & MASK32


def dense_deltas(rng, count):
    """Deltas at b = 32 whose values land on TARGET at about half the rows."""
    deltas = []
    value = TARGET
    for _ in range(count):
        following = TARGET if rng.random() < 0.5 else rng.getrandbits(32)
        deltas.append((following - value) & MASK32)
        value = following
    return deltas


def wrap_deltas(rng, width, count):
    """Wide deltas that pass 2^32 and come back to TARGET every few rows."""
    deltas = []
    while len(deltas) < count:
        left = 1 << 32
        while left >= 1 << width:
            step = rng.randint(1 << (width - 1), (1 << width) - 1)
            deltas.append(step)
            left -= step
        deltas.append(left)
    return deltas[:count]


def exact_block(rng, width, count, pattern):
    """A delta block whose rows land on TARGET where the pattern puts them."""
    if pattern == "zero" or width == 0:
        return delta_block(TARGET, width, [0] * count)
    if pattern == "ones":
        deltas = [(1 << width) - 1] * count
        return delta_block(landing_base(deltas, count - 1), width, deltas)
    if width == 32:
        return delta_block(TARGET, width, dense_deltas(rng, count))
    if width >= 28:
        return delta_block(TARGET, width, wrap_deltas(rng, width, count))
    deltas = random_deltas(rng, count, width)
    if pattern == "late":
        row = rng.randint(count // 2, count - 1)
    else:
        row = rng.randint(0, count // 2)
    return delta_block(landing_base(deltas, row), width, deltas)


def exact_runs(rng, total, count):
    """count runs over total rows, most of them on TARGET."""
    cuts = sorted(rng.randint(0, total) for _ in range(count - 1))
    lengths = [high - low for low, high in zip([0] + cuts, cuts + [total])]
    values = [TARGET if rng.random() < 0.8 else rng.choice([TARGET - 1, TARGET + 1, rng.getrandbits(32)])
              for _ in lengths]
    return [(value & MASK32, length) for value, length in zip(values, lengths)]


def quarters(blocks):
    return sum(len(block) for block in blocks)


# Every page here holds a multiple of four blocks of nonzero value count, so
# each partition gets the same share of every page.

EXACT_PATTERNS = ["late", "zero", "early", "ones"]


def width_sweep(run, column):
    """Four pages at every width, each pattern reaching every partition."""
    rng = run.rng
    for width in range(33):
        words = max(1, min(4, 62 // width)) if width else 4
        for turn in range(4):
            blocks = []
            for index in range(4):
                pattern = EXACT_PATTERNS[(index + turn) % 4]
                count = 64 * (words if pattern in ("late", "early") else 1)
                if index == 3:
                    count -= rng.randint(0, 63)
                blocks.append(exact_block(rng, width, count, pattern))
            run.send(data_page(column, blocks))
    for _ in range(4):
        run.send(data_page(column, [exact_block(rng, 32, 64, "late") for _ in range(4)]))


SHORT_PATTERNS = ["none", "zero length", "inside", "boundary", "far", "over", "trailing", "exact"]


def short_run_block(rng, pattern, values):
    """A run block whose lengths fall short of, pass or meet its value count."""
    number = rng.randint(3, 40)
    if pattern == "none":
        return run_block(values, [])
    if pattern == "zero length":
        return run_block(values, [(TARGET, 0)] * number)
    if pattern == "inside":
        total = values - rng.randint(1, (values - 1) % 64 + 1)
    elif pattern == "boundary":
        total = 64 * rng.randint(0, (values - 1) // 64)
    elif pattern == "far":
        total = rng.randint(1, 40)
    elif pattern == "over":
        total = values + rng.randint(65, 300)
    else:
        total = values
    runs = exact_runs(rng, total, number)
    if pattern == "trailing":
        runs += [(TARGET, 0)] * rng.randint(1, 5)
    return run_block(values, runs)


def short_runs(run, column):
    """Run blocks that end short, long and exact, each kind in every partition."""
    rng = run.rng
    for turn in range(len(SHORT_PATTERNS)):
        blocks = []
        for index in range(4):
            values = 64 * rng.randint(2, 6)
            if index == 3:
                values -= rng.randint(0, 63)
            blocks.append(short_run_block(rng, SHORT_PATTERNS[(index + turn) % len(SHORT_PATTERNS)], values))
        run.send(data_page(column, blocks))


def slow_block(rng):
    """A block that decodes far slower than the link brings it."""
    kind = rng.random()
    if kind < 0.4:
        return exact_block(rng, 0, 64 * rng.randint(8, 24), "zero")
    if kind < 0.7:
        return exact_block(rng, 1, 64 * rng.randint(8, 16), rng.choice(["late", "early"]))
    count = 64 * rng.randint(2, 4)
    return run_block(count, exact_runs(rng, count, rng.randint(24, 40)))


def middle_block(rng):
    """A short block with a payload of several quarters, or a few runs."""
    if rng.random() < 0.2:
        count = 64 * rng.randint(1, 2)
        return run_block(count, exact_runs(rng, count, rng.randint(1, 4)))
    return exact_block(rng, rng.choice([0, 3, 5, 8, 13, 32]), 64, rng.choice(EXACT_PATTERNS))


def tiny_block(rng):
    """One or two payload quarters, few enough to follow a falling blk_ready."""
    return exact_block(rng, rng.choice([1, 2]), 64, rng.choice(EXACT_PATTERNS))


# Each partition gets a slow block and two short ones behind it on every
# page, and the short ones arrive whole while the slow one still decodes.
def queued_blocks(run, column, pages=12):
    """Short blocks whose headers and payload counts wait behind a slow block."""
    rng = run.rng
    for _ in range(pages):
        while True:
            blocks = [slow_block(rng) for _ in range(4)]
            blocks += [middle_block(rng) for _ in range(4)]
            blocks += [tiny_block(rng) for _ in range(4)]
            if quarters(blocks) <= QUARTER_LIMIT - 4:
                break
        run.send(data_page(column, blocks))


# ----------------------------------------------------------------------------
# Run and mixed blocks
# ----------------------------------------------------------------------------

def blocks_run():
    run = Run("blocks", 2)
    rng = run.rng
    table = [(column, half_descriptor(rng, signed=column % 2 == 1)) for column in range(8)]
    run.send(descriptor_packet(table))

    for group in range(3):
        for _ in range(10):
            column, descriptor = rng.choice(table)
            run.send(random_page(rng, column, descriptor, run_errors=group > 0))
        run.stop()

    # directed: run lengths short, long, zero-length runs, values at the bounds
    column, descriptor = table[1]
    lo, hi = descriptor.lo, descriptor.hi
    bounds = [(lo, 3), (lo - 1 & MASK32, 2), (hi, 0), (hi, 5), (hi + 1 & MASK32, 4), (lo, 0), (lo, 50)]
    run.send(data_page(column, [run_block(64, bounds)]))
    run.send(data_page(column, [run_block(128, bounds), run_block(64, [(lo, 64)])]))
    run.send(data_page(column, [run_block(192, [(hi, 100), (hi + 1 & MASK32, 100)])]))
    run.send(data_page(column, [run_block(64, [(lo, 64)]), run_block(100, [(hi, 60), (lo, 2)])]))
    run.send(data_page(column, [run_block(64, [])]))

    # directed: b = 32 wrapping modulo 2^32, b = 0, b = 1
    deltas = [MASK32, 1, 0x8000_0000, 0x8000_0000, 2] + random_deltas(rng, 59, 32)
    run.send(data_page(0, [delta_block(0xFFFF_FFF0, 32, deltas)]))
    run.send(data_page(2, [delta_block(table[2][1].lo, 0, [0] * 640), delta_block(table[2][1].lo - 1, 0, [0] * 65)]))
    run.send(data_page(4, [delta_block(table[4][1].lo - 40, 1, random_deltas(rng, 100, 1))]))
    run.stop()

    # exact values at every width, short runs and queued small blocks
    run.send(descriptor_packet([(12, EXACT)]))
    width_sweep(run, 12)
    run.stop()
    short_runs(run, 12)
    run.stop()
    queued_blocks(run, 12)
    run.stop()
    empty_run_blocks(run)
    run.stop()
    return run


# An empty run block is retired without being sent, and its run lengths
# must still add up to 0. Each page puts it between a delta block of 64
# values and one of 79, and column 0 holds its reset descriptor.
def empty_run_blocks(run):
    run.send(descriptor_packet([(0, model.Descriptor())]))
    head = delta_block(7, 2, [1] * 64)
    tail = delta_block(9, 3, [0] * 79)
    middle = [
        [(5, 1)],
        [(5, 37)],
        [(5, 100)],
        [(5, 0)] * 3,
        [(5, 0)] * 4 + [(5, 20)],
        [(5, 0)] * 12,
        [(5, 0)] * 11 + [(5, 1)],
        [(5, 0)] * 5 + [(6, 3)] + [(5, 0)] * 6,
    ]
    for runs in middle:
        run.send(data_page(0, [head, run_block(0, runs), tail]))

    # first and last in the page
    run.send(data_page(0, [run_block(0, [(5, 2)]), head, tail]))
    run.send(data_page(0, [head, delta_block(9, 3, [0] * 64), run_block(0, [(5, 2)])]))
    run.send(data_page(0, [run_block(0, [(5, 0)] * 2), head, delta_block(9, 3, [0] * 64), run_block(0, [(5, 0)])]))


# The partition's own sign-off runs the workload alone, so the workload ends
# with a sample of the blocks run: wide and narrow widths, every run-length
# pattern, queued blocks and random pages with run errors. A long last block
# ends one row past a bitmap word.
MIX_WIDTHS = [0, 1, 3, 13, 17, 29, 32]


def block_mix(run, column):
    rng = run.rng
    run.send(descriptor_packet([(column, EXACT)]))
    for turn, width in enumerate(MIX_WIDTHS):
        words = max(1, min(4, 62 // width)) if width else 4
        blocks = []
        for index in range(4):
            pattern = EXACT_PATTERNS[(index + turn) % 4]
            count = 64 * (words if pattern in ("late", "early") else 1)
            if index == 3:
                count -= 63 if count > 64 else rng.randint(1, 63)
            blocks.append(exact_block(rng, width, count, pattern))
        run.send(data_page(column, blocks))
    short_runs(run, column)
    queued_blocks(run, column, pages=6)
    descriptor = half_descriptor(rng, signed=True)
    run.send(descriptor_packet([(column + 1, descriptor)]))
    for _ in range(6):
        run.send(random_page(rng, column + 1, descriptor, run_errors=True))


# ----------------------------------------------------------------------------
# Configuration packets between pages
# ----------------------------------------------------------------------------

def config_run():
    run = Run("config", 3)
    rng = run.rng

    def page(column):
        return signed_page(rng, column, 256)

    # defaults select every row
    run.send(page(2))
    run.send(page(9))

    # change between back-to-back pages, unsigned then signed
    run.send(descriptor_packet([(2, model.Descriptor(lo=0, hi=0x7FFF_FFFF))]))
    run.send(page(2))
    for _ in range(3):
        run.send(page(4))
    run.send(descriptor_packet([(4, model.Descriptor(lo=-100 & MASK32, hi=100, signed=True))]))
    for _ in range(3):
        run.send(page(4))
    run.send(descriptor_packet([(4, model.Descriptor(lo=-100 & MASK32, hi=100, signed=False))]))
    run.send(page(4))
    run.stop()

    # later write wins, empty range, single value, zero descriptors
    run.send(descriptor_packet([(6, model.Descriptor(lo=5, hi=10)),
                                (7, model.Descriptor(lo=10, hi=5)),
                                (6, model.Descriptor(lo=-5 & MASK32, hi=5, signed=True)),
                                (8, model.Descriptor(lo=77, hi=77))]))
    run.send(page(6))
    run.send(page(7))
    run.send(data_page(8, [run_block(64, [(76, 10), (77, 20), (78, 34)])]))
    run.send(config_packet([]))
    run.send(page(6))
    run.stop()

    # bad configuration packets leave the table alone
    good = descriptor_word(6, 0, MASK32)
    run.send(config_packet([good, good], count=3))
    run.send(config_packet([good, good, good], count=1))
    run.send(config_packet([descriptor_word(6, 0, MASK32, extra=1 << 5)]))
    run.send(config_packet([descriptor_word(6, 0, MASK32, extra=1 << 63)]))
    run.send(config_packet([descriptor_word(6, 0, MASK32, extra=1 << 128)]))
    run.send(config_packet([good, descriptor_word(6, 0, MASK32, extra=1 << 255)]))
    run.send(page(6))

    # header faults of a configuration packet are discards
    run.send([header_word(model.KIND_CONFIG, column=6, blocks=1), good])
    run.send([header_word(model.KIND_CONFIG, rows=1, blocks=1), good])
    run.send([header_word(model.KIND_CONFIG, blocks=1, extra=1 << 48), good])
    run.send(page(6))
    run.stop()

    # every column with a fresh table, then pages over all of them
    table = [(column, half_descriptor(rng, signed=rng.random() < 0.5)) for column in range(16)]
    run.send(descriptor_packet(table))
    for column in rng.sample(range(16), 16):
        run.send(signed_page(rng, column, 320, table[column][1]))
    run.stop()
    return run


def signed_page(rng, column, count, descriptor=None):
    """Run and delta blocks with values around zero and the descriptor's bounds."""
    if descriptor is None:
        descriptor = model.Descriptor(lo=-100 & MASK32, hi=100, signed=True)
    around = random_runs(rng, descriptor, 128, 20)
    zero = model.Descriptor(lo=-60 & MASK32, hi=60)
    signs = random_runs(rng, zero, 64, 10)
    width = 8
    delta = delta_block(straddling_base(rng, descriptor, count - 192, width), width,
                        random_deltas(rng, count - 192, width))
    return data_page(column, [run_block(128, around), run_block(64, signs), delta])


# ----------------------------------------------------------------------------
# Malformed, empty and extreme packets
# ----------------------------------------------------------------------------

def malformed_run():
    run = Run("malformed", 4)
    rng = run.rng
    descriptor = model.Descriptor(lo=0x1000, hi=0x8000_0000)
    run.send(descriptor_packet([(1, descriptor)]))

    def delta(count, width=6):
        return delta_block(straddling_base(rng, descriptor, count, width), width, random_deltas(rng, count, width))

    def runs(count, number=8):
        return run_block(count, random_runs(rng, descriptor, count, number))

    # empty pages and empty blocks
    run.send(data_page(1, []))
    run.send(data_page(1, [delta(64), delta(0), delta(64), run_block(0, []), delta(64)]))
    run.send(data_page(1, [delta(0), run_block(0, [])]))
    run.send(data_page(1, [delta(64), delta(0, width=0), runs(64), run_block(0, [])]))
    run.send(data_page(1, [delta(64)], rows=0))
    run.send(data_page(1, [], rows=5))
    run.stop()

    # extreme widths and sizes
    run.send(data_page(1, [delta_block(0x1000, 0, [0] * 16384)]))
    big = [delta_block(0x0FFF, 0, [0] * 4096), run_block(8192, random_runs(rng, descriptor, 8192, 100)),
           delta(4096, width=1)]
    run.send(data_page(1, big))
    run.send(data_page(1, big, rows=20000))
    run.send(data_page(1, big + [delta(64)], rows=16448))
    run.send(data_page(1, [delta(64, width=32), delta(33, width=32)]))
    run.stop()

    # block faults: the walk stops at the failing block
    good = delta(128)
    faults = [
        data_page(1, [good, delta_block(0, 5, [0] * 64, header_width=33)]),
        data_page(1, [good, run_block(64, [(0x2000, 1)] * 129)]),
        data_page(1, [good, [block_header(3, 64, 2)] + [0] * 2, delta(64)]),
        data_page(1, [good, [block_header(model.BLOCK_DELTA, 64, 2, reserved=8)] + [0] * 2]),
        data_page(1, [good, [block_header(model.BLOCK_DELTA, 16385, 0)]], rows=16513),
        data_page(1, [good, delta(100), delta(64)]),
        data_page(1, [good, delta(64)], rows=150),
        data_page(1, [good, delta(64)], rows=260),
        data_page(1, [good, delta(64)], count=3),
        data_page(1, [good, [block_header(model.BLOCK_DELTA, 640, 32)] + [rng.getrandbits(64)] * 4], rows=768),
        data_page(1, [good, delta(64)])[:2],
    ]
    for words in faults:
        run.send(words)
    run.stop()

    # 64 words kept whole, 65 truncated, and longer packets
    edge = data_page(1, [delta(128)])
    run.send(edge + [0] * (64 - len(edge)))
    run.send(edge + [0] * (65 - len(edge)))
    long_blocks = [delta(64, width=32) for _ in range(9)]
    run.send(data_page(1, long_blocks))
    run.send(data_page(1, [delta(64)], fill_words=70))
    run.send(config_packet([descriptor_word(1, 0, 5)] * 70))
    bad = data_page(1, [delta(64)], fill_words=70)
    bad[0] ^= 1 << 7
    run.send(bad)
    run.send(data_page(1, [delta(128)]))
    run.stop()

    # discarded headers
    page = data_page(1, [delta(64)])
    for change in [1 << 0, 1 << 31, 1 << 48, 1 << 63, 1 << 80, 1 << 200, 1 << 255]:
        run.send([page[0] ^ change] + page[1:])
    for kind in (0, 3, 15):
        run.send([page[0] & ~(0xF << 32) | kind << 32] + page[1:])
    run.send([rng.getrandbits(256)])
    run.send(page)
    run.stop()

    # headers of 65,535 values behind a failing block, then error entries
    # that queue up behind a host that takes no beat
    huge = [[block_header(model.BLOCK_DELTA, 0xFFFF, 0)]] * 3
    run.send(data_page(1, [delta(192, width=32)] + huge, rows=256))
    run.send(data_page(1, [delta_block(0x1000, 0, [0] * 16320)] + huge, rows=16384))
    run.send(data_page(1, [delta(640)]))
    for bit in range(100, 108):
        run.send([page[0] ^ (1 << bit)] + page[1:])
    run.send(config_packet([descriptor_word(1, 0, 5)], count=2))
    run.send(page)
    run.stop()
    walk_stops_landing(run, delta)
    run.stop()
    return run


# Two blocks declared, the first failing, in a packet of 9 words, so that
# words still land after the walk has stopped, then a page of 2 words
def walk_stops_landing(run, delta):
    failing = [
        ([block_header(model.BLOCK_DELTA, 64, 2, reserved=8)] + [0] * 2, None),
        ([block_header(5, 64, 2)] + [0] * 2, None),
        ([block_header(model.BLOCK_DELTA, 0, 111)], None),
        (delta(64), 63),
    ]
    for block, rows in failing:
        words = data_page(1, [block, delta(64)], rows=rows)
        run.send(words + [0] * (9 - len(words)))
        run.send(data_page(1, [delta(64, width=2)]))


# ----------------------------------------------------------------------------
# Backpressure, page shapes and streaming rate
# ----------------------------------------------------------------------------

def backpressure_run():
    run = Run("backpressure", 5)
    rng = run.rng
    table = [(column, half_descriptor(rng, signed=column == 1)) for column in range(2)]
    run.send(descriptor_packet(table))
    for _ in range(3):
        for _ in range(8):
            column, descriptor = rng.choice(table)
            run.send(random_page(rng, column, descriptor))
        run.send(data_page(0, [run_block(16384, random_runs(rng, table[0][1], 16384, 120))]))
        run.stop()
    return run


def shape_pages(run, column, descriptor, blocks_per_page, count, width=5, size=None):
    size = size or 3072 // blocks_per_page
    for _ in range(count):
        blocks = [delta_block(straddling_base(run.rng, descriptor, size, width), width,
                              random_deltas(run.rng, size, width)) for _ in range(blocks_per_page)]
        run.send(data_page(column, blocks))
    run.stop()


def shapes_run():
    run = Run("shapes", 6)
    descriptor = model.Descriptor(lo=0x4000_0000, hi=0xC000_0000)
    run.send(descriptor_packet([(1, descriptor)]))
    for blocks_per_page in (1, 2, 3):
        shape_pages(run, 1, descriptor, blocks_per_page, 8)
    return run


def stream_size(width, blocks_per_page):
    """Largest equal blocks, each a multiple of 64 values, that fit one packet."""
    payload = (QUARTER_LIMIT - 4) // blocks_per_page - 1
    return payload * 64 // width // 64 * 64


# At b = 8 a partition is held to 64 / b values a cycle from LANES = 8 up,
# so the blocks need not be a multiple of LANES. Four blocks of 448 values
# make a 58-word page. After the measured stream, each partition in turn
# gets one slow block, and the stream pages behind it show the rate that
# the links regain.
def stream_b8_run():
    run = Run("stream_b8", 7)
    descriptor = model.Descriptor(lo=-20000 & MASK32, hi=20000, signed=True)
    run.send(descriptor_packet([(0, descriptor)]))
    shape_pages(run, 0, descriptor, 4, 16, width=8, size=stream_size(8, 4))
    for part in range(4):
        blocks = [delta_block(straddling_base(run.rng, descriptor, 256, 8), 8, random_deltas(run.rng, 256, 8))
                  for _ in range(4)]
        blocks[part] = run_block(1024, random_runs(run.rng, descriptor, 1024, 100))
        run.send(data_page(0, blocks))
        shape_pages(run, 0, descriptor, 4, 22, width=8, size=stream_size(8, 4))
    return run


# ----------------------------------------------------------------------------
# Pages walked while they land
# ----------------------------------------------------------------------------

def stream_page(run, column, descriptor, width=8, blocks_per_page=4):
    size = stream_size(width, blocks_per_page)
    blocks = [delta_block(straddling_base(run.rng, descriptor, size, width), width,
                          random_deltas(run.rng, size, width)) for _ in range(blocks_per_page)]
    return data_page(column, blocks)


# Every page shape that changes how headers reach the distributor while a
# page lands, between b = 8 stream pages that keep the links busy: headers
# taken from the write data, headers too close together to be taken there,
# blocks dealt before the page is open, a block or header past the end of a
# packet that is still landing, and a page behind a configuration packet or a
# discarded packet.
def landing_run():
    run = Run("landing", 13)
    rng = run.rng
    signed = model.Descriptor(lo=-20000 & MASK32, hi=20000, signed=True)
    narrow = model.Descriptor(lo=-3000 & MASK32, hi=9000, signed=True)
    table = [(0, signed), (1, half_descriptor(rng, signed=False))]
    run.send(descriptor_packet(table))

    def delta(count, width=8, descriptor=signed):
        return delta_block(straddling_base(rng, descriptor, count, width), width, random_deltas(rng, count, width))

    for _ in range(3):
        run.send(stream_page(run, 0, signed))

    # configuration packets between stream pages, one of them long enough
    # that the next page's first headers land before its walk starts
    run.send(descriptor_packet([(0, narrow)]))
    run.send(stream_page(run, 0, narrow))
    run.send(stream_page(run, 0, narrow))
    run.send(descriptor_packet([(column, narrow) for column in range(2, 10)] + [(0, signed)]))
    run.send(stream_page(run, 0, signed))

    # discarded packets between stream pages
    run.send([rng.getrandbits(256) for _ in range(3)])
    run.send(stream_page(run, 0, signed))
    run.send([rng.getrandbits(256)])
    run.send(stream_page(run, 0, signed))
    run.stop()

    # one block, unequal blocks with an empty one, run blocks, empty blocks
    # before each block, and headers sharing a word
    run.send(stream_page(run, 0, signed, blocks_per_page=1))
    run.send(data_page(0, [delta(128), delta(0), delta(896), delta(320)]))
    run.send(data_page(1, [run_block(640, random_runs(rng, table[1][1], 640, 30)), delta(1024, 5, table[1][1]),
                           run_block(300, random_runs(rng, table[1][1], 300, 12))]))
    run.send(stream_page(run, 0, signed))
    empty_first = []
    for size in (192, 64, 448, 130):
        empty_first += [delta(0), run_block(0, []), delta(size)]
    run.send(data_page(0, empty_first))
    run.send(data_page(0, [delta(64, 1), delta(64, 2), delta(128, 1), delta(64, 3), delta(512), delta(100)]))
    run.send(stream_page(run, 0, signed))
    run.send(stream_page(run, 0, signed, width=5))
    run.stop()

    # faults found while the page lands: a block past word 63 of a packet
    # cut at 64 words, a header whose word never comes, a failing header
    # behind blocks already dealt, rows that disagree, and a short packet
    run.send(data_page(0, [delta(64, 32) for _ in range(9)]))
    run.send(stream_page(run, 0, signed))
    run.send(data_page(0, [delta(448), delta(448)], count=4))
    run.send(data_page(0, [delta(448), delta(448), delta_block(0, 5, [0] * 64, header_width=40), delta(448)]))
    run.send(data_page(0, [delta(448), delta(448)], rows=1000))
    run.send(stream_page(run, 0, signed)[:30])
    run.send(stream_page(run, 0, signed))
    run.send(data_page(0, [delta(448) for _ in range(4)], fill_words=6))
    run.send(stream_page(run, 0, signed))
    run.stop()

    # single blocks far apart, so that each link reads alone
    for _ in range(4):
        run.send(stream_page(run, 0, signed, blocks_per_page=1))
    run.stop()

    # MBIST requested in the middle of the stream
    for index in range(16):
        words = stream_page(run, 0, signed)
        run.send(words, event_at=25 if index == 0 else None)
    run.stop()

    # core reset while a stream page lands, the source going on
    for _ in range(3):
        run.send(stream_page(run, 0, signed))
    packet = stream_page(run, 0, signed)
    reset_in_packet(run, packet, WORD_EVENT)
    for _ in range(4):
        run.send(stream_page(run, 0, model.Descriptor()))
    run.send(descriptor_packet([(0, signed)]))
    for _ in range(3):
        run.send(stream_page(run, 0, signed))
    run.stop()
    return run


# ----------------------------------------------------------------------------
# Latency pages
# ----------------------------------------------------------------------------

# layout.hex: flags, page, block, word, selection address, page word of the
# last delta and valid rows, a byte each, above the 64-bit bitmap word
LAYOUT_END = 0x1

LATENCY_WIDTH = 8


# Three empty blocks ahead of each block put its header in the last quarter of
# a page word. Every payload word then holds deltas of that block alone, and
# the last delta of each bitmap word sits in the last quarter to cross the link.
def latency_page(rng, column, descriptor, sizes):
    blocks = []
    for size in sizes:
        blocks += [delta_block(0, LATENCY_WIDTH, [])] * 3
        base = straddling_base(rng, descriptor, size, LATENCY_WIDTH)
        blocks.append(delta_block(base, LATENCY_WIDTH, random_deltas(rng, size, LATENCY_WIDTH)))
    words = data_page(column, blocks)
    assert len(set(words)) == len(words)
    return words


def last_delta_words(words):
    """(block, word, selection address, page word, rows) for each bitmap word of a page."""
    quarters = [(word >> (64 * q)) & model.MASK64 for word in words for q in range(4)]
    position = 4
    row = 0
    block_index = 0
    found = []
    for _ in range(model.Header.read(words[0]).blocks):
        block = model.BlockHeader.read(quarters[position])
        for word in range((block.values + 63) // 64):
            last_row = min(64 * word + 63, block.values - 1)
            quarter = position + 1 + ((last_row + 1) * block.width - 1) // 64
            found.append((block_index, word, row // 64 + word, quarter // 4, last_row - 64 * word + 1))
        if block.values:
            block_index += 1
        row += block.values
        position += 1 + block.payload_quarters()
    return found


class LatencyRun(Run):

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.layout = []
        self.pages = 0

    def page(self, words):
        outcome = self.send(words)
        for block, word, address, page_word, rows in last_delta_words(words):
            bitmap = (outcome.page.bitmap >> (64 * address)) & model.MASK64
            self.layout.append((self.pages, block, word, address, page_word, rows, bitmap))
        self.pages += 1

    def write(self, lanes):
        super().write(lanes)
        lines = [f"00{page:02x}{block:02x}{word:02x}{address:02x}{page_word:02x}{rows:02x}{bitmap:016x}"
                 for page, block, word, address, page_word, rows, bitmap in self.layout]
        lines.append(f"{LAYOUT_END:02x}{self.pages:02x}{0:026x}")
        write_hex(CASES / self.name / "layout.hex", "bitmap words and the page words of their last deltas", lines)


# One block alone on each partition, twice, then a page that keeps all four
# busy, its last block ending in a part word
def latency_run():
    run = LatencyRun("latency", 12)
    descriptor = model.Descriptor(lo=-20000 & MASK32, hi=20000, signed=True)
    run.send(descriptor_packet([(0, descriptor)]))
    for _ in range(8):
        run.page(latency_page(run.rng, 0, descriptor, [1024]))
    run.page(latency_page(run.rng, 0, descriptor, [448, 448, 448, 416]))
    return run


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

RESET_WORD = 20


def reset_packet(rng, descriptor):
    """A 40-word data page whose words from 21 on read like a configuration packet."""
    words = data_page(5, [delta_block(descriptor.lo, 32, random_deltas(rng, 64, 32))], fill_words=30)
    for index in range(10, RESET_WORD + 1):
        words[index] = rng.getrandbits(256)
    descriptors = [descriptor_word(column, 0x10, 0x20) for column in (5, 9)] * 9
    look_alike = header_word(model.KIND_CONFIG, blocks=len(descriptors), signature=SIGNATURE ^ 1)
    words[RESET_WORD + 1:] = [look_alike] + descriptors
    assert len(words) == 40
    return words


def check_tails(words):
    """Whichever word the engine takes first after the reset, the rest is one discard."""
    for start in range(10, len(words)):
        engine = model.Engine()
        outcome = engine.packet(words[start:])
        assert outcome.kind == "discard" and engine.discards == 1, start


def reset_in_packet(run, packet, flag):
    """A packet that a core reset cuts after RESET_WORD; the rest arrives after the reset."""
    check_tails(packet)
    for index, word in enumerate(packet):
        flags = WORD_LAST if index == len(packet) - 1 else 0
        run.words.append((flags | (flag if index == RESET_WORD else 0), word))
    run.cut()
    tail = run.engine.packet(packet[RESET_WORD + 1:])
    for beat in tail.beats:
        run.beat(beat, tail, len(packet) - RESET_WORD - 1)


def core_reset_run():
    run = Run("core_reset", 8)
    rng = run.rng
    narrow = model.Descriptor(lo=0x100, hi=0x1FF)
    signed = model.Descriptor(lo=-5 & MASK32, hi=300, signed=True)
    wide = model.Descriptor(lo=0x4000_0000, hi=0xBFFF_FFFF)

    def pages(columns, max_blocks=6):
        for column in columns:
            run.send(random_page(rng, column, narrow if column == 5 else signed, max_blocks=max_blocks))

    run.send(descriptor_packet([(5, narrow), (9, signed)]))
    pages((5, 9, 5))
    run.send([rng.getrandbits(256)])
    run.send([header_word(model.KIND_DATA, 5, 1, 64, signature=0)])
    run.stop()

    # source stops after word 20 and goes on with word 21 as the reset ends
    pages((5, 9, 5), max_blocks=3)
    reset_in_packet(run, reset_packet(rng, narrow), WORD_PAUSE)
    pages((5, 9, 5, 9))
    run.stop()

    # source goes on through the reset
    run.send(descriptor_packet([(5, narrow), (9, signed)]))
    pages((9, 5), max_blocks=3)
    reset_in_packet(run, reset_packet(rng, narrow), WORD_EVENT)
    pages((5, 9))
    run.stop()

    # reset at a packet boundary with pages in flight
    run.send(descriptor_packet([(5, wide)]))
    for _ in range(4):
        run.send(random_page(rng, 5, wide))
    run.pause()
    run.cut()
    for column in (5, 9):
        run.send(random_page(rng, column, wide))
    run.send(descriptor_packet([(9, wide)]))
    for _ in range(3):
        run.send(random_page(rng, 9, wide))
    run.stop()
    return run


# ----------------------------------------------------------------------------
# TAP reset and MBIST
# ----------------------------------------------------------------------------

def traffic(run, descriptor, count, column=0, event_page=None, dense=False):
    for index in range(count):
        if dense:
            blocks = [delta_block(straddling_base(run.rng, descriptor, 768, 5), 5, random_deltas(run.rng, 768, 5))
                      for _ in range(4)]
            words = data_page(column, blocks)
        else:
            words = random_page(run.rng, column, descriptor, max_blocks=4)
        run.send(words, event_at=len(words) // 2 if index == event_page else None)


def tap_reset_run():
    run = Run("tap_reset", 9)
    descriptor = half_descriptor(run.rng, signed=False)
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 16, event_page=3, dense=True)
    run.stop()
    return run


def mbist_run():
    run = Run("mbist", 10)
    descriptor = half_descriptor(run.rng, signed=True)
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 16, event_page=2, dense=True)
    run.stop()
    traffic(run, descriptor, 4)
    run.stop()
    run.cut()
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 4)
    run.stop()
    mbist_races(run)
    return run


# Counts of the bench's sweeps, one packet each
RACE_OFFSETS = 6
RACE_RESET_OFFSETS = 11
DROP_OFFSETS = 9
TORN_RESETS = 8 + 2 + 4


# A page or configuration packet whose word 0 meets an MBIST request. Column
# 0 selects no row, so March data in a bitmap shows, and each configuration
# packet changes every column, which a page on each column then reads.
def mbist_races(run):
    rng = run.rng
    run.send(descriptor_packet([(0, model.Descriptor(lo=5, hi=4))]))
    run.stop()
    for _ in range(RACE_OFFSETS):
        run.send(data_page(0, [delta_block(rng.getrandbits(32), 4, random_deltas(rng, 612, 4))]))
        run.stop()

    for index in range(RACE_OFFSETS):
        table = []
        for column in range(16):
            if (column + index) % 2:
                table.append((column, model.Descriptor(lo=5, hi=4)))
            else:
                low = 1 + (9 * column + 13 * index) % 100
                table.append((column, model.Descriptor(lo=low, hi=low + 10 + 3 * column)))
        run.send(descriptor_packet(table))
        run.stop()
        for column in range(16):
            run.send(data_page(column, [delta_block(0, 1, [1] * 158)]))
        run.stop()

    # offered from the first edge after a core reset, when every descriptor
    # selects all rows again, so the page's run lengths set its bitmap: they
    # cover 400 of its 612 rows and flag it
    for _ in range(RACE_RESET_OFFSETS):
        run.cut()
        run.send(data_page(0, [run_block(612, random_runs(rng, model.Descriptor(), 400, 30))]))
        run.stop()


def mbist_resets_run():
    run = Run("mbist_resets", 11)
    descriptor = half_descriptor(run.rng, signed=False)
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 4)
    run.stop()
    traffic(run, descriptor, 4)
    run.stop()
    run.cut()
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 4)
    run.stop()

    # request dropped while pages are in flight
    traffic(run, descriptor, 6, dense=True)
    run.stop()

    # one-beat pages held by the host while MBIST requests wait
    for _ in range(DROP_OFFSETS + 1):
        run.send(data_page(0, [delta_block(straddling_base(run.rng, descriptor, 100, 5), 5,
                                           random_deltas(run.rng, 100, 5))]))
        run.stop()

    # core resets at the status capture of a failing run, then traffic
    for _ in range(TORN_RESETS):
        run.cut()
    run.send(descriptor_packet([(0, descriptor)]))
    traffic(run, descriptor, 2)
    run.stop()
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def package_lanes():
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"no LANES in {PACKAGE}")
    return int(match[1])


def main():
    parser = argparse.ArgumentParser(description="write tests/cases from the reference model")
    parser.add_argument("--lanes", type=int, help="override the LANES read from the package")
    parser.add_argument("--only", nargs="+", metavar="CASE", help="write these cases and leave the others")
    arguments = parser.parse_args()
    lanes = arguments.lanes or package_lanes()
    builders = {
        "workload": lambda: workload(lanes),
        "blocks": blocks_run,
        "config": config_run,
        "malformed": malformed_run,
        "backpressure": backpressure_run,
        "shapes": shapes_run,
        "stream_b8": stream_b8_run,
        "landing": landing_run,
        "core_reset": core_reset_run,
        "tap_reset": tap_reset_run,
        "mbist": mbist_run,
        "mbist_resets": mbist_resets_run,
        "latency": latency_run,
    }
    names = arguments.only or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"no case named {', '.join(unknown)}")
    for name in names:
        builders[name]().write(lanes)


if __name__ == "__main__":
    main()
