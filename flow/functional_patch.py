#!/usr/bin/env python3
"""Functional patch of a routed level on its spare cells."""

import argparse
import gzip
import hashlib
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"functional patch: {message}")


# Cell functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if position != len(tokens):
        fail(f"unparsed function {text!r}")
    return node


def function_inputs(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        function_inputs(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            function_inputs(child, found)
    return found


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    parts = [evaluate(child, values, mask) for child in node[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def render(node, name, style):
    kind = node[0]
    if kind == "var":
        return name(node[1])
    if kind == "const":
        if style == "smt":
            return "true" if node[1] else "false"
        return f"1'b{node[1]}"
    if kind == "not":
        inner = render(node[1], name, style)
        return f"(not {inner})" if style == "smt" else f"~{inner}"
    parts = [render(child, name, style) for child in node[1]]
    if style == "smt":
        return f"({kind} {' '.join(parts)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(parts) + ")"


class Library:
    def __init__(self):
        self.cells = {}
        self.macros = {}

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                if "{" not in line and "}" not in line and "direction" not in line and "function" not in line:
                    continue
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    cell = {"pins": {}, "sequential": False}
                    self.cells[match.group(1)] = cell
                elif depth == 2 and cell is not None:
                    if re.match(r"pin\s*\(", stripped):
                        name = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped).group(1)
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                        cell["sequential"] = True
                    elif "clock_gating_integrated_cell" in stripped:
                        cell["sequential"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None

    def read_lef(self, path):
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = self.macros.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = macro.setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro:
                    pin = None
                elif words[0] == "END" and macro is not None and len(words) > 1 and words[1] not in macro:
                    macro = None

    def finish(self):
        """Compile every combinational output and its truth table."""
        self.kinds = {}
        for name, cell in self.cells.items():
            outputs = {}
            inputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")
            for pin, info in cell["pins"].items():
                if info["direction"] in ("output", "inout") and info["function"] and not cell["sequential"]:
                    outputs[pin] = parse_function(info["function"])
            if cell["sequential"] or not outputs:
                kind = "cut" if any(info["direction"] == "output" for info in cell["pins"].values()) else "empty"
                self.kinds[name] = {"kind": kind, "inputs": inputs,
                                    "outputs": [p for p, i in cell["pins"].items() if i["direction"] == "output"]}
                continue
            tables = {}
            for pin, node in outputs.items():
                used = sorted(function_inputs(node))
                size = 1 << len(used)
                patterns = {}
                for index, variable in enumerate(used):
                    bits = 0
                    for row in range(size):
                        if row >> index & 1:
                            bits |= 1 << row
                    patterns[variable] = bits
                table = evaluate(node, patterns, (1 << size) - 1)
                classes = []
                for variable in used:
                    for group in classes:
                        other = group[0]
                        swapped = dict(patterns)
                        swapped[variable], swapped[other] = patterns[other], patterns[variable]
                        if evaluate(node, swapped, (1 << size) - 1) == table:
                            group.append(variable)
                            break
                    else:
                        classes.append([variable])
                tables[pin] = {"node": node, "used": used, "table": table, "classes": classes}
            self.kinds[name] = {"kind": "comb", "inputs": inputs, "outputs": tables}

    def kind(self, master):
        if master in self.kinds:
            return self.kinds[master]
        if master in self.macros:
            pins = self.macros[master]
            signal = {pin: info for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")}
            if not signal:
                return {"kind": "empty", "inputs": [], "outputs": []}
            return {"kind": "cut",
                    "inputs": [pin for pin, info in signal.items() if info["direction"] == "input"],
                    "outputs": [pin for pin, info in signal.items() if info["direction"] in ("output", "inout")]}
        fail(f"no function or view for {master}")


# Netlists

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.nets = defaultdict(list)

    def connect(self):
        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.nets[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            self.nets[net].append(("PIN", port))


def read_def(path):
    netlist = Netlist()
    netlist.places = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    netlist.units = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            words, statement = statement, []
            if section == "COMPONENTS":
                name, master = def_name(words[1]), words[2]
                netlist.cells[name] = (master, {})
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        netlist.places[name] = (int(words[index + 2]), int(words[index + 3]))
            elif section == "PINS":
                name = def_name(words[1])
                net = def_name(words[words.index("NET") + 1])
                direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
                netlist.ports[name] = (direction, net)
            elif section == "NETS":
                net = def_name(words[1])
                index = 2
                while index < len(words) and words[index] == "(":
                    owner, pin = def_name(words[index + 1]), def_name(words[index + 2])
                    if owner != "PIN":
                        netlist.cells[owner][1][pin] = net
                    index += 4
    netlist.connect()
    return netlist


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[^\s]", text)
    netlist = Netlist()
    netlist.assigns = []
    position = 0

    def name_at(index):
        token = tokens[index]
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
        elif token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if token in ("input", "output", "inout"):
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            netlist.ports[f"{name}[{bit}]"] = (token, f"{name}[{bit}]")
                    else:
                        netlist.ports[name] = (token, name)
            position = end + 1
        elif token == "assign":
            target, position = name_at(position + 1)
            if tokens[position] != "=":
                fail(f"unread assign in {path}")
            source, position = name_at(position + 1)
            netlist.assigns.append((target, source))
            position = tokens.index(";", position) + 1
        else:
            master = token
            inst, position = name_at(position + 1)
            if tokens[position] != "(":
                fail(f"unread statement at {master} {inst} in {path}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"positional connection on {inst} in {path}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = name_at(position)
                        bits.append(net)
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position += 2
                    continue
                net, position = name_at(position)
                pins[pin] = net
                position += 1
            netlist.cells[inst] = (master, pins)
            position = tokens.index(";", position) + 1
    netlist.connect()
    return netlist


# Structure and simulation of one netlist

def variable_bits(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    bits = 0
    for index in range(WIDTH // 256):
        bits |= int.from_bytes(hashlib.sha256(digest + index.to_bytes(4, "big")).digest(), "big") << (256 * index)
    return bits


class Model:
    """Nets as functions of ports and cut points (register and macro outputs)."""

    def __init__(self, netlist, library, table, constants, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.library = library
        self.table = table
        self.driver = {}
        self.node = {}
        self.signature = {}
        for inst, (master, pins) in netlist.cells.items():
            kind = library.kind(master)
            outputs = kind["outputs"]
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (inst, pin)
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                self.driver[net] = ("PIN", port)
        for target, source in getattr(netlist, "assigns", []):
            self.driver[target] = ("ASSIGN", source)
        self.constants = constants

    def var_node(self, key):
        return self.table.intern(("var", key))

    def resolve(self, net):
        """Structural id and signature of a net, computed on demand without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.node:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                value = 1 if current == "1'b1" else 0
                self.node[current] = self.table.intern(("const", value))
                self.signature[current] = MASK if value else 0
                stack.pop()
                continue
            owner, pin = source
            if owner == "PIN" and pin in self.aliases:
                alias = self.aliases[pin]
                if alias[0] == "key":
                    self.node[current] = self.var_node(alias[1])
                    self.signature[current] = variable_bits(alias[1])
                else:
                    self.node[current], self.signature[current] = alias[1].resolve(alias[2])
                stack.pop()
                continue
            if owner == "PIN":
                if pin in self.constants:
                    value = self.constants[pin]
                    self.node[current] = self.table.intern(("const", value))
                    self.signature[current] = MASK if value else 0
                else:
                    key = ("port", pin)
                    self.node[current] = self.var_node(key)
                    self.signature[current] = variable_bits(key)
                stack.pop()
                continue
            if owner == "ASSIGN":
                if pin not in self.node:
                    stack.append(pin)
                    continue
                self.node[current] = self.node[pin]
                self.signature[current] = self.signature[pin]
                stack.pop()
                continue
            master, pins = self.netlist.cells[owner]
            kind = self.library.kind(master)
            if kind["kind"] != "comb":
                key = ("cut", owner, pin)
                self.node[current] = self.var_node(key)
                self.signature[current] = variable_bits(key)
                stack.pop()
                continue
            output = kind["outputs"][pin]
            missing = [pins.get(used) for used in output["used"] if pins.get(used) is not None
                       and pins.get(used) not in self.node]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            ids = {}
            for used in output["used"]:
                source_net = pins.get(used)
                if source_net is None:
                    values[used] = 0
                    ids[used] = self.table.intern(("const", 0))
                else:
                    values[used] = self.signature[source_net]
                    ids[used] = self.node[source_net]
            self.signature[current] = evaluate(output["node"], values, MASK)
            self.node[current] = self.table.gate(output, ids)
            stack.pop()
        return self.node[net], self.signature[net]

    def cone(self, net):
        """Nets in the fan-in of a net, down to ports and cut points."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] == "PIN":
                continue
            if source[0] == "ASSIGN":
                stack.append(source[1])
                continue
            master, pins = self.netlist.cells[source[0]]
            kind = self.library.kind(master)
            if kind["kind"] != "comb":
                continue
            for used in kind["outputs"][source[1]]["used"]:
                if used in pins:
                    stack.append(pins[used])
        return seen


class Structure:
    """Shared table of structural ids: equal ids mean equal functions."""

    def __init__(self):
        self.ids = {}
        self.keys = []

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def negate(self, node):
        key = self.keys[node]
        if key[0] == "not":
            return key[1]
        if key[0] == "const":
            return self.intern(("const", 1 - key[1]))
        return self.intern(("not", node))

    def gate(self, output, ids):
        used = output["used"]
        table = output["table"]
        if len(used) == 1:
            if table == 0b10:
                return ids[used[0]]
            if table == 0b01:
                return self.negate(ids[used[0]])
        ordered = []
        for group in output["classes"]:
            ordered.append(tuple(sorted(ids[pin] for pin in group)))
        shape = tuple(len(group) for group in output["classes"])
        canonical = tuple(tuple(group) for group in output["classes"])
        return self.intern(("gate", table, len(used), shape, tuple(used), canonical, tuple(ordered)))


# Cones as expressions

def leaf_key(model, net):
    """The port or cut point that a net stands for, or None for a gate or constant."""
    source = model.driver.get(net)
    if source is None:
        return ("const", 1 if net == "1'b1" else 0)
    if source[0] == "PIN" and source[1] in model.aliases:
        alias = model.aliases[source[1]]
        return alias[1] if alias[0] == "key" else ("alias", alias[2])
    if source[0] == "PIN":
        if source[1] in model.constants:
            return ("const", model.constants[source[1]])
        return ("port", source[1])
    if source[0] == "ASSIGN":
        return None
    master, pins = model.netlist.cells[source[0]]
    if model.library.kind(master)["kind"] != "comb":
        return ("cut", source[0], source[1])
    return None


def cone_order(model, net):
    order = []
    stack = [(net, False)]
    visited = set()
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in visited:
            continue
        visited.add(current)
        stack.append((current, True))
        if leaf_key(model, current) is not None:
            continue
        source = model.driver[current]
        if source[0] == "ASSIGN":
            stack.append((source[1], False))
            continue
        master, pins = model.netlist.cells[source[0]]
        for used in model.library.kind(master)["outputs"][source[1]]["used"]:
            if used in pins:
                stack.append((pins[used], False))
    return order


def leaf_name(key):
    return "v_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]


def write_cone(model, net, prefix, style, lines, names, leaves):
    """Definitions of every net in the fan-in of a net; leaves collects the ports and cut points."""
    for current in cone_order(model, net):
        if (prefix, current) in names:
            continue
        name = f"{prefix}{len(names)}"
        names[(prefix, current)] = name
        key = leaf_key(model, current)
        if key is not None and key[0] == "const":
            body = render(("const", key[1]), None, style)
        elif key is not None and key[0] == "alias":
            alias = model.aliases[model.driver[current][1]]
            body = write_cone(alias[1], alias[2], "o", style, lines, names, leaves)
        elif key is not None:
            body = leaf_name(key)
            leaves.setdefault(body, key)
        else:
            source = model.driver[current]
            if source[0] == "ASSIGN":
                body = names[(prefix, source[1])]
            else:
                master, pins = model.netlist.cells[source[0]]
                output = model.library.kind(master)["outputs"][source[1]]
                body = render(output["node"],
                              lambda pin: names[(prefix, pins[pin])] if pin in pins else render(("const", 0), None, style),
                              style)
        if style == "smt":
            lines.append(f"(define-fun {name} () Bool {body})")
        else:
            lines.append(f"  assign {name} = {body};")
    return names[(prefix, net)]


def same_function(old_model, old_net, new_model, new_net, inverted=False):
    lines = []
    names = {}
    leaves = {}
    left = write_cone(old_model, old_net, "o", "smt", lines, names, leaves)
    right = write_cone(new_model, new_net, "n", "smt", lines, names, leaves)
    relation = "=" if inverted else "distinct"
    script = ["(set-logic QF_UF)"] + [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines
    script += [f"(assert ({relation} {left} {right}))", "(check-sat)"]
    result = subprocess.run(["yices-smt2"], input="\n".join(script) + "\n", capture_output=True, text=True,
                            timeout=600)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        fail(f"solver gave {answer!r}: {result.stderr.strip()}")
    return answer == "unsat"


# Changed cones

def load_library(arguments):
    library = Library()
    for path in arguments.liberty:
        library.read_liberty(path)
    for path in arguments.lef:
        library.read_lef(path)
    library.finish()
    return library


def load_base(arguments, library):
    constants = {}
    for item in arguments.hold:
        port, value = item.split("=")
        constants[port] = int(value)
    base = read_def(arguments.base_def)
    table = Structure()
    return base, Model(base, library, table, constants), table, constants


def base_index(model, roots):
    """Base nets by structure and by signature, those in the cones of the roots first."""
    local = set()
    for net in roots:
        local |= model.cone(net)
    by_node = {}
    by_signature = defaultdict(list)
    for net in sorted(local) + sorted(set(model.driver) - local):
        node, signature = model.resolve(net)
        by_node.setdefault(node, net)
        by_signature[signature].append(net)
    return by_node, by_signature


def unmatched_cone(model, roots, base_model, table, index, tries):
    """Gates of a netlist in the fan-in of the roots whose function no base net has."""
    by_node, by_signature = index
    boundary = {}
    inside = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in boundary or net in inside:
            continue
        node, signature = model.resolve(net)
        match = None
        if leaf_key(model, net) is not None and leaf_key(model, net)[0] == "alias":
            match = (leaf_key(model, net)[1], False)
        elif node in by_node:
            match = (by_node[node], False)
        elif table.negate(node) in by_node:
            match = (by_node[table.negate(node)], True)
        else:
            for candidate in by_signature.get(signature, [])[:tries]:
                if same_function(base_model, candidate, model, net):
                    match = (candidate, False)
                    break
            if match is None:
                for candidate in by_signature.get(MASK ^ signature, [])[:tries]:
                    if same_function(base_model, candidate, model, net, inverted=True):
                        match = (candidate, True)
                        break
        if match is not None:
            boundary[net] = match
            continue
        owner, pin = model.driver.get(net, (None, None))
        if owner in (None, "PIN", "ASSIGN"):
            fail(f"net {net} has no match in the base and no gate")
        master, pins = model.netlist.cells[owner]
        output = model.library.kind(master)["outputs"][pin]
        inside[net] = {"cell": owner, "master": master, "pin": pin,
                       "inputs": {used: pins[used] for used in output["used"] if used in pins}}
        stack.extend(inside[net]["inputs"].values())
    return boundary, inside


def compare(arguments):
    library = load_library(arguments)
    base, base_model, table, constants = load_base(arguments, library)
    new = read_verilog(arguments.netlist)
    new_model = Model(new, library, table, constants)
    skipped = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.skip_ports]

    # Endpoints: register and macro inputs, and output ports
    endpoints = []
    for inst, (master, pins) in new.cells.items():
        kind = library.kind(master)
        if kind["kind"] in ("comb", "empty"):
            continue
        for pin in kind["inputs"]:
            if pin in pins:
                endpoints.append((inst, pin, pins[pin]))
    for port, (direction, net) in new.ports.items():
        if direction == "output" and not any(pattern.match(port) for pattern in skipped):
            endpoints.append(("PIN", port, net))

    changed = []
    solved = 0
    for inst, pin, new_net in endpoints:
        if inst == "PIN":
            old_net = base.ports.get(pin, (None, None))[1]
        else:
            if inst not in base.cells:
                fail(f"register or macro {inst} is not in the base layout")
            old_net = base.cells[inst][1].get(pin)
        if old_net is None:
            fail(f"{inst}/{pin} is not connected in the base layout")
        old_node, old_signature = base_model.resolve(old_net)
        new_node, new_signature = new_model.resolve(new_net)
        if old_node == new_node:
            continue
        if old_signature == new_signature:
            solved += 1
            if same_function(base_model, old_net, new_model, new_net):
                continue
        changed.append({"inst": inst, "pin": pin, "old_net": old_net, "new_net": new_net})
    print(f"endpoints: {len(endpoints)}, {solved} decided by the solver, {len(changed)} changed")
    if not changed:
        fail("the new netlist differs from the base layout at no register, macro or port")
    for item in changed:
        print(f"  changed {item['inst']}/{item['pin']} (base net {item['old_net']})")

    # The new netlist's own cone, for comparison
    index = base_index(base_model, [item["old_net"] for item in changed])
    boundary, inside = unmatched_cone(new_model, [item["new_net"] for item in changed], base_model, table, index,
                                      arguments.tries)
    old_gates = set()
    for item in changed:
        for net in base_model.cone(item["old_net"]):
            if leaf_key(base_model, net) is None and base_model.driver[net][0] != "ASSIGN":
                old_gates.add(base_model.driver[net][0])
    print(f"new netlist: {len(inside)} gates whose function the base lacks, on {len(boundary)} base nets; "
          f"the changed endpoints' base cones hold {len(old_gates)} gates")

    # Each endpoint as its base net corrected by the difference of the two cones
    lines = []
    names = {}
    leaves = {}
    outputs = []
    for index_out, item in enumerate(changed):
        old_name = write_cone(base_model, item["old_net"], "o", "verilog", lines, names, leaves)
        new_name = write_cone(new_model, item["new_net"], "n", "verilog", lines, names, leaves)
        outputs.append(f"  assign fixed{index_out} = base{index_out} ^ {old_name} ^ {new_name};")
    ports = sorted(leaves) + [f"base{i}" for i in range(len(changed))] + [f"fixed{i}" for i in range(len(changed))]
    text = ["module trial_difference (", "  " + ",\n  ".join(ports), ");"]
    text += [f"  input {leaf};" for leaf in sorted(leaves)]
    text += [f"  input base{i};" for i in range(len(changed))]
    text += [f"  output fixed{i};" for i in range(len(changed))]
    text += [f"  wire {name};" for name in sorted(names.values())]
    text += lines + outputs + ["endmodule"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "difference.v").write_text("\n".join(text) + "\n")
    record = {"changed": changed, "leaves": {leaf: list(key) for leaf, key in leaves.items()},
              "endpoints": len(endpoints), "solved": solved, "new_cone_gates": len(inside),
              "new_cone_masters": sorted(gate["master"] for gate in inside.values()),
              "old_cone_gates": len(old_gates)}
    (out / "changed.json").write_text(json.dumps(record, indent=1) + "\n")


def extract(arguments):
    library = load_library(arguments)
    base, base_model, table, constants = load_base(arguments, library)
    record = json.loads(Path(arguments.changed).read_text())
    corrected = read_verilog(arguments.netlist)
    aliases = {leaf: ("key", tuple(key)) for leaf, key in record["leaves"].items()}
    for index, item in enumerate(record["changed"]):
        aliases[f"base{index}"] = ("net", base_model, item["old_net"])
    model = Model(corrected, library, table, constants, aliases)
    roots = [corrected.ports[f"fixed{index}"][1] for index in range(len(record["changed"]))]
    index = base_index(base_model, [item["old_net"] for item in record["changed"]])
    boundary, inside = unmatched_cone(model, roots, base_model, table, index, arguments.tries)

    # An input that matched the complement of a base net enters as that net and is inverted inside
    names = {}
    inputs = {}
    inverters = []
    for number, net in enumerate(sorted(boundary)):
        old_net, inverted = boundary[net]
        inputs[f"in{number}"] = {"old_net": old_net, "inverted": inverted}
        names[net] = f"in{number}"
        if inverted:
            names[net] = f"x{number}"
            inverters.append(f"  assign x{number} = ~in{number};")
    for number, net in enumerate(sorted(inside)):
        names[net] = f"w{number}"
    lines = ["module trial_cone ("]
    lines.append("  " + ",\n  ".join(list(inputs) + [f"out{i}" for i in range(len(roots))]))
    lines.append(");")
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output out{i};" for i in range(len(roots))]
    lines += [f"  wire {names[net]};" for net in sorted(boundary) if boundary[net][1]]
    lines += [f"  wire {names[net]};" for net in sorted(inside)]
    lines += inverters
    for net in sorted(inside):
        gate = inside[net]
        output = library.kind(gate["master"])["outputs"][gate["pin"]]
        body = render(output["node"], lambda pin: names[gate["inputs"][pin]] if pin in gate["inputs"] else "1'b0",
                      "verilog")
        lines.append(f"  assign {names[net]} = {body};")
    for number, net in enumerate(roots):
        lines.append(f"  assign out{number} = {names[net]};")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cone.v").write_text(text)
    cone = {"changed": record["changed"], "inputs": inputs,
            "outputs": {f"out{i}": item for i, item in enumerate(record["changed"])},
            "gates": len(inside), "masters": sorted(gate["master"] for gate in inside.values())}
    (out / "cone.json").write_text(json.dumps(cone, indent=1) + "\n")
    print(f"corrected endpoints: {len(inside)} gates that the base lacks, on {len(boundary)} base nets")


# Spares and the patched layout

def spare_settings(path):
    text = Path(path).read_text()
    match = re.search(r"^set spare_masters \{([^}]*)\}", text, re.M)
    if not match:
        fail(f"no spare_masters in {path}")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def write_barred(arguments):
    masters = spare_settings(arguments.settings)
    library = Library()
    for path in arguments.liberty:
        library.read_liberty(path)
    library.finish()
    allowed = sorted(master for master in masters.values() if library.kinds.get(master, {}).get("kind") == "comb")
    barred = sorted(name for name in library.cells if name not in allowed)
    Path(arguments.out).write_text("\n".join(barred) + "\n")
    print(f"cone library: {len(allowed)} spare functions kept, {len(barred)} cells barred")


def apply_patch(arguments):
    library = load_library(arguments)
    masters = spare_settings(arguments.settings)
    record = json.loads(Path(arguments.cone).read_text())
    base, base_model, table, constants = load_base(arguments, library)
    mapped = read_verilog(arguments.mapped)
    unit = base.units

    # Mapped nets that the base already has: the inputs, and gates that synthesis built again
    aliases = {port: ("net", base_model, info["old_net"]) for port, info in record["inputs"].items()}
    model = Model(mapped, library, table, constants, aliases)
    by_node, by_signature = base_index(base_model, [item["old_net"] for item in record["changed"]])
    existing = {port: info["old_net"] for port, info in record["inputs"].items()}
    for target, source in mapped.assigns:
        if source not in existing:
            fail(f"unexpected assign {target} = {source} in the mapped cone")
        existing[target] = existing[source]
    for net, (owner, pin) in model.driver.items():
        if owner in ("PIN", "ASSIGN") or net in record["outputs"]:
            continue
        node, signature = model.resolve(net)
        if node in by_node:
            existing[net] = by_node[node]
            continue
        for candidate in by_signature.get(signature, [])[:arguments.tries]:
            if same_function(base_model, candidate, model, net):
                existing[net] = candidate
                break

    needed = set()
    stack = [mapped.ports[port][1] for port in record["outputs"]]
    while stack:
        net = stack.pop()
        if net in existing:
            continue
        owner, pin = model.driver[net]
        if owner in needed:
            continue
        needed.add(owner)
        master, pins = mapped.cells[owner]
        stack.extend(pins[used] for used in library.kind(master)["inputs"] if used in pins)
    dropped = len(mapped.cells) - len(needed)
    if dropped:
        print(f"mapped cone: {dropped} gates dropped, their function already in the base")

    def net_of(net):
        if net in existing:
            return existing[net]
        return "patch_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    # Unused spares: every input on the group's low net and the output open
    spares = defaultdict(list)
    kinds = {master: kind for kind, master in masters.items()}
    for inst, (master, pins) in base.cells.items():
        match = re.match(r"spare_(\w+?)_([a-z0-9]+)(?:_\d+)?$", inst)
        if not match or master not in kinds or match.group(2) == "tie":
            continue
        low = f"spare_{match.group(1)}_low"
        cell = library.kind(master)
        if any(pins.get(pin) not in (None, low) for pin in cell["inputs"]):
            continue
        if any(pins.get(pin) is not None for pin in cell["outputs"]):
            continue
        spares[master].append({"inst": inst, "group": match.group(1), "place": base.places[inst]})
    if not spares:
        fail("the base layout has no unused spare cells")

    # Base cells that each patch gate connects to: drivers of its inputs, registers that it feeds
    neighbours = defaultdict(set)
    for inst in needed:
        master, pins = mapped.cells[inst]
        kind = library.kind(master)
        for pin, net in pins.items():
            target = net_of(net)
            if pin in kind["inputs"] and target in base.nets:
                for owner, owner_pin in base.nets[target]:
                    if owner != "PIN" and owner_pin in library.kind(base.cells[owner][0])["outputs"]:
                        neighbours[inst].add(owner)
            if pin in kind["outputs"] and net in record["outputs"]:
                neighbours[inst].add(record["outputs"][net]["inst"])
    links = defaultdict(set)
    for inst in needed:
        for other in needed:
            shared = set(mapped.cells[inst][1].values()) & set(mapped.cells[other][1].values())
            if other != inst and shared - set(existing):
                links[inst].add(other)

    # Aim points: the mean of the base neighbours, then of the linked patch gates
    positions = {}
    for inst in needed:
        if neighbours[inst]:
            points = [base.places[name] for name in neighbours[inst]]
            positions[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for _ in range(len(needed)):
        for inst in sorted(needed - set(positions)):
            placed = [positions[other] for other in links[inst] if other in positions]
            if placed:
                positions[inst] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    if set(positions) != needed:
        fail("a gate of the mapped cone reaches no base cell")

    # Nearest unused spare of the same master, gates with base neighbours first
    taken = {}
    for inst in sorted(needed, key=lambda name: (-len(neighbours[name]), name)):
        master = mapped.cells[inst][0]
        choices = spares.get(master, [])
        if not choices:
            fail(f"no unused spare {master} for {inst}")
        x, y = positions[inst]
        best = min(choices, key=lambda spare: (math.hypot(spare["place"][0] - x, spare["place"][1] - y), spare["inst"]))
        choices.remove(best)
        taken[inst] = best

    rows = []
    for inst in sorted(needed, key=lambda name: taken[name]["inst"]):
        spare = taken[inst]
        x, y = spare["place"]
        aim = math.hypot(x - positions[inst][0], y - positions[inst][1]) / unit
        to_base = {name: math.hypot(x - base.places[name][0], y - base.places[name][1]) / unit
                   for name in neighbours[inst]}
        to_patch = {taken[other]["inst"]: math.hypot(x - taken[other]["place"][0], y - taken[other]["place"][1]) / unit
                    for other in links[inst]}
        rows.append({"gate": inst, "spare": spare["inst"], "master": mapped.cells[inst][0], "group": spare["group"],
                     "x_um": x / unit, "y_um": y / unit, "aim_um": round(aim, 2),
                     "base_neighbours_um": {name: round(value, 2) for name, value in sorted(to_base.items())},
                     "patch_neighbours_um": {name: round(value, 2) for name, value in sorted(to_patch.items())}})

    # Connections: spare pins leave the group's low net, changed endpoints leave their old nets
    moves = {}
    for inst in needed:
        master, pins = mapped.cells[inst]
        spare = taken[inst]["inst"]
        spare_pins = base.cells[spare][1]
        for pin, net in pins.items():
            moves[(spare, pin)] = (spare_pins.get(pin), net_of(net))
    for port, item in record["outputs"].items():
        moves[(item["inst"], item["pin"])] = (item["old_net"], net_of(mapped.ports[port][1]))
    new_nets = defaultdict(list)
    for (inst, pin), (before, after) in moves.items():
        if after not in base.nets:
            new_nets[after].append((inst, pin))
    write_patched_def(arguments.base_def, arguments.out, moves, new_nets)

    counts = defaultdict(int)
    for row in rows:
        counts[row["master"]] += 1
    summary = {"changed": record["changed"], "cone_gates": record["gates"], "mapped_gates": len(mapped.cells),
               "dropped": dropped, "counts": dict(sorted(counts.items())), "spares": rows,
               "groups": sorted({row["group"] for row in rows}),
               "moves": [[inst, pin, before, after] for (inst, pin), (before, after) in sorted(moves.items())],
               "new_nets": sorted(new_nets),
               "unused_left": {master: len(items) for master, items in sorted(spares.items())}}
    Path(arguments.record).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"patch: {len(needed)} spares in {len(summary['groups'])} groups, {len(moves)} pins moved, "
          f"{len(new_nets)} new nets")
    for row in rows:
        farthest = max(list(row["base_neighbours_um"].values()) + list(row["patch_neighbours_um"].values()) + [0])
        print(f"  {row['spare']:<22} {row['master']:<20} aim {row['aim_um']:6.2f} um, "
              f"farthest link {farthest:6.2f} um")


def def_escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def write_patched_def(path, out, moves, new_nets):
    removed = defaultdict(set)
    added = defaultdict(list)
    for (inst, pin), (before, after) in moves.items():
        if before is not None:
            removed[before].add((inst, pin))
        added[after].append((inst, pin))
    touched = set(removed) | set(added)
    section = None
    statement = []
    seen = set()
    with open(path) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] == ["NETS"]:
                    section = "NETS"
                    target.write(f"NETS {int(words[1]) + len(new_nets)} ;\n")
                    continue
                target.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                for net, pins in sorted(new_nets.items()):
                    text = " ".join(f"( {def_escape(inst)} {def_escape(pin)} )" for inst, pin in pins)
                    target.write(f"    - {def_escape(net)} {text} + USE SIGNAL ;\n")
                section = None
                target.write(line)
                continue
            statement.append(line)
            if not words or words[-1] != ";":
                continue
            lines, statement = statement, []
            first = lines[0].split()
            net = def_name(first[1])
            if net not in touched:
                target.writelines(lines)
                continue
            seen.add(net)
            words = " ".join(lines).split()
            index = 2
            pins = []
            while index < len(words) and words[index] == "(":
                if (def_name(words[index + 1]), def_name(words[index + 2])) not in removed[net]:
                    pins.append(f"( {words[index + 1]} {words[index + 2]} )")
                index += 4
            pins += [f"( {def_escape(inst)} {def_escape(pin)} )" for inst, pin in added.get(net, [])]
            rest = words[index:]
            keep = []
            skip = False
            for word in rest:
                if word == "+":
                    skip = False
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD") and keep and keep[-1] == "+":
                    keep.pop()
                    skip = True
                if not skip:
                    keep.append(word)
            # Changed nets leave unrouted: their old wires would join pins that now belong elsewhere
            text = " ".join(pins)
            tail = " ".join(word for word in keep if word != ";")
            target.write(f"    - {first[1]} {text} {tail} ;\n")
    missing = (set(removed) | set(added)) - seen - set(new_nets)
    if missing:
        fail(f"nets not found in the base layout: {sorted(missing)[:5]}")


# Scratch sign-off configuration

def write_config(arguments):
    design = json.loads(Path(arguments.design).read_text())
    design["files"] = [str(Path(arguments.rtl_root) / name) for name in design["files"]]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # Included files can't be overridden, so the one that names the design is taken in whole
    text = Path(arguments.config).read_text()
    design_line = re.compile(r'^design = "[^"]*"$', re.M)
    if not design_line.search(text):
        include = re.search(r'^include = "([^"]*)"$\n', text, re.M)
        if include is None or not design_line.search(Path(include.group(1)).read_text()):
            fail(f"no design in {arguments.config} or the file it includes")
        text = text[:include.start()] + Path(include.group(1)).read_text() + "\n" + text[include.end():]
    text = design_line.sub(f'design = "{out / "design.json"}"', text)
    for key, value in (("synth", arguments.synth), ("def", arguments.layout)):
        text, count = re.subn(rf'^{key} = "[^"]*"$', f'{key} = "{value}"', text, flags=re.M)
        if count != 1:
            fail(f"no files.{key} in {arguments.config}")
    if arguments.frozen_start:
        text += (f'\n[frozen]\nstart = "{arguments.frozen_start}"\nkeep = ["base_layers", "placement"]\n'
                 'reason = "a functional patch on spare cells changes connections only"\n')
    path = out / f"{arguments.name}.toml"
    path.write_text(f'name = "{arguments.name}"\n' + text)
    print(f"wrote {path}")


# Sign-off verdicts of the trial

def verdict(arguments):
    report = json.loads(Path(arguments.report).read_text())
    wrong = []
    for name in arguments.checks:
        check = report["checks"].get(name)
        if check is None:
            wrong.append(f"{name} is not in {arguments.report}")
            continue
        print(f"{name}: {check['status']}")
        for item in check["items"]:
            print(f"  {item['status']:<5} {item['name']}: {item['text']}")
        for note in check["notes"]:
            print(f"  note: {note}")
        if check["status"] != arguments.expect:
            wrong.append(f"{name} is {check['status']}, not {arguments.expect}")
        if arguments.registers and arguments.expect == "fail":
            points = Path(arguments.report).parent / name / "points.txt"
            if not points.exists():
                wrong.append(f"{points} is missing")
                continue
            # The failure must be exactly the changed registers, not a fault of the layout
            expected = {item["inst"].split("$")[0] for item in json.loads(Path(arguments.registers).read_text())["changed"]}
            found = set()
            for line in points.read_text().splitlines():
                words = line.split()
                if words[:2] == ["differs", "registers"] and len(words) == 3:
                    found.add(words[2])
                elif words:
                    wrong.append(f"{name} left another point unproved: {line}")
            if found != expected:
                wrong.append(f"{name} failed at {sorted(found)}, the patch changes {sorted(expected)}")
    for line in wrong:
        print(f"trial: {line}")
    sys.exit(1 if wrong else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def layout_inputs(command):
        command.add_argument("--base-def", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--hold", nargs="*", default=[])
        command.add_argument("--tries", type=int, default=8)
        command.add_argument("--out", required=True)

    changed = commands.add_parser("compare", help="endpoints whose function the new netlist changes")
    layout_inputs(changed)
    changed.add_argument("--netlist", required=True)
    changed.add_argument("--skip-ports", nargs="*", default=[])

    cone = commands.add_parser("cone", help="gates of the corrected endpoints that the base lacks")
    layout_inputs(cone)
    cone.add_argument("--changed", required=True)
    cone.add_argument("--netlist", required=True)

    barred = commands.add_parser("barred", help="cells that the cone's synthesis may not use")
    barred.add_argument("--settings", required=True)
    barred.add_argument("--liberty", nargs="+", required=True)
    barred.add_argument("--out", required=True)

    apply = commands.add_parser("apply", help="map the synthesized cone onto spares and write the patched DEF")
    layout_inputs(apply)
    apply.add_argument("--cone", required=True)
    apply.add_argument("--mapped", required=True)
    apply.add_argument("--settings", required=True)
    apply.add_argument("--record", required=True)

    config = commands.add_parser("config", help="scratch sign-off configuration")
    config.add_argument("--config", required=True)
    config.add_argument("--design", required=True)
    config.add_argument("--rtl-root", required=True)
    config.add_argument("--synth", required=True)
    config.add_argument("--layout", required=True)
    config.add_argument("--frozen-start")
    config.add_argument("--name", required=True)
    config.add_argument("--out", required=True)

    result = commands.add_parser("verdict", help="checks of a sign-off report against what the trial expects")
    result.add_argument("--report", required=True)
    result.add_argument("--checks", nargs="+", required=True)
    result.add_argument("--expect", choices=["pass", "fail"], required=True)
    result.add_argument("--registers")

    arguments = parser.parse_args()
    {"compare": compare, "cone": extract, "barred": write_barred, "apply": apply_patch, "config": write_config,
     "verdict": verdict}[
        arguments.command](arguments)


if __name__ == "__main__":
    main()
