#!/usr/bin/env python3
# =============================================================================
# chain_balance.py         Scan chain count and balance per level
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

CHAINS = 8
BALANCE_PCT = 5.0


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


def read_chains(path, design):
    """Chains of a level, each checked for its fields; raises ValueError."""
    data = json.loads(Path(path).read_text())
    if not isinstance(data, dict) or not isinstance(data.get("chains"), list):
        raise ValueError("no list of chains")
    if "design" in data and data["design"] != design:
        raise ValueError(f"the file is of {data['design']}")
    chains = data["chains"]
    for index, chain in enumerate(chains):
        if not isinstance(chain, dict):
            raise ValueError(f"chain {index} is no object")
        for key in ("scan_in", "scan_out"):
            if not isinstance(chain.get(key), str) or not chain[key]:
                raise ValueError(f"chain {index} has no {key}")
        for key in ("length", "inversions"):
            value = chain.get(key)
            if not isinstance(value, int) or isinstance(value, bool) or value < 0:
                raise ValueError(f"chain {index} has no whole {key}")
    return chains


def check_level(report, design, path):
    try:
        chains = read_chains(path, design)
    except (OSError, ValueError) as error:
        report.item(f"chains/{design}", False, f"{path}: {error}")
        return

    ends = [chain["scan_in"] for chain in chains] + [chain["scan_out"] for chain in chains]
    shared = len(set(ends)) != len(ends)
    report.item(f"chains/{design}", len(chains) == CHAINS and not shared,
                f"{len(chains)} chains, target {CHAINS}" + (", a port ends two chains" if shared else ""))
    if not chains:
        report.item(f"balance/{design}", False, "no chain")
        return

    lengths = [chain["length"] for chain in chains]
    longest = max(lengths)
    spread = 100.0 * (longest - min(lengths)) / longest if longest else 100.0
    report.item(f"balance/{design}", longest > 0 and spread <= BALANCE_PCT,
                f"lengths {min(lengths)} to {longest}, spread {spread:.2f}%, limit {BALANCE_PCT:g}%")
    inversions = ", ".join(str(chain["inversions"]) for chain in chains)
    print(f"      {design} inversions per chain: {inversions}")


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chains of each level to count and balance.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("DESIGN", "CHAINS_JSON"), required=True,
                        help="level name and its scan_chains.json")
    arguments = parser.parse_args()

    report = Report()
    for design, path in arguments.level:
        check_level(report, design, path)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
