#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist, writes their shift testbench and judges its log."""

import argparse
import json
import os
import random
import re
import sys

import spare_cells

RESULT_FILE = "chains.json"
BENCH_FILE = "scan_shift_tb.sv"
CELL_FILE = "cells_vt.v"
BENCH_TOP = "scan_shift_tb"
LOG_TAG = "SCAN_SHIFT"
# The kit's libraries, and so the constraints, count time in ps
SDC_TIME_NS = 0.001
# Active-low resets are held released. In reset the clock gates open through
# their enable and would hide a gate whose test enable is not wired.
RESET_PORT = re.compile(r"(^|_)(rst|reset)_n$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class NetlistError(Exception):
    pass


class NoScanPath(NetlistError):
    pass


# Structural netlist

class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}

    def port_bits(self, name):
        return bit_names(name, self.ports[name][1])


def bit_names(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, word, based, number, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Parser:
    def __init__(self, text, source):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.source}: expected {value or 'more text'}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declare(module.ports, word)
            elif word in ("wire", "tri", "supply0", "supply1", "reg"):
                self.declare(module.wires, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("specify", "initial", "always", "function", "task", "parameter", "localparam"):
                raise NetlistError(f"{self.source}: module {module.name} is not a plain netlist ('{word}')")
            else:
                self.instance(module, plain(word))

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declare(self, table, kind):
        span = self.span()
        while True:
            name = plain(self.take())
            table[name] = (kind, span)
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] != "id":
            raise NetlistError(f"{self.source}: unexpected '{token[1]}' in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bit_names(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        declared = module.ports.get(name) or module.wires.get(name)
        if declared and declared[1] is not None:
            return bit_names(name, declared[1])
        return [name]

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
        for index, (left, right) in enumerate(zip(target, source)):
            module.instances.append(Instance("assign", f"assign_{len(module.instances)}_{index}",
                                             {"A": [right], "Y": [left]}))

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.skip_parameters()
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.source}: {name} connects by position, which is not supported")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    width = int(text.split("'")[0] or 1)
    return [f"const:{text}"] * width


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# Kit cell models

class Cell:
    def __init__(self, name, inputs, outputs, body):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(", body, re.M)
        self.kind = "other"
        if inputs == ["A"] and outputs == ["Y"] and len(gates) == 1 and gates[0] in ("buf", "not"):
            self.kind = "buffer" if gates[0] == "buf" else "inverter"
        elif "SI" in inputs and "CLK" in inputs and set(outputs) & {"Q", "QN"}:
            self.kind = "scan_flop"
        elif outputs == ["GCLK"] and "CLK" in inputs:
            self.kind = "clock_gate"
        self.falling = bool(re.search(r"\bnot\s*\(\s*\w+\s*,\s*delayed_CLK\s*\)", body))


def read_cell_models(paths):
    cells = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in header.findall(text):
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                listed = [item.strip() for item in names.split(",")]
                (inputs if direction == "input" else outputs).extend(listed)
            cells[name] = Cell(name, inputs, outputs, body)
    return cells


VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def vt_twin(master, cells):
    match = VT_SUFFIX.match(master)
    if match and match.group(1) + "R" in cells:
        return cells[match.group(1) + "R"]
    return None


# The kit models cover the R flavor only, so the L and SL flavors wrap them pin for pin
def write_vt_wrappers(modules, cells, path):
    masters = {instance.master for module in modules.values() for instance in module.instances}
    wanted = sorted(master for master in masters
                    if master not in cells and master not in modules and vt_twin(master, cells))
    with open(path, "w") as handle:
        handle.write("// Other threshold flavors of the kit cells, wrapping the R models\n")
        for master in wanted:
            twin = vt_twin(master, cells)
            pins = twin.outputs + twin.inputs
            handle.write(f"\nmodule {master} ({', '.join(pins)});\n")
            for pin in twin.outputs:
                handle.write(f"  output {pin};\n")
            for pin in twin.inputs:
                handle.write(f"  input {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {twin.name} base ({connections});\nendmodule\n")
    return wanted


# Connectivity

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.unknown = set()
        for module in modules.values():
            self.connect(module)

    def cell(self, master):
        return self.cells.get(master) or vt_twin(master, self.cells)

    def directions(self, master):
        if master == "assign":
            return {"A": "input", "Y": "output"}
        if master in self.modules:
            return {name: kind for name, (kind, _) in self.modules[master].ports.items()}
        cell = self.cell(master)
        if cell:
            return {**{pin: "input" for pin in cell.inputs}, **{pin: "output" for pin in cell.outputs}}
        self.unknown.add(master)
        return {}

    def pin_bit_names(self, instance, pin):
        bits = instance.pins[pin]
        if instance.master in self.modules:
            span = self.modules[instance.master].ports[pin][1]
            names = bit_names(pin, span)
            if len(names) != len(bits):
                raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(names)}")
            return list(zip(names, bits))
        return [(pin, bit) for bit in bits]

    def connect(self, module):
        for instance in module.instances:
            directions = self.directions(instance.master)
            for pin in instance.pins:
                direction = directions.get(pin)
                for pin_bit, net in self.pin_bit_names(instance, pin):
                    if direction == "output":
                        module.drivers[net] = (instance, pin_bit)
                    elif direction in ("input", "inout"):
                        module.loads.setdefault(net, []).append((instance, pin_bit))

    def kind(self, instance):
        if instance.master == "assign":
            return "buffer"
        if instance.master in self.modules:
            return "block"
        cell = self.cell(instance.master)
        return cell.kind if cell else "other"

    def output_net(self, instance, pin):
        bits = instance.pins.get(pin) or []
        return bits[0] if bits else None

    def block_pin_net(self, instance, port_bit):
        pin = port_bit.split("[")[0]
        if pin not in instance.pins:
            return None
        for name, net in self.pin_bit_names(instance, pin):
            if name == port_bit:
                return net
        return None


# Chain tracing

class Segment:
    def __init__(self):
        self.flops = []
        self.own = []
        self.inversions = 0
        self.clocks = set()
        self.falling = []
        self.notes = []
        self.exit = None


class Tracer:
    def __init__(self, design, listings):
        self.design = design
        self.listings = listings
        self.inner = {}
        self.roots = {}

    def follow(self, module, net):
        """Returns the scan terminals that a net reaches through buffers and inverters."""
        # Functional outputs hang off many flop outputs, so only scan_out ends a chain
        port_bits = set(module.port_bits("scan_out")) if "scan_out" in module.ports else set()
        terminals = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in port_bits:
                terminals.append(("port", current, None, parity))
            for instance, pin in module.loads.get(current, []):
                kind = self.design.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    following = self.design.output_net(instance, "Y")
                    if following:
                        frontier.append((following, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    terminals.append(("flop", instance, None, parity))
                elif kind == "block" and self.enters_chain(instance.master, pin):
                    terminals.append(("block", instance, pin, parity))
        return terminals

    def enters_chain(self, master, port_bit):
        key = (master, port_bit)
        if key not in self.inner:
            module = self.design.modules[master]
            try:
                self.inner[key] = self.trace(module, port_bit)
            except NetlistError as error:
                self.inner[key] = error
        return not isinstance(self.inner[key], NoScanPath)

    def trace(self, module, start_port):
        """Walks one chain from an input port to an output port of the module."""
        segment = Segment()
        net = start_port
        visited = set()
        while True:
            terminals = self.follow(module, net)
            if not terminals:
                if not segment.flops:
                    raise NoScanPath(f"no scan path from {start_port}")
                raise NetlistError(f"chain from {start_port} stops after {len(segment.flops)} flops, at net {net}")
            if len(terminals) > 1:
                names = ", ".join(describe(terminal) for terminal in terminals[:4])
                raise NetlistError(f"chain from {start_port} forks after {len(segment.flops)} flops: {names}")
            kind, target, pin, parity = terminals[0]
            segment.inversions += parity
            if kind == "port":
                segment.exit = target
                return segment
            if (id(target), pin) in visited:
                raise NetlistError(f"chain from {start_port} loops at {target.name}")
            visited.add((id(target), pin))
            if kind == "flop":
                cell = self.design.cell(target.master)
                segment.flops.append(target.name)
                segment.own.append(target.name)
                inverting = "QN" in cell.outputs
                segment.inversions += inverting
                clock = target.pins.get("CLK")
                segment.clocks.add(self.clock_root(module, clock[0]) if clock else ("(no clock pin)", False))
                if cell.falling:
                    segment.falling.append(target.name)
                net = self.design.output_net(target, "QN" if inverting else "Q")
                if net is None:
                    raise NetlistError(f"chain from {start_port} ends at {target.name}, whose output is open")
                continue
            inner = self.inner[(target.master, pin)]
            if isinstance(inner, NetlistError):
                raise NetlistError(f"inside {target.name}: {inner}")
            segment.flops.extend(f"{target.name}/{name}" for name in inner.flops)
            segment.inversions += inner.inversions
            segment.falling.extend(f"{target.name}/{name}" for name in inner.falling)
            for root, inverted in inner.clocks:
                outer = self.design.block_pin_net(target, root) if not root.startswith("(") else None
                if outer is None:
                    segment.clocks.add((f"{target.name}/{root}", inverted))
                else:
                    outer_root, outer_inverted = self.clock_root(module, outer)
                    segment.clocks.add((outer_root, inverted ^ outer_inverted))
            segment.notes.append((target.name, target.master, pin, inner))
            net = self.design.block_pin_net(target, inner.exit)
            if net is None:
                raise NetlistError(f"chain leaves {target.name} at {inner.exit}, which is not connected")

    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        inverted = False
        start = net
        for _ in range(200):
            driver = module.drivers.get(net)
            if driver is None:
                kind = module.ports.get(net.split("[")[0], ("wire",))[0]
                root = net if kind == "input" else f"(undriven {net})"
                break
            instance, pin = driver
            kind = self.design.kind(instance)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = instance.pins["A"][0]
            elif kind == "clock_gate" and pin == "GCLK":
                net = instance.pins["CLK"][0]
            else:
                root = f"({instance.master} {instance.name})"
                break
        else:
            root = f"(clock loop at {start})"
        self.roots[key] = (root, inverted)
        return self.roots[key]


def describe(terminal):
    kind, target, pin, _ = terminal
    if kind == "port":
        return f"port {target}"
    if kind == "block":
        return f"{target.name}.{pin}"
    return f"{target.name}.SI"


# Chain listing

def read_listing(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise NetlistError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
            elif line.startswith((" ", "\t")) and current is not None:
                chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            else:
                raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for index, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise NetlistError(f"{path}: chain {index} claims {chain['count']} flops and names {len(chain['flops'])}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


# Shift mode constraints

def read_shift_mode(path):
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    clocks = {}
    holds = {}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1] if "-name" in words else None
            period = float(words[words.index("-period") + 1])
            port = re.search(r"\[get_ports\s+\{?([^\]\}\s]+)", line)
            if not port:
                raise NetlistError(f"{path}: clock without a port: {line.strip()}")
            clocks[name or port.group(1)] = {"port": port.group(1), "period": period * SDC_TIME_NS}
        elif words[0] == "set_case_analysis":
            port = re.search(r"\[get_ports\s+\{?([^\]\}\s]+)", line)
            if port:
                holds[port.group(1)] = int(words[1])
    if not clocks or not holds:
        raise NetlistError(f"{path}: no clock or no held port of the shift mode")
    return clocks, holds


def chain_index(port_bit):
    match = re.fullmatch(r"scan_\w+\[(\d+)\]", port_bit)
    return int(match.group(1)) if match else None


# Listing against trace

def compare_listing(problems, label, listing, flops):
    if len(flops) != len(listing["flops"]):
        problems.append(f"{label}: listing {len(listing['flops'])} flops, traced {len(flops)}")
        return
    for position, (listed, traced) in enumerate(zip(listing["flops"], flops)):
        if listed != traced:
            problems.append(f"{label}: flop {position} is {traced}, listed {listed}")
            return


def check_chain(tracer, top, clocks, index, segment, entry):
    """Holds a traced chain to the listings of its level and of every block that it passes."""
    problems = entry["problems"]
    module = tracer.design.modules[top]
    listing = tracer.listings.get(top, {}).get(index)
    own = segment.own
    listed = 0
    clock_ports = set()
    if listing:
        compare_listing(problems, f"{top} chain {index}", listing, own)
        listed += len(listing["flops"])
        if listing["clock"] not in clocks:
            problems.append(f"clock {listing['clock']} is not in the shift constraints")
        else:
            clock_ports.add(clocks[listing["clock"]]["port"])
    elif own:
        problems.append(f"{len(own)} flops of {top} on a chain that its listing lacks")
    if segment.exit != f"scan_out[{index}]":
        problems.append(f"chain {index} leaves at {segment.exit}")

    # Chains of the blocks on the way
    for block, master, pin, inner in segment.notes:
        inner_index = chain_index(pin)
        inner_listing = tracer.listings.get(master, {}).get(inner_index)
        entry["through"].append(f"{block}:{inner_index}")
        if inner_listing is None:
            problems.append(f"{block}.{pin} is not in a listing of {master}")
            continue
        compare_listing(problems, f"{block} chain {inner_index}", inner_listing, inner.flops)
        if inner.exit != f"scan_out[{inner_index}]":
            problems.append(f"{block} chain {inner_index} leaves at {inner.exit}")
        listed += len(inner_listing["flops"])
        # A block listing names the block's clock port, which its own constraints call by the same name
        instance = next(item for item in module.instances if item.name == block)
        net = tracer.design.block_pin_net(instance, inner_listing["clock"])
        clock_ports.add(tracer.clock_root(module, net)[0] if net else f"({block}.{inner_listing['clock']} open)")
    entry["listed"] = listed
    if not listing and not segment.notes:
        problems.append(f"scan_in[{index}] is in no listing")
    elif listed != len(segment.flops):
        problems.append(f"listed length {listed}, traced {len(segment.flops)}")

    # Clock of the chain
    roots = sorted(segment.clocks)
    if len(clock_ports) > 1:
        problems.append("listed on several clocks: " + ", ".join(sorted(clock_ports)))
    if len(roots) != 1:
        problems.append("flops on several clocks: "
                        + ", ".join(f"{root}{' inverted' if inverted else ''}" for root, inverted in roots[:4]))
    elif roots[0][1]:
        problems.append(f"clock {roots[0][0]} arrives inverted")
    elif clock_ports and roots[0][0] not in clock_ports:
        problems.append(f"listed on {', '.join(sorted(clock_ports))}, traced to {roots[0][0]}")
    if segment.falling:
        problems.append(f"{len(segment.falling)} falling-edge flops, first {segment.falling[0]}")
    if len(roots) == 1:
        entry["clock"] = roots[0][0]


def trace_level(design, listings, top, clocks):
    """Traces every chain of the level; returns the chains and the level's own flops that they account for."""
    tracer = Tracer(design, listings)
    module = design.modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{top} has no scan_in and scan_out ports")
    chains = []
    chained = set()
    unseen = set(listings.get(top, {}))
    for port_bit in module.port_bits("scan_in"):
        index = chain_index(port_bit)
        unseen.discard(index)
        entry = {"chain": index, "clock": None, "length": None, "listed": None, "parity": None,
                 "through": [], "problems": []}
        chains.append(entry)
        try:
            segment = tracer.trace(module, port_bit)
        except NetlistError as error:
            # The chain fails on its own row, so its listed flops are not failed again as flops off the chains
            entry["problems"].append(str(error))
            chained.update(listings.get(top, {}).get(index, {}).get("flops", []))
            continue
        entry["length"] = len(segment.flops)
        entry["parity"] = segment.inversions % 2
        chained.update(segment.own)
        check_chain(tracer, top, clocks, index, segment, entry)
    for index in sorted(unseen):
        chains.append({"chain": index, "clock": None, "length": None, "listed": None, "parity": None,
                       "through": [], "problems": [f"listed, but {top} has no scan_in[{index}]"]})
    return sorted(chains, key=lambda entry: entry["chain"]), chained


# Flops off the chains

def idle_spare(design, module, instance):
    """An unused spare flop: every input on its group's tie net, driven by the group's tie cell, and no output."""
    parts = spare_cells.spare_name(instance.name)
    cell = design.cell(instance.master)
    if parts is None or cell is None:
        return False
    low = spare_cells.tie_net(parts[0])
    driver = module.drivers.get(low)
    if driver is None or driver[0].name != spare_cells.tie_cell(parts[0]):
        return False
    return all(instance.pins.get(pin) == [low] for pin in cell.inputs) \
        and not any(instance.pins.get(pin) for pin in cell.outputs)


def unchained_flops(design, top, chained):
    """The level's own scan flops on no chain, and the unused spare flops that may stay off them."""
    module = design.modules[top]
    flops = [instance for instance in module.instances if design.kind(instance) == "scan_flop"]
    idle = {instance.name for instance in flops if idle_spare(design, module, instance)}
    return sorted(instance.name for instance in flops if instance.name not in chained | idle), sorted(idle)


# Testbench

def pattern_bits(seed, chain, count):
    generator = random.Random(f"{seed}:{chain}")
    return "".join(generator.choice("01") for _ in range(count))


def declaration(name, kind, span, value):
    width = f" [{span[0]}:{span[1]}]" if span else ""
    return f"  {kind}{width} {name}" + (f" = {value};" if value else ";")


def write_bench(path, module, chains, clocks, holds, seed):
    periods = {clock["port"]: clock["period"] for clock in clocks.values()}
    shifted = [entry for entry in chains if entry["length"] and entry["clock"] in periods]
    for entry in chains:
        if entry["length"] and entry["clock"] not in periods:
            entry["problems"].append(f"clock {entry['clock']} has no period in the shift constraints")
    ports = sorted({entry["clock"] for entry in shifted})
    for name in holds:
        if name not in module.ports:
            raise NetlistError(f"the shift mode holds {name}, which {module.name} lacks")
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH_TOP};", ""]

    # Ports
    lines.append("  // Clocks and scan inputs driven, shift controls held, resets released, other inputs low")
    for name in module.port_order:
        kind, span = module.ports[name]
        if kind == "output":
            lines.append(declaration(name, "wire", span, None))
        elif name in holds:
            lines.append(declaration(name, "logic", span, "'1" if holds[name] else "'0"))
        elif RESET_PORT.search(name):
            lines.append(declaration(name, "logic", span, "'1"))
        else:
            lines.append(declaration(name, "logic", span, "'0"))
    connections = ",\n".join(f"    .{name}({name})" for name in module.port_order)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]

    # Patterns
    cycles = {port: max(2 * entry["length"] + 16 for entry in shifted if entry["clock"] == port) for port in ports}
    for entry in shifted:
        entry["cycles"] = cycles[entry["clock"]]
        bits = pattern_bits(seed, entry["chain"], entry["cycles"])
        lines.append(f"  localparam bit [0:{entry['cycles'] - 1}] PATTERN_{entry['chain']} = "
                     f"{entry['cycles']}'b{bits};")
    last = max((entry["chain"] for entry in shifted), default=0)
    lines += ["", f"  int compared [0:{last}];", f"  int mismatches [0:{last}];", f"  int first_bad [0:{last}];",
              "  int finished = 0;", ""]
    lines += ["  task automatic strobe(int chain, int cycle, logic seen, logic expected);",
              "    compared[chain]++;",
              "    if (seen !== expected) begin",
              "      if (mismatches[chain] == 0) first_bad[chain] = cycle;",
              "      mismatches[chain]++;",
              "    end",
              "  endtask", ""]

    # Shift per clock
    # Each clock starts a little later than the one before, so no two clocks share an edge.
    for number, port in enumerate(ports):
        members = [entry for entry in shifted if entry["clock"] == port]
        half = periods[port] / 2
        lines.append(f"  // {port}: {len(members)} chains, strobe and drive while the clock is low")
        lines.append(f"  initial begin : shift_{port}")
        if number:
            lines.append(f"    #{number * half / len(ports):g};")
        lines.append(f"    for (int cycle = 0; cycle < {cycles[port]}; cycle++) begin")
        for entry in members:
            chain, length = entry["chain"], entry["length"]
            lines.append(f"      if (cycle >= {length}) strobe({chain}, cycle, scan_out[{chain}], "
                         f"PATTERN_{chain}[cycle - {length}] ^ 1'b{entry['parity']});")
        for entry in members:
            lines.append(f"      scan_in[{entry['chain']}] = PATTERN_{entry['chain']}[cycle];")
        lines += [f"      #{half:g} {port} = 1'b1;", f"      #{half:g} {port} = 1'b0;", "    end",
                  "    finished++;", "  end", ""]

    # Results
    lines += ["  initial begin : results", f"    wait (finished == {len(ports)});"]
    for entry in shifted:
        chain = entry["chain"]
        lines.append(f"    $display(\"{LOG_TAG} chain={chain} clock={entry['clock']} length={entry['length']} "
                     f"parity={entry['parity']} compared=%0d mismatches=%0d first_bad=%0d\", "
                     f"compared[{chain}], mismatches[{chain}], first_bad[{chain}]);")
    lines += [f"    $display(\"{LOG_TAG} end\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return {port: {"cycles": cycles[port], "period": periods[port]} for port in ports}


def model_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def bench(args):
    os.makedirs(args.out, exist_ok=True)
    listings = {}
    for item in args.chains:
        module_name, _, path = item.partition("=")
        listings[module_name] = read_listing(path)
    clocks, holds = read_shift_mode(args.sdc)
    cells = read_cell_models(args.cell_models)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
    wrapped = write_vt_wrappers(modules, cells, os.path.join(args.out, CELL_FILE))
    design = Design(modules, cells)
    missing = sorted(design.unknown - model_modules(args.macro_models))
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))

    chains, chained = trace_level(design, listings, args.top, clocks)
    unchained, idle = unchained_flops(design, args.top, chained)
    shift = write_bench(os.path.join(args.out, BENCH_FILE), modules[args.top], chains, clocks, holds, args.seed)
    with open(os.path.join(args.out, RESULT_FILE), "w") as handle:
        json.dump({"top": args.top, "seed": args.seed, "holds": holds, "clocks": shift, "chains": chains,
                   "unchained": unchained, "idle_spares": idle}, handle, indent=1)
    traced = sum(1 for entry in chains if entry["length"])
    print(f"{args.top}: {traced} of {len(chains)} chains traced, {len(wrapped)} cell flavors wrapped, "
          f"held {', '.join(f'{name}={value}' for name, value in holds.items())}; "
          f"{len(idle)} unused spare flops and {len(unchained)} other flops off the chains")
    for entry in chains:
        for problem in entry["problems"]:
            print(f"  chain {entry['chain']}: {problem}")


# Log

def read_log(path):
    pattern = re.compile(rf"^{LOG_TAG} chain=(\d+) clock=(\S+) length=(\d+) parity=(\d) compared=(-?\d+) "
                         r"mismatches=(-?\d+) first_bad=(-?\d+)\s*$")
    fields = ("chain", "clock", "length", "parity", "compared", "mismatches", "first_bad")
    results = {}
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.strip() == f"{LOG_TAG} end":
                ended = True
            match = pattern.match(line)
            if match:
                values = [value if name == "clock" else int(value) for name, value in zip(fields, match.groups())]
                results[values[0]] = dict(zip(fields, values))
    return results, ended


def report(args):
    with open(os.path.join(args.out, RESULT_FILE)) as handle:
        record = json.load(handle)
    chains = record["chains"]
    general = []
    status = None
    if os.path.exists(args.status):
        text = open(args.status).read().strip()
        status = int(text) if text.lstrip("-").isdigit() else None
    if status != 0:
        general.append(f"the simulator exited with {status if status is not None else 'no status'}")
    results, ended = read_log(args.log) if os.path.exists(args.log) else ({}, False)
    if not ended:
        general.append("the log has no end line")
    extra = sorted(set(results) - {entry["chain"] for entry in chains})
    if extra:
        general.append(f"the log names unknown chains {extra}")
    if not chains:
        general.append("no chains")
    unchained = record["unchained"]
    if unchained:
        general.append(f"{len(unchained)} scan flops of {record['top']} on no chain: {' '.join(unchained[:3])}")

    rows = []
    for entry in chains:
        problems = list(entry["problems"])
        found = results.get(entry["chain"])
        if entry["length"] and found is None:
            problems.append("no result in the log")
        elif found:
            expected = record["clocks"][entry["clock"]]["cycles"] - entry["length"]
            if (found["length"], found["parity"], found["clock"]) != (entry["length"], entry["parity"], entry["clock"]):
                problems.append("log and trace disagree")
            if found["compared"] != expected:
                problems.append(f"{found['compared']} bits compared, {expected} expected")
            if found["mismatches"]:
                problems.append(f"{found['mismatches']} mismatches, first at cycle {found['first_bad']}")
        rows.append((entry, "pass" if not problems and not general else "FAIL", problems))

    def shown(value):
        return "-" if value is None else str(value)

    clocks = ", ".join(f"{port} {shift['period']:g} ns x {shift['cycles']}" for port, shift in record["clocks"].items())
    print(f"Scan shift of {record['top']}: {clocks}, seed {record['seed']}; "
          f"{len(record['idle_spares'])} unused spare flops on their tie nets stay off the chains")
    print(f"{'chain':>5}  {'clock':<9} {'length':>6} {'listed':>6} {'parity':>6}  {'through':<12} result")
    for entry, verdict, problems in rows:
        through = ",".join(entry["through"]) or "-"
        print(f"{entry['chain']:>5}  {shown(entry['clock']):<9} {shown(entry['length']):>6} "
              f"{shown(entry['listed']):>6} {shown(entry['parity']):>6}  {through:<12} {verdict}"
              + (f"  {'; '.join(problems)}" if problems else ""))
    for problem in general:
        print(f"FAIL  {problem}")
    failed = sum(1 for _, verdict, _ in rows if verdict != "pass")
    print(f"{len(rows) - failed} of {len(rows)} chains pass")
    return 1 if failed or general else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bench", help="trace the chains and write the testbench")
    writer.add_argument("--top", required=True)
    writer.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    writer.add_argument("--chains", action="append", required=True, metavar="MODULE=LISTING")
    writer.add_argument("--sdc", required=True, help="shift mode constraints")
    writer.add_argument("--cell-models", nargs="+", required=True)
    writer.add_argument("--macro-models", nargs="*", default=[])
    writer.add_argument("--out", required=True)
    writer.add_argument("--seed", type=int, default=1)
    reader = commands.add_parser("report", help="judge the simulation log")
    reader.add_argument("--out", required=True)
    reader.add_argument("--log", required=True)
    reader.add_argument("--status", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            bench(args)
            sys.exit(0)
        sys.exit(report(args))
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
