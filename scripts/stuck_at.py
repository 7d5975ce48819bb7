#!/usr/bin/env python3
# =============================================================================
# stuck_at.py              Stuck-at fault coverage of a netlist in capture
# =============================================================================

import argparse
import concurrent.futures
import gzip
import re
import subprocess
import sys
import time
from pathlib import Path

from four_state import port_declarations

ROOT = Path(__file__).resolve().parent.parent
SIMULATOR_SOURCE = ROOT / "scripts" / "stuck_at_sim.cpp"

# Detected (DT), untestable in any test (UD) and untestable in this capture
# setup (AU). Test coverage keeps AU and aborted faults in its denominator.
CLASSES = [
    ("detected_random", "DT", "random patterns"),
    ("detected_sat",    "DT", "solver patterns"),
    ("detected_chain",  "DT", "chain test, implied"),
    ("tied",            "UD", "tied or blocked by a tie cell"),
    ("unused",          "UD", "no path to an observe point"),
    ("redundant",       "UD", "redundant, solver proof"),
    ("case",            "AU", "held or blocked by case analysis"),
    ("macro_x",         "AU", "macro, non-scan or black box X"),
    ("aborted",         "AB", "solver time limit"),
]


class ModelError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

class Expression:
    """Liberty function parsed to a tree of ('var', name), ('const', v),
    ('not', a), ('and', a, b), ('or', a, b), ('xor', a, b)."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("var", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ModelError(f"cannot parse the Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("var", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        kind, value = self.take()
        if kind == "var":
            tree = ("var", value)
        elif kind == "const":
            tree = ("const", value)
        elif (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise ModelError(f"unbalanced parentheses in the Liberty function '{self.text}'")
        else:
            raise ModelError(f"cannot parse the Liberty function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}           # pin -> Expression or None
        self.clock_pins = set()
        self.kind = "comb"          # comb, flop, latch, gate, macro
        self.state = None           # (state name, inverse name)
        self.asynchronous = False
        self.next_state = None
        self.latch_data = None
        self.latch_enable = None
        self.gate_pins = {}         # clock, enable, test


def liberty_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as channel:
            text = channel.read()
    else:
        text = path.read_text()
    text = re.sub(r"\\\n", " ", text)
    return re.sub(r"(?<![\w])(values|index_\d)\s*\([^)]*\)\s*;", "", text)


def group_body(text, start):
    """Text of the brace group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:match.start()]
    raise ModelError("unbalanced braces in a Liberty file")


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        starts = [match for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = text[match.start():end]
            cell = parse_cell(match.group(1), chunk)
            cells.setdefault(cell.name, cell)
    return cells


def parse_cell(name, chunk):
    cell = Cell(name)
    pins = list(re.finditer(r"(?<![\w])(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", chunk))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
        body = chunk[match.end():end]
        pin = match.group(2)
        direction = attribute(body, "direction")
        if direction == "internal":
            continue
        if direction == "input":
            cell.inputs.append(pin)
            if attribute(body, "clock") == "true" or attribute(body, "clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin)
            if attribute(body, "clock_gate_clock_pin") == "true":
                cell.gate_pins["clock"] = pin
            if attribute(body, "clock_gate_enable_pin") == "true":
                cell.gate_pins["enable"] = pin
            if attribute(body, "clock_gate_test_pin") == "true":
                cell.gate_pins["test"] = pin
        elif direction == "output":
            function = attribute(body, "function")
            cell.outputs[pin] = Expression(function) if function else None
        else:
            raise ModelError(f"pin {pin} of {name} has direction {direction}")

    head = chunk[:pins[0].start()] if pins else chunk
    flop = re.search(r"(?<![\w])ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", chunk)
    latch = re.search(r"(?<![\w])latch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", chunk)
    gating = attribute(head, "clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge") or set(cell.gate_pins) - {"clock", "enable", "test"} \
                or "clock" not in cell.gate_pins or "enable" not in cell.gate_pins:
            raise ModelError(f"clock gate {name} of kind {gating} has no model")
        cell.kind = "gate"
    elif flop:
        body = group_body(chunk, flop.start())
        cell.kind = "flop"
        cell.state = (flop.group(1), flop.group(2))
        cell.next_state = Expression(attribute(body, "next_state"))
        cell.asynchronous = attribute(body, "clear") is not None or attribute(body, "preset") is not None
        clocked = Expression(attribute(body, "clocked_on"))
        cell.clock_pins |= clocked.names()
    elif latch:
        body = group_body(chunk, latch.start())
        cell.kind = "latch"
        cell.state = (latch.group(1), latch.group(2))
        cell.latch_data = Expression(attribute(body, "data_in"))
        cell.latch_enable = Expression(attribute(body, "enable"))
        cell.clock_pins |= cell.latch_enable.names()
    elif cell.outputs and all(function is None for function in cell.outputs.values()):
        cell.kind = "macro"
    elif any(function is None for function in cell.outputs.values()):
        raise ModelError(f"cell {name} has an output without a function")
    elif re.search(r"(?<![\w])statetable\s*\(", chunk):
        raise ModelError(f"cell {name} has a state table without a model")
    return cell


def read_physical(paths):
    """Spacer, tap and decap macros of the cell LEFs, which carry only supply pins."""
    names = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"(?ms)^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
            body = match.group(2)
            classes = re.search(r"CLASS\s+CORE\s+(SPACER|WELLTAP)\b", body) or re.search(r"CLASS\s+CORE\s+ANTENNACELL", body)
            uses = re.findall(r"USE\s+(\w+)\s*;", body)
            if classes and all(use in ("POWER", "GROUND") for use in uses):
                names.add(match.group(1))
    return names


# =============================================================================
# Functions
# =============================================================================

class Functions:
    """Truth tables by input count, each with all prime implicants of the
    function and of its inverse, which make the three-valued evaluation exact
    at the gate."""

    def __init__(self):
        self.index = {}
        self.table = []

    def add(self, inputs, truth):
        key = (inputs, truth)
        if key not in self.index:
            self.index[key] = len(self.table)
            full = (1 << (1 << inputs)) - 1
            self.table.append((inputs, truth, primes(inputs, truth), primes(inputs, full & ~truth)))
        return self.index[key]

    def from_tree(self, tree, names):
        truth = 0
        for row in range(1 << len(names)):
            values = {name: (row >> position) & 1 for position, name in enumerate(names)}
            if evaluate(tree, values):
                truth |= 1 << row
        return self.add(len(names), truth)

    def from_callable(self, inputs, function):
        truth = 0
        for row in range(1 << inputs):
            if function([(row >> position) & 1 for position in range(inputs)]):
                truth |= 1 << row
        return self.add(inputs, truth)


def primes(inputs, truth):
    """Prime implicants as (care mask, value) by Quine-McCluskey."""
    current = {((1 << inputs) - 1, row) for row in range(1 << inputs) if (truth >> row) & 1}
    found = set()
    while current:
        merged = set()
        used = set()
        by_care = {}
        for cube in current:
            by_care.setdefault(cube[0], set()).add(cube[1])
        for care, values in by_care.items():
            for value in values:
                for bit in range(inputs):
                    mask = 1 << bit
                    if care & mask and not value & mask and (value | mask) in values:
                        merged.add((care & ~mask, value))
                        used.add((care, value))
                        used.add((care, value | mask))
        found |= current - used
        current = merged
    return sorted(found)


def lookup(truth, row):
    return (truth >> row) & 1


# =============================================================================
# Netlist
# =============================================================================

SIMPLE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$")
CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", re.S)


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"(?ms)^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text)
        if not match:
            raise ModelError(f"no module {top} in {path}")
        self.top = top
        self.ports = port_declarations(text, top)
        if self.ports is None:
            raise ModelError(f"cannot read the ports of {top}")
        self.ranges = {}
        self.instances = []
        self.assigns = []
        header_end = match.group(1).index(";")
        for statement in match.group(1)[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declaration = re.match(r"^\w+\s*(?:(?:wire|reg|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                       statement, re.S)
                if word.startswith("supply"):
                    raise ModelError(f"supply net declaration '{statement}' has no model")
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if declaration.group(1) is not None:
                        self.ranges[name.lstrip("\\")] = (int(declaration.group(1)), int(declaration.group(2)))
            elif word == "assign":
                found = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not found:
                    raise ModelError(f"cannot read '{statement}'")
                left, right = self.expression(found.group(1)), self.expression(found.group(2))
                if len(left) != len(right):
                    raise ModelError(f"width mismatch in '{statement}'")
                self.assigns.extend(zip(left, right))
            else:
                found = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if not found:
                    raise ModelError(f"cannot read the statement '{statement[:80]}'")
                pins = {}
                for pin, expression in CONNECTION.findall(found.group(3)):
                    bits = self.expression(expression)
                    if bits:
                        pins[pin] = bits
                self.instances.append((found.group(1), found.group(2).lstrip("\\"), pins))

    def expression(self, text):
        """Bits of an expression, most significant first; a bit is a net name or '0'/'1'."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ModelError(f"cannot read the expression '{text}'")
            bits = []
            for part in re.split(r",(?![^\[]*\])", text[1:-1]):
                bits.extend(self.expression(part))
            return bits
        constant = CONSTANT.match(text)
        if constant:
            width, base, digits = constant.groups()
            digits = digits.replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise ModelError(f"constant {text} has X or Z bits")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base.lower()])
            width = int(width) if width else 32
            return [str((value >> bit) & 1) for bit in reversed(range(width))]
        found = SIMPLE.match(text)
        if not found:
            raise ModelError(f"cannot read the expression '{text}'")
        name, high, low = found.group(1).lstrip("\\"), found.group(2), found.group(3)
        if high is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self):
        """Direction and bit names of every port, most significant bit first."""
        bits = []
        for direction, width, name in self.ports:
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                step = -1 if high >= low else 1
                bits.extend((direction, f"{name}[{bit}]") for bit in range(high, low + step, step))
            else:
                bits.append((direction, name))
        return bits


# =============================================================================
# Constraints
# =============================================================================

def read_constraints(paths):
    """Clock ports and case analysis values on ports and pins."""
    clocks = set()
    cases = {}
    pending = [Path(path) for path in paths]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        text = path.read_text()
        text = re.sub(r"\\\n", " ", text)
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("#"):
                continue
            if line.startswith("create_clock"):
                found = re.search(r"get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", line)
                if not found:
                    raise ModelError(f"clock without a port in {path}: {line}")
                clocks.add(found.group(1))
            elif line.startswith("set_case_analysis"):
                found = re.match(r"set_case_analysis\s+([01])\s+\[\s*get_(ports|pins)\s+\{?\s*([^\s\}\]]+)\s*\}?\s*\]", line)
                if not found:
                    raise ModelError(f"cannot read '{line}' in {path}")
                value, kind, target = found.groups()
                cases[(kind, target)] = int(value)
            elif line.startswith("source "):
                target = Path(line.split()[1])
                if not target.is_absolute() and (ROOT / target).is_file():
                    pending.append(ROOT / target)
    return clocks, cases


# =============================================================================
# Model
# =============================================================================

class Model:
    """Nodes of the capture frame. A node is a free input ('I'), an X source
    ('X'), a constant ('0', '1') or a gate ('G' with a function and inputs)."""

    def __init__(self):
        self.kind = []
        self.function = []
        self.fanin = []
        self.label = []
        self.observe = []
        self.sinks_x = set()
        self.case_nodes = set()
        self.captures = set()
        self.port_inputs = {}
        self.port_outputs = {}
        self.flops = []             # (state, capture or None, clock port)
        self.renewed = {}           # node -> kind of its fresh copy after a pulse
        self.box_observe = []       # (node, clock ports of the box)
        self.functions = Functions()

    def node(self, kind, label, function=-1, fanin=()):
        self.kind.append(kind)
        self.function.append(function)
        self.fanin.append(list(fanin))
        self.label.append(label)
        return len(self.kind) - 1


class Fault:
    __slots__ = ("cell", "pin", "stuck", "stem", "net", "branches", "status", "clock", "shift", "launch")

    def __init__(self, cell, pin, stuck):
        self.cell = cell
        self.pin = pin
        self.stuck = stuck
        self.stem = -1
        self.net = -1
        self.branches = []
        self.status = None
        self.clock = False
        self.shift = False
        self.launch = -1


def build_model(netlist, cells, physical, clocks, cases, black_boxes):
    model = Model()
    facts = {"physical": 0, "cells": {}, "undriven": 0, "unconnected_pins": 0}

    # Net aliases from assign statements
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        alias[left] = right

    # Instances by kind
    drivers = {}
    readers = {}
    instances = []
    for type_name, name, pins in netlist.instances:
        pins = {pin: [resolve(net) for net in bits] for pin, bits in pins.items()}
        if type_name in black_boxes:
            directions = black_boxes[type_name].directions
            unknown = set(pins) - set(directions)
            if unknown:
                raise ModelError(f"{name} connects {', '.join(sorted(unknown))}, which {type_name} does not have")
            kind = "box"
            outputs = [pin for pin in pins if directions[pin] == "output"]
        elif type_name in cells:
            cell = cells[type_name]
            unknown = set(pins) - set(cell.inputs) - set(cell.outputs)
            if unknown:
                raise ModelError(f"{name} connects {', '.join(sorted(unknown))}, which {type_name} does not have")
            kind = cell.kind
            outputs = [pin for pin in pins if pin in cell.outputs]
        elif type_name in physical:
            if pins:
                raise ModelError(f"physical cell {name} ({type_name}) has connected pins")
            facts["physical"] += 1
            continue
        else:
            raise ModelError(f"no Liberty model for {type_name} ({name})")
        facts["cells"][kind] = facts["cells"].get(kind, 0) + 1
        index = len(instances)
        instances.append((type_name, name, pins, kind))
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net in ("0", "1"):
                    continue
                if pin in outputs:
                    if net in drivers:
                        raise ModelError(f"net {net} has two drivers")
                    drivers[net] = (index, pin, position)
                else:
                    readers.setdefault(net, []).append((index, pin, position))

    port_bits = netlist.port_bits()
    inputs = [bit for direction, bit in port_bits if direction == "input"]
    outputs = [bit for direction, bit in port_bits if direction == "output"]
    if any(direction not in ("input", "output") for direction, _ in port_bits):
        raise ModelError("inout ports have no model")
    for bit in inputs:
        if bit in drivers:
            raise ModelError(f"input port {bit} is driven inside the module")
    unknown_clocks = clocks - {bit for bit in inputs}
    if unknown_clocks:
        raise ModelError(f"clock ports {', '.join(sorted(unknown_clocks))} are not inputs")

    # Clock network from the clock ports
    clock_nets = set()
    clock_cells = set()
    gating = {}           # clock net -> list of gating instance indices on its path
    root = {}             # clock net -> clock port
    pending = []
    for bit in clocks:
        clock_nets.add(bit)
        gating[bit] = []
        root[bit] = bit
        pending.append(bit)
    while pending:
        net = pending.pop()
        for index, pin, _ in readers.get(net, []):
            type_name, name, pins, kind = instances[index]
            if kind == "box":
                continue
            cell = cells[type_name]
            if kind == "comb":
                if len(cell.inputs) != 1:
                    raise ModelError(f"clock net {net} reaches {name} ({type_name}), a gate with other inputs")
                clock_cells.add(index)
                for output in pins:
                    if output in cell.outputs:
                        for out in pins[output]:
                            if out not in clock_nets:
                                clock_nets.add(out)
                                gating[out] = gating[net]
                                root[out] = root[net]
                                pending.append(out)
            elif kind == "gate":
                if pin != cell.gate_pins["clock"]:
                    raise ModelError(f"clock net {net} reaches the enable pin {pin} of {name}")
                clock_cells.add(index)
                for output in pins:
                    if output in cell.outputs:
                        for out in pins[output]:
                            clock_nets.add(out)
                            gating[out] = gating[net] + [index]
                            root[out] = root[net]
                            pending.append(out)
            elif pin not in cell.clock_pins:
                raise ModelError(f"clock net {net} reaches the data pin {pin} of {name} ({type_name})")

    # Scan path: nets that reach a scan input or scan enable, directly or
    # through buffers, inverters and lockup latches. A fault there breaks the
    # shift, so the chain test finds it.
    def passing(cell, kind):
        if kind == "comb" and len(cell.inputs) == 1:
            return cell.inputs
        if kind == "latch":
            return sorted(cell.latch_data.names())
        return []

    shift_pins = set()
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if kind == "flop" and {"SE", "SI"} <= cells[type_name].next_state.names():
            shift_pins |= {(index, "SI"), (index, "SE")}
        elif kind == "gate" and "test" in cells[type_name].gate_pins:
            shift_pins.add((index, cells[type_name].gate_pins["test"]))
    scan_path = set()
    pending = [pins[pin][0] for index, (_, _, pins, _) in enumerate(instances) for pin in pins
               if (index, pin) in shift_pins]
    while pending:
        net = pending.pop()
        if net in scan_path or net in clock_nets:
            continue
        scan_path.add(net)
        if net in drivers:
            index = drivers[net][0]
            type_name, _, pins, kind = instances[index]
            if kind in ("comb", "latch"):
                pending.extend(pins[pin][0] for pin in passing(cells[type_name], kind) if pin in pins)

    # Nodes: ports, constants and every driven net
    net_node = {}
    zero = model.node("0", "constant 0")
    one = model.node("1", "constant 1")
    net_node["0"], net_node["1"] = zero, one
    case_ports = {target: value for (kind, target), value in cases.items() if kind == "ports"}
    case_pins = {target: value for (kind, target), value in cases.items() if kind == "pins"}
    for bit in inputs:
        if bit in clocks:
            continue
        base = bit.split("[")[0]
        value = case_ports.get(bit, case_ports.get(base))
        if value is not None:
            net_node[bit] = model.node(str(value), f"port {bit} (case {value})")
            model.case_nodes.add(net_node[bit])
        else:
            net_node[bit] = model.node("I", f"port {bit}")
        model.port_inputs[bit] = net_node[bit]
    missing = set(case_ports) - set(inputs) - {bit.split("[")[0] for bit in inputs}
    if missing:
        raise ModelError(f"case analysis on ports {', '.join(sorted(missing))} that are not inputs")

    # State nodes of flops and every output net, before the gates that read them
    state = {}
    pending_gates = []
    used_cases = set()
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if index in clock_cells and kind == "comb":
            continue
        if kind == "box":
            box = black_boxes[type_name]
            for pin, bits in pins.items():
                if box.directions[pin] == "output":
                    for position, net in enumerate(bits):
                        bit = box.bit(pin, position, len(bits))
                        registered = bit in box.registered
                        net_node[net] = model.node("I" if registered else "X",
                                                   f"{name}/{bit} (black box{'' if registered else ', not registered'})")
                        model.renewed[net_node[net]] = "box"
            continue
        cell = cells[type_name]
        if kind == "macro":
            for pin, bits in pins.items():
                if pin in cell.outputs:
                    for position, net in enumerate(bits):
                        net_node[net] = model.node("X", f"{name}/{pin}[{position}] (macro)")
                        model.renewed[net_node[net]] = "X"
            continue
        if kind == "gate":
            continue
        if kind == "flop":
            scan = {"SE", "SI"} <= cell.next_state.names()
            state[index] = model.node("I" if scan else "X", f"{name} state" + ("" if scan else " (non-scan)"))
        for pin, bits in pins.items():
            if pin not in cell.outputs:
                continue
            case = case_pins.get(f"{name}/{pin}")
            if case is not None:
                used_cases.add(f"{name}/{pin}")
                net_node[bits[0]] = model.node(str(case), f"{name}/{pin} (case {case})")
                model.case_nodes.add(net_node[bits[0]])
                continue
            net_node[bits[0]] = model.node("G", f"{name}/{pin}")
            pending_gates.append((index, pin, net_node[bits[0]]))
    unused = set(case_pins) - used_cases
    if unused:
        raise ModelError(f"case analysis on pins {', '.join(sorted(unused))} that drive no modelled net")

    def net_of(net):
        if net in net_node:
            return net_node[net]
        if net in clock_nets:
            raise ModelError(f"clock net {net} is read as data")
        facts["undriven"] += 1
        net_node[net] = model.node("X", f"net {net} (undriven)")
        return net_node[net]

    # Gate functions
    functions = model.functions
    pin_users = {}        # (instance, pin) -> list of (gate node, input position)
    gate_enable = {}
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if kind != "gate":
            continue
        cell = cells[type_name]
        enable_pins = [cell.gate_pins["enable"]] + ([cell.gate_pins["test"]] if "test" in cell.gate_pins else [])
        fanin = []
        for pin in enable_pins:
            if pin not in pins:
                raise ModelError(f"clock gate {name} has no {pin} connection")
            fanin.append(net_of(pins[pin][0]))
        node = model.node("G", f"{name} enable", functions.from_callable(len(fanin), any), fanin)
        for position, pin in enumerate(enable_pins):
            pin_users.setdefault((index, pin), []).append((node, position))
        gate_enable[index] = node

    for index, pin, node in pending_gates:
        type_name, name, pins, kind = instances[index]
        cell = cells[type_name]
        expression = cell.outputs[pin]
        if kind == "comb":
            names = sorted(expression.names())
            if set(names) - set(cell.inputs):
                raise ModelError(f"function of {type_name}/{pin} reads {names}")
            fanin = []
            for position, input_pin in enumerate(names):
                if input_pin not in pins:
                    raise ModelError(f"{name} ({type_name}) has {input_pin} unconnected")
                fanin.append(net_of(pins[input_pin][0]))
                pin_users.setdefault((index, input_pin), []).append((node, position))
            model.function[node] = functions.from_tree(expression.tree, names)
            model.fanin[node] = fanin
        elif kind == "flop":
            stored, inverse = cell.state
            if expression.names() - {stored, inverse}:
                raise ModelError(f"output {pin} of {type_name} reads {expression.names()}")
            tree = expression.tree
            function = functions.from_callable(1, lambda values: evaluate(tree, {stored: values[0], inverse: 1 - values[0]}))
            model.function[node] = function
            model.fanin[node] = [state[index]]
        elif kind == "latch":
            stored, inverse = cell.state
            clock_values = {clock: 0 for clock in cell.clock_pins}
            if cell.latch_enable.names() - cell.clock_pins or not evaluate(cell.latch_enable.tree, clock_values):
                model.kind[node] = "X"
                model.label[node] += " (latch closed at the strobe)"
                continue
            names = sorted(cell.latch_data.names())
            data, output = cell.latch_data.tree, expression.tree
            fanin = []
            for position, input_pin in enumerate(names):
                fanin.append(net_of(pins[input_pin][0]))
                pin_users.setdefault((index, input_pin), []).append((node, position))

            def transparent(values, data=data, output=output, names=names, stored=stored, inverse=inverse):
                stored_value = evaluate(data, dict(zip(names, values)))
                return evaluate(output, {stored: stored_value, inverse: 1 - stored_value})

            model.function[node] = functions.from_callable(len(names), transparent)
            model.fanin[node] = fanin

    # Capture of each flop, held when a clock gate on its path is off
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if kind != "flop":
            continue
        cell = cells[type_name]
        clock_pin = sorted(cell.clock_pins)[0]
        clock_net = pins.get(clock_pin, [None])[0]
        if clock_net not in clock_nets:
            raise ModelError(f"flop {name} has its clock {clock_pin} off the clock network ({clock_net})")
        data_pins = sorted(cell.next_state.names())
        if model.kind[state[index]] == "X":
            for pin in cell.inputs:
                if pin in pins and pin not in cell.clock_pins:
                    model.sinks_x.add(net_of(pins[pin][0]))
            model.flops.append((state[index], None, root[clock_net]))
            continue
        if cell.asynchronous:
            raise ModelError(f"scan flop {name} ({type_name}) has asynchronous pins, which have no model")
        enables = [gate_enable[gate] for gate in gating[clock_net]]
        fanin = [net_of(pins[pin][0]) for pin in data_pins] + enables + [state[index]]
        tree = cell.next_state.tree
        stored, inverse = cell.state
        count = len(data_pins)

        def capture(values, tree=tree, count=count, data_pins=data_pins, stored=stored, inverse=inverse):
            held = values[-1]
            if all(values[count:-1]):
                return evaluate(tree, dict(zip(data_pins, values[:count])))
            return held

        node = model.node("G", f"{name} capture", functions.from_callable(len(fanin), capture), fanin)
        model.observe.append(node)
        model.captures.add(node)
        model.flops.append((state[index], node, root[clock_net]))
        for position, pin in enumerate(data_pins):
            pin_users.setdefault((index, pin), []).append((node, position))

    # Observed ports, black box inputs and unobserved macro inputs
    for bit in outputs:
        model.observe.append(net_of(bit))
        model.port_outputs[bit] = net_of(bit)
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if kind == "box":
            box = black_boxes[type_name]
            box_clocks = {root[net] for pin, bits in pins.items() for net in bits if net in clock_nets}
            for pin, bits in pins.items():
                if box.directions[pin] == "input":
                    for position, net in enumerate(bits):
                        if net in clock_nets or net in ("0", "1"):
                            continue
                        if box.bit(pin, position, len(bits)) in box.captured:
                            model.observe.append(net_of(net))
                            model.box_observe.append((net_of(net), box_clocks))
                        else:
                            model.sinks_x.add(net_of(net))
        elif kind == "macro":
            cell = cells[type_name]
            for pin, bits in pins.items():
                if pin not in cell.outputs and pin not in cell.clock_pins:
                    for net in bits:
                        model.sinks_x.add(net_of(net))
    model.observe = sorted(set(model.observe))

    # Faults on every pin of every logic cell
    faults = []
    for index, (type_name, name, pins, kind) in enumerate(instances):
        if kind in ("box", "macro"):
            continue
        cell = cells[type_name]
        for pin in cell.inputs + list(cell.outputs):
            if pin not in pins:
                facts["unconnected_pins"] += 1
                continue
            net = pins[pin][0]
            for stuck in (0, 1):
                fault = Fault(name, pin, stuck)
                if (index in clock_cells and kind == "comb") or pin in cell.clock_pins or net in clock_nets:
                    fault.clock = True
                elif pin in cell.outputs:
                    fault.stem = fault.net = net_node[net]
                else:
                    fault.branches = list(pin_users.get((index, pin), []))
                    fault.net = net_of(net)
                if pin in cell.outputs:
                    fault.shift = net in scan_path
                else:
                    fault.shift = (index, pin) in shift_pins or (pin in passing(cell, kind) and any(
                        pins[output][0] in scan_path for output in cell.outputs if output in pins))
                faults.append(fault)
    facts["clock_cells"] = len(clock_cells)
    facts["gates"] = sum(1 for kind in model.kind if kind == "G")
    facts["scan_flops"] = sum(1 for node in state.values() if model.kind[node] == "I")
    facts["non_scan_flops"] = sum(1 for node in state.values() if model.kind[node] == "X")
    facts["inputs"] = sum(1 for kind in model.kind if kind == "I")
    facts["x_sources"] = sum(1 for kind in model.kind if kind == "X")
    return model, faults, facts


def levelize(model):
    count = len(model.kind)
    level = [0] * count
    fanout = [[] for _ in range(count)]
    waiting = [0] * count
    for node in range(count):
        for source in model.fanin[node]:
            fanout[source].append(node)
        waiting[node] = len(model.fanin[node])
    ready = [node for node in range(count) if waiting[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for target in fanout[node]:
            level[target] = max(level[target], level[node] + 1)
            waiting[target] -= 1
            if waiting[target] == 0:
                ready.append(target)
    if len(order) != count:
        loop = next(node for node in range(count) if waiting[node])
        raise ModelError(f"combinational loop through {model.label[loop]}")
    return order, level, fanout


# =============================================================================
# Structural classes
# =============================================================================

def constants(model, order, hold_cases=True):
    """Value of every node with free inputs and X sources unknown (None);
    with hold_cases off the case analysis values are unknown too."""
    value = [None] * len(model.kind)
    for node in order:
        kind = model.kind[node]
        if kind in ("0", "1"):
            if hold_cases or node not in model.case_nodes:
                value[node] = int(kind)
        elif kind == "G":
            inputs, truth, _, _ = model.functions.table[model.function[node]]
            fixed = [value[source] for source in model.fanin[node]]
            seen = set()
            free = [position for position, known in enumerate(fixed) if known is None]
            base = sum(known << position for position, known in enumerate(fixed) if known)
            for combination in range(1 << len(free)):
                row = base
                for bit, position in enumerate(free):
                    if (combination >> bit) & 1:
                        row |= 1 << position
                seen.add(lookup(truth, row))
                if len(seen) > 1:
                    break
            value[node] = seen.pop() if len(seen) == 1 else None
    return value


def sensitive(model, node, position, value):
    """Whether the gate output can depend on one input with the constant inputs held."""
    inputs, truth, _, _ = model.functions.table[model.function[node]]
    fixed = [value[source] for source in model.fanin[node]]
    free = [index for index, known in enumerate(fixed) if known is None and index != position]
    base = sum(known << index for index, known in enumerate(fixed) if known and index != position)
    for combination in range(1 << len(free)):
        row = base
        for bit, index in enumerate(free):
            if (combination >> bit) & 1:
                row |= 1 << index
        if lookup(truth, row) != lookup(truth, row | (1 << position)):
            return True
    return False


def reach_back(model, targets, value):
    """Nodes with a path to a target, through gate inputs that can be
    sensitized with the given constants (none when value is None)."""
    reached = set(targets)
    pending = list(targets)
    while pending:
        node = pending.pop()
        if model.kind[node] != "G":
            continue
        for position, source in enumerate(model.fanin[node]):
            if source in reached:
                continue
            if value is not None and not sensitive(model, node, position, value):
                continue
            reached.add(source)
            pending.append(source)
    return reached


def classify_structure(model, faults, held, free):
    """Class of every fault that is untestable by structure alone: tied or
    blocked, first with the tie cells, then with the case analysis too."""
    observed = {"held": reach_back(model, model.observe, held), "free": reach_back(model, model.observe, free),
                "any": reach_back(model, model.observe, None)}
    x_reach = reach_back(model, model.sinks_x, None)
    values = {"held": held, "free": free}

    def reaches(fault, name):
        if fault.stem >= 0:
            return fault.stem in observed[name]
        return any(node in observed[name] and (name == "any" or sensitive(model, node, position, values[name]))
                   for node, position in fault.branches)

    for fault in faults:
        if fault.clock:
            continue
        if free[fault.net] == fault.stuck:
            fault.status = "tied"
        elif held[fault.net] == fault.stuck:
            fault.status = "case"
        elif not reaches(fault, "held"):
            if reaches(fault, "free"):
                fault.status = "case"
            elif reaches(fault, "any"):
                fault.status = "tied"
            elif fault.net in x_reach and (fault.stem >= 0 or not fault.branches
                                           or any(node in x_reach for node, _ in fault.branches)):
                fault.status = "macro_x"
            else:
                fault.status = "unused"
        if fault.status in ("case", "macro_x") and fault.shift:
            fault.status = "detected_chain"


class BlackBox:
    """Ports of a black box module and the facts of its own netlist: the
    input bits that its scan flops capture and the output bits driven by a
    scan flop through buffers or inverters."""

    def __init__(self, module, path, sdc, cells, physical):
        netlist = Netlist(path, module)
        self.directions = {}
        self.ranges = {}
        for direction, width, name in netlist.ports:
            if direction not in ("input", "output"):
                raise ModelError(f"port {name} of {module} is {direction}")
            self.directions[name] = direction
            if width:
                self.ranges[name] = tuple(int(value) for value in re.findall(r"\d+", width))
        clocks, _ = read_constraints([sdc])
        model, _, _ = build_model(netlist, cells, physical, clocks, {}, {})
        order, _, fanout = levelize(model)

        self.captured = set()
        for bit, node in model.port_inputs.items():
            seen = {node}
            pending = [node]
            while pending and bit not in self.captured:
                for target in fanout[pending.pop()]:
                    if target in model.captures:
                        self.captured.add(bit)
                        break
                    if target not in seen:
                        seen.add(target)
                        pending.append(target)
        self.registered = set()
        states = {node for node, label in enumerate(model.label) if label.endswith(" state")}
        for bit, node in model.port_outputs.items():
            while model.kind[node] == "G" and len(model.fanin[node]) == 1 and node not in states:
                node = model.fanin[node][0]
            if node in states:
                self.registered.add(bit)
        self.inputs = [bit for bit in model.port_inputs]
        self.outputs = [bit for bit in model.port_outputs]
        self.clocks = clocks

    def bit(self, pin, position, width):
        if pin not in self.ranges:
            return pin
        high, low = self.ranges[pin]
        if abs(high - low) + 1 != width:
            raise ModelError(f"pin {pin} connects {width} bits, the port has {abs(high - low) + 1}")
        return f"{pin}[{high - position if high >= low else high + position}]"


# =============================================================================
# Simulator
# =============================================================================

def build_simulator(build):
    binary = build / "stuck_at_sim"
    source_time = SIMULATOR_SOURCE.stat().st_mtime
    if binary.is_file() and binary.stat().st_mtime >= source_time:
        return binary
    command = ["g++", "-O2", "-std=c++17", "-o", str(binary), str(SIMULATOR_SOURCE)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ModelError(f"g++ failed on {SIMULATOR_SOURCE}:\n{result.stderr[-2000:]}")
    return binary


def write_circuit(model, targets, path):
    lines = [f"circuit {len(model.kind)} {len(model.functions.table)} {len(targets)} {len(model.observe)}"]
    for inputs, _, ones, zeros in model.functions.table:
        cubes = " ".join(f"{care} {value}" for care, value in ones)
        inverse = " ".join(f"{care} {value}" for care, value in zeros)
        lines.append(f"F {inputs} {len(ones)} {cubes} {len(zeros)} {inverse}".replace("  ", " "))
    for node, kind in enumerate(model.kind):
        if kind == "G":
            fanin = " ".join(str(source) for source in model.fanin[node])
            lines.append(f"N G {model.function[node]} {len(model.fanin[node])} {fanin}".rstrip())
        else:
            lines.append(f"N {kind}")
    lines.append("O " + " ".join(str(node) for node in model.observe))
    for fault in targets:
        pairs = " ".join(f"{node} {position}" for node, position in fault.branches)
        stem = fault.stem if fault.stem >= 0 else -1
        if fault.launch >= 0:
            lines.append(f"L {fault.stuck} {stem} {fault.launch} {len(fault.branches)} {pairs}".rstrip())
        else:
            lines.append(f"T {fault.stuck} {stem} {len(fault.branches)} {pairs}".rstrip())
    path.write_text("\n".join(lines) + "\n")


class Simulator:
    def __init__(self, binary, circuit, patterns, seed, idle):
        self.process = subprocess.Popen([str(binary), str(circuit), str(patterns), str(seed), str(idle)],
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)

    def read_line(self):
        line = self.process.stdout.readline()
        if not line:
            raise ModelError(f"the simulator stopped with code {self.process.wait()}")
        return line.split()

    def random(self):
        words = self.read_line()
        if words[0] != "random":
            raise ModelError(f"unexpected simulator reply {' '.join(words[:4])}")
        patterns, kept = int(words[1]), int(words[2])
        status = self.read_line()
        if status[0] != "status":
            raise ModelError("the simulator gave no fault status")
        return patterns, kept, status[1]

    def simulate(self, path, count):
        self.process.stdin.write(f"sim {path} {count}\n")
        self.process.stdin.flush()
        words = self.read_line()
        if words[0] != "detected":
            raise ModelError(f"unexpected simulator reply {' '.join(words[:4])}")
        kept = int(words[1])
        return kept, [int(word) for word in words[2:]]

    def close(self):
        try:
            self.process.stdin.write("quit\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            pass
        self.process.wait()


# =============================================================================
# Solver
# =============================================================================

def maybe_x(model, order, value):
    flag = [False] * len(model.kind)
    for node in order:
        if model.kind[node] == "X":
            flag[node] = True
        elif model.kind[node] == "G" and value[node] is None:
            flag[node] = any(flag[source] for source in model.fanin[node])
    return flag


class Query:
    """SMT-LIB text of one fault: the good frame over the fan-in of the
    fault's cone and the faulty frame over the cone."""

    def __init__(self, model, fanout, level, observed, fault, xflag, observable, mode):
        self.model = model
        self.level = level
        self.observed = observed
        self.fault = fault
        self.mode = mode       # ternary, free_x, free_case
        self.xflag = xflag if mode == "ternary" else None
        sites = [fault.stem] if fault.stem >= 0 else [node for node, _ in fault.branches]
        cone = set()
        pending = [node for node in sites if node in observable]
        while pending:
            node = pending.pop()
            if node in cone:
                continue
            cone.add(node)
            pending.extend(target for target in fanout[node] if target in observable)
        support = set()
        pending = list(cone)
        if fault.stem < 0:
            pending.append(fault.net)
        if fault.launch >= 0:
            pending.append(fault.launch)
        while pending:
            node = pending.pop()
            if node in support:
                continue
            support.add(node)
            pending.extend(model.fanin[node])
        self.cone = cone
        self.support = support
        self.inputs = []

        # A held value can mask an X in the good frame and not in the faulty
        # one (a case-held select in front of a macro output), so X in the
        # faulty frame is traced through the cone on its own
        self.faulty_x = {}
        if self.xflag is not None:
            for node in sorted(cone, key=lambda node: level[node]):
                if node == fault.stem:
                    self.faulty_x[node] = False
                    continue
                self.faulty_x[node] = model.kind[node] == "X" or any(
                    self.faulty_x[source] if source in cone else self.xflag[source]
                    for source in model.fanin[node])

    def dual(self, node):
        return self.xflag is not None and self.xflag[node]

    def faulty_dual(self, node):
        return self.faulty_x[node] if node in self.cone and self.xflag is not None else self.dual(node)

    def literal(self, prefix, node, polarity, dual):
        kind = self.model.kind[node]
        if kind in ("0", "1") and not (self.mode == "free_case" and node in self.model.case_nodes):
            return "true" if int(kind) == polarity else "false"
        if dual:
            return f"{prefix}{node}{'p' if polarity else 'n'}"
        return f"{prefix}{node}" if polarity else f"(not {prefix}{node})"

    def function_text(self, node, prefix_of, override=None, dual_of=None):
        """Rails of a gate as SMT terms, inputs taken through prefix_of."""
        _, truth, ones, zeros = self.model.functions.table[self.model.function[node]]
        fanin = self.model.fanin[node]
        dual_of = dual_of or self.dual

        def cover(cubes):
            terms = []
            for care, val in cubes:
                literals = []
                for position, source in enumerate(fanin):
                    if not (care >> position) & 1:
                        continue
                    polarity = (val >> position) & 1
                    if override and position in override:
                        if override[position] != polarity:
                            literals = None
                            break
                        continue
                    literals.append(self.literal(prefix_of(source), source, polarity, dual_of(source)))
                if literals is None:
                    continue
                if not literals:
                    return "true"
                terms.append(literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})")
            if not terms:
                return "false"
            return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

        return cover(ones), cover(zeros)

    def text(self):
        model = self.model
        lines = ["(set-logic QF_UF)"]
        ordered = sorted(self.support, key=lambda node: self.level[node])
        for node in ordered:
            kind = model.kind[node]
            dual = self.dual(node)
            if kind == "I" or (kind == "X" and self.mode != "ternary") or \
                    (self.mode == "free_case" and node in model.case_nodes):
                if kind == "I":
                    self.inputs.append(node)
                lines.append(f"(declare-const g{node} Bool)")
            elif kind == "X":
                lines.append(f"(define-fun g{node}p () Bool false)")
                lines.append(f"(define-fun g{node}n () Bool false)")
            elif kind == "G":
                one, zero = self.function_text(node, lambda source: "g")
                if dual:
                    lines.append(f"(define-fun g{node}p () Bool {one})")
                    lines.append(f"(define-fun g{node}n () Bool {zero})")
                else:
                    lines.append(f"(define-fun g{node} () Bool {one})")

        # Faulty frame over the cone
        fault = self.fault
        overrides = {}
        for node, position in fault.branches:
            overrides.setdefault(node, {})[position] = fault.stuck
        for node in sorted(self.cone, key=lambda node: self.level[node]):
            dual = self.faulty_dual(node)
            if node == fault.stem:
                one = "true" if fault.stuck else "false"
                zero = "false" if fault.stuck else "true"
            else:
                one, zero = self.function_text(node, lambda source: "f" if source in self.cone else "g",
                                               overrides.get(node), self.faulty_dual)
            if dual:
                lines.append(f"(define-fun f{node}p () Bool {one})")
                lines.append(f"(define-fun f{node}n () Bool {zero})")
            else:
                lines.append(f"(define-fun f{node} () Bool {one})")

        differences = []
        for node in sorted(self.cone & self.observed):
            good_p, good_n = (f"g{node}p", f"g{node}n") if self.dual(node) else (f"g{node}", f"(not g{node})")
            bad_p, bad_n = (f"f{node}p", f"f{node}n") if self.faulty_dual(node) else (f"f{node}", f"(not f{node})")
            differences.append(f"(or (and {good_p} {bad_n}) (and {good_n} {bad_p}))")
        if not differences:
            return None
        lines.append(f"(assert (or {' '.join(differences)}))" if len(differences) > 1
                     else f"(assert {differences[0]})")
        if fault.launch >= 0:
            lines.append(f"(assert {self.literal('g', fault.launch, fault.stuck, self.dual(fault.launch))})")
        lines.append("(check-sat)")
        if self.inputs and self.mode == "ternary":
            lines.append(f"(get-value ({' '.join(f'g{node}' for node in self.inputs)}))")
        return "\n".join(lines) + "\n"


def solve(text, timeout):
    """sat with a model, unsat, or unknown on the time limit."""
    if text is None:
        return "unsat", {}
    try:
        result = subprocess.run(["z3", "-in", "-smt2", f"-t:{int(timeout * 1000)}"], input=text,
                                capture_output=True, text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return "unknown", {}
    except FileNotFoundError:
        raise ModelError("z3 is not on PATH")
    lines = result.stdout.split("\n", 1)
    verdict = lines[0].strip()
    if verdict == "unsat":
        return "unsat", {}
    if verdict in ("unknown", "timeout"):
        return "unknown", {}
    if verdict != "sat":
        raise ModelError(f"z3 answered '{result.stdout[:200]} {result.stderr[:200]}'")
    values = {int(node): value == "true" for node, value in re.findall(r"\(g(\d+)\s+(true|false)\)", lines[1])}
    return "sat", values


# =============================================================================
# Transition faults
# =============================================================================

TRANSITION_CLASSES = [
    ("detected_random", "DT", "random patterns"),
    ("detected_sat",    "DT", "solver patterns"),
    ("detected_chain",  "DT", "chain test, implied"),
    ("tied",            "UD", "tied or blocked by a tie cell"),
    ("unused",          "UD", "no path to an observe point"),
    ("redundant",       "UD", "redundant at stuck-at, solver proof"),
    ("case",            "AU", "held or blocked by case analysis"),
    ("macro_x",         "AU", "macro, non-scan or black box X"),
    ("no_launch",       "AU", "no transition between the frames"),
    ("no_capture",      "AU", "seen only at outputs or held flops"),
    ("proved",          "AU", "untestable in two frames, solver"),
    ("aborted",         "AB", "solver time limit"),
    ("unresolved",      "AB", "left without a solver query"),
]


def unroll(model, order, pulsed, box_launch):
    """Launch and capture frames of one launch-on-capture test. The first
    frame keeps the node numbers of the capture model. The second frame
    takes the captures of the first wherever a pulsed flop sits, and shares
    every node whose inputs do not change between the pulses."""
    loc = Model()
    loc.kind = list(model.kind)
    loc.function = list(model.function)
    loc.fanin = [list(fanin) for fanin in model.fanin]
    loc.label = list(model.label)
    loc.functions = model.functions
    loc.case_nodes = set(model.case_nodes)

    # Flop states and macro outputs after the launch pulse
    second = {}
    for state, capture, clock in model.flops:
        if clock not in pulsed:
            second[state] = state
        elif capture is not None:
            second[state] = capture
        else:
            second[state] = loc.node("X", f"{model.label[state]} after the launch")
    for node, renewal in model.renewed.items():
        kind = "I" if renewal == "box" and model.kind[node] == "I" and box_launch == "free" else "X"
        second[node] = loc.node(kind, f"{model.label[node]} after the launch")

    # Capture frame
    for node in order:
        if node in second:
            continue
        if model.kind[node] != "G":
            second[node] = node
            continue
        fanin = [second[source] for source in model.fanin[node]]
        if fanin == model.fanin[node]:
            second[node] = node
        else:
            second[node] = loc.node("G", f"{model.label[node]} (capture frame)", model.function[node], fanin)

    observe = [second[capture] for _, capture, clock in model.flops if capture is not None and clock in pulsed]
    observe += [second[node] for node, clocks in model.box_observe if clocks and clocks <= pulsed]
    loc.observe = sorted(set(observe))
    loc.sinks_x = {second[node] for node in model.sinks_x}
    loc.captures = {second[capture] for _, capture, clock in model.flops if capture is not None and clock in pulsed}
    return loc, second


def reaches_observe(model, fault, observed, value):
    if fault.stem >= 0:
        return fault.stem in observed
    return any(node in observed and (value is None or sensitive(model, node, position, value))
               for node, position in fault.branches)


def transition_faults(model, loc, second, faults, held, free, held2, free2):
    """Slow-to-rise (stuck 0) and slow-to-fall (stuck 1) faults at the pins of
    the stuck-at faults. A pin untestable at stuck-at in the capture frame
    keeps that class. The others are classed by the two frames: the launch
    value, a second frame that cannot differ from the first, and the paths
    to the flops pulsed in the capture."""
    observed = {"held": reach_back(loc, loc.observe, held2), "free": reach_back(loc, loc.observe, free2),
                "any": reach_back(loc, loc.observe, None)}
    values = {"held": held2, "free": free2, "any": None}
    x_reach = reach_back(loc, loc.sinks_x, None)
    transitions = []
    origins = []
    for fault in faults:
        if fault.clock:
            continue
        transition = Fault(fault.cell, fault.pin, fault.stuck)
        transition.stem = second[fault.stem] if fault.stem >= 0 else -1
        transition.branches = [(second[node], position) for node, position in fault.branches]
        transition.net = second[fault.net]
        transition.launch = fault.net
        transition.shift = fault.shift
        transitions.append(transition)
        origins.append(fault)
        if fault.status in ("tied", "unused", "case", "macro_x", "detected_chain"):
            transition.status = fault.status
            continue

        def reaches(name):
            return reaches_observe(loc, transition, observed[name], values[name])

        if free[fault.net] == 1 - fault.stuck:
            transition.status = "tied"
        elif held[fault.net] == 1 - fault.stuck:
            transition.status = "case"
        elif transition.net == fault.net or free2[transition.net] == fault.stuck:
            transition.status = "no_launch"
        elif held2[transition.net] == fault.stuck:
            transition.status = "case"
        elif not reaches("held"):
            if reaches("free"):
                transition.status = "case"
            elif not reaches("any") and transition.net in x_reach:
                transition.status = "macro_x"
            else:
                transition.status = "no_capture"
        if transition.status in ("case", "macro_x", "no_launch", "no_capture") and transition.shift:
            transition.status = "detected_chain"
    return transitions, origins


def run_transition(arguments, model, order, level, fanout, faults, held, free, clocks, start):
    build = Path(arguments.build)
    pulsed = set(arguments.pulse)
    unknown = pulsed - clocks
    if unknown:
        raise ModelError(f"pulsed clocks {', '.join(sorted(unknown))} are not in the constraints")
    loc, second = unroll(model, order, pulsed, arguments.box_launch)
    order2, level2, fanout2 = levelize(loc)
    held2 = constants(loc, order2, True)
    free2 = constants(loc, order2, False)
    targets, origins = transition_faults(model, loc, second, faults, held, free, held2, free2)
    clock_faults = len(faults) - len(targets)
    held_clocks = sorted(clocks - pulsed)
    scan_flops = [clock for _, capture, clock in model.flops if capture is not None]
    print(f"transition: launch on capture, {' '.join(sorted(pulsed))} pulsed twice, "
          f"{' '.join(held_clocks) or 'no clock'} held, {len(model.kind)} nodes a frame, "
          f"{len(loc.kind) - len(model.kind)} more in the capture frame")
    print(f"transition: {sum(1 for clock in scan_flops if clock in pulsed)} scan flops pulsed, "
          f"{sum(1 for clock in scan_flops if clock not in pulsed)} held, {len(loc.observe)} observe points, "
          f"outputs not strobed, black box outputs {arguments.box_launch} after the launch")
    print(f"transition: {len(targets)} faults, {sum(1 for fault in targets if fault.status)} classed by structure")

    # Random patterns over every fault, as in the stuck-at check
    binary = build_simulator(build)
    circuit = build / "circuit.txt"
    write_circuit(loc, targets, circuit)
    simulator = Simulator(binary, circuit, arguments.patterns, arguments.seed, arguments.idle)
    random_start = time.time()
    patterns, kept, status = simulator.random()
    mismatches = []
    for fault, mark in zip(targets, status):
        if mark == "1":
            if fault.status is None:
                fault.status = "detected_random"
            else:
                mismatches.append(fault)
    remaining = [index for index, fault in enumerate(targets) if fault.status is None]
    random_time = time.time() - random_start
    print(f"transition: {patterns} random patterns, {kept} kept, "
          f"{sum(1 for fault in targets if fault.status == 'detected_random')} faults detected, "
          f"{len(remaining)} left, {random_time:.0f} s", flush=True)

    # Stuck-at queries in one capture frame for the faults that an X can
    # reach, then two-frame queries within the time budget. The one-frame
    # queries are small and settle the cones behind the macros, which would
    # otherwise take two two-frame queries each.
    solver_start = time.time()
    solver_patterns = 0
    queries = 0
    frame_queries = 0
    queue = [] if arguments.no_solver else list(remaining)
    if queue:
        xflag = maybe_x(model, order, held)
        observable = reach_back(model, model.observe, None)
        observed = set(model.observe)
        xflag2 = maybe_x(loc, order2, held2)
        observable2 = reach_back(loc, loc.observe, None)
        observed2 = set(loc.observe)
        batch_file = build / "solver_patterns.txt"
        last_print = 0.0

        def ask_frame(index, mode):
            query = Query(model, fanout, level, observed, origins[index], xflag, observable, mode)
            return solve(query.text(), arguments.timeout)

        def ask(index, mode):
            query = Query(loc, fanout2, level2, observed2, targets[index], xflag2, observable2, mode)
            return solve(query.text(), arguments.timeout)

        # Cause of a ternary proof: an X source, the case analysis, or
        # neither (last). A two-frame proof is redundant when the pin's
        # stuck-at is redundant in one frame too.
        def causes(pool, proofs, asker, last):
            nonlocal queries
            for mode, cause in (("free_x", "macro_x"), ("free_case", "case")):
                if not proofs:
                    break
                answers = list(pool.map(lambda index: asker(index, mode), proofs))
                queries += len(proofs)
                still = []
                for index, (verdict, _) in zip(proofs, answers):
                    if verdict == "sat":
                        fault = targets[index]
                        fault.status = "detected_chain" if fault.shift else cause
                    elif verdict == "unsat":
                        still.append(index)
                    else:
                        targets[index].status = "aborted"
                proofs = still
            if last == "proved" and proofs:
                answers = list(pool.map(lambda index: ask_frame(index, "free_case"), proofs))
                queries += len(proofs)
                for index, (verdict, _) in zip(proofs, answers):
                    targets[index].status = "redundant" if verdict == "unsat" else last
                return
            for index in proofs:
                targets[index].status = last

        behind_x = [index for index in queue if xflag[origins[index].net]]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for first in range(0, len(behind_x), 16 * arguments.batch):
                batch = behind_x[first:first + 16 * arguments.batch]
                results = list(pool.map(lambda index: ask_frame(index, "ternary"), batch))
                queries += len(batch)
                causes(pool, [index for index, (verdict, _) in zip(batch, results) if verdict == "unsat"],
                       ask_frame, "redundant")
                if time.time() - last_print > 60:
                    last_print = time.time()
                    print(f"transition: stuck-at queries on {first + len(batch)} of {len(behind_x)} faults, "
                          f"{sum(1 for index in behind_x if targets[index].status)} untestable, "
                          f"{time.time() - solver_start:.0f} s", flush=True)
            queue = [index for index in queue if targets[index].status is None]
            frame_queries = queries
            print(f"transition: stuck-at queries done, {len(queue)} faults for two frames, "
                  f"{time.time() - solver_start:.0f} s", flush=True)

            frames_start = time.time()
            while queue and (not arguments.budget or time.time() - frames_start < arguments.budget):
                batch = []
                while queue and len(batch) < arguments.batch:
                    index = queue.pop(0)
                    if targets[index].status is None:
                        batch.append(index)
                if not batch:
                    break
                results = list(pool.map(lambda index: ask(index, "ternary"), batch))
                queries += len(batch)
                found = []
                proofs = []
                for index, (verdict, values) in zip(batch, results):
                    if verdict == "sat":
                        found.append((index, values))
                    elif verdict == "unsat":
                        proofs.append(index)
                    else:
                        targets[index].status = "aborted"
                causes(pool, proofs, ask, "proved")

                if found:
                    with batch_file.open("w") as channel:
                        for _, values in found:
                            channel.write(" ".join(f"{node}:{int(bit)}" for node, bit in values.items()) + "\n")
                    kept_now, detected = simulator.simulate(batch_file, len(found))
                    solver_patterns += kept_now
                    for index in detected:
                        fault = targets[index]
                        if fault.status is None or fault.status == "aborted":
                            fault.status = "detected_sat"
                        else:
                            mismatches.append(fault)
                    for index, _ in found:
                        if targets[index].status is None:
                            mismatches.append(targets[index])
                            targets[index].status = "aborted"
                if time.time() - last_print > 60 or not queue:
                    last_print = time.time()
                    done = sum(1 for index in remaining if targets[index].status is not None)
                    print(f"transition: solver {queries} queries, {done} of {len(remaining)} faults resolved, "
                          f"{time.time() - solver_start:.0f} s", flush=True)
            queue = [index for index in queue if targets[index].status is None]
    simulator.close()
    solver_time = time.time() - solver_start
    for fault in targets:
        if fault.status is None:
            fault.status = "unresolved"

    # Report
    counts = {name: 0 for name, _, _ in TRANSITION_CLASSES}
    for fault in targets:
        counts[fault.status] += 1
    total = len(targets)
    groups = {group: sum(counts[name] for name, member, _ in TRANSITION_CLASSES if member == group)
              for group in ("DT", "UD", "AU", "AB")}
    testable = total - groups["UD"]
    fault_coverage = 100.0 * groups["DT"] / total if total else 0.0
    test_coverage = 100.0 * groups["DT"] / testable if testable else 0.0
    capture = groups["DT"] - counts["detected_chain"]
    rest = total - groups["UD"] - groups["AU"]
    rise = [fault for fault in targets if fault.stuck == 0]
    fall = [fault for fault in targets if fault.stuck == 1]

    def detected(group):
        return sum(1 for fault in group if fault.status.startswith("detected"))

    if arguments.no_solver:
        patterns_note = "random only, faults left count as not detected"
    elif queue:
        patterns_note = f"solver budget of {arguments.budget:g} s spent, faults left count as not detected"
    else:
        patterns_note = "random and solver"
    lines = [f"{'design':40s} {arguments.top}", f"{'netlist':40s} {arguments.netlist}",
             f"{'test':40s} launch on capture, {' '.join(sorted(pulsed))} pulsed twice",
             f"{'held in both frames':40s} {' '.join(held_clocks) or 'none'}, primary inputs",
             f"{'observed':40s} scan flops pulsed, outputs not strobed",
             f"{'patterns':40s} {patterns_note}",
             f"{'faults, total':40s} {total:9d}",
             f"{'  slow-to-rise':40s} {len(rise):9d}",
             f"{'  slow-to-fall':40s} {len(fall):9d}"]
    for group, title in (("DT", "detected"), ("UD", "untestable"), ("AU", "untestable in launch on capture"),
                         ("AB", "not detected, not resolved")):
        lines.append(f"{title:40s} {groups[group]:9d}")
        for name, member, text in TRANSITION_CLASSES:
            if member == group:
                lines.append(f"  {text:38s} {counts[name]:9d}")
    lines += [
        f"{'clock network, not targeted':40s} {clock_faults:9d}",
        f"{'random patterns kept':40s} {kept:9d} of {patterns}",
        f"{'solver patterns kept':40s} {solver_patterns:9d}",
        f"{'solver queries':40s} {queries:9d}",
        f"{'  one-frame stage':40s} {frame_queries:9d}",
        f"{'  two-frame stage':40s} {queries - frame_queries:9d}",
        f"{'model mismatches':40s} {len(mismatches):9d}",
        f"{'fault coverage':40s} {fault_coverage:9.2f} %",
        f"{'test coverage':40s} {test_coverage:9.2f} %",
        f"{'  slow-to-rise':40s} {100.0 * detected(rise) / max(1, len(rise)):9.2f} % of the faults",
        f"{'  slow-to-fall':40s} {100.0 * detected(fall) / max(1, len(fall)):9.2f} % of the faults",
        f"{'test coverage, launch and capture only':40s} {100.0 * capture / testable if testable else 0.0:9.2f} %",
        f"{'detected of the faults not untestable':40s} {100.0 * groups['DT'] / rest if rest else 0.0:9.2f} %",
        f"{'run time':40s} {time.time() - start:9.0f} s (random {random_time:.0f} s, solver {solver_time:.0f} s)",
    ]
    text = "\n".join(lines)
    print(text)
    (build / "report.txt").write_text(text + "\n")
    with (build / "faults.txt").open("w") as channel:
        for fault in faults:
            if fault.clock:
                channel.write(f"{'clock':16s} {'str' if fault.stuck == 0 else 'stf'} {fault.cell}/{fault.pin}\n")
        for fault in targets:
            channel.write(f"{fault.status:16s} {'str' if fault.stuck == 0 else 'stf'} {fault.cell}/{fault.pin}\n")
    for fault in mismatches[:20]:
        print(f"FAIL  model mismatch on {'str' if fault.stuck == 0 else 'stf'} {fault.cell}/{fault.pin} ({fault.status})")
    if mismatches:
        raise ModelError(f"{len(mismatches)} faults classed one way by structure or solver and another by simulation")
    return test_coverage


# =============================================================================
# Run
# =============================================================================

def run(arguments):
    start = time.time()
    tag = "transition" if arguments.transition else "stuck_at"
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist] + arguments.sdc + arguments.liberty + arguments.lef + \
            [path for box in arguments.black_box for path in box[1:]]:
        if not Path(path).is_file():
            raise ModelError(f"input {path} is missing")

    # Model
    cells = read_liberty(arguments.liberty)
    physical = read_physical(arguments.lef)
    clocks, cases = read_constraints(arguments.sdc)
    black_boxes = {module: BlackBox(module, path, sdc, cells, physical) for module, path, sdc in arguments.black_box}
    netlist = Netlist(arguments.netlist, arguments.top)
    model, faults, facts = build_model(netlist, cells, physical, clocks, cases, black_boxes)
    order, level, fanout = levelize(model)
    print(f"{tag}: {arguments.top} from {arguments.netlist}, read in {time.time() - start:.0f} s")
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(facts["cells"].items()))
    print(f"{tag}: cells {kinds}, {facts['physical']} physical only")
    print(f"{tag}: {facts['scan_flops']} scan flops, {facts['non_scan_flops']} non-scan flops, "
          f"{facts['x_sources']} X sources, {facts['undriven']} undriven nets, {len(model.observe)} observe points")
    print(f"{tag}: clocks {' '.join(sorted(clocks))}, {facts['clock_cells']} clock network cells, "
          f"case analysis {' '.join(f'{target}={value}' for (_, target), value in sorted(cases.items()))}")
    for module, box in black_boxes.items():
        print(f"{tag}: black box {module}, {len(box.captured)} of {len(box.inputs)} input bits reach a scan flop "
              f"(observed), {len(box.registered)} of {len(box.outputs)} output bits driven by a scan flop "
              f"through buffers (controlled), the others unobserved or X")

    held = constants(model, order, True)
    free = constants(model, order, False)
    classify_structure(model, faults, held, free)
    if arguments.transition:
        return run_transition(arguments, model, order, level, fanout, faults, held, free, clocks, start)
    targets = [fault for fault in faults if not fault.clock]
    clock_faults = len(faults) - len(targets)
    print(f"stuck_at: {len(faults)} faults, {clock_faults} on the clock network, "
          f"{sum(1 for fault in targets if fault.status)} classed by structure")

    # Random patterns over every fault, so that the simulator checks the
    # structural classes too
    binary = build_simulator(build)
    circuit = build / "circuit.txt"
    write_circuit(model, targets, circuit)
    simulator = Simulator(binary, circuit, arguments.patterns, arguments.seed, arguments.idle)
    random_start = time.time()
    patterns, kept, status = simulator.random()
    mismatches = []
    for fault, mark in zip(targets, status):
        if mark == "1":
            if fault.status is None:
                fault.status = "detected_random"
            else:
                mismatches.append(fault)
    remaining = [index for index, fault in enumerate(targets) if fault.status is None]
    random_time = time.time() - random_start
    print(f"stuck_at: {patterns} random patterns, {kept} kept, "
          f"{sum(1 for fault in targets if fault.status == 'detected_random')} faults detected, "
          f"{len(remaining)} left, {random_time:.0f} s")

    # Solver for the faults left
    solver_start = time.time()
    solver_patterns = 0
    queries = 0
    if arguments.no_solver:
        for index in remaining:
            targets[index].status = "aborted"
    else:
        xflag = maybe_x(model, order, held)
        observable = reach_back(model, model.observe, None)
        observed = set(model.observe)
        queue = list(remaining)
        batch_file = build / "solver_patterns.txt"
        last_print = 0.0

        def ask(index, mode):
            query = Query(model, fanout, level, observed, targets[index], xflag, observable, mode)
            return solve(query.text(), arguments.timeout)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            while queue:
                batch = []
                while queue and len(batch) < arguments.batch:
                    index = queue.pop(0)
                    if targets[index].status is None:
                        batch.append(index)
                if not batch:
                    break
                results = list(pool.map(lambda index: ask(index, "ternary"), batch))
                queries += len(batch)
                found = []
                proofs = []
                for index, (verdict, values) in zip(batch, results):
                    if verdict == "sat":
                        found.append((index, values))
                    elif verdict == "unsat":
                        proofs.append(index)
                    else:
                        targets[index].status = "aborted"

                # Untestable under the ternary model: free the X sources,
                # then the case analysis values, to name the cause
                for mode, cause in (("free_x", "macro_x"), ("free_case", "case")):
                    if not proofs:
                        break
                    answers = list(pool.map(lambda index: ask(index, mode), proofs))
                    queries += len(proofs)
                    still = []
                    for index, (verdict, _) in zip(proofs, answers):
                        if verdict == "sat":
                            fault = targets[index]
                            fault.status = "detected_chain" if fault.shift else cause
                        elif verdict == "unsat":
                            still.append(index)
                        else:
                            targets[index].status = "aborted"
                    proofs = still
                for index in proofs:
                    targets[index].status = "redundant"

                if found:
                    with batch_file.open("w") as channel:
                        for _, values in found:
                            channel.write(" ".join(f"{node}:{int(bit)}" for node, bit in values.items()) + "\n")
                    kept_now, detected = simulator.simulate(batch_file, len(found))
                    solver_patterns += kept_now
                    for index in detected:
                        fault = targets[index]
                        if fault.status is None or fault.status == "aborted":
                            fault.status = "detected_sat"
                        else:
                            mismatches.append(fault)
                    for index, _ in found:
                        if targets[index].status is None:
                            mismatches.append(targets[index])
                            targets[index].status = "aborted"
                if time.time() - last_print > 60 or not queue:
                    last_print = time.time()
                    done = sum(1 for index in remaining if targets[index].status is not None)
                    print(f"stuck_at: solver {queries} queries, {done} of {len(remaining)} faults resolved, "
                          f"{time.time() - solver_start:.0f} s", flush=True)
    simulator.close()
    solver_time = time.time() - solver_start

    # Report
    counts = {name: 0 for name, _, _ in CLASSES}
    for fault in targets:
        counts[fault.status] += 1
    total = len(targets)
    groups = {group: sum(counts[name] for name, member, _ in CLASSES if member == group)
              for group in ("DT", "UD", "AU", "AB")}
    fault_coverage = 100.0 * groups["DT"] / total if total else 0.0
    test_coverage = 100.0 * groups["DT"] / (total - groups["UD"]) if total > groups["UD"] else 0.0
    testable = total - groups["UD"] - groups["AU"]
    testable_coverage = 100.0 * groups["DT"] / testable if testable else 0.0
    capture = groups["DT"] - counts["detected_chain"]

    lines = [f"{'design':40s} {arguments.top}", f"{'netlist':40s} {arguments.netlist}",
             f"{'faults, total':40s} {total:9d}"]
    for group, title in (("DT", "detected"), ("UD", "untestable"), ("AU", "untestable in capture"),
                         ("AB", "aborted")):
        lines.append(f"{title:40s} {groups[group]:9d}")
        for name, member, text in CLASSES:
            if member == group and group != "AB":
                lines.append(f"  {text:38s} {counts[name]:9d}")
    lines += [
        f"{'clock network, not targeted':40s} {clock_faults:9d}",
        f"{'random patterns kept':40s} {kept:9d} of {patterns}",
        f"{'solver patterns kept':40s} {solver_patterns:9d}",
        f"{'solver queries':40s} {queries:9d}",
        f"{'model mismatches':40s} {len(mismatches):9d}",
        f"{'fault coverage':40s} {fault_coverage:9.2f} %",
        f"{'test coverage':40s} {test_coverage:9.2f} %",
        f"{'test coverage, capture only':40s} {100.0 * capture / (total - groups['UD']):9.2f} %",
        f"{'detected of the faults not untestable':40s} {testable_coverage:9.2f} %",
        f"{'run time':40s} {time.time() - start:9.0f} s (random {random_time:.0f} s, solver {solver_time:.0f} s)",
    ]
    text = "\n".join(lines)
    print(text)
    (build / "report.txt").write_text(text + "\n")
    with (build / "faults.txt").open("w") as channel:
        for fault in faults:
            channel.write(f"{'clock' if fault.clock else fault.status:16s} sa{fault.stuck} {fault.cell}/{fault.pin}\n")
    for fault in mismatches[:20]:
        print(f"FAIL  model mismatch on sa{fault.stuck} {fault.cell}/{fault.pin} ({fault.status})")
    if mismatches:
        raise ModelError(f"{len(mismatches)} faults classed one way by structure or solver and another by simulation")
    return test_coverage


def main():
    parser = argparse.ArgumentParser(description="Stuck-at fault coverage of a full-scan netlist in capture.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="capture-mode constraints")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the physical-only cells")
    parser.add_argument("--black-box", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "SDC"),
                        help="module kept as a black box, its own netlist and constraints")
    parser.add_argument("--build", required=True)
    parser.add_argument("--min-test-coverage", type=float, help="percent, required for stuck-at")
    parser.add_argument("--patterns", type=int, default=32768, help="random patterns at most")
    parser.add_argument("--idle", type=int, default=4096, help="random patterns without a detection to stop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=10.0, help="seconds for each solver query")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--batch", type=int, default=16)
    parser.add_argument("--no-solver", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--transition", action="store_true",
                        help="transition faults, launch on capture, instead of stuck-at")
    parser.add_argument("--pulse", nargs="+", default=["clk_core"], help="clocks pulsed at launch and capture")
    parser.add_argument("--box-launch", choices=("free", "x"), default="free",
                        help="registered black box outputs after the launch pulse")
    parser.add_argument("--budget", type=float, default=0.0, help="seconds of solver time, 0 for no limit")
    arguments = parser.parse_args()
    if arguments.min_test_coverage is None and not arguments.transition:
        parser.error("the stuck-at check needs --min-test-coverage")

    tag = "transition" if arguments.transition else "stuck_at"
    try:
        coverage = run(arguments)
    except (ModelError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"{tag}: FAIL")
        return 1
    if arguments.min_test_coverage is None:
        print(f"{tag}: DONE, test coverage {coverage:.2f} %, no bar")
        return 0
    if coverage < arguments.min_test_coverage:
        print(f"{tag}: FAIL, test coverage {coverage:.2f} % under {arguments.min_test_coverage:g} %")
        return 1
    print(f"{tag}: PASS, test coverage {coverage:.2f} % at or above {arguments.min_test_coverage:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
