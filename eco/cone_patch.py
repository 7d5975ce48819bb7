#!/usr/bin/env python3
# =============================================================================
# cone_patch.py            Functional ECO patch from two gate netlists
# =============================================================================
"""Compare a routed netlist with a netlist synthesized from changed RTL and
write the gates that the changed registers need as an OpenROAD script.

Both netlists are simulated from the same random values at every register
output, macro output and input port. A register whose D input differs is a
changed register. Its new fan-in cone is copied gate by gate until a net is
reached whose values equal those of a net of the routed netlist, which is then
reused. Equal values over the patterns are only a strong hint: the equivalence
check of sign-off proves the patched netlist against the new one.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys

import numpy as np


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_tree(text):
    """Liberty function as a tree of ("and"|"or"|"xor"|"not", ...), pin
    names and the constants 0 and 1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = ("not", primary())
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            value = int(token)
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unread function: {text}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unread function: {text}")
    return result


def python_expression(tree):
    """A tree as a Python expression over ints, with M the mask."""
    if tree == 0:
        return "0"
    if tree == 1:
        return "M"
    if isinstance(tree, str):
        return f"v['{tree}']"
    operator, *operands = tree
    if operator == "not":
        return f"(M ^ {python_expression(operands[0])})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[operator]
    return "(" + f" {symbol} ".join(python_expression(operand) for operand in operands) + ")"


def smt_expression(tree, pins):
    """A tree as an SMT-LIB Boolean term, pins mapped to term names."""
    if tree == 0:
        return "false"
    if tree == 1:
        return "true"
    if isinstance(tree, str):
        return pins[tree]
    operator, *operands = tree
    return f"({operator} " + " ".join(smt_expression(operand, pins) for operand in operands) + ")"


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            cell = None
            pin = None
            direction = None
            depth = 0
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match:
                        cell = masters.setdefault(match.group(1), Master(match.group(1)))
                elif depth == 2 and cell is not None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(1)
                        direction = None
                    elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                        cell.sequential = True
                elif depth == 3 and pin is not None and stripped.startswith(("direction", "function")):
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                        if direction == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        if direction == "output" and pin not in cell.outputs:
                            cell.outputs[pin] = None
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and direction == "output":
                        cell.outputs[pin] = match.group(1)
                depth += opened - closed
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    for master in masters.values():
        master.compiled = {}
        master.trees = {}
        for pin, function in master.outputs.items():
            if function is None or master.sequential:
                continue
            master.trees[pin] = liberty_tree(function)
            master.compiled[pin] = eval("lambda v, M: " + python_expression(master.trees[pin]))
    return masters


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def plain_name(name):
    """A Verilog name as the database spells it: brackets inside an escaped
    name are escaped, a bit select after it is not."""
    name = name.strip()
    if not name.startswith("\\"):
        return name
    token, _, select = name[1:].partition(" ")
    token = token.replace("[", "\\[").replace("]", "\\]")
    return token + select.strip()


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self.ranges = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            self.statement(statement)
        self.finish()

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)

    def bits(self, declaration):
        match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
        kind, _, high, low, names = match.groups()
        result = []
        for name in names.split(","):
            name = plain_name(name)
            if high is not None:
                self.ranges[name] = (int(high), int(low))
            if high is None:
                result.append(name)
            else:
                step = -1 if int(high) > int(low) else 1
                for index in range(int(high), int(low) + step, step):
                    result.append(f"{name}[{index}]")
        return kind, result

    def statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            kind, names = self.bits(statement)
            (self.inputs if kind == "input" else self.outputs).update(names)
            return
        if keyword == "wire":
            self.bits(statement)
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns.append((plain_name(left), plain_name(right)))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)]*?)\s*\)", connections):
            expression = expression.strip()
            if expression:
                pins[pin] = expression
        self.instances[plain_name(name)] = (master, pins)

    def expand(self, expression):
        """Bits of a connection, least significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+(?:\s+\[\d+\])?|[^,\s{}]+", expression)
            bits = []
            for part in reversed(parts):
                bits.extend(self.expand(part))
            return bits
        name = plain_name(expression)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(low, high + step, step)]
        return [name]

    def finish(self):
        """Scalar pins as nets, bus pins as lists of bit nets."""
        for name, (master, pins) in self.instances.items():
            for pin, expression in list(pins.items()):
                bits = self.expand(expression)
                pins[pin] = bits[0] if len(bits) == 1 and not expression.strip().startswith("{") and plain_name(expression) not in self.ranges else bits


def output_bits(master, name, pins):
    """Source keys and nets of the outputs of a register or macro."""
    if master is None:
        return []
    result = []
    for pin, nets in pins.items():
        if pin not in master.outputs:
            continue
        if isinstance(nets, list):
            result.extend((("source", name, f"{pin}[{index}]"), net) for index, net in enumerate(nets))
        else:
            result.append((("source", name, pin), nets))
    return result


def input_bits(master, pins):
    """Pin bits and nets of the inputs of a register or macro."""
    result = []
    for pin, nets in pins.items():
        if master is not None and pin in master.outputs:
            continue
        if isinstance(nets, list):
            result.extend((f"{pin}[{index}]", net) for index, net in enumerate(nets))
        else:
            result.append((pin, nets))
    return result


CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


class Simulation:
    """Values of every net of a netlist over the patterns."""

    def __init__(self, netlist, masters, sources, mask, held):
        self.netlist = netlist
        self.values = {}
        self.driver = {}
        self.depth = {}
        self.sequential = {}
        self.unknown = set()
        for name, value in held.items():
            self.values[name] = mask if value else 0
        for name in netlist.inputs:
            if name not in self.values:
                self.values[name] = sources(("port", name))
        pending = []
        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is not None and master.compiled and not master.sequential:
                pending.append((name, master, pins))
                continue
            self.sequential[name] = "register" if master is not None and master.sequential else "macro"
            for key, net in output_bits(master, name, pins):
                self.values[net] = sources(key)
                self.driver[net] = (name, key[2])
                self.depth[net] = 0
        for net in list(self.values):
            self.depth.setdefault(net, 0)
        self.netlist_assign = dict(netlist.assigns)
        for left, right in netlist.assigns:
            pending.append((f"assign:{left}", None, {"A": right, "Y": left}))
        # Evaluate in dependency order
        waiting = {}
        ready = []
        for item in pending:
            name, master, pins = item
            inputs = [pins[pin] for pin in (master.inputs if master else ["A"]) if pin in pins]
            missing = [net for net in inputs if net not in self.values and net not in CONSTANTS]
            if missing:
                waiting[name] = [item, set(missing)]
                for net in missing:
                    self.consumers(net).append(name)
            else:
                ready.append(item)
        while ready:
            name, master, pins = ready.pop()
            produced = self.evaluate(name, master, pins, mask)
            for net in produced:
                for consumer in self.consumer_map.get(net, []):
                    entry = waiting.get(consumer)
                    if entry is None:
                        continue
                    entry[1].discard(net)
                    if not entry[1]:
                        ready.append(entry[0])
                        del waiting[consumer]
        self.unevaluated = sorted(waiting)

    consumer_map = None

    def consumers(self, net):
        if self.consumer_map is None:
            self.consumer_map = {}
        return self.consumer_map.setdefault(net, [])

    @staticmethod
    def macro_output(pin):
        return pin.startswith("R") and "DATA" in pin.upper() or pin in ("QN", "Q", "GCLK")

    def value(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        return self.values[net]

    def evaluate(self, name, master, pins, mask):
        if self.consumer_map is None:
            self.consumer_map = {}
        if master is None:
            net = pins["Y"]
            self.values[net] = self.value(pins["A"]) if pins["A"] not in CONSTANTS else (mask if CONSTANTS[pins["A"]] else 0)
            self.driver[net] = (name, "Y")
            self.depth[net] = self.depth.get(pins["A"], 0)
            return [net]
        inputs = {}
        depth = 0
        for pin in master.inputs:
            net = pins.get(pin)
            if net is None:
                inputs[pin] = 0
                continue
            value = self.value(net)
            inputs[pin] = mask if (net in CONSTANTS and value) else value
            depth = max(depth, self.depth.get(net, 0))
        produced = []
        for pin, function in master.compiled.items():
            net = pins.get(pin)
            if net is None:
                continue
            self.values[net] = function(inputs, mask) & mask
            self.driver[net] = (name, pin)
            self.depth[net] = depth + 1
            produced.append(net)
        return produced


# -----------------------------------------------------------------------------
# Random sources, biased towards the field values that compares hinge on
# -----------------------------------------------------------------------------

def bus_of(key):
    if key[0] == "port":
        match = re.match(r"(.*)\[(\d+)\]$", key[1])
        return (("port", match.group(1)), int(match.group(2))) if match else (key, 0)
    _, instance, pin = key
    match = re.match(r"(.*?)\\?\[(\d+)\\?\]_reg$", instance)
    if match:
        return (("register", match.group(1), pin), int(match.group(2)))
    return (key, 0)


def make_sources(keys, patterns, seed):
    """Values for every source, the bits of a bus drawn as one word."""
    buses = {}
    for key in keys:
        bus, index = bus_of(key)
        buses.setdefault(bus, {})[index] = key
    values = {}
    ordered = sorted(buses, key=repr)
    by_width = {}
    for bus in ordered:
        width = max(buses[bus]) + 1
        by_width.setdefault(width, []).append(bus)
    words = {}
    for bus in ordered:
        width = max(buses[bus]) + 1
        digest = hashlib.sha256((repr(bus) + str(seed)).encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        bits = generator.integers(0, 2, size=(patterns, width), dtype=np.uint8)
        choice = generator.random(patterns)
        bits[choice < 0.08] = 0
        bits[(choice >= 0.08) & (choice < 0.16)] = 1
        # Random fields of all ones or all zeros
        rows = np.nonzero((choice >= 0.16) & (choice < 0.46))[0]
        positions = np.arange(width)
        for _ in range(2):
            length = generator.integers(1, min(width, 12) + 1, size=len(rows))
            start = (generator.random(len(rows)) * (width - length + 1)).astype(int)
            field = (positions[None, :] >= start[:, None]) & (positions[None, :] < (start + length)[:, None])
            level = generator.integers(0, 2, size=(len(rows), 1), dtype=np.uint8)
            bits[rows] = np.where(field, level, bits[rows])
        words[bus] = bits
    # Buses of one width in one instance take equal upper bits, so that the
    # lower bits of a magnitude compare decide
    rng = np.random.default_rng(seed)
    groups = {}
    for width, group in by_width.items():
        for bus in group:
            prefix = re.sub(r"[^.]*$", "", str(bus[1]))
            groups.setdefault((width, prefix), []).append(bus)
    for (width, _), group in sorted(groups.items(), key=repr):
        if len(group) < 2 or width < 2:
            continue
        for bus in group:
            partner = group[int(rng.integers(0, len(group)))]
            if partner == bus:
                continue
            rows = np.nonzero(rng.random(patterns) < 0.15)[0]
            keep = rng.integers(0, width + 1, size=len(rows))
            upper = np.arange(width)[None, :] >= keep[:, None]
            words[bus][rows] = np.where(upper, words[partner][rows], words[bus][rows])
    for bus in ordered:
        for index, key in buses[bus].items():
            packed = np.packbits(words[bus][:, index], bitorder="little")
            values[key] = int.from_bytes(packed.tobytes(), "little")
    return values


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def unnamed_registers(old_synth, new, masters):
    """Registers that synthesis left with a cell number take the old number.

    The two syntheses number their cells apart, but create the registers in
    the same order, so the n-th unnamed register of one is the n-th of the
    other. A wrong pairing shows as a changed register outside the patch."""
    def unnamed(netlist):
        return [name for name, (master, _) in netlist.instances.items()
                if re.match(r"_\d+_$", name) and masters.get(master) is not None and masters[master].sequential]
    old_names = unnamed(old_synth)
    new_names = unnamed(new)
    if len(old_names) != len(new_names):
        sys.exit(f"cone_patch: {len(old_names)} unnamed registers before, {len(new_names)} now")
    for name in [name for name in new.instances if re.match(r"_\d+_$", name) and name not in new_names]:
        new.instances["new" + name] = new.instances.pop(name)
    renamed = {}
    for old_name, new_name in zip(old_names, new_names):
        renamed[new_name] = new.instances.pop(new_name)
    for old_name, new_name in zip(old_names, new_names):
        if old_name in new.instances:
            sys.exit(f"cone_patch: register number {old_name} is taken by another cell")
        new.instances[old_name] = renamed[new_name]


class Prover:
    """Proves pairs of nets equal with an SMT solver, registers and macro
    outputs cut as free variables shared by both netlists."""

    def __init__(self, masters, held):
        self.masters = masters
        self.held = held
        self.lines = ["(set-logic QF_UF)"]
        self.terms = {}
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.lines.append(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    def term(self, side, run, net):
        """The term of a net, defined with its fan-in on first use."""
        if net in CONSTANTS:
            return "true" if CONSTANTS[net] else "false"
        if net in self.held:
            return "true" if self.held[net] else "false"
        if (side, net) in self.terms:
            return self.terms[(side, net)]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.terms or current in CONSTANTS or current in self.held:
                stack.pop()
                continue
            if current in run.netlist.inputs:
                self.terms[(side, current)] = self.source(("port", current))
                stack.pop()
                continue
            driver = run.driver.get(current)
            if driver is None:
                raise SystemExit(f"cone_patch: net {current} has no driver")
            instance, pin = driver
            if instance in run.sequential:
                self.terms[(side, current)] = self.source(("source", instance, pin))
                stack.pop()
                continue
            if instance.startswith("assign:"):
                inputs = {"A": run.netlist_assign[current]}
                tree = "A"
            else:
                master_name, pins = run.netlist.instances[instance]
                master = self.masters[master_name]
                inputs = {name: pins[name] for name in master.inputs if name in pins}
                tree = master.trees[pin]
            waiting = [net_in for net_in in inputs.values()
                       if (side, net_in) not in self.terms and net_in not in CONSTANTS and net_in not in self.held]
            if waiting:
                stack.extend(waiting)
                continue
            names = {name: self.term(side, run, net_in) for name, net_in in inputs.items()}
            for name in (self.masters[run.netlist.instances[instance][0]].inputs if not instance.startswith("assign:") else []):
                names.setdefault(name, "false")
            label = f"{side}{len(self.terms)}"
            self.lines.append(f"(define-fun {label} () Bool {smt_expression(tree, names)})")
            self.terms[(side, current)] = label
            stack.pop()
        return self.terms[(side, net)]

    def prove(self, old_run, new_run, pairs, solver):
        """Pairs (new net, old net, inverted) that could not be proved equal."""
        queries = []
        for new_net, old_net, inverted in pairs:
            old_term = self.term("o", old_run, old_net)
            new_term = self.term("n", new_run, new_net)
            if inverted:
                new_term = f"(not {new_term})"
            queries.append(f"(push 1)(assert (not (= {old_term} {new_term})))(check-sat)(pop 1)")
        script = "\n".join(self.lines + queries) + "\n"
        result = subprocess.run(solver, input=script, capture_output=True, text=True, timeout=3600)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise SystemExit(f"cone_patch: the solver answered {len(answers)} of {len(pairs)} queries: {result.stderr[:400]}")
        return {(pair[0], pair[1]) for pair, answer in zip(pairs, answers) if answer != "unsat"}


def build_patch(arguments, masters, new, new_run, by_value, mask, changed, forbidden):
    """Copy the new cones of the changed registers down to reusable nets."""
    created = []
    inverted = {}
    mapped = {}
    reuses = []

    def allowed(net, candidates):
        for candidate in candidates or []:
            if (net, candidate) not in forbidden:
                return candidate
        return None

    def build(net):
        if net in mapped:
            return mapped[net]
        if net in CONSTANTS:
            mapped[net] = net
            return net
        value = new_run.value(net)
        candidate = allowed(net, by_value.get(value))
        if candidate is not None:
            mapped[net] = candidate
            reuses.append((net, candidate, False))
            return candidate

        # The complement of an old net costs one inverter
        candidate = allowed(net, by_value.get(mask ^ value))
        if candidate is not None:
            if candidate not in inverted:
                name = f"{arguments.prefix}_{len(created)}"
                inverted[candidate] = f"{name}_Y"
                created.append((name, arguments.inverter, {"A": candidate}, {"Y": inverted[candidate]}, "inverted"))
            mapped[net] = inverted[candidate]
            reuses.append((net, candidate, True))
            return mapped[net]

        driver = new_run.driver.get(net)
        if driver is None or driver[0] in new_run.sequential:
            raise SystemExit(f"cone_patch: source {net} has no equal in the routed netlist")
        instance, _ = driver
        master_name, pins = new.instances[instance]
        master = masters[master_name]
        connections = {}
        for pin in master.inputs:
            if pin in pins:
                connections[pin] = build(pins[pin])
        name = f"{arguments.prefix}_{len(created)}"
        outputs = {}
        for pin in master.compiled:
            if pin in pins:
                outputs[pin] = f"{name}_{pin}"
                mapped[pins[pin]] = outputs[pin]
        created.append((name, master_name, connections, outputs, instance))
        return mapped[net]

    targets = []
    for name, pin in changed:
        _, pins = new.instances[name]
        targets.append((name, pin, build(pins[pin])))
    return created, mapped, reuses, targets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old-synth", help="netlist that the routed one was built from, for registers without a name")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 in both netlists")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that may differ (glob)")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3 -in -smt2", help="SMT-LIB solver reading standard input")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--dump", help="JSON of each new net and the net that stands for it")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    if arguments.old_synth:
        unnamed_registers(Netlist(arguments.old_synth), new, masters)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    mask = (1 << arguments.patterns) - 1

    # Sources of both netlists take the same values
    keys = set()
    for netlist in (old, new):
        for name in netlist.inputs:
            if name not in held:
                keys.add(("port", name))
        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is not None and master.compiled and not master.sequential:
                continue
            for key, _ in output_bits(master, name, pins):
                keys.add(key)
    source_values = make_sources(sorted(keys), arguments.patterns, arguments.seed)

    def sources(key):
        return source_values[key]

    old_run = Simulation(old, masters, sources, mask, held)
    new_run = Simulation(new, masters, sources, mask, held)
    lines = []
    if old_run.unevaluated or new_run.unevaluated:
        lines.append(f"unevaluated cells: old {len(old_run.unevaluated)}, new {len(new_run.unevaluated)}")
        lines.append("  " + " ".join((old_run.unevaluated + new_run.unevaluated)[:20]))
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        sys.exit("cone_patch: netlists could not be evaluated, see " + arguments.report)

    # Changed registers and macro inputs
    old_sequential = {name for name, kind in old_run.sequential.items()}
    new_sequential = {name for name, kind in new_run.sequential.items()}
    only_new = sorted(new_sequential - old_sequential)
    only_old = sorted(old_sequential - new_sequential)
    changed = []
    other_differences = []
    for name in sorted(new_sequential & old_sequential):
        old_master, old_pins = old.instances[name]
        new_master, new_pins = new.instances[name]
        master = masters.get(new_master)
        old_bits = dict(input_bits(masters.get(old_master), old_pins))
        for pin, net in input_bits(master, new_pins):
            if pin not in old_bits or pin.startswith(("CLK", "SE", "SI")) or "clk" in pin:
                continue
            if old_run.value(old_bits[pin]) != new_run.value(net):
                if new_run.sequential[name] == "register" and pin == "D":
                    changed.append((name, pin))
                else:
                    other_differences.append(f"{name}/{pin}")
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore_port):
            continue
        if port in old.outputs and old_run.value(port) != new_run.value(port):
            other_differences.append(f"port {port}")
    only_new = [name for name in only_new if new_run.sequential[name] == "register"]
    only_old = [name for name in only_old if old_run.sequential[name] == "register" and "lockup" not in name]

    # Old nets by their values, the shallowest first
    by_value = {}
    for net, value in old_run.values.items():
        if net in held:
            continue
        by_value.setdefault(value, []).append(net)

    def old_rank(net):
        driver = old_run.driver.get(net)
        buffer = 1 if driver and old.instances.get(driver[0], ("",))[0].startswith(("BUF", "HB")) else 0
        return (old_run.depth.get(net, 0), buffer, net)

    for value in by_value:
        by_value[value].sort(key=old_rank)

    # Each reuse is proved by the solver; a pair that it cannot prove is
    # barred and the patch is built again
    forbidden = set()
    prover = Prover(masters, held)
    rounds = 0
    while True:
        rounds += 1
        created, mapped, reuses, targets = build_patch(arguments, masters, new, new_run, by_value, mask, changed, forbidden)
        failed = prover.prove(old_run, new_run, reuses, arguments.solver.split())
        if not failed:
            break
        forbidden |= failed
    reused = {old_net for _, old_net, _ in reuses}
    lines.append(f"proof               {len(reuses)} reused nets proved equal, {len(forbidden)} pairs barred, {rounds} rounds")

    if arguments.dump:
        import json
        json.dump(mapped, open(arguments.dump, "w"), indent=0, sort_keys=True)

    # Script and report
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Generated by cone_patch.py from {arguments.old} and {arguments.new}\n")
        for name, master_name, connections, outputs, source in created:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted({**connections, **outputs}.items()))
            handle.write(f"patch_cell {{{name}}} {master_name} {{{pins}}}\n")
        for name, pin, net in targets:
            handle.write(f"patch_register {{{name}}} {pin} {{{net}}}\n")

    masters_added = {}
    for _, master_name, _, _, _ in created:
        masters_added[master_name] = masters_added.get(master_name, 0) + 1
    lines.append(f"patterns            {arguments.patterns}")
    lines.append(f"old netlist         {arguments.old}: {len(old.instances)} instances")
    lines.append(f"new netlist         {arguments.new}: {len(new.instances)} instances")
    lines.append(f"changed registers   {len(changed)}")
    lines.append(f"cells to add        {len(created)}")
    lines.append(f"old nets reused     {len(reused)}")
    lines.append(f"registers only in the new netlist: {len(only_new)} {' '.join(only_new[:10])}")
    lines.append(f"registers only in the old netlist: {len(only_old)} {' '.join(only_old[:10])}")
    lines.append(f"other differences  {len(other_differences)} {' '.join(other_differences[:10])}")
    lines.append("")
    lines.append("cells to add by master:")
    for master_name, count in sorted(masters_added.items()):
        lines.append(f"  {master_name:32s} {count}")
    lines.append("")
    lines.append("changed registers:")
    for name, pin, net in targets:
        lines.append(f"  {name}/{pin} <- {net}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    if only_new or only_old or other_differences:
        sys.exit("cone_patch: the netlists differ beyond the changed registers, see " + arguments.report)


if __name__ == "__main__":
    main()
