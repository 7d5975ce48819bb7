#!/usr/bin/env python3
# =============================================================================
# flat_timing_summary.py   Items and totals of the flat timing sessions
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^(PASS|FAIL)\s+(\S+)\s+(.*)$")
TOTAL = re.compile(r"^(\d+) passed, (\d+) failed$")
DETAIL = re.compile(r"^\s{6,}\S")


def read_session(path):
    """Item lines, detail lines and whether the session closed with its totals."""
    lines = []
    counts = {"PASS": 0, "FAIL": 0}
    closed = None
    for line in path.read_text(errors="replace").splitlines():
        match = ITEM.match(line)
        if match:
            counts[match.group(1)] += 1
            lines.append(line)
        elif DETAIL.match(line) and lines:
            lines.append(line)
        elif TOTAL.match(line):
            closed = TOTAL.match(line)
    if closed and (int(closed.group(1)), int(closed.group(2))) != (counts["PASS"], counts["FAIL"]):
        closed = None
    return lines, counts, closed is not None


def main():
    parser = argparse.ArgumentParser(description="Collect the items of flat timing sessions.")
    parser.add_argument("logs", nargs="+", help="session logs")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for name in arguments.logs:
        path = Path(name)
        session = path.stem
        if not path.exists():
            print(f"FAIL  {'session/' + session:26s} no log {path}")
            failed += 1
            continue
        lines, counts, closed = read_session(path)
        for line in lines:
            print(line)
        passed += counts["PASS"]
        failed += counts["FAIL"]

        # A crash, an error or a time-out leaves no closing totals
        if not closed:
            last = [line for line in path.read_text(errors="replace").splitlines() if line.strip()][-1:]
            print(f"FAIL  {'session/' + session:26s} did not finish: {last[0][:120] if last else 'empty log'}")
            failed += 1
        elif not counts["PASS"] + counts["FAIL"]:
            print(f"FAIL  {'session/' + session:26s} reported no item")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
