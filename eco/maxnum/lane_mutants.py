#!/usr/bin/env python3
# =============================================================================
# lane_mutants.py          ECO maxnum: mutants of the changed logic
# =============================================================================
#
# signoff's draw of mutants spreads over every module and seldom falls into
# the few lines that the ECO changed. This script plants one mutant at a time
# into those lines of the patched lane (build/maxnum/src, after make
# maxnum-source) and runs +test=maxnum_vectors and +test=maxnum_chain on it
# through signoff --only bench. Every mutant must fail a run. It writes
# summary.txt under --out and exits 0 only when every mutant is caught.
# Run by make maxnum-lane-mutants.

import argparse
import json
import os
import subprocess
import sys

ECO_DESIGN = "designs/rce_slice_maxnum.json"
ECO_CONFIG = "signoff/rce_slice_maxnum.toml"
PATCHED_LANE = "build/maxnum/src/rtl/rce_alu_lane.sv"
RUNS = ["+test=maxnum_vectors", "+test=maxnum_chain"]

UPPER_TAKE = "(update_upper_nan || (upper_keep_old && !old_upper_nan))"
LOWER_TAKE = "(update_lower_nan || (lower_keep_old && !old_lower_nan))"
UPPER_NAN = "max_pipe[1] ? (old_upper_nan && update_upper_nan)"
LOWER_NAN = "max_pipe[1] ? (old_lower_nan && update_lower_nan)"

# {name: (text of the patched lane, its replacement)}
MUTANTS = {
    "upper_take_update_nan_0": (UPPER_TAKE, "(1'b0 || (upper_keep_old && !old_upper_nan))"),
    "upper_take_update_nan_1": (UPPER_TAKE, "(1'b1 || (upper_keep_old && !old_upper_nan))"),
    "upper_take_old_nan_0": (UPPER_TAKE, "(update_upper_nan || (upper_keep_old && !1'b0))"),
    "upper_take_old_nan_1": (UPPER_TAKE, "(update_upper_nan || (upper_keep_old && !1'b1))"),
    "upper_take_or_and": (UPPER_TAKE, "(update_upper_nan && (upper_keep_old && !old_upper_nan))"),
    "upper_take_lower_flags": (UPPER_TAKE, "(update_lower_nan || (upper_keep_old && !old_lower_nan))"),
    "lower_take_update_nan_0": (LOWER_TAKE, "(1'b0 || (lower_keep_old && !old_lower_nan))"),
    "lower_take_update_nan_1": (LOWER_TAKE, "(1'b1 || (lower_keep_old && !old_lower_nan))"),
    "lower_take_old_nan_0": (LOWER_TAKE, "(update_lower_nan || (lower_keep_old && !1'b0))"),
    "lower_take_old_nan_1": (LOWER_TAKE, "(update_lower_nan || (lower_keep_old && !1'b1))"),
    "lower_take_or_and": (LOWER_TAKE, "(update_lower_nan && (lower_keep_old && !old_lower_nan))"),
    "lower_take_upper_flags": (LOWER_TAKE, "(update_upper_nan || (lower_keep_old && !old_upper_nan))"),
    "upper_nan_and_or": (UPPER_NAN, "max_pipe[1] ? (old_upper_nan || update_upper_nan)"),
    "upper_nan_old_only": (UPPER_NAN, "max_pipe[1] ? (old_upper_nan && 1'b1)"),
    "upper_nan_update_only": (UPPER_NAN, "max_pipe[1] ? (1'b1 && update_upper_nan)"),
    "upper_nan_max_0": (UPPER_NAN, "max_pipe[1] ? (1'b0)"),
    "upper_nan_lower_flags": (UPPER_NAN, "max_pipe[1] ? (old_lower_nan && update_lower_nan)"),
    "lower_nan_and_or": (LOWER_NAN, "max_pipe[1] ? (old_lower_nan || update_lower_nan)"),
    "lower_nan_old_only": (LOWER_NAN, "max_pipe[1] ? (old_lower_nan && 1'b1)"),
    "lower_nan_update_only": (LOWER_NAN, "max_pipe[1] ? (1'b1 && update_lower_nan)"),
    "lower_nan_max_0": (LOWER_NAN, "max_pipe[1] ? (1'b0)"),
    "lower_nan_upper_flags": (LOWER_NAN, "max_pipe[1] ? (old_upper_nan && update_upper_nan)"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="mutants of the ECO's changed logic")
    parser.add_argument("--out", default="build/maxnum/lane_mutants")
    parser.add_argument("-j", dest="jobs", default="2")
    parser.add_argument("--only", help="comma-separated mutant names")
    args = parser.parse_args(argv)

    with open(PATCHED_LANE) as handle:
        lane = handle.read()
    with open(ECO_DESIGN) as handle:
        base_design = json.load(handle)
    with open(ECO_CONFIG) as handle:
        base_config = handle.read()
    names = args.only.split(",") if args.only else list(MUTANTS)

    lines = []
    survivors = []
    for name in names:
        old, new = MUTANTS[name]
        if lane.count(old) != 1:
            sys.exit("lane_mutants: %s: the patched lane does not hold '%s' once" % (name, old))
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        mutant_lane = os.path.join(folder, "rce_alu_lane.sv")
        with open(mutant_lane, "w") as handle:
            handle.write(lane.replace(old, new))

        design = json.loads(json.dumps(base_design))
        design["files"] = [mutant_lane if f == PATCHED_LANE else f for f in design["files"]]
        design["bench"]["plusargs"] = RUNS
        design_path = os.path.join(folder, "rce_slice_mutant.json")
        with open(design_path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        config = base_config.replace('design  = "%s"' % ECO_DESIGN, 'design  = "%s"' % design_path)
        config_path = os.path.join(folder, "rce_slice_mutant.toml")
        with open(config_path, "w") as handle:
            handle.write("# Written by eco/maxnum/lane_mutants.py: mutant %s\n" % name + config)

        signoff_out = os.path.join(folder, "signoff")
        command = ["signoff", "run", config_path, "--only", "bench", "-j", str(args.jobs), "--out", signoff_out]
        subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(signoff_out, "report.json")) as handle:
            items = json.load(handle)["checks"]["bench"]["items"]
        failed = [item["name"][len("run/"):] for item in items
                  if item["name"].startswith("run/") and item["status"] != "pass"]
        verdict = "caught by " + ", ".join(failed) if failed else "SURVIVED"
        if not failed:
            survivors.append(name)
        line = "%-26s %-62s %s" % (name, "'" + new + "'", verdict)
        print(line, flush=True)
        lines.append(line)

    lines.append("lane mutants: %d of %d caught%s" % (len(names) - len(survivors), len(names),
                                                       "; survivors: " + ", ".join(survivors) if survivors else ""))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
