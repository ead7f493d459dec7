# ============================================================================
# fogbank_model.py
# Reference model of the engine at its ports
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------

SIGNATURE = 0xFBDF_E001

KIND_DATA = 1
KIND_CONFIG = 2

BLOCK_DELTA = 1
BLOCK_RUN = 2

MAX_WORDS = 64
MAX_ROWS = 16384
MAX_VALUES = 16384
MAX_WIDTH = 32
MAX_RUNS = 128
BEAT_BITS = 128
DISCARD_LIMIT = 0xFFFF

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed32(value):
    return value - (1 << 32) if value & 0x8000_0000 else value


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    lo: int = 0
    hi: int = MASK32
    signed: bool = False

    def selects(self, value):
        if self.signed:
            return signed32(self.lo) <= signed32(value) <= signed32(self.hi)
        return self.lo <= value <= self.hi


@dataclass
class Beat:
    data: int
    last: bool
    error: bool


@dataclass
class Page:
    """What one data page produced, for the generator's reports."""
    rows: int
    clipped: int
    bitmap: int
    malformed: bool
    blocks_sent: int = 0
    reasons: list = field(default_factory=list)


@dataclass
class Outcome:
    """What one packet did: its beats and how it was read."""
    kind: str
    beats: list
    page: Page = None


# ----------------------------------------------------------------------------
# Header fields
# ----------------------------------------------------------------------------

@dataclass
class Header:
    signature: int
    kind: int
    column: int
    blocks: int
    rows: int
    reserved: bool

    @classmethod
    def read(cls, word):
        reserved = bits(word, 63, 48) != 0 or (word >> 80) != 0
        return cls(bits(word, 31, 0), bits(word, 35, 32), bits(word, 39, 36),
                   bits(word, 47, 40), bits(word, 79, 64), reserved)

    def is_header(self):
        if self.signature != SIGNATURE or self.reserved:
            return False
        if self.kind == KIND_DATA:
            return True
        if self.kind == KIND_CONFIG:
            return self.column == 0 and self.rows == 0
        return False


@dataclass
class BlockHeader:
    base: int
    values: int
    width: int
    kind: int
    reserved: int

    @classmethod
    def read(cls, quarter):
        return cls(bits(quarter, 31, 0), bits(quarter, 47, 32), bits(quarter, 55, 48),
                   bits(quarter, 59, 56), bits(quarter, 63, 60))

    def payload_quarters(self):
        if self.kind == BLOCK_DELTA:
            return (self.values * self.width + 63) // 64
        return self.width


# ----------------------------------------------------------------------------
# Block evaluation
# ----------------------------------------------------------------------------

def delta_values(header, payload):
    stream = 0
    for index, quarter in enumerate(payload):
        stream |= quarter << (64 * index)
    mask = (1 << header.width) - 1
    total = header.base
    values = []
    for index in range(header.values):
        total = (total + ((stream >> (index * header.width)) & mask)) & MASK32
        values.append(total)
    return values


def run_values(header, payload):
    """Row values of a run block (None for an uncovered row) and its error flag."""
    values = []
    for quarter in payload:
        value = bits(quarter, 31, 0)
        length = bits(quarter, 46, 32)
        values.extend([value] * length)
    error = len(values) != header.values
    values = values[:header.values]
    values.extend([None] * (header.values - len(values)))
    return values, error


def block_bitmap(header, payload, descriptor):
    """Bitmap of one sent block, bit i for its row i, and its error flag."""
    if header.kind == BLOCK_DELTA:
        values, error = delta_values(header, payload), False
    else:
        values, error = run_values(header, payload)
    bitmap = 0
    for row, value in enumerate(values):
        if value is not None and descriptor.selects(value):
            bitmap |= 1 << row
    return bitmap, error


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# Words are plain integers (256-bit page words, 128-bit beats). The engine is
# modelled one packet at a time in stream order, without cycles.
class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: default descriptors, discard count cleared."""
        self.descriptors = [Descriptor() for _ in range(16)]
        self.discards = 0

    # stream level

    def run(self, stream):
        """Beats for a stream of (word, last) pairs; a trailing partial packet is left out."""
        beats, packet = [], []
        for word, last in stream:
            packet.append(word)
            if last:
                beats.extend(self.packet(packet).beats)
                packet = []
        return beats

    def packet(self, words):
        kept = words[:MAX_WORDS]
        truncated = len(words) > MAX_WORDS
        header = Header.read(kept[0])

        if not header.is_header():
            self.discards = min(self.discards + 1, DISCARD_LIMIT)
            return Outcome("discard", [error_beat()])
        if header.kind == KIND_CONFIG:
            return self.config(header, kept, len(words), truncated)
        return self.data_page(header, kept, truncated)

    # configuration packet

    def config(self, header, kept, length, truncated):
        descriptors = kept[1:]
        good = not truncated and length == 1 + header.blocks
        good = good and all(bits(word, 63, 5) == 0 and (word >> 128) == 0 for word in descriptors)
        if not good:
            return Outcome("bad config", [error_beat()])
        for word in descriptors:
            self.descriptors[bits(word, 3, 0)] = Descriptor(
                lo=bits(word, 95, 64), hi=bits(word, 127, 96), signed=bool(bits(word, 4, 4)))
        return Outcome("config", [])

    # data page

    def data_page(self, header, kept, truncated):
        clipped = min(header.rows, MAX_ROWS)
        page = Page(rows=header.rows, clipped=clipped, bitmap=0, malformed=False)
        if header.rows > MAX_ROWS:
            page.reasons.append("rows over limit")
        if truncated:
            page.reasons.append("truncated")

        quarters = [(word >> (64 * q)) & MASK64 for word in kept for q in range(4)]
        descriptor = self.descriptors[header.column]
        position = 4
        start = 0
        walked_all = True

        for index in range(header.blocks):
            reason = None
            block = None
            if position >= len(quarters):
                reason = "block header past packet end"
            else:
                block = BlockHeader.read(quarters[position])
                reason = block_fault(block, index, header.blocks, position, len(quarters), start, clipped)
            if reason:
                page.reasons.append(f"block {index}: {reason}")
                walked_all = False
                break

            payload = quarters[position + 1:position + 1 + block.payload_quarters()]
            if block.values > 0:
                bitmap, error = block_bitmap(block, payload, descriptor)
                page.bitmap |= bitmap << start
                page.blocks_sent += 1
            else:
                error = block.kind == BLOCK_RUN and run_values(block, payload)[1]
            if error:
                page.reasons.append(f"block {index}: run lengths disagree")
            start += block.values
            position += 1 + block.payload_quarters()

        if walked_all and start != header.rows:
            page.reasons.append("value counts disagree with rows")
        page.malformed = bool(page.reasons)
        return Outcome("data", page_beats(page), page)


def block_fault(block, index, blocks, position, quarter_count, start, clipped):
    if block.kind not in (BLOCK_DELTA, BLOCK_RUN) or block.reserved:
        return "kind or reserved bits"
    if block.kind == BLOCK_DELTA and block.width > MAX_WIDTH:
        return "width over 32"
    if block.kind == BLOCK_RUN and block.width > MAX_RUNS:
        return "run count over 128"
    if block.values > MAX_VALUES:
        return "value count over limit"
    if position + 1 + block.payload_quarters() > quarter_count:
        return "past packet end"
    if start + block.values > clipped:
        return "rows past page end"
    if index != blocks - 1 and block.values % 64:
        return "not a multiple of 64"
    return None


def error_beat():
    return Beat(0, True, True)


def page_beats(page):
    count = max(1, (page.clipped + BEAT_BITS - 1) // BEAT_BITS)
    beats = []
    for index in range(count):
        last = index == count - 1
        data = (page.bitmap >> (BEAT_BITS * index)) & MASK128
        beats.append(Beat(data, last, last and page.malformed))
    return beats
