#!/usr/bin/env python3
# =============================================================================
# slvt_share.py            SLVT share of cells per level and in total
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
SLICE = "rce_slice"
TOP = "rce"
COPIES = 4

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeregfile_128x64", "fakeram7_64x256"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(path):
    """Instances of every module in a structural netlist: {module: [(master, name)]}."""
    words = tokens(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            raise NetlistError(f"{path}: '{words[index]}' outside a module")
        name = words[index + 1]
        index = words.index(";", index) + 1
        instances = []
        while True:
            if index >= len(words):
                raise NetlistError(f"{path}: module {name} has no endmodule")
            word = words[index]
            if word == "endmodule":
                index += 1
                break
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            if word in DECLARATIONS:
                continue

            # master [#(...)] instance ( connections )
            if len(statement) < 4 or statement[-1] != ")":
                raise NetlistError(f"{path}: module {name}: cannot read '{' '.join(statement[:8])}'")
            position = 1
            if statement[position] == "#":
                depth = 0
                for position in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            if statement[position + 1] != "(":
                raise NetlistError(f"{path}: module {name}: cannot read '{' '.join(statement[:8])}'")
            instances.append((word, statement[position]))
        modules[name] = instances
    return modules


def expand(modules, name, counts, skipped, copies=1, stop=()):
    """Add the cells under a module to counts; instances of stop are counted apart."""
    blocks = Counter()
    for master, _ in modules[name]:
        if master in stop:
            blocks[master] += copies
        elif master in modules:
            blocks.update(expand(modules, master, counts, skipped, copies, stop))
        elif THRESHOLD.search(master) and not PHYSICAL.match(master):
            counts[THRESHOLD.search(master).group(1)] += copies
        elif PHYSICAL.match(master) or master in MACROS:
            skipped[master] += copies
        else:
            raise NetlistError(f"module {name}: {master} is neither a kit cell nor a known macro")
    return blocks


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, passed, figure):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL':5s} {name:26s} {figure}")


def share(report, name, counts):
    total = sum(counts.values())
    if not total:
        report.item(name, False, "no standard cell found")
        return
    percent = 100.0 * counts["SL"] / total
    report.item(name, percent <= LIMIT_PCT,
                f"{counts['SL']} of {total} cells SLVT ({percent:.2f}%), LVT {counts['L']}, RVT {counts['R']}, "
                f"limit {LIMIT_PCT:g}%")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlists.")
    parser.add_argument("--top", required=True, help="final netlist of rce")
    parser.add_argument("--slice", required=True, help="final netlist of rce_slice")
    arguments = parser.parse_args()

    report = Report()
    try:
        slice_modules = parse(arguments.slice)
        top_modules = parse(arguments.top)
        if SLICE not in slice_modules:
            raise NetlistError(f"{arguments.slice} holds no module {SLICE}")
        if TOP not in top_modules:
            raise NetlistError(f"{arguments.top} holds no module {TOP}")
        slice_counts = Counter()
        slice_skipped = Counter()
        expand(slice_modules, SLICE, slice_counts, slice_skipped)
        top_counts = Counter()
        top_skipped = Counter()
        blocks = expand(top_modules, TOP, top_counts, top_skipped, stop={SLICE})
    except (OSError, UnicodeDecodeError, NetlistError, ValueError, IndexError) as error:
        report.item("input", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    copies = blocks[SLICE]
    report.item("slice_copies", copies == COPIES, f"{copies} instances of {SLICE} in {TOP}, expected {COPIES}")
    share(report, f"slvt/{SLICE}", slice_counts)
    share(report, f"slvt/{TOP}", top_counts)
    total = Counter({vt: top_counts[vt] + copies * slice_counts[vt] for vt in ("R", "L", "SL")})
    share(report, "slvt/total", total)

    for level, skipped in ((SLICE, slice_skipped), (TOP, top_skipped)):
        listed = ", ".join(f"{count} {master}" for master, count in sorted(skipped.items()))
        print(f"      {level} skipped: {listed or 'none'}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
