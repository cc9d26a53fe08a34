# ============================================================================
# spr_model.py : reference model of the spr reconstruction unit
# ============================================================================

from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

KIND_CTU_START = 1
KIND_CU_HEADER = 2
KIND_LIST      = 3
KIND_STRINGS   = 4
KIND_UNMATCHED = 5
KIND_CTU_END   = 6

CAUSE_KIND       = 0
CAUSE_OVERRUN    = 1
CAUSE_INDEX      = 2
CAUSE_LIST       = 3
CAUSE_NOREF      = 4
CAUSE_CU         = 5
CAUSE_EARLY      = 6
CAUSE_INCOMPLETE = 7

CAUSE_NAMES = ("kind", "overrun", "index", "list",
               "noref", "cu", "early", "incomplete")

EQUAL_VALUE = 0
COPY_ABOVE  = 1

DEFINED       = 0x80
DEFINED_ENTRY = (DEFINED, DEFINED, DEFINED)
LIST_LIMIT    = 32
CTU_SIZE      = 64
BLOCK_SIZE    = 8
BEATS_PER_CTU = 768

COMPONENT_Y  = 0
COMPONENT_CB = 1
COMPONENT_CR = 2


class ModelError(Exception):
    pass


# ============================================================================
# Descriptor encoders
# ============================================================================

def _bits(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


def _descriptor(kind, fields, named_mask, reserved):
    return (kind << 60) | fields | (reserved & ~named_mask & ((1 << 60) - 1))


def encode_ctu_start(tag, width, height, reserved=0):
    fields = (_bits(tag, 5, "tag") << 55
              | _bits(width - 1, 3, "extent width") << 52
              | _bits(height - 1, 3, "extent height") << 49)
    return _descriptor(KIND_CTU_START, fields, 0x7FF << 49, reserved)


def encode_cu_header(x, y, width, height, reuse=0, new_count=0, reserved=0):
    fields = (_bits(x, 3, "x") << 57
              | _bits(y, 3, "y") << 54
              | _bits(width - 1, 3, "width") << 51
              | _bits(height - 1, 3, "height") << 48
              | _bits(reuse, 32, "reuse flags") << 16
              | _bits(new_count, 6, "new count") << 10)
    return _descriptor(KIND_CU_HEADER, fields, ((1 << 50) - 1) << 10, reserved)


def _entry_bits(entry):
    y, cb, cr = entry
    return _bits(y, 8, "Y") << 16 | _bits(cb, 8, "Cb") << 8 | _bits(cr, 8, "Cr")


def encode_list(first, second=(0, 0, 0), reserved=0):
    fields = _entry_bits(first) << 24 | _entry_bits(second)
    return _descriptor(KIND_LIST, fields, (1 << 48) - 1, reserved)


def equal_value(length, index):
    return (EQUAL_VALUE, length, index)


def copy_above(length, index=0):
    return (COPY_ABOVE, length, index)


def encode_string_field(string):
    kind, length, index = string
    return (_bits(kind, 1, "string type") << 17
            | _bits(length - 1, 12, "string length") << 5
            | _bits(index, 5, "list index"))


def encode_strings(strings, reserved=0, count=None):
    # An explicit count lets a test build the malformed count of zero.
    if count is None:
        count = len(strings)
    if len(strings) > 3:
        raise ValueError("at most three strings fit in a descriptor")
    fields = _bits(count, 2, "string count") << 58
    named = 0x3 << 58
    for slot, string in enumerate(strings):
        shift = 40 - 18 * slot
        fields |= encode_string_field(string) << shift
        named |= ((1 << 18) - 1) << shift
    return _descriptor(KIND_STRINGS, fields, named, reserved)


def encode_unmatched(count, reserved=0):
    fields = _bits(count - 1, 12, "pixel count") << 48
    return _descriptor(KIND_UNMATCHED, fields, 0xFFF << 48, reserved)


def encode_ctu_end(reserved=0):
    return _descriptor(KIND_CTU_END, 0, 0, reserved)


def encode_bad_kind(kind, reserved=0):
    if kind in range(KIND_CTU_START, KIND_CTU_END + 1):
        raise ValueError(f"kind {kind} is defined")
    return (_bits(kind, 4, "kind") << 60) | (reserved & ((1 << 60) - 1))


def encode_pixel(entry, reserved=0):
    return (_bits(reserved, 8, "reserved") << 24) | _entry_bits(entry)


# ============================================================================
# Unit state
# ============================================================================

@dataclass
class CodingUnit:
    x: int
    y: int
    width: int
    height: int
    rejected: bool
    position: int = 0

    @property
    def size(self):
        return self.width * self.height

    @property
    def open(self):
        return not self.rejected and self.position < self.size

    def locate(self, position):
        row, column = divmod(position, self.width)
        if row % 2:
            column = self.width - 1 - column
        return self.x + column, self.y + row


@dataclass
class Ctu:
    tag: int
    slot: int
    extent_width: int
    extent_height: int
    claimed: set = field(default_factory=set)
    luma: list = field(default_factory=lambda: [[DEFINED] * 64 for _ in range(64)])
    chroma: list = field(default_factory=lambda: [[[DEFINED] * 32 for _ in range(32)]
                                                  for _ in range(2)])

    @property
    def extent(self):
        return {(bx, by) for bx in range(self.extent_width)
                for by in range(self.extent_height)}

    def inside_extent(self, bx, by):
        return bx < self.extent_width and by < self.extent_height


@dataclass
class ListRebuild:
    base: list
    count: int
    entries: list = field(default_factory=list)


@dataclass
class Write:
    """One sample position written, in scan order, for the latency schedule."""
    index: int
    cu: CodingUnit
    position: int
    x: int
    y: int
    slot: int
    pixel: object
    start: bool
    entry: tuple


@dataclass
class Result:
    beats: list
    cause: int
    error_count: int
    ctu_count: int
    ctu_starts: int
    pixels_used: int
    words: list
    trace: list


# ============================================================================
# Reference model
# ============================================================================

class SprModel:

    def __init__(self, record_words=False):
        self.record_words = record_words
        self.entries = []
        self.rebuild = None
        self.ctu = None
        self.cu = None
        self.next_slot = 0
        self.closed_by_cu = False
        self.cause = 0
        self.error_count = 0
        self.ctu_count = 0
        self.ctu_starts = 0
        self.beats = []
        self.words = {}
        self.trace = []
        self.starting = False
        self.pixels = iter(())
        self.pixels_used = 0
        self.index = 0
        self.descriptor_kind = 0
        self.unit = 0

    # ------------------------------------------------------------------
    # Error bookkeeping
    # ------------------------------------------------------------------

    def raise_cause(self, cause):
        self.unit |= 1 << cause

    def settle(self):
        self.error_count += bin(self.unit).count("1")
        self.cause |= self.unit
        self.unit = 0

    # ------------------------------------------------------------------
    # Stream entry
    # ------------------------------------------------------------------

    def run(self, descriptors, pixels):
        self.pixels = iter(pixels)
        for index, descriptor in enumerate(descriptors):
            self.take(index, descriptor)
        return Result(beats=list(self.beats), cause=self.cause,
                      error_count=self.error_count, ctu_count=self.ctu_count,
                      ctu_starts=self.ctu_starts, pixels_used=self.pixels_used,
                      words=self.word_list(), trace=list(self.trace))

    def take(self, index, descriptor):
        self.index = index
        self.unit = 0
        kind = descriptor >> 60
        self.descriptor_kind = kind

        # Any other kind ends a list that is still short of entries.
        if kind != KIND_LIST and self.rebuild is not None:
            self.raise_cause(CAUSE_LIST)
            self.finish_list()

        handler = {
            KIND_CTU_START: self.ctu_start,
            KIND_CU_HEADER: self.cu_header,
            KIND_LIST:      self.list_entries,
            KIND_STRINGS:   self.strings,
            KIND_UNMATCHED: self.unmatched,
            KIND_CTU_END:   self.ctu_end,
        }.get(kind, self.bad_kind)
        handler(descriptor)
        self.settle()

    def next_pixel(self):
        try:
            beat = next(self.pixels)
        except StopIteration:
            raise ModelError(f"pixel stream ends inside the run of descriptor {self.index}")
        self.pixels_used += 1
        return (beat >> 16) & 0xFF, (beat >> 8) & 0xFF, beat & 0xFF

    # ------------------------------------------------------------------
    # Descriptor kinds
    # ------------------------------------------------------------------

    def bad_kind(self, descriptor):
        self.raise_cause(CAUSE_KIND)

    def ctu_start(self, descriptor):
        self.close_open_ctu()
        tag = (descriptor >> 55) & 0x1F
        width = ((descriptor >> 52) & 0x7) + 1
        height = ((descriptor >> 49) & 0x7) + 1
        self.ctu = Ctu(tag=tag, slot=self.next_slot,
                       extent_width=width, extent_height=height)
        self.next_slot ^= 1
        self.ctu_starts += 1
        self.cu = None
        self.closed_by_cu = False

    def ctu_end(self, descriptor):
        if self.ctu is None:
            # A CTU end right after a CTU that closed on its last CU is
            # taken as that CTU's end and raises nothing.
            if not self.closed_by_cu:
                self.raise_cause(CAUSE_KIND)
            self.closed_by_cu = False
            return
        self.close_open_ctu()
        self.closed_by_cu = False

    def cu_header(self, descriptor):
        x = (descriptor >> 57) & 0x7
        y = (descriptor >> 54) & 0x7
        width = ((descriptor >> 51) & 0x7) + 1
        height = ((descriptor >> 48) & 0x7) + 1
        reuse = (descriptor >> 16) & 0xFFFFFFFF
        new_count = (descriptor >> 10) & 0x3F

        self.fill_early()
        self.start_list(reuse, new_count)

        blocks = {(bx, by) for bx in range(x, x + width)
                  for by in range(y, y + height)}
        rejected = (self.ctu is None
                    or not all(self.ctu.inside_extent(bx, by) for bx, by in blocks)
                    or bool(blocks & self.ctu.claimed))
        if rejected:
            self.raise_cause(CAUSE_CU)
        else:
            self.ctu.claimed |= blocks
        self.cu = CodingUnit(x=x * BLOCK_SIZE, y=y * BLOCK_SIZE,
                             width=width * BLOCK_SIZE, height=height * BLOCK_SIZE,
                             rejected=rejected)

    def list_entries(self, descriptor):
        if self.rebuild is None:
            self.raise_cause(CAUSE_LIST)
            return
        for shift in (24, 0):
            if len(self.rebuild.entries) < self.rebuild.count:
                bits = (descriptor >> shift) & 0xFFFFFF
                self.rebuild.entries.append(((bits >> 16) & 0xFF, (bits >> 8) & 0xFF,
                                             bits & 0xFF))
        if len(self.rebuild.entries) == self.rebuild.count:
            self.finish_list()

    def strings(self, descriptor):
        count = (descriptor >> 58) & 0x3
        if count == 0:
            self.raise_cause(CAUSE_KIND)
            return
        self.settle()

        for slot in range(count):
            bits = (descriptor >> (40 - 18 * slot)) & ((1 << 18) - 1)
            kind = bits >> 17
            length = ((bits >> 5) & 0xFFF) + 1
            index = bits & 0x1F
            if kind == EQUAL_VALUE:
                self.equal_value_string(length, index)
            else:
                self.copy_above_string(length)
            self.settle()

    def unmatched(self, descriptor):
        count = ((descriptor >> 48) & 0xFFF) + 1
        written = self.claim_positions(count)
        for _ in range(written):
            entry = self.next_pixel()
            self.starting = True
            self.write_next(entry)
        for _ in range(count - written):
            self.next_pixel()
        self.after_string()

    # ------------------------------------------------------------------
    # Strings
    # ------------------------------------------------------------------

    def claim_positions(self, length):
        """Number of positions a string or run may write in the current CU."""
        if self.cu is None or (not self.cu.rejected and not self.cu.open):
            self.raise_cause(CAUSE_OVERRUN)
            return 0
        if self.cu.rejected:
            return 0
        left = self.cu.size - self.cu.position
        if length > left:
            self.raise_cause(CAUSE_OVERRUN)
            return left
        return length

    def equal_value_string(self, length, index):
        written = self.claim_positions(length)
        if written == 0:
            return
        if index < len(self.entries):
            entry = self.entries[index]
        else:
            self.raise_cause(CAUSE_INDEX)
            entry = DEFINED_ENTRY
        self.starting = True
        for _ in range(written):
            self.write_next(entry)
        self.after_string()

    def copy_above_string(self, length):
        written = self.claim_positions(length)
        self.starting = True
        for _ in range(written):
            x, y = self.cu.locate(self.cu.position)
            if y == self.cu.y and not self.reference_present(x):
                self.raise_cause(CAUSE_NOREF)
                self.write_next(DEFINED_ENTRY)
                continue
            luma = self.ctu.luma[y - 1][x]
            if x % 2 == 0 and y % 2 == 0:
                cb = self.ctu.chroma[0][y // 2 - 1][x // 2]
                cr = self.ctu.chroma[1][y // 2 - 1][x // 2]
            else:
                cb = cr = DEFINED
            self.write_next((luma, cb, cr))
        if written:
            self.after_string()

    def reference_present(self, x):
        if self.cu.y == 0:
            return False
        return (x // BLOCK_SIZE, self.cu.y // BLOCK_SIZE - 1) in self.ctu.claimed

    def after_string(self):
        if self.cu is not None and not self.cu.rejected and not self.cu.open:
            self.complete_cu()

    # ------------------------------------------------------------------
    # CU and CTU closing
    # ------------------------------------------------------------------

    def fill_early(self):
        if self.cu is None or not self.cu.open:
            return
        self.raise_cause(CAUSE_EARLY)
        while self.cu.open:
            self.write_next(DEFINED_ENTRY)
        self.complete_cu()

    def complete_cu(self):
        if self.ctu.claimed >= self.ctu.extent:
            self.close_ctu()
            self.closed_by_cu = True

    def close_open_ctu(self):
        self.fill_early()
        if self.ctu is None:
            return
        if not self.ctu.claimed >= self.ctu.extent:
            self.raise_cause(CAUSE_INCOMPLETE)
        self.close_ctu()

    def close_ctu(self):
        self.beats.extend(drain(self.ctu))
        self.ctu_count += 1
        self.ctu = None
        self.cu = None

    # ------------------------------------------------------------------
    # List rebuild
    # ------------------------------------------------------------------

    def start_list(self, reuse, new_count):
        if reuse >> len(self.entries):
            self.raise_cause(CAUSE_LIST)
        kept = [entry for index, entry in enumerate(self.entries) if reuse >> index & 1]
        if len(kept) + new_count > LIST_LIMIT:
            self.raise_cause(CAUSE_LIST)
        self.rebuild = ListRebuild(base=kept, count=new_count)
        if new_count == 0:
            self.finish_list()

    def finish_list(self):
        missing = self.rebuild.count - len(self.rebuild.entries)
        entries = self.rebuild.base + self.rebuild.entries + [DEFINED_ENTRY] * missing
        self.entries = entries[:LIST_LIMIT]
        self.rebuild = None

    # ------------------------------------------------------------------
    # Sample writes
    # ------------------------------------------------------------------

    def write_next(self, entry):
        x, y = self.cu.locate(self.cu.position)
        if self.record_words:
            self.trace.append(Write(self.index, self.cu, self.cu.position, x, y,
                                    self.ctu.slot, self.pixels_used - 1 if self.starting and
                                    self.descriptor_kind == KIND_UNMATCHED else None,
                                    self.starting, entry))
        self.starting = False
        self.cu.position += 1
        luma, cb, cr = entry
        self.ctu.luma[y][x] = luma
        self.record(luma_word(self.ctu.slot, x, y), x % 4, luma)
        if x % 2 or y % 2:
            return
        cx, cy = x // 2, y // 2
        self.ctu.chroma[0][cy][cx] = cb
        self.ctu.chroma[1][cy][cx] = cr
        self.record(chroma_word(self.ctu.slot, 0, cx, cy), cx % 4, cb)
        self.record(chroma_word(self.ctu.slot, 1, cx, cy), cx % 4, cr)

    def record(self, word, byte, value):
        if not self.record_words:
            return
        key = (self.index,) + word
        mask, data = self.words.get(key, (0, 0))
        self.words[key] = (mask | 1 << byte, data | value << (8 * byte))

    def word_list(self):
        return [key + value for key, value in self.words.items()]


# ============================================================================
# Sample buffer mapping and drain
# ============================================================================

def luma_word(slot, x, y):
    return slot * 4 + y % 4, (y // 4) << 4 | x // 4


def chroma_word(slot, component, cx, cy, lanes=4):
    # At 8 lanes each slot has a macro pair of its own, by chroma row parity
    if lanes > 4:
        return 8 + 2 * slot + cy % 2, (cy // 2) << 4 | component << 3 | cx // 4
    return 8 + cy % 4, slot << 7 | (cy // 4) << 4 | component << 3 | cx // 4


def beat_tag(tag, component, row, beat):
    return tag << 11 | component << 9 | row << 3 | beat


def drain(ctu):
    def luma_beat(row, beat):
        data = 0
        for byte in range(8):
            x = 8 * beat + byte
            value = ctu.luma[row][x] if (x // 8, row // 8) in ctu.claimed else DEFINED
            data |= value << (8 * byte)
        return beat_tag(ctu.tag, COMPONENT_Y, row, beat), data

    def chroma_beat(component, row, beat):
        data = 0
        for byte in range(8):
            cx = 8 * beat + byte
            claimed = (cx // 4, row // 4) in ctu.claimed
            value = ctu.chroma[component - 1][row][cx] if claimed else DEFINED
            data |= value << (8 * byte)
        return beat_tag(ctu.tag, component, row, beat), data

    beats = []
    for upper in range(0, 64, 2):
        for beat in range(8):
            beats.append(luma_beat(upper, beat))
            beats.append(luma_beat(upper + 1, beat))
    for upper in range(0, 32, 2):
        for component in (COMPONENT_CB, COMPONENT_CR):
            for beat in range(4):
                beats.append(chroma_beat(component, upper, beat))
                beats.append(chroma_beat(component, upper + 1, beat))
    return beats


def run_model(descriptors, pixels, record_words=False):
    return SprModel(record_words=record_words).run(descriptors, pixels)
