#!/usr/bin/env python3
# =============================================================================
# old_rule.py              ECO maxnum: the old max rule fails the new tests
# =============================================================================
#
# Runs the ECO's bench (build/maxnum/src, after make maxnum-source) with the
# unpatched rtl/rce_alu_lane.sv in place of the patched one, through
# signoff --only bench on a configuration written under --out:
#
#   maxnum_vectors, FP32 max lines only      must fail
#   maxnum_vectors, BF16 max lines only      must fail
#   maxnum_chain, FP32 only                  must fail
#   maxnum_chain, BF16 only                  must fail
#   lane_vectors, the ECO's random vectors   must fail
#   maxnum_vectors, add lines only           must pass (add is unchanged)
#   dependent_chain                          must pass (the bench works)
#
# The one-format files are the lines of tests/cases/maxnum_vectors.hex and
# maxnum_chain.hex with that ctl, written under --out, so that a run that
# stops after 20 errors still shows each format. Every failing run must show
# wrong max writebacks, and nothing else: each such error must be a max
# writeback (op 1) whose data is the canonical NaN (FP32 7fc00000, or a BF16
# half 7fc0) where the ECO's rule expects another value. The script exits 0
# only then. It is run by make maxnum-old-rule-fails.

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ECO_DESIGN = "designs/rce_slice_maxnum.json"
ECO_CONFIG = "signoff/rce_slice_maxnum.toml"
PATCHED_LANE = "build/maxnum/src/rtl/rce_alu_lane.sv"
OLD_LANE = "rtl/rce_alu_lane.sv"
RANDOM = "+arith_file=tests/cases/arith_vectors_maxnum.hex"

# {name: (source, ctl values)} of the one-format vector files
SPLITS = {
    "maxnum_vectors_fp32.hex": ("tests/cases/maxnum_vectors.hex", {1}),
    "maxnum_vectors_bf16.hex": ("tests/cases/maxnum_vectors.hex", {3}),
    "maxnum_vectors_add.hex": ("tests/cases/maxnum_vectors.hex", {0, 2}),
    "maxnum_chain_fp32.hex": ("tests/cases/maxnum_chain.hex", {1}),
    "maxnum_chain_bf16.hex": ("tests/cases/maxnum_chain.hex", {3}),
}


def runs(out):
    must_fail = ["+test=maxnum_vectors +maxnum_file=%s/maxnum_vectors_fp32.hex" % out,
                 "+test=maxnum_vectors +maxnum_file=%s/maxnum_vectors_bf16.hex" % out,
                 "+test=maxnum_chain +maxnum_chain=%s/maxnum_chain_fp32.hex" % out,
                 "+test=maxnum_chain +maxnum_chain=%s/maxnum_chain_bf16.hex" % out,
                 "+test=lane_vectors " + RANDOM]
    must_pass = ["+test=maxnum_vectors +maxnum_file=%s/maxnum_vectors_add.hex" % out,
                 "+test=dependent_chain"]
    return must_fail, must_pass


def run_name(plusargs):
    """signoff's name of a run: its plusargs, paths cut to their file names"""
    parts = []
    for token in plusargs.split():
        key, _, value = token.lstrip("+").partition("=")
        parts.append(key + "=" + os.path.basename(value) if value else key)
    return ",".join(parts)


def split_files(out):
    for name, (source, controls) in SPLITS.items():
        with open(source) as handle:
            lines = [line for line in handle if not line.startswith("//") and int(line[:8], 16) in controls]
        with open(os.path.join(out, name), "w") as handle:
            handle.write("// %s: the lines of %s with ctl %s, written by eco/maxnum/old_rule.py\n"
                         % (name, source, " or ".join(str(c) for c in sorted(controls))))
            handle.writelines(lines)

WRITEBACK = re.compile(r"ERROR .*\] slice (\d) writeback of sector ([0-9a-f]+) \(descriptor (\d+), fmt (\d) op (\d)\) "
                       r"word (\d): expected ([0-9a-f]{8}), got ([0-9a-f]{8})")


def old_rule_error(fmt, expected, got):
    """True when the old rule explains the wrong word: the canonical NaN where
    maxNum gives another value"""
    if fmt == 0:
        return got == 0x7FC00000 and expected != got
    wrong = [(expected >> s) & 0xFFFF != (got >> s) & 0xFFFF for s in (16, 0)]
    nan = [(got >> s) & 0xFFFF == 0x7FC0 for s in (16, 0)]
    return any(wrong) and all(n for w, n in zip(wrong, nan) if w)


def main(argv=None):
    parser = argparse.ArgumentParser(description="the old max rule must fail the ECO's tests")
    parser.add_argument("--out", default="build/maxnum/old_rule")
    parser.add_argument("-j", dest="jobs", default="2")
    parser.add_argument("--judge", action="store_true", help="judge the last run again without running it")
    args = parser.parse_args(argv)

    if not os.path.exists(PATCHED_LANE):
        sys.exit("old_rule: %s is missing; run make maxnum-source first" % PATCHED_LANE)
    os.makedirs(args.out, exist_ok=True)

    with open(ECO_DESIGN) as handle:
        design = json.load(handle)
    if design["files"].count(PATCHED_LANE) != 1:
        sys.exit("old_rule: %s does not name %s once" % (ECO_DESIGN, PATCHED_LANE))
    design["files"] = [OLD_LANE if f == PATCHED_LANE else f for f in design["files"]]
    split_files(args.out)
    must_fail, must_pass = runs(args.out)
    design["bench"]["plusargs"] = must_fail + must_pass
    design_path = os.path.join(args.out, "rce_slice_old_rule.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    with open(ECO_CONFIG) as handle:
        config = handle.read()
    old_line = 'design  = "%s"' % ECO_DESIGN
    if config.count(old_line) != 1:
        sys.exit("old_rule: %s has no line %s" % (ECO_CONFIG, old_line))
    config = config.replace(old_line, 'design  = "%s"' % design_path)
    config = "# Written by eco/maxnum/old_rule.py: the ECO bench on the unpatched lane\n" + config
    config_path = os.path.join(args.out, "rce_slice_old_rule.toml")
    with open(config_path, "w") as handle:
        handle.write(config)

    signoff_out = os.path.join(args.out, "signoff")
    command = ["signoff", "run", config_path, "--only", "bench", "-j", str(args.jobs), "--out", signoff_out]
    if not args.judge:
        print("old_rule: " + " ".join(command), flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")

    problems = []
    lines = []
    with open(os.path.join(signoff_out, "report.json")) as handle:
        report = json.load(handle)
    items = {item["name"]: item for item in report["checks"]["bench"]["items"]}

    # a long name may be cut short in the report and in the log's name
    def item_of(plusargs):
        name = run_name(plusargs)
        found = [item for key, item in items.items() if key.startswith("run/") and name.startswith(key[4:])]
        return found[0] if len(found) == 1 else None

    def log_of(plusargs):
        name = run_name(plusargs)
        found = [path for path in glob.glob(os.path.join(glob.escape(signoff_out), "bench", "run.*.log"))
                 if name.startswith(os.path.basename(path)[4:-4])]
        return found[0] if len(found) == 1 else None

    for plusargs in must_pass:
        item = item_of(plusargs)
        status = item["status"] if item else "missing"
        lines.append("%-60s %s (must pass)" % (plusargs, status))
        if status != "pass":
            problems.append("%s: %s, expected to pass on the old lane" % (plusargs, status))

    for plusargs in must_fail:
        item = item_of(plusargs)
        status = item["status"] if item else "missing"
        log = log_of(plusargs)
        explained = other = 0
        examples = []
        other_lines = []
        if log:
            with open(log, errors="replace") as handle:
                for text in handle:
                    if not text.startswith("ERROR"):
                        continue
                    match = WRITEBACK.match(text)
                    if match and match.group(5) == "1" and old_rule_error(int(match.group(4)), int(match.group(7), 16),
                                                                         int(match.group(8), 16)):
                        explained += 1
                        if len(examples) < 3:
                            examples.append(text.strip())
                    elif "too many errors" not in text:
                        other += 1
                        other_lines.append(text.strip())
        lines.append("%-60s %s (must fail): %d max writebacks of the canonical NaN where maxNum gives a number, "
                     "%d other errors" % (plusargs, status, explained, other))
        lines += ["    " + e for e in examples]
        lines += ["    other: " + e for e in other_lines[:3]]
        if status != "fail":
            problems.append("%s: %s, expected to fail on the old lane" % (plusargs, status))
        if explained == 0:
            problems.append("%s: no wrong max writeback of the canonical NaN" % plusargs)
        if other:
            problems.append("%s: %d errors that the old max rule does not explain" % (plusargs, other))

    verdict = "PASS: the old max rule fails every new test, on NaN max writebacks only" if not problems else \
        "FAIL: " + "; ".join(problems)
    lines.append("maxnum-old-rule-fails " + verdict)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
