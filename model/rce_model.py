#!/usr/bin/env python3
# =============================================================================
# rce_model.py             Transaction-level reference model of rce
# =============================================================================

import argparse
import json
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rce_fp

ADDRESS_BITS = 48
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
LINE_SHIFT = 7
SECTOR_SHIFT = 5
LINE_ADDRESS_BITS = ADDRESS_BITS - LINE_SHIFT
SECTORS_PER_LINE = 4
SECTOR_BITS = 256
SECTOR_MASK = (1 << SECTOR_BITS) - 1
BEAT_BITS = 512
SLICES = 4
QUEUE_DEPTH = 64
OPEN_LIMIT = 8
TAG_COUNT = 8
COUNTER_MASK = 0xFFFF

# register map
REG_DESC0 = 0x0
REG_DESC7 = 0x7
REG_STATUS = 0x8
REG_PUSHED = 0x9
REG_COMPLETED = 0xA
REG_LEVEL = 0xB
REG_INFO = 0xC

STATUS_CORE_IN_RESET = 1 << 0
STATUS_CORE_RESET_SEEN = 1 << 1
STATUS_NOC_LAST_ERROR = 1 << 2

INFO_VALUE = 0x52431408

ARITH_VECTOR_PATH = os.path.join("tests", "cases", "arith_vectors.hex")
ARITH_VECTORS_PER_GROUP = 512


# -----------------------------------------------------------------------------
# Descriptor and line walk
# -----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, base, fmt, op, strides, extents_minus_one, ident):
        self.base = base & ADDRESS_MASK
        self.fmt = fmt & 1
        self.op = op & 1
        self.strides = [s & 0xFFFFFFFF for s in strides]
        self.extents_minus_one = [e & 0xFFFF for e in extents_minus_one]
        self.ident = ident & 0xFFFF

    @classmethod
    def from_words(cls, words):
        if len(words) != 8:
            raise ValueError("a descriptor has eight words")
        words = [w & 0xFFFFFFFF for w in words]
        base = words[0] | ((words[1] & 0xFFFF) << 32)
        fmt = (words[1] >> 16) & 1
        op = (words[1] >> 17) & 1
        strides = words[2:5]
        extents = [words[5] & 0xFFFF, words[5] >> 16, words[6] & 0xFFFF]
        ident = words[7] & 0xFFFF
        return cls(base, fmt, op, strides, extents, ident)

    def to_words(self):
        return [
            self.base & 0xFFFFFFFF,
            (self.base >> 32) | (self.fmt << 16) | (self.op << 17),
            self.strides[0],
            self.strides[1],
            self.strides[2],
            self.extents_minus_one[0] | (self.extents_minus_one[1] << 16),
            self.extents_minus_one[2],
            self.ident,
        ]

    def line_count(self):
        count = 1
        for extent in self.extents_minus_one:
            count *= extent + 1
        return count

    def lines(self):
        base_line = self.base >> LINE_SHIFT
        stride_lines = [s >> LINE_SHIFT for s in self.strides]
        line_mask = (1 << LINE_ADDRESS_BITS) - 1
        e0, e1, e2 = self.extents_minus_one
        for i2 in range(e2 + 1):
            for i1 in range(e1 + 1):
                for i0 in range(e0 + 1):
                    line = base_line + i0 * stride_lines[0] + i1 * stride_lines[1] + i2 * stride_lines[2]
                    yield (line & line_mask) << LINE_SHIFT

    def __repr__(self):
        return "Descriptor(base=%012x %s %s strides=%s extents-1=%s id=%04x)" % (
            self.base, "bf16" if self.fmt else "fp32", "max" if self.op else "add",
            ["%x" % s for s in self.strides], self.extents_minus_one, self.ident)


def owner_slice(line_byte_address):
    line = (line_byte_address >> LINE_SHIFT) & ((1 << LINE_ADDRESS_BITS) - 1)
    owner = 0
    for group in range(10):
        owner ^= (line >> (2 * group)) & 3
    return owner


def sector_addresses(line_byte_address):
    first = (line_byte_address & ADDRESS_MASK) >> SECTOR_SHIFT
    return [first + s for s in range(SECTORS_PER_LINE)]


def split_line(even_beat, odd_beat):
    return [
        even_beat & SECTOR_MASK,
        (even_beat >> SECTOR_BITS) & SECTOR_MASK,
        odd_beat & SECTOR_MASK,
        (odd_beat >> SECTOR_BITS) & SECTOR_MASK,
    ]


def join_line(sectors):
    even_beat = sectors[0] | (sectors[1] << SECTOR_BITS)
    odd_beat = sectors[2] | (sectors[3] << SECTOR_BITS)
    return even_beat, odd_beat


# -----------------------------------------------------------------------------
# L2 contents
# -----------------------------------------------------------------------------

def address_pattern(sector_address):
    # Deterministic filler for untouched sectors: eight words, each a small
    # normal FP32 value built from the address, so both formats see numbers.
    value = 0
    for word in range(8):
        mix = (sector_address * 0x9E3779B1 + word * 0x85EBCA6B) & 0xFFFFFFFF
        exponent = 0x70 + (mix >> 24) % 24
        fp32 = ((mix & 1) << 31) | (exponent << 23) | ((mix >> 1) & 0x7FFFFF)
        value |= fp32 << (32 * word)
    return value


class Memory:
    def __init__(self, initial=None):
        self.initial = initial or (lambda address: 0)
        self.sectors = {}
        self.unknown = set()

    def read(self, sector_address):
        if sector_address in self.sectors:
            return self.sectors[sector_address]
        return self.initial(sector_address)

    def write(self, sector_address, value):
        self.sectors[sector_address] = value & SECTOR_MASK
        self.unknown.discard(sector_address)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Update:
    __slots__ = ("sector_address", "op", "fmt", "tag", "data", "descriptor_index")

    def __init__(self, sector_address, op, fmt, tag, data, descriptor_index):
        self.sector_address = sector_address
        self.op = op
        self.fmt = fmt
        self.tag = tag
        self.data = data
        self.descriptor_index = descriptor_index


class Engine:
    """Effect of the engine at its ports, without cycle timing.

    A descriptor takes effect once it is pushed and all of its NoC beats have
    arrived. Results are those of the hardware at quiescence."""

    def __init__(self, memory=None, info=INFO_VALUE):
        self.memory = memory or Memory()
        self.info = info
        self.desc_words = [None] * 8
        self.core_reset_seen = False
        self.register_in_reset = False
        self._clear_core()

    def _clear_core(self):
        self.queue = deque()
        self.beats = deque()
        self.pushed = 0
        self.completed = 0
        self.last_id = 0
        self.noc_last_error = False
        self.next_tag = 0
        self.sequence = 0
        self.completions = []
        self.slice_updates = [[] for _ in range(SLICES)]
        self.journal = []

    # resets

    def core_reset(self, completed_before=None):
        """Core reset. Descriptors beyond completed_before (default: the
        count completed so far) are lost, and every sector they update is
        marked unknown, because any prefix of their updates may have landed."""
        keep = len(self.completions) if completed_before is None else completed_before
        for entry in self.journal[keep:]:
            for sector_address, value_before in entry["before"].items():
                self.memory.sectors[sector_address] = value_before
                self.memory.unknown.add(sector_address)
        self._clear_core()
        self.core_reset_seen = True

    def register_reset(self):
        self.desc_words = [None] * 8
        self.core_reset_seen = False

    # register port

    def write(self, address, data):
        address &= 0xF
        data &= 0xFFFFFFFF
        if address <= REG_DESC7:
            self.desc_words[address] = data
            if address == REG_DESC7:
                self.push(Descriptor.from_words([w or 0 for w in self.desc_words]))
        elif address == REG_STATUS and data & STATUS_CORE_RESET_SEEN:
            self.core_reset_seen = False

    def read(self, address):
        address &= 0xF
        if address <= REG_DESC7:
            return self.desc_words[address]
        if address == REG_STATUS:
            value = 0
            if self.core_reset_seen:
                value |= STATUS_CORE_RESET_SEEN
            if self.noc_last_error:
                value |= STATUS_NOC_LAST_ERROR
            return value
        if address == REG_PUSHED:
            return self.pushed & COUNTER_MASK
        if address == REG_COMPLETED:
            return (self.completed & COUNTER_MASK) | (self.last_id << 16)
        if address == REG_LEVEL:
            queued, open_count = self.level()
            return queued | (open_count << 8)
        if address == REG_INFO:
            return self.info
        return 0

    def level(self):
        """Queue occupancy and open descriptors once the engine has settled.
        While data are missing, the split depends on timing, and only the sum
        (pushed minus completed) and open <= 8 are exact."""
        outstanding = len(self.queue)
        open_count = min(OPEN_LIMIT, outstanding)
        return outstanding - open_count, open_count

    # descriptor queue and NoC

    def push(self, descriptor):
        self.queue.append((self.sequence, descriptor))
        self.sequence += 1
        self.pushed += 1
        self.settle()

    def noc_beat(self, data, last):
        self.beats.append((data & ((1 << BEAT_BITS) - 1), 1 if last else 0))
        self.settle()

    def settle(self):
        while self.queue:
            index, descriptor = self.queue[0]
            needed = 2 * descriptor.line_count()
            if len(self.beats) < needed:
                return
            self.queue.popleft()
            beats = [self.beats.popleft() for _ in range(needed)]
            self._execute(index, descriptor, beats)

    def _execute(self, index, descriptor, beats):
        tag = index % TAG_COUNT
        before = {}

        for number, (_, last) in enumerate(beats):
            if last != (1 if number == len(beats) - 1 else 0):
                self.noc_last_error = True

        for k, line in enumerate(descriptor.lines()):
            data = split_line(beats[2 * k][0], beats[2 * k + 1][0])
            owner = owner_slice(line)
            for sector_address, update in zip(sector_addresses(line), data):
                if sector_address not in before:
                    if sector_address in self.memory.sectors:
                        before[sector_address] = self.memory.sectors[sector_address]
                    else:
                        before[sector_address] = self.memory.initial(sector_address)
                old = self.memory.read(sector_address)
                result = rce_fp.operate_sector(descriptor.op, descriptor.fmt, old, update)
                self.memory.write(sector_address, result)
                self.slice_updates[owner].append(
                    Update(sector_address, descriptor.op, descriptor.fmt, tag, update, index))

        self.journal.append({"index": index, "before": before})
        self.completed += 1
        self.last_id = descriptor.ident
        self.completions.append(descriptor.ident)


# -----------------------------------------------------------------------------
# Arithmetic vectors
# -----------------------------------------------------------------------------

def special_operands(fmt):
    one = fmt.bias << fmt.fraction_bits
    values = [
        0, fmt.sign_mask,
        1, fmt.min_normal - 1, fmt.sign_mask | 1, fmt.sign_mask | (fmt.min_normal - 1),
        fmt.min_normal, fmt.sign_mask | fmt.min_normal,
        fmt.max_normal, fmt.sign_mask | fmt.max_normal,
        fmt.infinity, fmt.sign_mask | fmt.infinity,
        fmt.canonical_nan, fmt.infinity | 1, fmt.sign_mask | fmt.canonical_nan | 1,
        one, fmt.sign_mask | one,
    ]
    return values


def tie_pair(fmt, generator):
    exponent = generator.randrange(fmt.fraction_bits + 2, fmt.exponent_all_ones)
    a = fmt.pack(generator.getrandbits(1), exponent, generator.getrandbits(fmt.fraction_bits))
    b = fmt.pack(generator.getrandbits(1), exponent - fmt.fraction_bits - 1, 0)
    return a, b


def cancellation_pair(fmt, generator):
    exponent = generator.randrange(1, fmt.exponent_all_ones)
    a = fmt.pack(generator.getrandbits(1), exponent, generator.getrandbits(fmt.fraction_bits))
    b = a ^ fmt.sign_mask
    if generator.randrange(2):
        b ^= generator.randrange(1, 4)
    return a, b


def overflow_pair(fmt, generator):
    top = fmt.exponent_all_ones - 1
    a = fmt.pack(generator.getrandbits(1), top, generator.getrandbits(fmt.fraction_bits))
    b = fmt.pack(a >> (fmt.width - 1), top - generator.randrange(fmt.fraction_bits + 2),
                 generator.getrandbits(fmt.fraction_bits))
    return a, b


def underflow_pair(fmt, generator):
    a = fmt.pack(generator.getrandbits(1), generator.randrange(1, 3), generator.getrandbits(fmt.fraction_bits))
    b = fmt.pack(1 - (a >> (fmt.width - 1)), generator.randrange(1, 3), generator.getrandbits(fmt.fraction_bits))
    return a, b


def operand_pairs(op, fmt, count, generator):
    op_name = "max" if op == rce_fp.OP_MAX else "add"
    pairs = [(a, b) for name, case_op, a, b, _ in rce_fp.HAND_CASES
             if name == fmt.name and case_op == op_name]

    specials = special_operands(fmt)
    pairs += [(a, b) for a in specials for b in specials]

    makers = [tie_pair, cancellation_pair, overflow_pair, underflow_pair]
    for i in range(count // 8):
        pairs.append(makers[i % len(makers)](fmt, generator))

    while len(pairs) < count:
        pairs.append(rce_fp.random_pair(fmt, generator))
    return pairs[:count]


def arith_vectors(seed=2024):
    generator = random.Random(seed)
    lines = []
    for fmt_code in (rce_fp.FMT_FP32, rce_fp.FMT_BF16):
        fmt = rce_fp.FORMATS[fmt_code]
        for op in (rce_fp.OP_ADD, rce_fp.OP_MAX):
            control = op | (fmt_code << 1)
            if fmt_code == rce_fp.FMT_FP32:
                pairs = operand_pairs(op, fmt, ARITH_VECTORS_PER_GROUP, generator)
                words = pairs
            else:
                # two BF16 pairs per word, specials in the low half first
                pairs = operand_pairs(op, fmt, 2 * ARITH_VECTORS_PER_GROUP, generator)
                low = pairs[:ARITH_VECTORS_PER_GROUP]
                high = pairs[ARITH_VECTORS_PER_GROUP:]
                generator.shuffle(high)
                words = [(l_old | (h_old << 16), l_update | (h_update << 16))
                         for (l_old, l_update), (h_old, h_update) in zip(low, high)]
            for old, update in words:
                expected = rce_fp.operate_word(op, fmt_code, old, update)
                lines.append((control, old, update, expected))
    return lines


def write_arith_vectors(path, seed=2024):
    vectors = arith_vectors(seed)
    rule = "// " + "=" * 77
    with open(path, "w") as handle:
        handle.write(rule + "\n")
        handle.write("// %-24s %s\n" % (os.path.basename(path), "FP32 and BF16 add and max vectors"))
        handle.write(rule + "\n")
        handle.write("// Generated by model/rce_model.py. Regenerate with:\n")
        handle.write("//   python3 model/rce_model.py vectors --output %s\n" % ARITH_VECTOR_PATH)
        handle.write("// Each line is {ctl, old, update, expected}, 32 bits each.\n")
        handle.write("// ctl[0] is the op (1 max), ctl[1] the format (1 BF16).\n")
        for control, old, update, expected in vectors:
            handle.write("%08x%08x%08x%08x\n" % (control, old, update, expected))
    return len(vectors)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def random_word(fmt_code, generator):
    if fmt_code == rce_fp.FMT_FP32:
        choice = generator.randrange(16)
        if choice == 0:
            return generator.choice(special_operands(rce_fp.FP32))
        exponent = 0x7F + generator.randrange(-8, 9)
        return rce_fp.FP32.pack(generator.getrandbits(1), exponent, generator.getrandbits(23))

    halves = []
    for _ in range(2):
        if generator.randrange(16) == 0:
            halves.append(generator.choice(special_operands(rce_fp.BF16)))
        else:
            exponent = 0x7F + generator.randrange(-8, 9)
            halves.append(rce_fp.BF16.pack(generator.getrandbits(1), exponent, generator.getrandbits(7)))
    return halves[0] | (halves[1] << 16)


def random_sector(fmt_code, generator):
    value = 0
    for word in range(8):
        value |= random_word(fmt_code, generator) << (32 * word)
    return value


def random_descriptor(generator, ident, region_lines=256):
    base = generator.randrange(region_lines) << LINE_SHIFT
    base |= generator.randrange(4) << 40
    strides = []
    for _ in range(3):
        kind = generator.randrange(6)
        if kind == 0:
            strides.append(0)
        elif kind == 1:
            strides.append(1 << LINE_SHIFT)
        else:
            strides.append(generator.randrange(region_lines) << LINE_SHIFT)
    extents = [generator.randrange(4), generator.randrange(3), generator.randrange(2)]
    return Descriptor(base, generator.randrange(2), generator.randrange(2), strides, extents, ident)


def random_case(seed, descriptor_count):
    generator = random.Random(seed)
    descriptors = []
    beats = []
    for index in range(descriptor_count):
        descriptor = random_descriptor(generator, generator.getrandbits(16))
        descriptors.append(descriptor)
        lines = descriptor.line_count()
        for k in range(lines):
            sectors = [random_sector(descriptor.fmt, generator) for _ in range(SECTORS_PER_LINE)]
            even_beat, odd_beat = join_line(sectors)
            beats.append((even_beat, 0))
            beats.append((odd_beat, 1 if k == lines - 1 else 0))
    return descriptors, beats


def run_case(descriptors, beats, memory):
    engine = Engine(memory)
    for data, last in beats:
        engine.noc_beat(data, last)
    for descriptor in descriptors:
        for address, word in enumerate(descriptor.to_words()):
            engine.write(REG_DESC0 + address, word)
    return engine


def case_to_json(descriptors, beats, memory_pattern):
    return {
        "memory_pattern": memory_pattern,
        "descriptors": [["%08x" % w for w in d.to_words()] for d in descriptors],
        "beats": [{"data": "%0128x" % data, "last": last} for data, last in beats],
    }


def case_from_json(case):
    descriptors = [Descriptor.from_words([int(w, 16) for w in words]) for words in case["descriptors"]]
    beats = [(int(beat["data"], 16), int(beat["last"])) for beat in case["beats"]]
    return descriptors, beats, case.get("memory_pattern", "zero")


def memory_for(pattern):
    if pattern == "address":
        return Memory(address_pattern)
    if pattern == "zero":
        return Memory()
    raise ValueError("memory pattern is zero or address, not %s" % pattern)


def result_to_json(engine):
    return {
        "sectors": {"%011x" % a: "%064x" % v for a, v in sorted(engine.memory.sectors.items())},
        "completions": ["%04x" % i for i in engine.completions],
        "registers": {
            "STATUS": "%08x" % engine.read(REG_STATUS),
            "PUSHED": "%08x" % engine.read(REG_PUSHED),
            "COMPLETED": "%08x" % engine.read(REG_COMPLETED),
            "LEVEL": "%08x" % engine.read(REG_LEVEL),
            "INFO": "%08x" % engine.read(REG_INFO),
        },
        "slice_updates": [len(updates) for updates in engine.slice_updates],
    }


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    failures = []
    count = 0

    def check(name, expected, got):
        nonlocal count
        count += 1
        if expected != got:
            failures.append("%s: expected %r, got %r" % (name, expected, got))

    # descriptor fields
    words = [0x12345680, 0x0003ABCD, 0x00000080, 0x00001000, 0x00100000, 0x00020001, 0x00000003, 0x0000BEEF]
    descriptor = Descriptor.from_words(words)
    check("base", 0xABCD12345680, descriptor.base)
    check("fmt", 1, descriptor.fmt)
    check("op", 1, descriptor.op)
    check("extents", [1, 2, 3], descriptor.extents_minus_one)
    check("lines", 24, descriptor.line_count())
    check("id", 0xBEEF, descriptor.ident)
    check("words", words, descriptor.to_words())

    # walk order, low bits ignored, wrap at 2^48
    walk = list(Descriptor(0x1FF, 0, 0, [0x17F, 0x1000, 0], [1, 1, 0], 0).lines())
    check("walk", [0x180, 0x280, 0x1180, 0x1280], walk)
    wrap = list(Descriptor(ADDRESS_MASK & ~0x7F, 0, 0, [0x80, 0, 0], [1, 0, 0], 0).lines())
    check("wrap", [ADDRESS_MASK & ~0x7F, 0], wrap)
    zero = list(Descriptor(0x4000, 0, 0, [0, 0, 0], [2, 0, 0], 0).lines())
    check("stride zero", [0x4000] * 3, zero)

    # owner hash
    check("owner 0", 0, owner_slice(0))
    check("owner line 1", 1, owner_slice(0x80))
    check("owner line 3", 3, owner_slice(0x180))
    check("owner line 5", 0, owner_slice(0x280))
    check("owner bit 18", 1, owner_slice(1 << (7 + 18)))
    check("owner bit 20", 0, owner_slice(1 << (7 + 20)))
    spread = [0] * SLICES
    for line in range(4096):
        spread[owner_slice(line << LINE_SHIFT)] += 1
    check("owner spread", [1024] * 4, spread)

    # sector placement in beats
    check("split", [1, 2, 3, 4], split_line(1 | (2 << 256), 3 | (4 << 256)))
    check("sectors", [0x4, 0x5, 0x6, 0x7], sector_addresses(0x80))

    # same-sector updates in walk order, across descriptors in push order
    engine = Engine(Memory())
    one = 0x3F800000
    tie = 0x33800000
    first = Descriptor(0x0, 0, 0, [0, 0, 0], [1, 0, 0], 0x11)
    second = Descriptor(0x0, 0, 0, [0, 0, 0], [0, 0, 0], 0x22)
    beats = []
    for update, last in ((one, 0), (tie, 1), (tie, 1)):
        beats.append((update, 0))
        beats.append((0, last))
    for data, last in beats:
        engine.noc_beat(data, last)
    for d in (first, second):
        for address, word in enumerate(d.to_words()):
            engine.write(address, word)
    # ((0 + 1) + 2^-24) + 2^-24 stays 1.0 because each step ties to even
    check("order", one, engine.memory.read(0) & 0xFFFFFFFF)
    check("completions", [0x11, 0x22], engine.completions)
    check("completed", 2 | (0x22 << 16), engine.read(REG_COMPLETED))
    check("pushed", 2, engine.read(REG_PUSHED))
    check("level idle", 0, engine.read(REG_LEVEL))
    check("status", 0, engine.read(REG_STATUS))
    check("slice 0 updates", 12, len(engine.slice_updates[0]))
    check("tags", [0] * 8 + [1] * 4, [u.tag for u in engine.slice_updates[0]])

    # misplaced noc_last mark
    engine = Engine(Memory())
    engine.noc_beat(0, 1)
    engine.noc_beat(0, 1)
    engine.write(REG_DESC7, 0)
    check("noc_last error", STATUS_NOC_LAST_ERROR, engine.read(REG_STATUS))

    # core reset drops queued work and is reported
    engine = Engine(Memory())
    engine.write(REG_DESC7, 0)
    check("pending", 1, engine.read(REG_LEVEL) >> 8)
    engine.core_reset()
    check("after reset", (STATUS_CORE_RESET_SEEN, 0, 0),
          (engine.read(REG_STATUS), engine.read(REG_PUSHED), engine.read(REG_LEVEL)))
    engine.write(REG_STATUS, STATUS_CORE_RESET_SEEN)
    check("w1c", 0, engine.read(REG_STATUS))
    engine.core_reset()
    engine.register_reset()
    check("register reset", (0, None), (engine.read(REG_STATUS), engine.read(REG_DESC0)))

    # core reset keeps completed work and marks the rest unknown
    engine = Engine(Memory())
    engine.noc_beat(one, 0)
    engine.noc_beat(0, 1)
    engine.write(REG_DESC7, 0)
    engine.noc_beat(one, 0)
    engine.noc_beat(0, 1)
    engine.write(REG_DESC7, 0)
    engine.core_reset(completed_before=1)
    check("kept", one, engine.memory.read(0) & 0xFFFFFFFF)
    check("unknown", {0, 1, 2, 3}, engine.memory.unknown)
    check("info", INFO_VALUE, engine.read(REG_INFO))
    check("reserved", 0, engine.read(0xE))

    # random cases against a direct fold of the walk
    for seed in range(20):
        descriptors, beats = random_case(seed, 6)
        engine = run_case(descriptors, beats, Memory(address_pattern))
        expected = {}
        position = 0
        for d in descriptors:
            for line in d.lines():
                data = split_line(beats[position][0], beats[position + 1][0])
                position += 2
                for address, update in zip(sector_addresses(line), data):
                    old = expected.get(address, address_pattern(address))
                    expected[address] = rce_fp.operate_sector(d.op, d.fmt, old, update)
        check("random case %d" % seed, expected, engine.memory.sectors)

    # the vector file matches the arithmetic
    for control, old, update, result in arith_vectors()[::7]:
        check("vector", result, rce_fp.operate_word(control & 1, control >> 1, old, update))

    return count, failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="rce reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    commands = parser.add_subparsers(dest="command")

    vectors = commands.add_parser("vectors", help="write the arithmetic vector file")
    vectors.add_argument("--output", default=ARITH_VECTOR_PATH)
    vectors.add_argument("--seed", type=int, default=2024)

    walk = commands.add_parser("walk", help="list the lines of a descriptor")
    walk.add_argument("words", nargs=8, help="DESC0 .. DESC7 in hex")

    case = commands.add_parser("case", help="write a random case as JSON")
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--descriptors", type=int, default=8)
    case.add_argument("--memory", choices=["zero", "address"], default="address")
    case.add_argument("--output", required=True)

    run = commands.add_parser("run", help="run a JSON case and print the results")
    run.add_argument("case")
    run.add_argument("--output")

    args = parser.parse_args(argv)

    if args.self_test:
        count, failures = self_test()
        for line in failures[:20]:
            print("FAIL " + line)
        if failures:
            print("self-test FAILED: %d of %d checks" % (len(failures), count))
            return 1
        print("self-test PASSED: %d checks" % count)
        return 0

    if args.command == "vectors":
        count = write_arith_vectors(args.output, args.seed)
        print("wrote %d vectors to %s" % (count, args.output))
        return 0

    if args.command == "walk":
        descriptor = Descriptor.from_words([int(w, 16) for w in args.words])
        print(descriptor)
        for k, line in enumerate(descriptor.lines()):
            print("%6d  %012x  slice %d" % (k, line, owner_slice(line)))
        return 0

    if args.command == "case":
        descriptors, beats = random_case(args.seed, args.descriptors)
        with open(args.output, "w") as handle:
            json.dump(case_to_json(descriptors, beats, args.memory), handle, indent=1)
        return 0

    if args.command == "run":
        with open(args.case) as handle:
            descriptors, beats, pattern = case_from_json(json.load(handle))
        engine = run_case(descriptors, beats, memory_for(pattern))
        text = json.dumps(result_to_json(engine), indent=1)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text + "\n")
        else:
            print(text)
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
