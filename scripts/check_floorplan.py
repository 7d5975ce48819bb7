#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py       Placed floorplan against the floorplan targets
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification and the plan
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT_UM = 10.0
CHAINS = 8
CHAIN_BALANCE = 0.05
TOP_LAYER = {"rce_slice": "M6", "rce": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_UM = 0.01


def read_settings(design):
    """Settings of a level from its make file (LEVEL.NAME := VALUE)."""
    settings = {}
    path = ROOT / "flow" / f"{design}.mk"
    for line in path.read_text().splitlines():
        match = re.match(rf"^{re.escape(design)}\.(\w+)\s*:=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path):
    """Keys of the pending list; rows of this script have no colon."""
    keys = {}
    if path is None or not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys[fields[0]] = fields[1] if len(fields) > 1 else ""
    return keys


class Report:
    def __init__(self, design, pending):
        self.design = design
        self.pending = pending
        self.failures = 0
        self.open = 0

    def item(self, name, passed, figure):
        key = f"floorplan_{self.design}_{name}"
        if passed:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "FAIL (pending)"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict:15s} {name:22s} {figure}")


def pins_matching(facts, pattern):
    return [pin for pin in facts["pins"] if re.fullmatch(pattern, pin["name"])]


def check_pins(report, facts, name, pattern, side, layers=None):
    pins = pins_matching(facts, pattern)
    wrong = [pin["name"] for pin in pins if pin["side"] != side]
    if layers:
        wrong += [pin["name"] for pin in pins if pin["layer"] not in layers]
    figure = f"{len(pins) - len(wrong)} of {len(pins)} on the {side} edge"
    if layers:
        figure += f" on {'/'.join(layers)}"
    if wrong:
        figure += f", e.g. {wrong[0]}"
    report.item(name, bool(pins) and not wrong, figure)


def check_layers(report, facts, settings):
    target = TOP_LAYER[facts["design"]]
    setting = settings.get("MAX_ROUTING_LAYER", "")
    recorded = facts.get("max_routing_layer", "")
    high = [pin["name"] for pin in facts["pins"]
            if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(target)]
    passed = setting == target and recorded == target and not high
    figure = f"setting {setting or 'none'}, run {recorded or 'none'}, target {target}"
    if high:
        figure += f", pin {high[0]} above it"
    report.item("routing_layers", passed, figure)


def check_keepouts(report, facts):
    macros = facts["macros"]
    bare = [macro["name"] for macro in macros if macro["keepout_um"] <= 0]
    smallest = min((macro["keepout_um"] for macro in macros), default=0)
    report.item("keepouts", bool(macros) and not bare,
                f"{len(macros) - len(bare)} of {len(macros)} macros, smallest {smallest:.2f} um")


def check_chains(report, facts):
    chains = facts.get("scan_chains", [])
    if not chains:
        report.item("scan_chains", False, "not yet stitched")
        return
    lengths = [chain["flops"] for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item("scan_chains", len(chains) == CHAINS, f"{len(chains)} chains, target {CHAINS}")
    report.item("scan_balance", spread <= CHAIN_BALANCE,
                f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%")


def check_slice(report, facts, settings, start):
    die = facts["die"]
    core = facts["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    report.item("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"{width:.2f} x {height:.2f} um, {aspect:.3f} to 1 (target {ASPECT} +-{100 * ASPECT_TOLERANCE:.0f}%)")

    # The requirements give the utilization at the start, which is that of
    # the placement before any repair; the die is held to the outline goal of
    # the specification, and the later stages' growth to the routability
    # limit of the sign-off figures
    if start is None:
        report.item("utilization", False, "no facts of the starting placement (--start)")
    elif start.get("design") != facts["design"] or start.get("die") != facts["die"]:
        report.item("utilization", False, f"the starting facts are of {start.get('design')} "
                    f"with die {start.get('die')}, not of this die")
    else:
        utilization = start["utilization_pct"]
        report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.1f}% at the {start.get('stage', '?')} stage "
                    f"(core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                    f"target {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}), "
                    f"{facts['utilization_pct']:.1f}% at the {facts.get('stage', '?')} stage")

    macros = [macro for macro in facts["macros"] if macro["master"] == "fakeregfile_128x64"]
    west = [m for m in macros if abs(m["box"][0] - core[0]) <= EDGE_UM]
    east = [m for m in macros if abs(m["box"][2] - core[2]) <= EDGE_UM]
    middle = (core[1] + core[3]) / 2
    for side, column, facing in (("west", west, "east"), ("east", east, "west")):
        inward = [m for m in column if m["pin_side"] == facing]
        if column:
            centre = (min(m["box"][1] for m in column) + max(m["box"][3] for m in column)) / 2
            offset = centre - middle
        else:
            offset = float("nan")
        report.item(f"macros_{side}", len(column) == 2 and len(inward) == 2
                    and abs(offset) <= 0.05 * (core[3] - core[1]),
                    f"{len(column)} against the {side} edge, {len(inward)} with pins facing {facing}, "
                    f"column centre {offset:+.1f} um from mid-height")
    check_keepouts(report, facts)

    check_pins(report, facts, "l2_pins", r"l2_.*", "south", ["M3", "M5"])
    check_pins(report, facts, "link_pins", r"lnk_.*", "north")
    check_pins(report, facts, "scan_in_pins", r"scan_in\[\d+\]", "west")
    check_pins(report, facts, "scan_out_pins", r"scan_out\[\d+\]", "east")
    check_layers(report, facts, settings)
    check_chains(report, facts)


def check_top(report, facts, settings):
    slices = sorted((m for m in facts["macros"] if m["master"] == "rce_slice"), key=lambda m: m["box"][0])
    report.item("slices", len(slices) == 4, f"{len(slices)} placed, target 4")
    rows = {round(m["box"][1], 3) for m in slices}
    report.item("slice_row", len(rows) == 1, f"{len(rows)} distinct bottom edges")
    channels = [b["box"][0] - a["box"][2] for a, b in zip(slices, slices[1:])]
    widest = max(channels, default=float("nan"))
    report.item("channels", bool(channels) and 0 < min(channels) and widest <= CHANNEL_LIMIT_UM,
                f"{', '.join(f'{c:.2f}' for c in channels)} um, limit {CHANNEL_LIMIT_UM:g} um")
    check_keepouts(report, facts)

    check_pins(report, facts, "noc_pins", r"noc_.*", "north")
    check_pins(report, facts, "l2_pins", r"l2_\d_.*", "south")
    check_pins(report, facts, "register_pins", r"reg_.*", "west")
    check_pins(report, facts, "tap_pins", r"(tck|trst_n|tms|tdi|tdo)", "west")
    check_pins(report, facts, "scan_pins", r"scan_.*", "west")
    for index, slice_macro in enumerate(slices):
        left, right = slice_macro["box"][0], slice_macro["box"][2]
        pins = pins_matching(facts, rf"l2_{index}_.*")
        outside = [pin["name"] for pin in pins if not left <= pin.get("x", left) <= right]
        report.item(f"l2_{index}_under_slice", bool(pins) and not outside,
                    f"{len(pins) - len(outside)} of {len(pins)} within {left:.1f} to {right:.1f} um")
    check_layers(report, facts, settings)
    check_chains(report, facts)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed floorplan to its targets.")
    parser.add_argument("facts", help="facts JSON written by the flow")
    parser.add_argument("--pending", help="pending list; failures listed there do not fail the run")
    parser.add_argument("--start", help="facts of the starting placement, for the slice's utilization")
    arguments = parser.parse_args()

    try:
        facts = json.loads(Path(arguments.facts).read_text())
        design = facts["design"]
        settings = read_settings(design)
        start = json.loads(Path(arguments.start).read_text()) if arguments.start else None
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL            input                  {error}")
        return 1

    print(f"{design} floorplan, {facts.get('stage', '?')} stage, from {arguments.facts}")
    report = Report(design, read_pending(arguments.pending))
    try:
        if design == "rce_slice":
            check_slice(report, facts, settings, start)
        elif design == "rce":
            check_top(report, facts, settings)
        else:
            report.item("design", False, f"unknown level {design}")
    except (KeyError, TypeError, ValueError, IndexError) as error:
        report.item("input", False, f"unreadable facts: {error!r}")

    print(f"{report.failures} failed, {report.open} pending")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
