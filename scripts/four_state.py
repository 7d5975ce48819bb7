#!/usr/bin/env python3
# =============================================================================
# four_state.py            Four-state reset simulation of the rce netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "four_state_tb.sv"
MACRO_MODELS = [ROOT / "models" / "fakeregfile_128x64.sv", ROOT / "models" / "fakeram7_64x256.sv"]
PHASES = ["reset", "released"]
THRESHOLDS = ["R", "L", "SL"]
SAMPLE = re.compile(r"^sample (\S+) (\S+) (\S+) (\S+)$")
UNKNOWN = re.compile(r"^unknown (\d+) (\S+) (\S+)$")
WATCHED = re.compile(r"^watched (\d+) clk_core edges$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")


def fail(message):
    print(f"FAIL  {message}")
    print("four_state: FAIL")
    return 1


def cell_models(flow_home, out):
    """Kit models of every threshold flavour, renamed from the RVT files."""
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    kit = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [source / "empty.v"]
    for path in kit:
        if not path.is_file():
            raise FileNotFoundError(f"kit model {path} is missing")
    files = list(kit)
    for threshold in THRESHOLDS[1:]:
        target = out / f"asap7_cells_{threshold}.v"
        with target.open("w") as channel:
            for path in kit:
                text = path.read_text()
                channel.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        files.append(target)
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", Path(path).read_text(), re.M))
    return names


def instanced_types(paths):
    types = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for path in paths:
        for match in instance.finditer(Path(path).read_text()):
            if match.group(1) not in keywords:
                types.add(match.group(1))
    return types


def port_declarations(text, top):
    """Direction, range and name of every port of the top module."""
    match = re.search(rf"^\s*module\s+{top}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        return None
    header, body = match.groups()
    if re.search(r"\b(input|output|inout)\b", header):
        statements = header.split(",")
    else:
        statements = re.findall(r"^\s*((?:input|output|inout)\b[^;]*);", body, re.M)
    declaration = re.compile(r"^(input|output|inout)?\s*(?:(?:wire|reg|logic)\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$")
    ports = []
    direction = None
    width = None
    for statement in statements:
        found = declaration.match(" ".join(statement.split()))
        if not found:
            raise ValueError(f"cannot read the port declaration '{statement.strip()}' of {top}")
        if found.group(1):
            direction, width = found.group(1), found.group(2)
        for name in (part.strip() for part in found.group(3).split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ValueError(f"cannot read the port declaration '{statement.strip()}' of {top}")
            ports.append((direction, width, name))
    return ports


def required_outputs(paths, top):
    """One-bit outputs of the top module. scan_out is left out, because each
    bit shows the last flop of its chain, a data register that no reset
    clears (interface specification, section 6.3)."""
    for path in paths:
        ports = port_declarations(Path(path).read_text(), top)
        if ports is None:
            continue
        names = []
        for direction, width, name in ports:
            if direction != "output":
                continue
            if not width:
                names.append(name)
        return names
    raise ValueError(f"no module {top} in {', '.join(str(path) for path in paths)}")


def main():
    parser = argparse.ArgumentParser(description="Simulate the reset of the rce netlist in four states.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top level first")
    parser.add_argument("--build", required=True, help="folder for models, logs and the simulation")
    parser.add_argument("--top", default="rce")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in arguments.netlist]
    for path in netlists + [BENCH] + MACRO_MODELS:
        if not path.is_file():
            return fail(f"input {path} is missing")
    print(f"four_state: {' '.join(str(path) for path in netlists)}")

    # Models and cell coverage
    try:
        models = cell_models(arguments.flow_home, build)
        outputs = required_outputs(netlists, arguments.top)
    except (OSError, ValueError) as error:
        return fail(str(error))
    missing = instanced_types(netlists) - defined_modules(models + MACRO_MODELS + netlists)
    if missing:
        return fail(f"no model for {', '.join(sorted(missing))}")

    # Compile and run
    image = build / "four_state.vvp"
    image.unlink(missing_ok=True)
    steps = [
        ("compile", ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), str(BENCH)]
         + [str(path) for path in MACRO_MODELS + models + netlists]),
        ("run", ["vvp", "-n", str(image)]),
    ]
    for name, command in steps:
        log = build / f"{name}.log"
        start = time.time()
        try:
            with log.open("w") as channel:
                result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
        except FileNotFoundError:
            return fail(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            return fail(f"{name} ran past {arguments.timeout} s, log in {log}")
        print(f"four_state: {name} {time.time() - start:.0f} s, log in {log}")
        if result.returncode != 0:
            print("\n".join(log.read_text().splitlines()[-20:]))
            return fail(f"{name} exited with {result.returncode}")

    # Samples
    samples = {}
    unknown = []
    watched = 0
    done = False
    unparsed = []
    for line in (build / "run.log").read_text().splitlines():
        match = SAMPLE.match(line)
        if match:
            phase, name, value, expected = match.groups()
            samples[(phase, name)] = (value, expected)
        elif UNKNOWN.match(line):
            unknown.append(UNKNOWN.match(line).groups())
        elif WATCHED.match(line):
            watched = int(WATCHED.match(line).group(1))
        elif line.startswith("four_state_tb: done"):
            done = True
        elif not FINISH.match(line):
            unparsed.append(line)

    failures = 0
    for line in unparsed:
        print(f"FAIL  unparsed line: {line}")
        failures += 1
    if not done:
        print("FAIL  the bench did not reach its end")
        failures += 1
    if not watched:
        print("FAIL  the bench watched no clock edge")
        failures += 1
    for picoseconds, name, value in unknown:
        print(f"FAIL  {'watch':9s} {name:18s} {value} first at {int(picoseconds) / 1000:.3f} ns")
        failures += 1
    for phase in PHASES:
        for name in outputs:
            if (phase, name) not in samples:
                print(f"FAIL  {phase:9s} {name:18s} output not sampled by the bench")
                failures += 1
    for (phase, name), (value, expected) in sorted(samples.items()):
        if expected == "known":
            passed = re.fullmatch(r"[01]+", value) is not None
        else:
            passed = value == expected
        if not passed:
            print(f"FAIL  {phase:9s} {name:18s} {value} (expected {expected})")
            failures += 1

    checked = len({name for _, name in samples})
    if failures:
        print(f"four_state: FAIL, {failures} failures")
        return 1
    print(f"four_state: PASS, {checked} signals known or at their reset value, "
          f"outputs known over {watched} clk_core edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
