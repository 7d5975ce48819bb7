#!/usr/bin/env python3
# =============================================================================
# scan_shift_models.py     Verilog cell models from the ASAP7 Liberty
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

THRESHOLD_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


# =============================================================================
# Liberty reader
# =============================================================================

TOKEN = re.compile(r'[ \t\r]*(?:("(?:[^"\\]|\\.)*")|([{}();:,\n])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty near '{text[position:position + 40]}'")
            return
        position = match.end()
        yield next(group for group in match.groups() if group is not None)


class Reader:
    """Token list of one cell with a read position."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def next(self, lines=False):
        while self.position < len(self.items):
            item = self.items[self.position]
            self.position += 1
            if lines or item != "\n":
                return item
        raise ValueError("Liberty group is not closed")

    def peek(self):
        for item in self.items[self.position:]:
            if item != "\n":
                return item
        return None


# A simple attribute ends at its semicolon, or at the end of its line where
# the kit leaves the semicolon out (area of the INVBUF cells)
def parse_group(reader, group):
    """Attributes and subgroups up to the closing brace."""
    while True:
        word = reader.next()
        if word == "}":
            return group
        following = reader.next()
        if following == ":":
            value = []
            while True:
                item = reader.next(lines=True)
                if item == ";" or (item == "\n" and value):
                    break
                if item != "\n":
                    value.append(item)
            group.attributes[word] = " ".join(value).strip('"')
        elif following == "(":
            arguments = []
            while True:
                item = reader.next()
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item.strip('"'))
            if reader.peek() == "{":
                reader.next()
                group.children.append(parse_group(reader, Group(word, arguments)))
            elif reader.peek() == ";":
                reader.next()
        else:
            raise ValueError(f"cannot read Liberty statement {word} {following}")


def read_cells(paths, names):
    """Parsed cell groups for the names asked for, from the first file that has them."""
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    brace = re.compile(r'[{}"]')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = re.sub(r"/\*.*?\*/", " ", channel.read().replace("\\\n", " "), flags=re.S)
        for match in header.finditer(text):
            name = match.group(1)
            if name not in names or name in cells:
                continue
            depth = 1
            position = match.end()
            while depth:
                found = brace.search(text, position)
                if found is None:
                    raise ValueError(f"cell {name} in {path} is not closed")
                if found.group() == '"':
                    position = text.index('"', found.end()) + 1
                    continue
                depth += 1 if found.group() == "{" else -1
                position = found.end()
            cells[name] = parse_group(Reader(text[match.end():position]), Group("cell", [name]))
    return cells


# =============================================================================
# Boolean functions
# =============================================================================

class Expression:
    """Liberty function syntax to a Verilog expression."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        if "".join(self.items) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read the function '{text}'")
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"cannot read the function {' '.join(self.items)}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            result = f"~{self.unary()}"
        else:
            result = self.primary()
        while self.peek() == "'":
            self.take()
            result = f"~{result}"
        return result

    def primary(self):
        item = self.take()
        if item == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError(f"unbalanced function {' '.join(self.items)}")
            return result
        if item in ("0", "1"):
            return f"1'b{item}"
        if item is None or not re.fullmatch(r"[A-Za-z_]\w*", item):
            raise ValueError(f"cannot read the function {' '.join(self.items)}")
        return item


def expression(text):
    return Expression(text).verilog()


def edge(text):
    """Event control of a clock expression."""
    text = text.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*([A-Za-z_]\w*)", text)
    if match:
        return f"negedge {match.group(1)}"
    raise ValueError(f"unsupported clock expression '{text}'")


# =============================================================================
# Models
# =============================================================================

def cell_model(cell):
    name = cell.arguments[0]
    pins = {pin.arguments[0]: pin for pin in cell.groups("pin")}
    inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    for flop in cell.groups("ff"):
        state, *inverse = flop.arguments
        clocked = edge(flop.attributes["clocked_on"])
        next_state = expression(flop.attributes["next_state"])
        lines.append(f"  reg {state};")
        clear = flop.attributes.get("clear")
        preset = flop.attributes.get("preset")
        if clear or preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(flop.attributes.get("clear_preset_var1", "X"))
            if both is None:
                raise ValueError(f"{name}: unsupported clear_preset_var1")
            # Both edges of every pin wake the process, so releasing one of
            # clear and preset leaves the other in force. The clock is
            # tracked to tell its active edge from a release.
            clock = re.sub(r"^(posedge|negedge) ", "", clocked)
            active = "1'b1" if clocked.startswith("posedge") else "1'b0"
            lines.append(f"  wire clear = {expression(clear or '0')};")
            lines.append(f"  wire preset = {expression(preset or '0')};")
            lines.append("  reg clock_seen;")
            lines.append(f"  always @(posedge {clock} or negedge {clock} or posedge clear or negedge clear "
                         "or posedge preset or negedge preset) begin")
            lines.append(f"    if (clear || preset) {state} <= clear ? (preset ? {both} : 1'b0) : 1'b1;")
            lines.append(f"    else if ({clock} === {active} && clock_seen !== {active}) {state} <= {next_state};")
            lines.append(f"    clock_seen = {clock};")
            lines.append("  end")
        else:
            lines.append(f"  always @({clocked}) {state} <= {next_state};")
        if inverse:
            lines.append(f"  wire {inverse[0]} = ~{state};")

    for latch in cell.groups("latch"):
        state, *inverse = latch.arguments
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if ({expression(latch.attributes['enable'])}) "
                     f"{state} = {expression(latch.attributes['data_in'])};")
        if inverse:
            lines.append(f"  wire {inverse[0]} = ~{state};")

    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{name}: unsupported clock gate {gating}")
        role = {}
        for pin, group in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if group.attributes.get(key) == "true":
                    role[key] = pin
        tables = cell.groups("statetable")
        state = tables[0].arguments[1] if tables else "IQ"
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"({enable} | {role['clock_gate_test_pin']})"
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (~{role['clock_gate_clock_pin']}) {state} = {enable};")

    for pin in outputs:
        group = pins[pin]
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def liberty_files(flow_home, threshold):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for family in FAMILIES:
        files += sorted(folder.glob(f"asap7sc7p5t_{family}_{THRESHOLD_FILES[threshold]}_TT_nldm_*.lib*"))
    return files


def write_models(flow_home, cell_names, out):
    """Write models of the named cells; returns the names of sequential ones."""
    by_threshold = {}
    for name in cell_names:
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", name)
        if not match:
            raise ValueError(f"{name} is not an ASAP7 cell")
        by_threshold.setdefault(match.group(1), set()).add(name)
    sequential = set()
    texts = []
    for threshold, names in sorted(by_threshold.items()):
        files = liberty_files(flow_home, threshold)
        if not files:
            raise ValueError(f"no Liberty files for threshold {threshold}")
        cells = read_cells(files, names)
        missing = names - set(cells)
        if missing:
            raise ValueError(f"no Liberty cell for {', '.join(sorted(missing))}")
        for name in sorted(names):
            cell = cells[name]
            if cell.groups("ff") or cell.groups("latch") or cell.attributes.get("clock_gating_integrated_cell"):
                sequential.add(name)
            texts.append(cell_model(cell))
    Path(out).write_text("// Generated from the ASAP7 Liberty files\n\n" + "\n".join(texts))
    return sequential


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of ASAP7 cells from Liberty.")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()
    write_models(arguments.flow_home, set(arguments.cells), arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
