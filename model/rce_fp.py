#!/usr/bin/env python3
# =============================================================================
# rce_fp.py                FP32 and BF16 add and max, bit exact
# =============================================================================

import argparse
import random
import struct
import sys
from fractions import Fraction

OP_ADD = 0
OP_MAX = 1

FMT_FP32 = 0
FMT_BF16 = 1


class Format:
    def __init__(self, name, exponent_bits, fraction_bits):
        self.name = name
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.width = 1 + exponent_bits + fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.exponent_all_ones = (1 << exponent_bits) - 1
        self.sign_mask = 1 << (self.width - 1)
        self.magnitude_mask = self.sign_mask - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.mask = (1 << self.width) - 1
        self.infinity = self.exponent_all_ones << fraction_bits
        self.canonical_nan = self.infinity | (1 << (fraction_bits - 1))
        self.min_normal = 1 << fraction_bits
        self.max_normal = self.infinity - 1

    def fields(self, bits):
        sign = bits >> (self.width - 1)
        exponent = (bits >> self.fraction_bits) & self.exponent_all_ones
        fraction = bits & self.fraction_mask
        return sign, exponent, fraction

    def pack(self, sign, exponent, fraction):
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | fraction

    def is_nan(self, bits):
        return (bits & self.magnitude_mask) > self.infinity

    def is_infinity(self, bits):
        return (bits & self.magnitude_mask) == self.infinity

    def is_subnormal(self, bits):
        magnitude = bits & self.magnitude_mask
        return 0 < magnitude < self.min_normal

    def zero(self, sign):
        return sign << (self.width - 1)


FP32 = Format("fp32", 8, 23)
BF16 = Format("bf16", 8, 7)
FORMATS = {FMT_FP32: FP32, FMT_BF16: BF16}


# -----------------------------------------------------------------------------
# Add
# -----------------------------------------------------------------------------

# Three extra bits below the significand (guard, round, sticky) are enough for
# a correctly rounded sum, as in the lane's datapath.
EXTRA_BITS = 3


def add(fmt, a, b):
    if fmt.is_nan(a) or fmt.is_nan(b):
        return fmt.canonical_nan

    if fmt.is_infinity(a) and fmt.is_infinity(b):
        return a if a == b else fmt.canonical_nan
    if fmt.is_infinity(a):
        return a
    if fmt.is_infinity(b):
        return b

    sign_a, exponent_a, fraction_a = fmt.fields(a)
    sign_b, exponent_b, fraction_b = fmt.fields(b)

    # subnormal inputs count as zero of their sign
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if zero_a and zero_b:
        return fmt.zero(sign_a & sign_b)
    if zero_a:
        return b
    if zero_b:
        return a

    # larger magnitude first
    if (exponent_b, fraction_b) > (exponent_a, fraction_a):
        sign_a, exponent_a, fraction_a, sign_b, exponent_b, fraction_b = \
            sign_b, exponent_b, fraction_b, sign_a, exponent_a, fraction_a

    significand_a = (fmt.min_normal | fraction_a) << EXTRA_BITS
    significand_b = (fmt.min_normal | fraction_b) << EXTRA_BITS

    # align with sticky
    shift = exponent_a - exponent_b
    if shift > 0:
        sticky = 1 if significand_b & ((1 << shift) - 1) else 0
        significand_b = (significand_b >> shift) | sticky

    if sign_a == sign_b:
        total = significand_a + significand_b
    else:
        total = significand_a - significand_b
    if total == 0:
        return fmt.zero(0)

    # normalize
    exponent = exponent_a
    top = 1 << (fmt.fraction_bits + EXTRA_BITS)
    if total >= top << 1:
        total = (total >> 1) | (total & 1)
        exponent += 1
    while total < top:
        total <<= 1
        exponent -= 1

    # below the smallest normal: the sum is exact there, flush with its sign
    if exponent <= 0:
        return fmt.zero(sign_a)

    # round to nearest, ties to even
    kept = total >> EXTRA_BITS
    guard = (total >> (EXTRA_BITS - 1)) & 1
    below_guard = total & ((1 << (EXTRA_BITS - 1)) - 1)
    if guard and (below_guard or (kept & 1)):
        kept += 1
    if kept == fmt.min_normal << 1:
        kept >>= 1
        exponent += 1

    if exponent >= fmt.exponent_all_ones:
        return fmt.pack(sign_a, fmt.exponent_all_ones, 0)
    return fmt.pack(sign_a, exponent, kept & fmt.fraction_mask)


# -----------------------------------------------------------------------------
# Max
# -----------------------------------------------------------------------------

def order_key(fmt, bits):
    magnitude = bits & fmt.magnitude_mask
    if bits & fmt.sign_mask:
        return -magnitude - 1
    return magnitude


def maximum(fmt, a, b):
    if fmt.is_nan(a) or fmt.is_nan(b):
        return fmt.canonical_nan
    if order_key(fmt, b) > order_key(fmt, a):
        return b
    return a


def operate(op, fmt, old, update):
    if op == OP_MAX:
        return maximum(fmt, old, update)
    return add(fmt, old, update)


# -----------------------------------------------------------------------------
# Words and sectors
# -----------------------------------------------------------------------------

def operate_word(op, fmt_code, old, update):
    if fmt_code == FMT_FP32:
        return operate(op, FP32, old & 0xFFFFFFFF, update & 0xFFFFFFFF)

    low = operate(op, BF16, old & 0xFFFF, update & 0xFFFF)
    high = operate(op, BF16, (old >> 16) & 0xFFFF, (update >> 16) & 0xFFFF)
    return (high << 16) | low


def operate_sector(op, fmt_code, old, update, words=8):
    result = 0
    for i in range(words):
        shift = 32 * i
        word = operate_word(op, fmt_code, old >> shift, update >> shift)
        result |= word << shift
    return result


# -----------------------------------------------------------------------------
# Exact rational reference
# -----------------------------------------------------------------------------

def exact_value(fmt, bits):
    sign, exponent, fraction = fmt.fields(bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << fmt.fraction_bits) * Fraction(2) ** (1 - fmt.bias)
    else:
        magnitude = Fraction(fmt.min_normal | fraction, 1 << fmt.fraction_bits) \
            * Fraction(2) ** (exponent - fmt.bias)
    return -magnitude if sign else magnitude


def round_exact(fmt, value):
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    smallest_normal = Fraction(2) ** (1 - fmt.bias)
    if magnitude < smallest_normal:
        return fmt.zero(sign)

    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** power > magnitude:
        power -= 1
    while Fraction(2) ** (power + 1) <= magnitude:
        power += 1

    quantum = Fraction(2) ** (power - fmt.fraction_bits)
    scaled = magnitude / quantum
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 1 << (fmt.fraction_bits + 1):
        integer >>= 1
        power += 1

    if power > fmt.bias:
        return fmt.pack(sign, fmt.exponent_all_ones, 0)
    return fmt.pack(sign, power + fmt.bias, integer - fmt.min_normal)


def reference_add(fmt, a, b):
    if fmt.is_nan(a) or fmt.is_nan(b):
        return fmt.canonical_nan
    infinite_a = fmt.is_infinity(a)
    infinite_b = fmt.is_infinity(b)
    if infinite_a and infinite_b and a != b:
        return fmt.canonical_nan
    if infinite_a:
        return a
    if infinite_b:
        return b

    if fmt.is_subnormal(a):
        a &= fmt.sign_mask
    if fmt.is_subnormal(b):
        b &= fmt.sign_mask

    value_a = exact_value(fmt, a)
    value_b = exact_value(fmt, b)
    total = value_a + value_b
    if total == 0:
        both_negative = (a & fmt.sign_mask) and (b & fmt.sign_mask)
        return fmt.zero(1 if both_negative else 0)
    return round_exact(fmt, total)


def reference_max(fmt, a, b):
    if fmt.is_nan(a) or fmt.is_nan(b):
        return fmt.canonical_nan
    value_a = exact_value(fmt, a)
    value_b = exact_value(fmt, b)
    if value_a != value_b:
        return a if value_a > value_b else b
    return a if (a & fmt.sign_mask) == 0 else b


def reference(op, fmt, a, b):
    if op == OP_MAX:
        return reference_max(fmt, a, b)
    return reference_add(fmt, a, b)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Expected values worked out by hand: {fmt, op, a, b, expected}
HAND_CASES = [
    # FP32 add, ordinary
    ("fp32", "add", 0x3F800000, 0x3F800000, 0x40000000),
    ("fp32", "add", 0x3FC00000, 0x3FC00000, 0x40400000),
    ("fp32", "add", 0x40400000, 0x3F800000, 0x40800000),
    ("fp32", "add", 0x41200000, 0xC0A00000, 0x40A00000),
    ("fp32", "add", 0xC1200000, 0x40A00000, 0xC0A00000),
    ("fp32", "add", 0x3F800000, 0x40000000, 0x40400000),
    ("fp32", "add", 0xBF800000, 0xBF800000, 0xC0000000),
    ("fp32", "add", 0x4B800000, 0x3F800000, 0x4B800000),
    ("fp32", "add", 0x4B800000, 0x40000000, 0x4B800001),
    ("fp32", "add", 0x4B7FFFFF, 0x3F800000, 0x4B800000),
    # FP32 ties to even
    ("fp32", "add", 0x3F800000, 0x33800000, 0x3F800000),
    ("fp32", "add", 0x3F800001, 0x33800000, 0x3F800002),
    ("fp32", "add", 0x3F800000, 0x33800001, 0x3F800001),
    ("fp32", "add", 0x3F800000, 0x337FFFFF, 0x3F800000),
    ("fp32", "add", 0x3F800000, 0xB3000000, 0x3F800000),
    ("fp32", "add", 0x3F800000, 0xB3400000, 0x3F7FFFFF),
    ("fp32", "add", 0x3F800000, 0xB2800000, 0x3F800000),
    ("fp32", "add", 0x3F800000, 0xB3800000, 0x3F7FFFFF),
    ("fp32", "add", 0x4B800000, 0x3F800000, 0x4B800000),
    ("fp32", "add", 0x4B800001, 0x3F800000, 0x4B800002),
    ("fp32", "add", 0x4B800000, 0xBF800000, 0x4B7FFFFF),
    # FP32 cancellation
    ("fp32", "add", 0x3F800000, 0xBF800000, 0x00000000),
    ("fp32", "add", 0xBF800000, 0x3F800000, 0x00000000),
    ("fp32", "add", 0x7F7FFFFF, 0xFF7FFFFF, 0x00000000),
    ("fp32", "add", 0x3F800001, 0xBF800000, 0x34000000),
    ("fp32", "add", 0xBF800001, 0x3F800000, 0xB4000000),
    ("fp32", "add", 0x40000000, 0xBFFFFFFF, 0x34000000),
    ("fp32", "add", 0x00800001, 0x80800001, 0x00000000),
    # FP32 signed zeros
    ("fp32", "add", 0x00000000, 0x00000000, 0x00000000),
    ("fp32", "add", 0x80000000, 0x80000000, 0x80000000),
    ("fp32", "add", 0x00000000, 0x80000000, 0x00000000),
    ("fp32", "add", 0x80000000, 0x00000000, 0x00000000),
    ("fp32", "add", 0x80000000, 0x3F800000, 0x3F800000),
    ("fp32", "add", 0xBF800000, 0x00000000, 0xBF800000),
    # FP32 subnormal inputs
    ("fp32", "add", 0x00000001, 0x3F800000, 0x3F800000),
    ("fp32", "add", 0x007FFFFF, 0x00000001, 0x00000000),
    ("fp32", "add", 0x80000001, 0x00000000, 0x00000000),
    ("fp32", "add", 0x80000001, 0x80000000, 0x80000000),
    ("fp32", "add", 0x80000001, 0x80400000, 0x80000000),
    ("fp32", "add", 0x00400000, 0x80400000, 0x00000000),
    ("fp32", "add", 0x00000001, 0x00800000, 0x00800000),
    ("fp32", "add", 0x807FFFFF, 0x00800000, 0x00800000),
    ("fp32", "add", 0x007FFFFF, 0x80800000, 0x80800000),
    # FP32 results below the smallest normal
    ("fp32", "add", 0x00800001, 0x80800000, 0x00000000),
    ("fp32", "add", 0x80800001, 0x00800000, 0x80000000),
    ("fp32", "add", 0x00C00000, 0x80800000, 0x00000000),
    ("fp32", "add", 0x80C00000, 0x00800000, 0x80000000),
    ("fp32", "add", 0x00FFFFFF, 0x80800000, 0x00000000),
    ("fp32", "add", 0x01000000, 0x80800000, 0x00800000),
    ("fp32", "add", 0x01000001, 0x80800000, 0x00800002),
    ("fp32", "add", 0x00800000, 0x00800000, 0x01000000),
    ("fp32", "add", 0x81000000, 0x00800001, 0x80000000),
    # FP32 overflow and infinities
    ("fp32", "add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("fp32", "add", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("fp32", "add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("fp32", "add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("fp32", "add", 0xFF7FFFFF, 0xF3000000, 0xFF800000),
    ("fp32", "add", 0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    ("fp32", "add", 0x7F000000, 0x7F000000, 0x7F800000),
    ("fp32", "add", 0x7F800000, 0x3F800000, 0x7F800000),
    ("fp32", "add", 0x3F800000, 0xFF800000, 0xFF800000),
    ("fp32", "add", 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    ("fp32", "add", 0x7F800000, 0x7F800000, 0x7F800000),
    ("fp32", "add", 0xFF800000, 0xFF800000, 0xFF800000),
    ("fp32", "add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("fp32", "add", 0xFF800000, 0x7F800000, 0x7FC00000),
    ("fp32", "add", 0x7F800000, 0x00000001, 0x7F800000),
    ("fp32", "add", 0xFF800000, 0x80000000, 0xFF800000),
    # FP32 NaN
    ("fp32", "add", 0x7FC00000, 0x3F800000, 0x7FC00000),
    ("fp32", "add", 0x3F800000, 0x7FC00001, 0x7FC00000),
    ("fp32", "add", 0xFFC00000, 0x00000000, 0x7FC00000),
    ("fp32", "add", 0x7F800001, 0x3F800000, 0x7FC00000),
    ("fp32", "add", 0xFFFFFFFF, 0xFFFFFFFF, 0x7FC00000),
    ("fp32", "add", 0x7FBFFFFF, 0x7F800000, 0x7FC00000),
    ("fp32", "add", 0xFF800000, 0x7FC00000, 0x7FC00000),
    # FP32 max
    ("fp32", "max", 0x3F800000, 0x40000000, 0x40000000),
    ("fp32", "max", 0x40000000, 0x3F800000, 0x40000000),
    ("fp32", "max", 0xBF800000, 0xC0000000, 0xBF800000),
    ("fp32", "max", 0xC0000000, 0xBF800000, 0xBF800000),
    ("fp32", "max", 0xBF800000, 0x3F800000, 0x3F800000),
    ("fp32", "max", 0x00000000, 0x80000000, 0x00000000),
    ("fp32", "max", 0x80000000, 0x00000000, 0x00000000),
    ("fp32", "max", 0x80000000, 0x80000000, 0x80000000),
    ("fp32", "max", 0x00000001, 0x00000000, 0x00000001),
    ("fp32", "max", 0x00000000, 0x00000001, 0x00000001),
    ("fp32", "max", 0x80000001, 0x80000000, 0x80000000),
    ("fp32", "max", 0x80000001, 0x80000002, 0x80000001),
    ("fp32", "max", 0x807FFFFF, 0x80800000, 0x807FFFFF),
    ("fp32", "max", 0x00800000, 0x007FFFFF, 0x00800000),
    ("fp32", "max", 0x7F800000, 0x7F7FFFFF, 0x7F800000),
    ("fp32", "max", 0xFF800000, 0xFF7FFFFF, 0xFF7FFFFF),
    ("fp32", "max", 0xFF800000, 0x80000000, 0x80000000),
    ("fp32", "max", 0x7FC00000, 0x3F800000, 0x7FC00000),
    ("fp32", "max", 0x3F800000, 0xFFC00000, 0x7FC00000),
    ("fp32", "max", 0x7F800001, 0x7F800000, 0x7FC00000),
    ("fp32", "max", 0xFF800000, 0x7FFFFFFF, 0x7FC00000),
    ("fp32", "max", 0x3F800001, 0x3F800000, 0x3F800001),
    ("fp32", "max", 0x4B800000, 0x4B800000, 0x4B800000),
    # BF16 add
    ("bf16", "add", 0x3F80, 0x3F80, 0x4000),
    ("bf16", "add", 0x3FC0, 0x3FC0, 0x4040),
    ("bf16", "add", 0x4040, 0x3F80, 0x4080),
    ("bf16", "add", 0x4120, 0xC0A0, 0x40A0),
    ("bf16", "add", 0x3F80, 0x3B80, 0x3F80),
    ("bf16", "add", 0x3F81, 0x3B80, 0x3F82),
    ("bf16", "add", 0x3F80, 0x3B81, 0x3F81),
    ("bf16", "add", 0x3F80, 0xBB80, 0x3F7F),
    ("bf16", "add", 0x3F80, 0xBB00, 0x3F80),
    ("bf16", "add", 0x3F80, 0xBB40, 0x3F7F),
    ("bf16", "add", 0x4380, 0x3F80, 0x4380),
    ("bf16", "add", 0x4381, 0x3F80, 0x4382),
    ("bf16", "add", 0x3F80, 0xBF80, 0x0000),
    ("bf16", "add", 0x3F81, 0xBF80, 0x3C00),
    ("bf16", "add", 0x0000, 0x8000, 0x0000),
    ("bf16", "add", 0x8000, 0x8000, 0x8000),
    ("bf16", "add", 0x0001, 0x3F80, 0x3F80),
    ("bf16", "add", 0x8001, 0x8040, 0x8000),
    ("bf16", "add", 0x8001, 0x0000, 0x0000),
    ("bf16", "add", 0x0081, 0x8080, 0x0000),
    ("bf16", "add", 0x8081, 0x0080, 0x8000),
    ("bf16", "add", 0x0100, 0x8080, 0x0080),
    ("bf16", "add", 0x0080, 0x0080, 0x0100),
    ("bf16", "add", 0x7F7F, 0x7F7F, 0x7F80),
    ("bf16", "add", 0x7F7F, 0x7B00, 0x7F80),
    ("bf16", "add", 0x7F7F, 0x7AFF, 0x7F7F),
    ("bf16", "add", 0xFF7F, 0xFB00, 0xFF80),
    ("bf16", "add", 0x7F80, 0xFF80, 0x7FC0),
    ("bf16", "add", 0x7F80, 0x4000, 0x7F80),
    ("bf16", "add", 0xFF80, 0xFF80, 0xFF80),
    ("bf16", "add", 0x7FC0, 0x3F80, 0x7FC0),
    ("bf16", "add", 0xFFC1, 0x3F80, 0x7FC0),
    ("bf16", "add", 0x7F81, 0x0000, 0x7FC0),
    # BF16 max
    ("bf16", "max", 0x3F80, 0x4000, 0x4000),
    ("bf16", "max", 0xBF80, 0xC000, 0xBF80),
    ("bf16", "max", 0x0000, 0x8000, 0x0000),
    ("bf16", "max", 0x8000, 0x0000, 0x0000),
    ("bf16", "max", 0x8000, 0x8000, 0x8000),
    ("bf16", "max", 0x0001, 0x0000, 0x0001),
    ("bf16", "max", 0x8001, 0x8000, 0x8000),
    ("bf16", "max", 0x007F, 0x0080, 0x0080),
    ("bf16", "max", 0xFF80, 0xFF7F, 0xFF7F),
    ("bf16", "max", 0x7F80, 0x7F7F, 0x7F80),
    ("bf16", "max", 0x7FC0, 0x3F80, 0x7FC0),
    ("bf16", "max", 0x3F80, 0xFF81, 0x7FC0),
]

# Packed words: {fmt, op, old, update, expected}, BF16 halves independent
WORD_CASES = [
    ("bf16", "add", 0x3F80BF80, 0x3F803F80, 0x40000000),
    ("bf16", "add", 0x7F803F80, 0xFF803F80, 0x7FC04000),
    ("bf16", "add", 0x80008000, 0x00008000, 0x00008000),
    ("bf16", "max", 0x80000000, 0x00008000, 0x00000000),
    ("bf16", "max", 0x7FC03F80, 0x3F804000, 0x7FC04000),
    ("fp32", "add", 0x3F800000, 0x3F800000, 0x40000000),
    ("fp32", "max", 0x00000000, 0x80000000, 0x00000000),
]


def boundary_values(fmt):
    width = fmt.width
    values = {
        0, fmt.sign_mask,
        1, fmt.min_normal - 1, fmt.min_normal >> 1,
        fmt.min_normal, fmt.min_normal + 1, fmt.min_normal | (fmt.min_normal >> 1),
        2 * fmt.min_normal, 2 * fmt.min_normal + 1,
        fmt.max_normal, fmt.max_normal - 1,
        fmt.infinity, fmt.canonical_nan, fmt.infinity + 1,
    }
    one = fmt.bias << fmt.fraction_bits
    values |= {one, one + 1, one - 1, one + (1 << fmt.fraction_bits)}

    # half an ulp of one and its neighbours
    half_ulp = (fmt.bias - fmt.fraction_bits - 1) << fmt.fraction_bits
    values |= {half_ulp, half_ulp + 1, half_ulp - 1}

    # half an ulp of the largest normal
    top_half_ulp = (fmt.exponent_all_ones - 1 - fmt.fraction_bits - 1) << fmt.fraction_bits
    values |= {top_half_ulp, top_half_ulp - 1}

    signed = set()
    for value in values:
        signed.add(value)
        signed.add(value | fmt.sign_mask)
    return sorted(v & ((1 << width) - 1) for v in signed)


def random_operand(fmt, generator):
    kind = generator.randrange(8)
    if kind == 0:
        return generator.getrandbits(fmt.width)
    exponent = generator.choice([
        generator.randrange(1, fmt.exponent_all_ones),
        generator.randrange(1, 4),
        generator.randrange(fmt.exponent_all_ones - 4, fmt.exponent_all_ones),
        fmt.bias + generator.randrange(-3, 4),
    ])
    return fmt.pack(generator.getrandbits(1), exponent, generator.getrandbits(fmt.fraction_bits))


def random_pair(fmt, generator):
    a = random_operand(fmt, generator)
    kind = generator.randrange(4)
    if kind == 0:
        return a, random_operand(fmt, generator)

    # close exponents to reach cancellation and ties
    sign_a, exponent_a, _ = fmt.fields(a)
    if exponent_a in (0, fmt.exponent_all_ones):
        exponent_a = fmt.bias
    delta = generator.randrange(-(fmt.fraction_bits + 3), fmt.fraction_bits + 4)
    exponent_b = min(max(exponent_a + delta, 1), fmt.exponent_all_ones - 1)
    sign_b = sign_a ^ (kind == 1)
    b = fmt.pack(sign_b, exponent_b, generator.getrandbits(fmt.fraction_bits))
    if kind == 3:
        b = (a ^ fmt.sign_mask) ^ generator.randrange(4)
    return a, b


def host_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def self_test(random_count=20000, seed=1):
    failures = []
    counts = {}

    def check(group, op, fmt, a, b, expected, got):
        counts[group] = counts.get(group, 0) + 1
        if got != expected:
            failures.append("%s %s %s %0*X %0*X: expected %0*X, got %0*X" % (
                group, fmt.name, "max" if op == OP_MAX else "add",
                fmt.width // 4, a, fmt.width // 4, b,
                fmt.width // 4, expected, fmt.width // 4, got))

    names = {"fp32": FP32, "bf16": BF16}
    ops = {"add": OP_ADD, "max": OP_MAX}
    codes = {"fp32": FMT_FP32, "bf16": FMT_BF16}

    # hand-checked values against both implementations
    for fmt_name, op_name, a, b, expected in HAND_CASES:
        fmt = names[fmt_name]
        op = ops[op_name]
        check("hand", op, fmt, a, b, expected, operate(op, fmt, a, b))
        check("hand-exact", op, fmt, a, b, expected, reference(op, fmt, a, b))

    for fmt_name, op_name, old, update, expected in WORD_CASES:
        op = ops[op_name]
        got = operate_word(op, codes[fmt_name], old, update)
        check("word", op, FP32, old, update, expected, got)

    # boundary pairs against the exact reference
    for fmt in (FP32, BF16):
        values = boundary_values(fmt)
        for op in (OP_ADD, OP_MAX):
            for a in values:
                for b in values:
                    check("boundary", op, fmt, a, b,
                          reference(op, fmt, a, b), operate(op, fmt, a, b))

    # random pairs against the exact reference
    generator = random.Random(seed)
    for fmt in (FP32, BF16):
        for _ in range(random_count):
            a, b = random_pair(fmt, generator)
            op = generator.randrange(2)
            check("random", op, fmt, a, b, reference(op, fmt, a, b), operate(op, fmt, a, b))

    # FP32 pairs whose double sum is exact, rounded by the host
    for _ in range(random_count):
        a, b = random_pair(FP32, generator)
        exponent_a = FP32.fields(a)[1]
        exponent_b = FP32.fields(b)[1]
        if not (0 < exponent_a < 255 and 0 < exponent_b < 255) or abs(exponent_a - exponent_b) > 28:
            continue
        total = host_value(a) + host_value(b)
        if total == 0 or abs(total) < 2.0 ** -126 or abs(total) >= 2.0 ** 128:
            continue
        try:
            expected = struct.unpack("<I", struct.pack("<f", total))[0]
        except OverflowError:
            continue
        check("host", OP_ADD, FP32, a, b, expected, add(FP32, a, b))

    # every BF16 pair through one operand
    for a in (0x3F80, 0x0080, 0xFF7F, 0x8001):
        for b in range(1 << 16):
            check("bf16-sweep", OP_ADD, BF16, a, b,
                  reference(OP_ADD, BF16, a, b), add(BF16, a, b))

    return counts, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="FP32 and BF16 add and max")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--random", type=int, default=20000, help="random pairs per format")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("operation", nargs="*",
                        help="OP FMT A B, e.g. add fp32 3f800000 33800000")
    args = parser.parse_args(argv)

    if args.self_test:
        counts, failures = self_test(args.random, args.seed)
        for group, count in counts.items():
            print("%-12s %7d cases" % (group, count))
        for line in failures[:20]:
            print("FAIL " + line)
        if failures:
            print("self-test FAILED: %d of %d cases" % (len(failures), sum(counts.values())))
            return 1
        print("self-test PASSED: %d cases" % sum(counts.values()))
        return 0

    if len(args.operation) != 4:
        parser.error("give --self-test or OP FMT A B")
    op_name, fmt_name, a_text, b_text = args.operation
    op = {"add": OP_ADD, "max": OP_MAX}[op_name]
    fmt = {"fp32": FP32, "bf16": BF16}[fmt_name]
    result = operate(op, fmt, int(a_text, 16), int(b_text, 16))
    print("%0*x" % (fmt.width // 4, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
