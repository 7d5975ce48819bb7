#!/usr/bin/env python3
# =============================================================================
# scan_shift.py            Scan shift simulation against the chain report
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from four_state import port_declarations
from scan_shift_models import write_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
MACRO_MODELS = {name: ROOT / "models" / f"{name}.sv" for name in ("fakeregfile_128x64", "fakeram7_64x256")}
MACRO_ENABLES = {"fakeregfile_128x64": ("ren_in", "wen_in"), "fakeram7_64x256": ("ce_in",)}
CLOCKS = {"clk_core", "clk_reg"}
TAP_PORTS = {"tck", "trst_n", "tms", "tdi"}
FLUSH_MARGIN = 16

RESULT = re.compile(r"^chain (\d+) length (\d+) parity ([01]) mismatches (\d+) first (-?\d+)$")
NO_MARKER = re.compile(r"^chain (\d+) no_marker (\d+)$")
TEST_MODE = re.compile(r"^test_mode (\S+)$")
DONE = re.compile(r"^scan_shift_tb: done after (\d+) shift cycles$")
MACRO_WATCH = re.compile(r"^macro_enables (\d+) watched (\d+) cycles rises (\d+)$")
MACRO_ACTIVE = re.compile(r"^macro_enable (\d+) active (\d+) cycles first (\d+)$")
SIMULATOR = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)$")


def fail(message):
    print(f"FAIL  {message}")
    print("scan_shift: FAIL")
    return 1


# =============================================================================
# Netlist
# =============================================================================

def read_modules(paths):
    """Instance counts by type for each module, the types that have pins
    connected, and the instances of each module by type and name."""
    modules = {}
    connected = set()
    instances = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule", text, re.M | re.S):
            counts = {}
            members = []
            for found in instance.finditer(match.group(2)):
                kind = found.group(1)
                if kind not in keywords:
                    counts[kind] = counts.get(kind, 0) + 1
                    members.append((kind, found.group(2)))
                    if not found.group(3):
                        connected.add(kind)
            modules[match.group(1)] = counts
            instances[match.group(1)] = members
    return modules, connected, instances


def state_elements(modules, name, sequential, seen=()):
    """Flops, latches and clock gates in a module and below it."""
    if name in seen:
        raise ValueError(f"module {name} instances itself")
    total = 0
    for kind, count in modules.get(name, {}).items():
        if kind in sequential:
            total += count
        elif kind in modules:
            total += count * state_elements(modules, kind, sequential, seen + (name,))
    return total


def macro_enables(instances, name, path=(), seen=()):
    """Hierarchical path, cell and pin of every macro enable in a module and below it."""
    if name in seen:
        raise ValueError(f"module {name} instances itself")
    found = []
    for kind, instance in instances.get(name, []):
        if kind in MACRO_ENABLES:
            found.extend((path + (instance,), kind, pin) for pin in MACRO_ENABLES[kind])
        elif kind in instances:
            found.extend(macro_enables(instances, kind, path + (instance,), seen + (name,)))
    return found


# An escaped name ends at white space, so each such level of a hierarchical
# reference is closed with a space before the next dot
def macro_include(enables):
    """Bench lines that tie each watched enable to one bit of macro_enable."""
    if not enables:
        return "  assign macro_enable = '0;\n"
    lines = []
    for index, (path, _, pin) in enumerate(enables):
        reference = ".".join(level + " " if level.startswith("\\") else level for level in ("dut",) + path)
        lines.append(f"  assign macro_enable[{index}] = {reference}.{pin};\n")
    return "".join(lines)


def pin_name(path, pin):
    return "/".join(level.lstrip("\\") for level in path + (pin,))


def bench_connections(ports):
    """The DUT instance of the bench, and the chain count."""
    names = {name for _, _, name in ports}
    lines = []
    chains = None

    # Clocks in phase, active-low resets high and the other inputs low
    for direction, width, name in ports:
        if direction == "input":
            if name in CLOCKS:
                source = "clk"
            elif name in TAP_PORTS | {"test_mode", "scan_en"}:
                source = name
            elif name == "scan_in":
                source = "scan_in"
                high, low = (int(value) for value in re.findall(r"\d+", width or "[0:0]"))
                chains = abs(high - low) + 1
            elif name.startswith("rst") and name.endswith("_n"):
                source = "1'b1"
            else:
                source = "'0"
        elif direction == "output":
            source = "scan_out" if name == "scan_out" else ""
        else:
            raise ValueError(f"port {name} is {direction}")
        lines.append(f"    .{name} ({source})")
    if chains is None or "scan_out" not in names or "scan_en" not in names:
        raise ValueError("the top has no scan_in, scan_out or scan_en port")
    if not (names & CLOCKS):
        raise ValueError("the top has neither clk_core nor clk_reg")
    if "test_mode" not in names and not TAP_PORTS <= names:
        raise ValueError("the top has neither a test_mode input nor a TAP")
    return ",\n".join(lines), chains, TAP_PORTS <= names


def read_chains(path, chains):
    """Expected length and inversions of each chain, by scan_in index."""
    try:
        report = json.loads(Path(path).read_text())
        entries = report["chains"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"cannot read the chain report {path}: {error}")
    expected = {}
    for entry in entries:
        try:
            source = re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"])
            sink = re.fullmatch(r"scan_out\[(\d+)\]", entry["scan_out"])
            length = int(entry["length"])
            inversions = int(entry["inversions"])
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"chain report {path} has a malformed entry {entry}")
        if not source or not sink:
            raise ValueError(f"chain report {path} names ports {entry['scan_in']} and {entry['scan_out']}")
        index = int(source.group(1))
        if int(sink.group(1)) != index:
            raise ValueError(f"chain report {path} runs {entry['scan_in']} to {entry['scan_out']}")
        if index in expected or index >= chains:
            raise ValueError(f"chain report {path} lists {entry['scan_in']} twice or beyond {chains} chains")
        expected[index] = (length, inversions)
    if len(expected) != chains:
        raise ValueError(f"chain report {path} lists {len(expected)} chains, the netlist has {chains}")
    return expected


# =============================================================================
# Simulation
# =============================================================================

def run(name, command, build, timeout, cwd=None):
    log = build / f"{name}.log"
    start = time.time()
    try:
        with log.open("w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{name} ran past {timeout} s, log in {log}")
    print(f"scan_shift: {name} {time.time() - start:.0f} s, log in {log}")
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        raise RuntimeError(f"{name} exited with {result.returncode}")
    return log


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top level first")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", required=True, help="chain report JSON of the flow")
    parser.add_argument("--build", required=True, help="folder for models, bench and simulation")
    parser.add_argument("--test-mode-probe", help="hierarchical name that must read 1 in test mode, e.g. u_slice0.test_mode")
    parser.add_argument("--require-macros", action="store_true", help="fail when the netlist has no macro instance")
    parser.add_argument("--pattern", type=int, default=1024, help="pseudo-random bits per chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path).resolve() for path in arguments.netlist]
    for path in netlists + [BENCH, Path(arguments.chains)] + list(MACRO_MODELS.values()):
        if not path.is_file():
            return fail(f"input {path} is missing")
    print(f"scan_shift: {arguments.top} from {' '.join(str(path) for path in arguments.netlist)}")

    # Netlist, models and bench
    try:
        modules, connected, instances = read_modules(netlists)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in the netlists")
        top_text = next(path.read_text() for path in netlists
                        if re.search(rf"^\s*module\s+{arguments.top}\b", path.read_text(), re.M))
        connections, chains, tap = bench_connections(port_declarations(top_text, arguments.top))
        expected = read_chains(arguments.chains, chains)
        cells = {kind for counts in modules.values() for kind in counts} - set(modules) - set(MACRO_MODELS)
        enables = macro_enables(instances, arguments.top)
        # Tap, filler and decap cells have no pins in the netlist and get empty models
        physical = cells - connected
        sequential = write_models(arguments.flow_home, cells & connected, build / "scan_shift_cells.v")
        with (build / "scan_shift_cells.v").open("a") as channel:
            channel.writelines(f"\nmodule {name};\nendmodule\n" for name in sorted(physical))
    except (OSError, ValueError) as error:
        return fail(str(error))
    if not tap and arguments.test_mode_probe:
        return fail("a test_mode probe needs a TAP at the top")
    if arguments.require_macros and not enables:
        return fail(f"no instance of {' or '.join(MACRO_ENABLES)} below {arguments.top}")
    flush = state_elements(modules, arguments.top, sequential) + FLUSH_MARGIN
    (build / "scan_shift_dut.svh").write_text(f"  {arguments.top} dut (\n{connections}\n  );\n")
    (build / "scan_shift_macros.svh").write_text(macro_include(enables))
    print(f"scan_shift: {chains} chains, {flush - FLUSH_MARGIN} state elements, "
          f"{'TAP' if tap else 'test_mode pin'} for test mode")
    macros = {path: kind for path, kind, _ in enables}
    kinds = ", ".join(f"{sum(1 for kind in macros.values() if kind == name)} {name}" for name in MACRO_ENABLES)
    print(f"scan_shift: {len(enables)} macro enables on {len(macros)} macros ({kinds}) watched in shift")

    # Netlists that define a macro cell bring their own stand-in
    models = [path for name, path in MACRO_MODELS.items() if name not in modules]

    defines = [f"+define+SCAN_CHAINS={chains}", f"+define+SCAN_FLUSH={flush}",
               f"+define+SCAN_PATTERN={arguments.pattern}", f"+define+SCAN_MACRO_PINS={len(enables)}"]
    if tap:
        defines.append("+define+SCAN_TAP")
    if arguments.test_mode_probe:
        defines.append(f"+define+SCAN_TEST_MODE_PROBE=dut.{arguments.test_mode_probe}")
    threads = str(arguments.threads)
    build_command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "-Mdir", str(build / "obj"), "-o", "scan_shift_sim",
        "-j", threads, "--build-jobs", threads, "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        f"-I{build}", *defines, str(BENCH), str(build / "scan_shift_cells.v"),
        *[str(path) for path in models + netlists],
    ]
    (build / "obj" / "scan_shift_sim").unlink(missing_ok=True)
    try:
        run("build", build_command, build, arguments.timeout)
        log = run("run", [str(build / "obj" / "scan_shift_sim"), f"+verilator+seed+{arguments.seed}",
                          "+verilator+rand+reset+2"], build, arguments.timeout)
    except RuntimeError as error:
        return fail(str(error))

    # Results
    measured = {}
    test_mode = None
    cycles = None
    watch = None
    active = {}
    failures = 0
    for line in log.read_text().splitlines():
        if RESULT.match(line):
            chain, length, parity, mismatches, first = (int(value) for value in RESULT.match(line).groups())
            measured[chain] = (length, parity, mismatches, first)
        elif NO_MARKER.match(line):
            measured[int(NO_MARKER.match(line).group(1))] = None
        elif TEST_MODE.match(line):
            test_mode = TEST_MODE.match(line).group(1)
        elif DONE.match(line):
            cycles = int(DONE.match(line).group(1))
        elif MACRO_WATCH.match(line):
            watch = tuple(int(value) for value in MACRO_WATCH.match(line).groups())
        elif MACRO_ACTIVE.match(line):
            index, count, first = (int(value) for value in MACRO_ACTIVE.match(line).groups())
            active[index] = (count, first)
        elif not SIMULATOR.match(line):
            print(f"FAIL  unparsed line: {line}")
            failures += 1
    if cycles is None:
        print("FAIL  the bench did not reach its end")
        failures += 1
    if test_mode != "1":
        print(f"FAIL  test_mode reads {test_mode} in shift")
        failures += 1

    # Macro enables while scan_en is high
    if watch is None:
        print("FAIL  no macro enable result from the bench")
        failures += 1
    elif watch[0] != len(enables):
        print(f"FAIL  the bench watched {watch[0]} macro enables, the netlist has {len(enables)}")
        failures += 1
    else:
        pins, watched, rises = watch
        print(f"scan_shift: {pins} macro enables watched over {watched} shift cycles, "
              f"{len(active)} active with scan_en high, {rises} rises of any enable")
        for index in sorted(active):
            count, first = active[index]
            if index >= len(enables):
                print(f"FAIL  the bench reports macro enable {index} of {len(enables)}")
            else:
                path, kind, pin = enables[index]
                print(f"FAIL  macro enable {pin_name(path, pin)} ({kind}) active with scan_en high "
                      f"in {count} of {watched} cycles, first in cycle {first}")
            failures += 1
        if rises and not active:
            print(f"FAIL  a macro enable rose {rises} times with scan_en high between the cycle samples")
            failures += 1

    print(f"{'chain':8s} {'length':>8s} {'report':>8s} {'parity':>7s} {'report':>7s} {'mismatches':>11s}  verdict")
    for chain in range(chains):
        length, inversions = expected[chain]
        result = measured.get(chain, "missing")
        if result is None or result == "missing":
            print(f"{chain:<8d} {'-':>8s} {length:8d} {'-':>7s} {inversions % 2:7d} {'-':>11s}  FAIL "
                  + ("no marker at scan_out" if result is None else "no result from the bench"))
            failures += 1
            continue
        simulated, parity, mismatches, first = result
        problems = []
        if simulated != length:
            problems.append(f"length {simulated}, report {length}")
        if parity != inversions % 2:
            problems.append(f"{'odd' if parity else 'even'} inversions, report {inversions}")
        if mismatches:
            problems.append(f"{mismatches} bits wrong from input bit {first}")
        verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
        print(f"{chain:<8d} {simulated:8d} {length:8d} {parity:7d} {inversions % 2:7d} {mismatches:11d}  {verdict}")
        failures += 1 if problems else 0

    if failures:
        print(f"scan_shift: FAIL, {failures} failures in {arguments.top}")
        return 1
    print(f"scan_shift: PASS, {chains} chains of {arguments.top} shift {cycles} cycles as reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
