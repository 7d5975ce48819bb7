#!/usr/bin/env python3
# =============================================================================
# utilization.py           Core utilization per level from the sign-off
# =============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

# The project's routability limit; the slice's floorplan starts at 56%
LIMIT_PCT = 70.0
START_PCT = {"rce_slice": 56.0}
CHECK = "placement"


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


def read_figures(path, name, names):
    """Figures of a whole sign-off run, from its totals or from its placement check."""
    report = json.loads(Path(path).read_text())
    if not isinstance(report, dict):
        raise ValueError("no report object")
    if report.get("name") != name:
        raise ValueError(f"the report is of {report.get('name')}")
    if report.get("early"):
        raise ValueError("an early run has no layout figures")
    found = {}
    for name in names:
        value = report.get("figures", {}).get(name)
        if value is None:
            value = report.get("checks", {}).get(CHECK, {}).get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ValueError(f"no figure {name}")
        found[name] = float(value)
    return found


def check_slice(report, design, path, suffix):
    figures = read_figures(path, design + suffix, ["utilisation_pct"])
    utilization = figures["utilisation_pct"]
    report.item(f"utilization/{design}", utilization <= LIMIT_PCT,
                f"{utilization:.1f}% of the core (floorplan start {START_PCT[design]:g}%), "
                f"limit {LIMIT_PCT:g}%, the project's routability limit")


def check_top(report, design, path, suffix):
    # The slices and macros fill most of the top's core, so the limit is
    # held by the cells in the area that they leave free
    names = ["utilisation_pct", "core_area_um2", "cell_area_um2", "macro_area_um2"]
    figures = read_figures(path, design + suffix, names)
    free = figures["core_area_um2"] - figures["macro_area_um2"]
    if free <= 0:
        raise ValueError("the macros cover the core")
    density = 100.0 * figures["cell_area_um2"] / free
    report.item(f"utilization/{design}", density <= LIMIT_PCT,
                f"cells {density:.1f}% of the core outside the macros ({figures['utilisation_pct']:.1f}% with them), "
                f"limit {LIMIT_PCT:g}%, the project's routability limit")


def main():
    parser = argparse.ArgumentParser(description="Hold each level's utilization to the routability limit.")
    parser.add_argument("--slice", required=True, help="report.json of a whole rce_slice run")
    parser.add_argument("--top", required=True, help="report.json of a whole rce run")
    parser.add_argument("--variant", help="the runs are of the configurations NAME_VARIANT, as an ECO's")
    arguments = parser.parse_args()
    suffix = f"_{arguments.variant}" if arguments.variant else ""

    report = Report()
    for design, path, check in (("rce_slice", arguments.slice, check_slice), ("rce", arguments.top, check_top)):
        try:
            check(report, design, path, suffix)
        except (OSError, ValueError, AttributeError) as error:
            report.item(f"utilization/{design}", False, f"{path}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
