#!/usr/bin/env python3
# =============================================================================
# ir_sum.py                Static IR drop summed over the two levels
# =============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload's power
SUM_LIMIT_PCT = 2.4
PEAK_SCALE = 1.25
PEAK_LIMIT_PCT = 3.0
CHECK = "ir"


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


def read_drop(path, name):
    """ir_drop_pct of a whole sign-off run, from its totals or from its ir check."""
    report = json.loads(Path(path).read_text())
    if not isinstance(report, dict):
        raise ValueError("no report object")
    if report.get("name") != name:
        raise ValueError(f"the report is of {report.get('name')}")
    if report.get("early"):
        raise ValueError("an early run has no IR figure")
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get(CHECK, {}).get("figures", {}).get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ValueError("no figure ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the top and the partition.")
    parser.add_argument("--top", required=True, help="report.json of a whole rce run")
    parser.add_argument("--slice", required=True, help="report.json of a whole rce_slice run")
    parser.add_argument("--variant", help="the runs are of the configurations NAME_VARIANT, as an ECO's")
    arguments = parser.parse_args()
    suffix = f"_{arguments.variant}" if arguments.variant else ""

    report = Report()
    drops = {}
    for design, path in (("rce", arguments.top), ("rce_slice", arguments.slice)):
        try:
            drops[design] = read_drop(path, design + suffix)
        except (OSError, ValueError, AttributeError) as error:
            report.item(f"ir_drop/{design}", False, f"{path}: {error}")
    if len(drops) == 2:
        # Static drop scales with current, so the peak sum is the same sum scaled
        total = drops["rce"] + drops["rce_slice"]
        peak = PEAK_SCALE * total
        report.item("ir_sum", total <= SUM_LIMIT_PCT,
                    f"rce {drops['rce']:.3f}% + rce_slice {drops['rce_slice']:.3f}% = {total:.3f}% "
                    f"at the workload's power, limit {SUM_LIMIT_PCT:g}%")
        report.item("ir_sum_peak", peak <= PEAK_LIMIT_PCT,
                    f"{PEAK_SCALE:g} x {total:.3f}% = {peak:.3f}% at {PEAK_SCALE:g} times the workload's power, "
                    f"limit {PEAK_LIMIT_PCT:g}%")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
