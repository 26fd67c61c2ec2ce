"""Reference model of the far-tier page compression engine.

Follows the Specification ("Line coding", "Packed image", "Slot classes and
allocation", "Latencies") and the Interface ("Completion format", "Freed-slot
format", "Page transfer").
"""

from collections import deque

WORD_BITS = 32
WORDS_PER_LINE = 16
WORDS_PER_BEAT = 4
LINE_BYTES = 64
LINES_PER_PAGE = 64
PAGE_BYTES = LINE_BYTES * LINES_PER_PAGE

DICTIONARY_DEPTH = 8

HEADER_BITS = 2
MODE_DICTIONARY = 0
MODE_BASE_DELTA = 1
MODE_RAW = 2

BASE_DELTA_LINE_BITS = HEADER_BITS + WORD_BITS + WORDS_PER_LINE * 8
RAW_LINE_BITS = HEADER_BITS + WORDS_PER_LINE * WORD_BITS

OFFSET_TABLE_BYTES = 128
PACKED_LIMIT_LINES = 56
SLOT_UNIT_BYTES = 512
SLOT_CLASSES = 8
RAW_CLASS = 7
FREE_LIST_DEPTH = 32
BASE_MODULUS = 1 << 31

OUTCOME_PACKED = 0
OUTCOME_RAW = 1
OUTCOME_NO_SLOT = 2
OUTCOME_DISABLED = 3
OUTCOME_NAMES = ("packed", "raw", "no slot", "disabled")

FREE_ACCEPTED = 0
FREE_OVERFLOW = 1
FREE_DISABLED = 2

# Specification, "Latencies"
LINE_TO_DRAIN_CYCLES = 291
ALLOCATION_LATENCY_CYCLES = 4

MASK32 = (1 << 32) - 1


def index_bits(depth):
    return max(1, (depth - 1).bit_length())


def line_words(line):
    return [(line >> (WORD_BITS * w)) & MASK32 for w in range(WORDS_PER_LINE)]


def words_line(words):
    value = 0
    for w, word in enumerate(words):
        value |= (word & MASK32) << (WORD_BITS * w)
    return value


# Dictionary

class Dictionary:
    def __init__(self, depth=DICTIONARY_DEPTH):
        self.depth = depth
        self.entries = []

    def find(self, word, shift):
        for number, entry in enumerate(self.entries):
            if (entry >> shift) == (word >> shift):
                return number
        return None

    def push(self, word):
        self.entries.insert(0, word)
        del self.entries[self.depth:]

    def code(self, word):
        """Code one word and update the dictionary as the coder does."""
        if word == 0:
            return ("zero",)
        number = self.find(word, 0)
        if number is not None:
            return ("full", number)
        number = self.find(word, 8)
        if number is not None:
            self.push(word)
            return ("upper24", number, word & 0xFF)
        number = self.find(word, 16)
        if number is not None:
            self.push(word)
            return ("upper16", number, word & 0xFFFF)
        self.push(word)
        return ("literal", word)


def code_fields(code, entry_bits):
    """Fields of one word code, in stream order, as (value, width)."""
    kind = code[0]
    if kind == "zero":
        return [(0, 1), (0, 1)]
    if kind == "full":
        return [(1, 1), (0, 1), (code[1], entry_bits)]
    if kind == "upper24":
        return [(1, 1), (1, 1), (0, 1), (code[1], entry_bits), (code[2], 8)]
    if kind == "upper16":
        return [(1, 1), (1, 1), (1, 1), (code[1], entry_bits), (code[2], 16)]
    return [(0, 1), (1, 1), (code[1], WORD_BITS)]


def signed_difference(word, base):
    difference = (word - base) & MASK32
    return difference - (1 << 32) if difference & (1 << 31) else difference


# Line coding

class LineCode:
    def __init__(self, mode, fields, sizes):
        self.mode = mode
        self.fields = fields
        self.sizes = sizes

    @property
    def bits(self):
        return sum(width for _, width in self.fields)


def code_line(dictionary, words):
    """Code one line: the smallest of dictionary, base-plus-delta and raw."""
    entry_bits = index_bits(dictionary.depth)
    dictionary_fields = [(MODE_DICTIONARY, HEADER_BITS)]
    for word in words:
        dictionary_fields += code_fields(dictionary.code(word), entry_bits)
    dictionary_bits = sum(width for _, width in dictionary_fields)

    base = words[0]
    deltas = [signed_difference(word, base) for word in words]
    base_delta_fields = None
    if all(-128 <= delta <= 127 for delta in deltas):
        base_delta_fields = [(MODE_BASE_DELTA, HEADER_BITS), (base, WORD_BITS)]
        base_delta_fields += [(delta & 0xFF, 8) for delta in deltas]

    raw_fields = [(MODE_RAW, HEADER_BITS)] + [(word, WORD_BITS) for word in words]

    sizes = {"dictionary": dictionary_bits,
             "base_delta": BASE_DELTA_LINE_BITS if base_delta_fields else None,
             "raw": RAW_LINE_BITS}

    # Ties go to dictionary, then base-plus-delta, then raw
    candidates = [(dictionary_bits, 0, MODE_DICTIONARY, dictionary_fields)]
    if base_delta_fields:
        candidates.append((BASE_DELTA_LINE_BITS, 1, MODE_BASE_DELTA, base_delta_fields))
    candidates.append((RAW_LINE_BITS, 2, MODE_RAW, raw_fields))
    _, _, mode, fields = min(candidates, key=lambda item: (item[0], item[1]))
    return LineCode(mode, fields, sizes)


# Bit stream

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, value, width):
        assert 0 <= value < (1 << width)
        self.value |= value << self.length
        self.length += width


class BitReader:
    def __init__(self, data, start_bit=0):
        self.value = int.from_bytes(data, "little")
        self.position = start_bit

    def read(self, width):
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


# Packed image

class PackedPage:
    def __init__(self, lines, depth=DICTIONARY_DEPTH):
        assert len(lines) == LINES_PER_PAGE
        self.lines = list(lines)
        self.depth = depth
        dictionary = Dictionary(depth)
        self.codes = [code_line(dictionary, line_words(line)) for line in lines]

        self.offsets = []
        stream = BitWriter()
        for code in self.codes:
            for value, width in code.fields:
                stream.append(value, width)
            self.offsets.append(stream.length)
        self.total_bits = stream.length

        table = b"".join(offset.to_bytes(2, "little") for offset in self.offsets)
        self.packed_lines = -(-(OFFSET_TABLE_BYTES * 8 + self.total_bits) // (LINE_BYTES * 8))
        stream_bytes = stream.value.to_bytes(-(-stream.length // 8), "little")
        self.full_image = table + stream_bytes

        if self.packed_lines <= PACKED_LIMIT_LINES:
            self.outcome = OUTCOME_PACKED
            self.slot_class = -(-self.packed_lines // 8) - 1
            padded = self.full_image.ljust(self.packed_lines * LINE_BYTES, b"\0")
            self.stored = [int.from_bytes(padded[k * LINE_BYTES:(k + 1) * LINE_BYTES], "little")
                           for k in range(self.packed_lines)]
        else:
            self.outcome = OUTCOME_RAW
            self.slot_class = RAW_CLASS
            self.stored = list(lines)

    @property
    def modes(self):
        return [code.mode for code in self.codes]

    @property
    def written_lines(self):
        return len(self.stored)


# Decoder

class DecodeError(Exception):
    pass


def decode_stream(image, depth=DICTIONARY_DEPTH):
    """Rebuild the 64 lines of a page from its packed image."""
    if len(image) < OFFSET_TABLE_BYTES:
        raise DecodeError("image shorter than the offset table")
    offsets = [int.from_bytes(image[2 * i:2 * i + 2], "little") for i in range(LINES_PER_PAGE)]
    entry_bits = index_bits(depth)
    dictionary = Dictionary(depth)
    reader = BitReader(image[OFFSET_TABLE_BYTES:])
    lines = []

    for i in range(LINES_PER_PAGE):
        start = offsets[i - 1] if i else 0
        if reader.position != start:
            raise DecodeError("line %d starts at bit %d, table says %d" % (i, reader.position, start))
        mode = reader.read(HEADER_BITS)
        words = []

        if mode == MODE_DICTIONARY:
            for _ in range(WORDS_PER_LINE):
                if reader.read(1) == 0:
                    if reader.read(1) == 0:
                        word = 0
                    else:
                        word = reader.read(WORD_BITS)
                        dictionary.push(word)
                elif reader.read(1) == 0:
                    number = reader.read(entry_bits)
                    if number >= len(dictionary.entries):
                        raise DecodeError("line %d: full match on empty entry %d" % (i, number))
                    word = dictionary.entries[number]
                else:
                    wide = reader.read(1)
                    number = reader.read(entry_bits)
                    if number >= len(dictionary.entries):
                        raise DecodeError("line %d: partial match on empty entry %d" % (i, number))
                    low_bits = 16 if wide else 8
                    low = reader.read(low_bits)
                    word = (dictionary.entries[number] >> low_bits << low_bits) | low
                    dictionary.push(word)
                words.append(word)

        elif mode in (MODE_BASE_DELTA, MODE_RAW):
            if mode == MODE_BASE_DELTA:
                base = reader.read(WORD_BITS)
                for _ in range(WORDS_PER_LINE):
                    delta = reader.read(8)
                    delta -= 256 if delta & 0x80 else 0
                    words.append((base + delta) & MASK32)
            else:
                words = [reader.read(WORD_BITS) for _ in range(WORDS_PER_LINE)]
            # The dictionary follows every word of the page, whatever the line's mode
            for word in words:
                dictionary.code(word)

        else:
            raise DecodeError("line %d: header value %d" % (i, mode))

        if reader.position != offsets[i]:
            raise DecodeError("line %d ends at bit %d, table says %d" % (i, reader.position, offsets[i]))
        lines.append(words_line(words))

    end = OFFSET_TABLE_BYTES * 8 + reader.position
    padding = int.from_bytes(image, "little") >> end
    if padding:
        raise DecodeError("nonzero padding after the stream")
    return lines


def decode_stored(page):
    """Rebuild a page from what the engine writes into its slot."""
    if page.outcome == OUTCOME_RAW:
        return list(page.stored)
    image = b"".join(line.to_bytes(LINE_BYTES, "little") for line in page.stored)
    return decode_stream(image, page.depth)


def verify_page(page):
    """Decode both the stored form and the full stream; raise on any difference."""
    for name, lines in (("stored", decode_stored(page)),
                        ("stream", decode_stream(page.full_image, page.depth))):
        for i, (got, want) in enumerate(zip(lines, page.lines)):
            if got != want:
                raise DecodeError("%s form: line %d differs" % (name, i))


# Slots and free lists

def slot_address(base, index):
    return ((base + index) % BASE_MODULUS) * SLOT_UNIT_BYTES


def free_word(lane, slot_class, index):
    assert 0 <= index < (1 << 26)
    return (index << 6) | (slot_class << 3) | lane


def decode_free_word(value):
    return value & 7, (value >> 3) & 7, value >> 6


class LaneFreeLists:
    def __init__(self):
        self.lists = [deque() for _ in range(SLOT_CLASSES)]

    def free(self, slot_class, index, enabled=True):
        if not enabled:
            return FREE_DISABLED
        if len(self.lists[slot_class]) >= FREE_LIST_DEPTH:
            return FREE_OVERFLOW
        self.lists[slot_class].append(index)
        return FREE_ACCEPTED

    def allocate(self, needed_class):
        for slot_class in range(needed_class, SLOT_CLASSES):
            if self.lists[slot_class]:
                return slot_class, self.lists[slot_class].popleft()
        return None

    def clear(self):
        for entries in self.lists:
            entries.clear()


# Completions

class Completion:
    def __init__(self, tag, lane, outcome, slot_class=0, address=0, lines=0):
        self.tag = tag
        self.lane = lane
        self.outcome = outcome
        self.slot_class = slot_class
        self.address = address
        self.lines = lines

    def encode(self):
        assert self.address % LINE_BYTES == 0 and self.address < (1 << 40)
        return (self.tag | self.lane << 8 | self.outcome << 11 | self.slot_class << 13
                | self.address << 16 | self.lines << 56)

    @classmethod
    def decode(cls, value):
        return cls(value & 0xFF, (value >> 8) & 7, (value >> 11) & 3, (value >> 13) & 7,
                   (value >> 16) & ((1 << 40) - 1), value >> 56)

    def __repr__(self):
        return "tag %d lane %d %s class %d addr 0x%x lines %d" % (
            self.tag, self.lane, OUTCOME_NAMES[self.outcome], self.slot_class,
            self.address, self.lines)


def complete_page(page, tag, lane, base, free_lists, enabled=True):
    """Allocate a slot for a coded page and give its completion and writes."""
    if not enabled:
        return Completion(tag, lane, OUTCOME_DISABLED), []
    slot = free_lists.allocate(page.slot_class)
    if slot is None:
        return Completion(tag, lane, OUTCOME_NO_SLOT, page.slot_class), []
    slot_class, index = slot
    address = slot_address(base, index)
    completion = Completion(tag, lane, page.outcome, slot_class, address, page.written_lines)
    writes = [(address + k * LINE_BYTES, data) for k, data in enumerate(page.stored)]
    return completion, writes


# Latencies

def line_to_drain_cycles():
    return LINE_TO_DRAIN_CYCLES


def allocation_latency_cycles():
    return ALLOCATION_LATENCY_CYCLES
