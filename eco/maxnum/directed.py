#!/usr/bin/env python3
# =============================================================================
# directed.py              Directed vectors of ECO maxnum
# =============================================================================
#
# Writes the two directed vector files of the max rule of ECO maxnum
# (IEEE 754-2008 maxNum), in the {ctl, old, update, expected} format of
# tests/cases/arith_vectors.hex:
#
#   maxnum_vectors.hex  NaN cases, each read by +test=maxnum_vectors into all
#                       eight lanes of all four slices
#   maxnum_chain.hex    a NaN, a number and a NaN into one sector, read by
#                       +test=maxnum_chain as three updates of one line in a
#                       row, so that the second and third take the forwarded
#                       result
#
# Every expected value is stated here by the rule (the other input bit for
# bit, or the canonical NaN) and must equal the patched model's, which is
# imported from --model (build/maxnum/src/model after make maxnum-source).
# Rebuild both files with make maxnum-vectors.

import argparse
import os
import sys

REBUILD = "make maxnum-vectors"

CTL_FP32_ADD = 0
CTL_FP32_MAX = 1
CTL_BF16_ADD = 2
CTL_BF16_MAX = 3

FP32_CANONICAL = 0x7FC00000
BF16_CANONICAL = 0x7FC0

# NaNs: quiet and signalling, both signs, payloads in the upper fraction
# bits only (22:16), in bit 15 and in bit 0 only, which the lane's FP32 NaN
# test reaches through its lower half
FP32_NANS = [
    0x7FC00000,  # quiet, canonical
    0x7FC00001,  # quiet, payload
    0xFFC00000,  # quiet, negative
    0xFFFFFFFF,  # quiet, negative, every payload bit
    0x7F800001,  # signalling, fraction bit 0 alone
    0xFFBFFFFF,  # signalling, negative, largest payload
    0x7F810000,  # signalling, fraction bit 16 alone
    0x7F808000,  # signalling, fraction bit 15 alone
    0xFF800100,  # signalling, negative, fraction bit 8 alone
]

# Numbers: both infinities, both zeros, subnormals, the smallest and the
# largest normal of both signs, one of both signs, and two values whose low
# half looks like a BF16 NaN
FP32_NUMBERS = [
    0x7F800000, 0xFF800000,  # +inf, -inf
    0x00000000, 0x80000000,  # +0, -0
    0x00000001, 0x007FFFFF,  # positive subnormals
    0x80000001, 0x807FFFFF,  # negative subnormals
    0x00800000, 0x80800000,  # smallest normal
    0x7F7FFFFF, 0xFF7FFFFF,  # largest normal
    0x3F800000, 0xBF800000,  # +1, -1
    0x3F807FC1, 0xBF80FF81,  # low half a BF16 NaN pattern
]

BF16_NANS = [
    0x7FC0,  # quiet, canonical
    0x7FC1,  # quiet, payload
    0xFFC0,  # quiet, negative
    0xFFFF,  # quiet, negative, every payload bit
    0x7F81,  # signalling, fraction bit 0 alone
    0xFF81,  # signalling, negative
    0x7FBF,  # signalling, largest payload
    0xFFA0,  # signalling, negative, bit 5 alone
]

BF16_NUMBERS = [
    0x7F80, 0xFF80,  # +inf, -inf
    0x0000, 0x8000,  # +0, -0
    0x0001, 0x007F,  # positive subnormals
    0x8001, 0x807F,  # negative subnormals
    0x0080, 0x8080,  # smallest normal
    0x7F7F, 0xFF7F,  # largest normal
    0x3F80, 0xBF80,  # +1, -1
]


def load_model(model_dir):
    sys.path.insert(0, os.path.abspath(model_dir))
    import rce_fp
    return rce_fp


# -----------------------------------------------------------------------------
# Cases with their expected values by the rule
# -----------------------------------------------------------------------------

def nan_cases(nans, numbers, canonical):
    """{old, update, expected} of one format: each NaN against each number in
    both positions, then each pair of NaNs"""
    cases = []
    for nan in nans:
        for number in numbers:
            cases.append((nan, number, number))
            cases.append((number, nan, number))
    for a in nans:
        for b in nans:
            cases.append((a, b, canonical))
    return cases


# Ordered number pairs of BF16 for the other half, with the larger known
BF16_NUMBER_PAIRS = [
    (0x3F80, 0x4000, 0x4000), (0xBF80, 0xC000, 0xBF80), (0x0000, 0x8000, 0x0000),
    (0x8000, 0x0000, 0x0000), (0x0001, 0x0000, 0x0001), (0x8001, 0x8000, 0x8000),
    (0x007F, 0x0080, 0x0080), (0xFF80, 0xFF7F, 0xFF7F), (0x7F80, 0x7F7F, 0x7F80),
    (0xC2F7, 0x42F7, 0x42F7), (0x7F7F, 0xFF80, 0x7F7F), (0x0080, 0x807F, 0x0080),
]


def fp32_max_vectors():
    return [(CTL_FP32_MAX, old, update, expected)
            for old, update, expected in nan_cases(FP32_NANS, FP32_NUMBERS, FP32_CANONICAL)]


def bf16_max_vectors():
    """Each BF16 case in the upper half with a number pair in the lower one,
    the same in the lower half, and words with a NaN case in both halves"""
    cases = nan_cases(BF16_NANS, BF16_NUMBERS, BF16_CANONICAL)
    vectors = []

    def word(upper, lower):
        return (CTL_BF16_MAX, (upper[0] << 16) | lower[0], (upper[1] << 16) | lower[1],
                (upper[2] << 16) | lower[2])

    for i, case in enumerate(cases):
        vectors.append(word(case, BF16_NUMBER_PAIRS[i % len(BF16_NUMBER_PAIRS)]))
    for i, case in enumerate(cases):
        vectors.append(word(BF16_NUMBER_PAIRS[(i + 5) % len(BF16_NUMBER_PAIRS)], case))
    # NaN cases in both halves: first with the NaNs of both halves in one
    # operand (an even distance in the list keeps the position), then in
    # opposite operands, then two NaNs in each half
    single = len(BF16_NANS) * len(BF16_NUMBERS) * 2
    for i in range(single):
        vectors.append(word(cases[i], cases[(i + 38) % single]))
    for i in range(0, single, 2):
        vectors.append(word(cases[i], cases[(i + 77) % single]))
    for i in range(single, len(cases)):
        vectors.append(word(cases[i], cases[single + (i - single + 9) % (len(cases) - single)]))
    return vectors


def add_vectors():
    """Add is unchanged: any NaN input still gives the canonical NaN"""
    vectors = []
    fp32_numbers = [0x3F800000, 0xFF800000, 0x00000000, 0x807FFFFF]
    for i, nan in enumerate(FP32_NANS):
        number = fp32_numbers[i % len(fp32_numbers)]
        vectors.append((CTL_FP32_ADD, nan, number, FP32_CANONICAL))
        vectors.append((CTL_FP32_ADD, number, nan, FP32_CANONICAL))
    vectors.append((CTL_FP32_ADD, 0x7FC00001, 0xFF800001, FP32_CANONICAL))
    vectors.append((CTL_FP32_ADD, 0x7F800000, 0xFF800000, FP32_CANONICAL))
    bf16_numbers = [0x3F80, 0xFF80, 0x8000, 0x007F]
    for i, nan in enumerate(BF16_NANS):
        number = bf16_numbers[i % len(bf16_numbers)]
        vectors.append((CTL_BF16_ADD, (nan << 16) | 0x3F80, (number << 16) | 0x3F80,
                        (BF16_CANONICAL << 16) | 0x4000))
        vectors.append((CTL_BF16_ADD, (0x3F80 << 16) | number, (0x3F80 << 16) | nan,
                        (0x4000 << 16) | BF16_CANONICAL))
    vectors.append((CTL_BF16_ADD, 0x7FC17F80, 0xFF81FF80, 0x7FC07FC0))
    return vectors


# -----------------------------------------------------------------------------
# Chains: old, then a NaN, a number and a NaN into one sector
# -----------------------------------------------------------------------------

CHAINS = 32          # one chain in each word of the four sectors of a line
GROUPS = 4           # lines, one in each slice
STEPS = 3


def chain_starts(nans, numbers):
    """32 {old, nan1, number, nan2}: the old value is a NaN for half of them,
    so that the first result is the canonical NaN and is forwarded"""
    starts = []
    for c in range(CHAINS):
        nan1 = nans[c % len(nans)]
        nan2 = nans[(c + 3) % len(nans)]
        number = numbers[(c * 5 + 1) % len(numbers)]
        if c % 2 == 0:
            old = nans[(c // 2 + 1) % len(nans)]
        else:
            old = numbers[(c * 3) % len(numbers)]
        starts.append((old, nan1, number, nan2))
    return starts


def chain_steps(fp, fmt, start, canonical):
    """Three {old, update, expected} by the rule; the number-against-number
    step takes the model's larger value, which must be one of the two"""
    old, nan1, number, nan2 = start
    first = canonical if fmt.is_nan(old) else old
    if fmt.is_nan(first):
        second = number
    else:
        second = fp.maximum(fmt, first, number)
        assert second in (first, number)
    return [(old, nan1, first), (first, number, second), (second, nan2, second)]


def chain_vectors(fp):
    vectors = []
    fp32 = [chain_steps(fp, fp.FP32, s, FP32_CANONICAL) for s in chain_starts(FP32_NANS, FP32_NUMBERS)]
    upper = [chain_steps(fp, fp.BF16, s, BF16_CANONICAL) for s in chain_starts(BF16_NANS, BF16_NUMBERS)]
    lower = [chain_steps(fp, fp.BF16, s, BF16_CANONICAL)
             for s in chain_starts(BF16_NANS[::-1], BF16_NUMBERS[::-1])]
    # file order: group, step, sector, word; group g turns the chains by 5g
    # so that each slice sees each chain in another lane
    for group in range(GROUPS):
        for step in range(STEPS):
            for position in range(CHAINS):
                old, update, expected = fp32[(position + 5 * group) % CHAINS][step]
                vectors.append((CTL_FP32_MAX, old, update, expected))
    for group in range(GROUPS):
        for step in range(STEPS):
            for position in range(CHAINS):
                high = upper[(position + 5 * group) % CHAINS][step]
                low = lower[(position + 7 * group) % CHAINS][step]
                vectors.append((CTL_BF16_MAX, (high[0] << 16) | low[0], (high[1] << 16) | low[1],
                                (high[2] << 16) | low[2]))
    return vectors


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def check(fp, vectors, name):
    for control, old, update, expected in vectors:
        got = fp.operate_word(control & 1, control >> 1, old, update)
        if got != expected:
            raise SystemExit("%s: ctl %d old %08x update %08x: the rule gives %08x, the model %08x"
                             % (name, control, old, update, expected, got))


def write(path, title, lines, vectors):
    rule = "// " + "=" * 77
    with open(path, "w") as handle:
        handle.write(rule + "\n")
        handle.write("// %-24s %s\n" % (os.path.basename(path), title))
        handle.write(rule + "\n")
        handle.write("// Generated by eco/maxnum/directed.py, checked against model/rce_fp.py\n")
        handle.write("// with the patches of eco/maxnum. Regenerate with:\n")
        handle.write("//   %s\n" % REBUILD)
        for line in lines:
            handle.write("// %s\n" % line if line else "//\n")
        handle.write("// Each line is {ctl, old, update, expected}, 32 bits each.\n")
        handle.write("// ctl[0] is the op (1 max), ctl[1] the format (1 BF16).\n")
        for control, old, update, expected in vectors:
            handle.write("%08x%08x%08x%08x\n" % (control, old, update, expected))


def main(argv=None):
    parser = argparse.ArgumentParser(description="directed vectors of ECO maxnum")
    parser.add_argument("--model", default="build/maxnum/src/model", help="folder of the patched model")
    parser.add_argument("--output-dir", default=os.path.join("tests", "cases"))
    args = parser.parse_args(argv)

    fp = load_model(args.model)
    lanes = fp32_max_vectors() + bf16_max_vectors() + add_vectors()
    chains = chain_vectors(fp)
    check(fp, lanes, "maxnum_vectors")
    check(fp, chains, "maxnum_chain")
    if len(lanes) > 2048 or len(chains) > 2048:
        raise SystemExit("more than 2048 lines in a file")

    write(os.path.join(args.output_dir, "maxnum_vectors.hex"), "Max NaN cases (ECO maxnum)", [
        "Read by +test=maxnum_vectors (+maxnum_file), each vector in every lane",
        "of every slice. FP32 max: each NaN against each number in both",
        "positions, then every pair of NaNs (canonical NaN). BF16 max: the same",
        "cases in the upper half with a number pair in the lower half, in the",
        "lower half with a number pair in the upper half, and in both halves.",
        "Add: NaN inputs still give the canonical NaN.",
    ], lanes)
    write(os.path.join(args.output_dir, "maxnum_chain.hex"), "Max NaN chains (ECO maxnum)", [
        "Read by +test=maxnum_chain (+maxnum_chain). For each fmt/op, groups of",
        "96 lines: three steps (a NaN, a number, a NaN) of 32 chains, one in",
        "each word of the four sectors of a line, which is updated three times",
        "in a row. Each step's old value is the result of the step before.",
    ], chains)
    print("wrote %d vectors to maxnum_vectors.hex and %d to maxnum_chain.hex in %s"
          % (len(lanes), len(chains), args.output_dir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
