#!/usr/bin/env python3
"""Layout steps of a metal revision: held nets as special wiring, the splice of the rerouted nets, the comparison with the base."""

import argparse
import collections
import os
import re
import sys

import klayout.db

import physical

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SPECIAL_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}


class DefError(Exception):
    pass


class Technology:
    """Default widths of the routing layers and the routing layers of each via, in DEF units."""

    def __init__(self, lef_paths, units):
        self.widths = {}
        self.vias = {}
        self.via_boxes = {}
        self.layer_order = []
        for path in lef_paths:
            with open(path) as handle:
                text = handle.read()
            self.layer_order += re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT)\s*;", text, re.M)
            for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
                    self.widths[name] = round(float(width.group(1)) * units)
            for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
                self.vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
                layer = None
                for words in (line.split() for line in body.splitlines()):
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        box = tuple(round(float(value) * units) for value in words[1:5])
                        self.via_boxes.setdefault(name, []).append((layer, box))
        if not self.widths:
            raise DefError("the LEF files give no routing layer")

    def add_design_vias(self, design):
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", design.head, re.M | re.S)
        if not section:
            return
        for chunk in section.group(1).split(";"):
            words = chunk.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "LAYERS" in words:
                index = words.index("LAYERS")
                self.vias[words[1]] = words[index + 1:index + 4]
            else:
                self.vias[words[1]] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
                self.via_boxes[words[1]] = [(words[index + 1], tuple(int(value) for value in words[index + 3:index + 9:1]
                                                                     if value not in "()"))
                                            for index, word in enumerate(words) if word == "RECT"]

    def via_cut(self, name):
        cuts = [layer for layer in self.vias.get(name, []) if layer not in self.widths]
        if len(cuts) != 1:
            raise DefError(f"via {name} has no single cut layer")
        return cuts[0]

    def via_layers(self, name):
        layers = [layer for layer in dict.fromkeys(self.vias.get(name, [])) if layer in self.widths]
        if len(layers) != 2:
            raise DefError(f"via {name} does not join two routing layers")
        return layers


class Design:
    """A DEF file as its text around the special nets and nets, with those parsed by net."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS line")
        self.units = int(units.group(1))
        special = self.section(text, "SPECIALNETS")
        nets = self.section(text, "NETS")
        if special[1] > nets[0]:
            raise DefError(f"{path}: SPECIALNETS must come before NETS")
        self.head = text[:special[0]]
        self.between = text[special[1]:nets[0]]
        self.tail = text[nets[1]:]
        self.special = self.statements(text[special[0]:special[1]], "SPECIALNETS")
        self.nets = self.statements(text[nets[0]:nets[1]], "NETS")
        self.by_name = {}
        for net in self.nets:
            if net.name in self.by_name:
                raise DefError(f"{path}: net {net.name} is listed twice")
            self.by_name[net.name] = net
        self.rules = self.nondefault_widths()

    def section(self, text, keyword):
        start = re.search(rf"^{keyword} \d+ ;\s*$", text, re.M)
        end = re.search(rf"^END {keyword}\s*$", text, re.M)
        if not start or not end:
            raise DefError(f"{self.path}: no {keyword} section")
        return start.start(), end.end()

    def statements(self, text, keyword):
        lines = text.splitlines()
        count = int(lines[0].split()[1])
        found = [Net(chunk.strip() + " ;") for chunk in "\n".join(lines[1:-1]).split(";") if chunk.strip()]
        if len(found) != count:
            raise DefError(f"{self.path}: {keyword} says {count} nets and holds {len(found)}")
        return found

    def nondefault_widths(self):
        rules = {}
        section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", self.head, re.M | re.S)
        if section:
            for chunk in section.group(1).split(";"):
                words = chunk.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                rules[words[1]] = {words[index + 1]: int(words[index + 3])
                                   for index, word in enumerate(words)
                                   if word == "LAYER" and words[index + 2] == "WIDTH"}
        return rules

    def write(self, path, special, nets):
        with open(path, "w") as handle:
            handle.write(self.head)
            handle.write(f"SPECIALNETS {len(special)} ;\n" + "\n".join(special) + "\nEND SPECIALNETS")
            handle.write(self.between)
            handle.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS")
            handle.write(self.tail)


class Net:
    """One statement of a NETS or SPECIALNETS section: its connections, its options and its wiring."""

    WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

    def __init__(self, text):
        self.text = "    " + text
        tokens = text.split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"unparsed net statement: {text[:80]}")
        self.name = tokens[1]
        self.head = []
        self.options = []
        self.wiring = []
        position = 2
        while position < len(tokens) - 1 and tokens[position] != "+":
            self.head.append(tokens[position])
            position += 1
        while position < len(tokens) - 1:
            end = position + 1
            while end < len(tokens) - 1 and tokens[end] != "+":
                end += 1
            words = tokens[position + 1:end]
            if words and words[0] in self.WIRING:
                self.wiring.append(words)
            else:
                self.options.append(words)
            position = end

    def option(self, key):
        for words in self.options:
            if words[0] == key:
                return words[1:]
        return None

    def pins(self):
        return len(self.head) // 4

    def statement(self):
        parts = ["-", self.name] + self.head
        for words in self.options:
            parts += ["+"] + words
        lines = ["    " + " ".join(parts)]
        for words in self.wiring:
            path = ["+", words[0]]
            for word in words[1:]:
                if word == "NEW":
                    lines.append(" ".join(path))
                    path = []
                path.append(word)
            lines.append(" ".join(path))
        return "\n      ".join(lines) + " ;"


# Geometry of regular wiring

Point = collections.namedtuple("Point", "x y ext")


def paths(wiring):
    """Each path of a net's regular wiring as (layer, flags, elements)."""
    for words in wiring:
        current = []
        for word in words[1:] + ["NEW"]:
            if word == "NEW":
                if current:
                    yield parse_path(current)
                current = []
            else:
                current.append(word)


def parse_path(words):
    layer = words[0]
    flags = {}
    elements = []
    position = 1
    last = None
    while position < len(words):
        word = words[position]
        if word == "TAPER":
            flags[word] = True
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            flags[word] = words[position + 1]
            position += 2
        elif word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise DefError(f"unparsed point ( {' '.join(values)} ) on {layer}")
            x = last.x if values[0] == "*" else int(values[0])
            y = last.y if values[1] == "*" else int(values[1])
            last = Point(x, y, int(values[2]) if len(values) == 3 else None)
            elements.append(("point", last))
            position = close + 1
        elif word == "RECT":
            if words[position + 1] != "(" or words[position + 6] != ")":
                raise DefError(f"unparsed RECT on {layer}")
            elements.append(("rect", tuple(int(value) for value in words[position + 2:position + 6])))
            position += 7
        elif word in ("VIRTUAL", "SHAPE", ")") or not re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
            raise DefError(f"unparsed word {word!r} in a path on {layer}")
        else:
            elements.append(("via", word))
            position += 1
    if "TAPERRULE" in flags or "STYLE" in flags:
        raise DefError(f"a path on {layer} has a TAPERRULE or STYLE, which are not handled")
    return layer, flags, elements


Shape = collections.namedtuple("Shape", "kind layers box name")


def wiring_shapes(design, net, technology):
    """Every wire, patch and via of a net's regular wiring, keyed by (path, element), as DEF draws them.
    A wire is keyed by the point that ends it; a via's box is its point."""
    rule = net.option("NONDEFAULTRULE")
    rule_widths = design.rules[rule[0]] if rule else {}
    found = {}
    for path, (layer, flags, elements) in enumerate(paths(net.wiring)):
        previous = None
        for element, (kind, value) in enumerate(elements):
            width = technology.widths[layer] if flags.get("TAPER") else rule_widths.get(layer, technology.widths[layer])
            if kind == "point":
                if previous is not None:
                    found[path, element] = Shape("wire", (layer,), segment(layer, previous, value, width / 2)[1:], None)
                elif len(elements) == 1:
                    found[path, element] = Shape("wire", (layer,), segment(layer, value, value, width / 2)[1:], None)
                previous = value
            elif previous is None:
                raise DefError(f"net {net.name}: a {kind} without a point on {layer}")
            elif kind == "rect":
                x0, y0, x1, y1 = value
                found[path, element] = Shape("patch", (layer,), (previous.x + x0, previous.y + y0,
                                                                  previous.x + x1, previous.y + y1), None)
            else:
                bottom, top = technology.via_layers(value)
                found[path, element] = Shape("via", (bottom, top), (previous.x, previous.y, previous.x, previous.y), value)
                layer = top if layer == bottom else bottom
    return found


def net_shapes(design, net, technology):
    """Rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) of a net's regular wiring, as DEF draws them."""
    rectangles = []
    placed = []
    for shape in wiring_shapes(design, net, technology).values():
        if shape.kind == "via":
            placed.append((shape.name, shape.box[0], shape.box[1]))
        else:
            rectangles.append((shape.layers[0],) + tuple(shape.box))
    return rectangles, placed


def kept_wiring(net, keep, technology, wiring_type="ROUTED"):
    """The net's wiring with only the shapes whose keys are in keep, each path cut where a shape goes."""
    pieces = []
    for path, (layer, flags, elements) in enumerate(paths(net.wiring)):
        header = []
        for key, value in flags.items():
            header += [key] if value is True else [key, value]
        current = None
        anchor = None
        previous = None

        def resume(at):
            nonlocal current, anchor
            if current is None or anchor is not at:
                finish()
                current = [layer] + header + [point_text(at)]
                anchor = at

        def finish():
            nonlocal current
            if current is not None and len(current) > len(header) + 2:
                pieces.append(current)
            current = None

        for element, (kind, value) in enumerate(elements):
            kept = (path, element) in keep
            if kind == "point":
                if previous is None and kept:
                    pieces.append([layer] + header + [point_text(value)])
                elif previous is not None and kept:
                    resume(previous)
                    current.append(point_text(value))
                    anchor = value
                elif previous is not None:
                    finish()
                previous = value
            elif kind == "rect":
                if kept:
                    resume(previous)
                    current += ["RECT", "("] + [str(number) for number in value] + [")"]
            else:
                if kept:
                    resume(previous)
                    current.append(value)
                else:
                    finish()
                bottom, top = technology.via_layers(value)
                layer = top if layer == bottom else bottom
        finish()
    if not pieces:
        return []
    words = [wiring_type]
    for index, piece in enumerate(pieces):
        words += (["NEW"] if index else []) + " ".join(piece).split()
    return [words]


def point_text(point):
    return f"( {point.x} {point.y} )" if point.ext is None else f"( {point.x} {point.y} {point.ext} )"


def segment(layer, start, end, half):
    """A regular wire is drawn half its width past each end, unless the point gives its own extension."""
    start_ext = half if start.ext is None else start.ext
    end_ext = half if end.ext is None else end.ext
    if start.y == end.y:
        if start.x > end.x:
            start, end, start_ext, end_ext = end, start, end_ext, start_ext
        return (layer, start.x - start_ext, start.y - half, end.x + end_ext, start.y + half)
    if start.x == end.x:
        if start.y > end.y:
            start, end, start_ext, end_ext = end, start, end_ext, start_ext
        return (layer, start.x - half, start.y - start_ext, start.x + half, end.y + end_ext)
    raise DefError(f"a diagonal segment on {layer}")


# Changed nets: what stays of their wiring

def read_pins(path):
    """Pin shapes by (instance, pin), the instance being PIN for a port, as the change session wrote them."""
    pins = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise DefError(f"{path}: unparsed line {line.strip()!r}")
            pins[fields[1], fields[2]].append((fields[3], tuple(int(value) for value in fields[4:])))
    return pins


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def via_metal(shape, layer, technology):
    """A via's shapes on one layer, at its place; its point where the via's rectangles are unknown."""
    if layer not in shape.layers:
        return []
    if shape.name not in technology.via_boxes:
        return [shape.box]
    x, y = shape.box[:2]
    return [(x + x0, y + y0, x + x1, y + y1) for name, (x0, y0, x1, y1) in technology.via_boxes[shape.name]
            if name == layer]


def touches(shape, layer, box, technology):
    if shape.kind == "via":
        return layer in shape.layers and any(overlap(metal, box) for metal in via_metal(shape, layer, technology))
    return shape.layers[0] == layer and overlap(shape.box, box)


def connected(a, b, technology):
    if a.kind == "via" and b.kind == "via":
        return any(touches(a, layer, metal, technology) for layer in set(a.layers) & set(b.layers)
                   for metal in via_metal(b, layer, technology))
    if a.kind == "via" or b.kind == "via":
        via, other = (a, b) if a.kind == "via" else (b, a)
        return touches(via, other.layers[0], other.box, technology)
    return a.layers == b.layers and overlap(a.box, b.box)


def prune(design, net, technology, pins):
    """Keys of the net's shapes that still serve its pins. The wiring is taken as a graph of its
    points, joined by wires and vias; a branch that ended on a pin the net has lost is cut back to
    the point where it leaves the wiring between the other pins."""
    shapes = wiring_shapes(design, net, technology)
    current = {(net.head[index + 1], net.head[index + 2]) for index in range(0, len(net.head), 4)}
    pin_shapes = [shape for pin in current for shape in pins.get(pin, [])]
    lost_shapes = [shape for pin in pins if pin not in current for shape in pins[pin]]

    # Points and the shapes that join them; a wire is split where another path meets it
    joins = []
    at_point = collections.defaultdict(list)
    for path, (layer, flags, elements) in enumerate(paths(net.wiring)):
        previous = None
        for element, (kind, value) in enumerate(elements):
            key = (path, element)
            if kind == "point":
                if previous is not None:
                    joins.append([key, (layer, previous.x, previous.y), (layer, value.x, value.y)])
                elif len(elements) == 1:
                    at_point[layer, value.x, value.y].append(key)
                previous = value
            elif kind == "rect":
                at_point[layer, previous.x, previous.y].append(key)
            else:
                bottom, top = technology.via_layers(value)
                joins.append([key, (bottom, previous.x, previous.y), (top, previous.x, previous.y)])
                layer = top if layer == bottom else bottom
    points = {point for join in joins for point in join[1:]} | set(at_point)
    split = []
    for key, start, end in joins:
        inner = sorted(point for point in points if point[0] == start[0] and start[0] == end[0]
                       and point not in (start, end) and between(point, start, end))
        chain = [start] + sorted(inner, key=lambda point: abs(point[1] - start[1]) + abs(point[2] - start[2])) + [end]
        split += [(key, chain[index], chain[index + 1]) for index in range(len(chain) - 1)]

    def on_pin(point, pin_list):
        return any(layer == point[0] and point[1] >= box[0] and point[1] <= box[2] and point[2] >= box[1]
                   and point[2] <= box[3] for layer, box in pin_list)

    ends = {point for point in points if on_pin(point, pin_shapes)}
    for key, start, end in split:
        shape = shapes[key]
        if shape.kind == "wire" and any(layer == shape.layers[0] and overlap(shape.box, box) for layer, box in pin_shapes):
            ends |= {start, end}

    # Points that hang free are taken off, with what joins them, until only the paths between pins stay
    degree = collections.Counter()
    for key, start, end in split:
        degree[start] += 1
        degree[end] += 1
    live = set(range(len(split)))
    by_point = collections.defaultdict(list)
    for index, (key, start, end) in enumerate(split):
        by_point[start].append(index)
        by_point[end].append(index)
    stack = [point for point in points if degree[point] <= 1 and point not in ends]
    cut_points = set()
    while stack:
        point = stack.pop()
        if point in cut_points or point in ends or degree[point] > 1:
            continue
        cut_points.add(point)
        for index in by_point[point]:
            if index in live:
                live.remove(index)
                other = split[index][2] if split[index][1] == point else split[index][1]
                degree[point] -= 1
                degree[other] -= 1
                stack.append(other)

    # Of what came off, only the pieces that reached a lost pin go; other stubs of the wiring stay
    cut_edges = [index for index in range(len(split)) if index not in live]
    pieces = {}

    def root(point):
        pieces.setdefault(point, point)
        while pieces[point] != point:
            point = pieces[point]
        return point

    for index in cut_edges:
        pieces[root(split[index][1])] = root(split[index][2])
    reaching = {root(split[index][1]) for index in cut_edges
                if on_pin(split[index][1], lost_shapes) or on_pin(split[index][2], lost_shapes)
                or any(touches(shapes[split[index][0]], layer, box, technology) for layer, box in lost_shapes)}
    gone = {index for index in cut_edges if root(split[index][1]) in reaching}
    kept_keys = {split[index][0] for index in range(len(split)) if index not in gone}
    removed = {split[index][0] for index in gone} - kept_keys
    removed |= {key for point, keys in at_point.items() if point in cut_points and root(point) in reaching
                for key in keys}
    for key, shape in shapes.items():
        if key not in removed and any(touches(shape, layer, box, technology) for layer, box in lost_shapes):
            raise DefError(f"net {net.name}: its wiring to a pin it has lost also serves other pins")
    return set(shapes) - removed, [shapes[key] for key in removed]


def between(point, start, end):
    """A point inside a straight wire from start to end, on its centre line."""
    if start[1] == end[1] == point[1]:
        return min(start[2], end[2]) < point[2] < max(start[2], end[2])
    if start[2] == end[2] == point[2]:
        return min(start[1], end[1]) < point[1] < max(start[1], end[1])
    return False


def special_paths(rectangles, placed, technology):
    """Special paths that draw exactly these rectangles and vias. A special wire ends at its
    points and runs along its centre line, so it takes the side of even length as its width;
    where both sides are odd, the width grows by one unit."""
    lines = []
    for layer, x0, y0, x1, y1 in rectangles:
        x0, y0, x1, y1 = int(x0 // 1), int(y0 // 1), int(-(-x1 // 1)), int(-(-y1 // 1))
        along_x = (y1 - y0) % 2 == 0 if (x1 - x0) % 2 != (y1 - y0) % 2 else x1 - x0 >= y1 - y0
        if along_x:
            y1 += (y1 - y0) % 2
            middle = (y0 + y1) // 2
            lines.append(f"{layer} {y1 - y0} ( {x0} {middle} ) ( {x1} {middle} )")
        else:
            x1 += (x1 - x0) % 2
            middle = (x0 + x1) // 2
            lines.append(f"{layer} {x1 - x0} ( {middle} {y0} ) ( {middle} {y1} )")
    for name, x, y in placed:
        lines.append(f"{technology.via_layers(name)[0]} 0 ( {x} {y} ) {name}")
    return lines


def hold(args):
    design = Design(args.def_file)
    technology = Technology(lef_files(args), design.units)
    technology.add_design_vias(design)
    changed = read_names(args.changed)
    pins = read_pins(args.pins)
    missing = sorted(changed - set(design.by_name))
    if missing:
        raise DefError(f"changed nets missing from {args.def_file}: {', '.join(missing[:5])}")
    clocks = sorted(name for name in changed if design.by_name[name].option("USE") == ["CLOCK"])
    if clocks:
        raise DefError(f"the change touches clock nets, which the revision keeps: {', '.join(clocks[:5])}")

    layers = revision_layers(args)
    held = []
    routed = []
    cut = collections.Counter()
    fixed = 0
    for net in design.nets:
        if net.name in changed:
            # A changed net that reaches above the revision's layers keeps what still serves its
            # pins there, as fixed wiring, because the router takes up any net it has to complete.
            # The others are routed anew.
            shapes = wiring_shapes(design, net, technology)
            if any(not set(shape.layers) <= layers for shape in shapes.values()):
                keep, removed = prune(design, net, technology, pins)
                net.wiring = kept_wiring(net, keep, technology, "FIXED")
                cut.update(layer for shape in removed for layer in shape.layers)
                fixed += 1
            else:
                net.wiring = []
            routed.append(net.statement())
            continue
        if not net.wiring:
            routed.append(net.statement())
            continue
        rectangles, placed = net_shapes(design, net, technology)
        parts = ["-", net.name] + net.head
        for words in net.options:
            if words[0] in SPECIAL_OPTIONS:
                parts += ["+"] + words
        lines = special_paths(rectangles, placed, technology)
        held.append("    " + " ".join(parts) + "\n      + ROUTED " + "\n      NEW ".join(lines) + " ;")

    design.write(args.out, [net.text for net in design.special] + held, routed)
    held_clocks = sum(1 for net in design.nets if net.option("USE") == ["CLOCK"] and net.wiring)
    print(f"revision: {len(held)} nets held as special wiring, {held_clocks} of them clock nets; "
          f"{len(routed)} nets left to the router, {len(changed)} of them changed")
    print(f"revision: {fixed} changed nets keep their wiring above {'/'.join(sorted(layers))}, with "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(cut.items())) or "no") + " shapes cut")


# Splice

def splice(args):
    patched = Design(args.patched)
    routed = Design(args.routed)
    changed = read_names(args.changed)
    nets = []
    spliced = 0
    for net in patched.nets:
        if net.name not in changed:
            nets.append(net.text)
            continue
        source = routed.by_name.get(net.name)
        if source is None:
            raise DefError(f"{args.routed} has no net {net.name}")
        if source.head != net.head:
            raise DefError(f"net {net.name} joins other pins in {args.routed}")
        if net.pins() > 1 and not source.wiring:
            raise DefError(f"net {net.name} has no wiring in {args.routed}")
        net.wiring = [["ROUTED"] + words[1:] for words in source.wiring]
        nets.append(net.statement())
        spliced += 1
    if spliced != len(changed):
        raise DefError(f"{len(changed) - spliced} changed nets are not in {args.patched}")
    patched.write(args.out, [net.text for net in patched.special], nets)
    print(f"revision: wiring of {spliced} changed nets spliced into {args.out}")


# Comparison of the revised layout with the base and with the route

def components(design):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design.head, re.M | re.S)
    if not section:
        raise DefError(f"{design.path}: no COMPONENTS section")
    return {words[1]: " ".join(words[2:]) for words in (chunk.split() for chunk in section.group(1).split(";")) if words}


def compare(args):
    base = Design(args.base)
    final = Design(args.final)
    routed = Design(args.routed)
    technology = Technology(lef_files(args), base.units)
    for design in (base, final, routed):
        technology.add_design_vias(design)
    changed = read_names(args.changed)
    faults = []

    base_cells = components(base)
    final_cells = components(final)
    moved = [name for name in base_cells if final_cells.get(name) != base_cells[name]]
    new_cells = [name for name in final_cells if name not in base_cells]
    faults += [f"cell {name} moved, changed or removed: {base_cells[name]} -> {final_cells.get(name)}"
               for name in moved]
    faults += [f"cell {name} added" for name in new_cells]
    if [net.text for net in base.special] != [net.text for net in final.special]:
        faults.append("the supply nets differ from the base")

    kept = 0
    for net in final.nets:
        if net.name in changed:
            continue
        before = base.by_name.get(net.name)
        if before is None:
            faults.append(f"net {net.name} is new and not listed as changed")
        elif net_shapes(base, before, technology) != net_shapes(final, net, technology):
            faults.append(f"net {net.name} is not listed as changed, and its wiring differs from the base")
        else:
            kept += 1

    # A changed net is as routed, and gains nothing above the revision's layers; there it can only
    # lose what led to a pin it gave up. The router merges and splits wires as it writes them, so
    # wires compare as merged areas.
    allowed = revision_layers(args)
    added = collections.Counter()
    cut = collections.Counter()
    via_layers_changed = set()
    for name in sorted(changed):
        net = final.by_name.get(name)
        source = routed.by_name.get(name)
        if net is None or source is None:
            faults.append(f"changed net {name} is missing from the final layout or from the route")
            continue
        now = layer_areas(*net_shapes(final, net, technology), technology)
        expected = layer_areas(*net_shapes(routed, source, technology), technology)
        then = layer_areas(*(net_shapes(base, base.by_name[name], technology) if name in base.by_name else ([], [])),
                           technology)
        if net.pins() > 1 and not now:
            faults.append(f"changed net {name} has no wiring")
        for layer in sorted(set(now) | set(expected)):
            if not same_area(now.get(layer), expected.get(layer)):
                faults.append(f"changed net {name}: {layer} differs from the route")
        for layer in set(now) | set(then):
            if isinstance(now.get(layer, then.get(layer)), collections.Counter):
                changes = (now.get(layer) or collections.Counter()) - (then.get(layer) or collections.Counter())
                changes += (then.get(layer) or collections.Counter()) - (now.get(layer) or collections.Counter())
                via_layers_changed.update(via for via, *_ in changes)
        for layer in sorted(set(now) | set(then)):
            added[layer] += area_between(now.get(layer), then.get(layer))
            cut[layer] += area_between(then.get(layer), now.get(layer))
            if layer not in allowed and area_between(now.get(layer), then.get(layer)):
                faults.append(f"changed net {name}: new wiring on {layer}, above the revision's layers")

    print(f"cells: {len(base_cells)} in the base, {len(moved)} moved, changed or removed, {len(new_cells)} added")
    print(f"nets: {len(final.nets)}, {len(changed)} changed, {kept} with the base's wiring")
    print("new wiring (um2 of metal, vias): " + (", ".join(f"{name} {area:g}" for name, area in sorted(added.items()) if area)
                                                 or "none"))
    print("removed wiring (um2 of metal, vias): " + (", ".join(f"{name} {area:g}" for name, area in sorted(cut.items())
                                                               if area) or "none"))
    touched = {name for name, area in list(added.items()) + list(cut.items()) if area}
    touched |= {layer for name in via_layers_changed for layer in technology.vias[name]}
    print("layers changed: " + " ".join(layer for layer in technology.layer_order if layer in touched))
    print("layers left alone: " + " ".join(layer for layer in technology.layer_order if layer not in touched))
    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  and {len(faults) - 40} more")
    print("revision compare: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# Abstracts

def lef_blocks(path):
    """A LEF file as its macro's lines, with each PIN and the OBS as one block, in no order."""
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    blocks = []
    current = None
    end = None
    for line in lines:
        words = line.split()
        if current is None and words[:1] in (["PIN"], ["OBS"]):
            current = [line]
            end = ["END", words[1]] if words[0] == "PIN" else ["END"]
        elif current is not None:
            current.append(line)
            if words == end:
                blocks.append("\n".join(current))
                current = None
        elif line:
            blocks.append(line)
    if current is not None:
        raise DefError(f"{path}: a block has no END")
    return sorted(blocks)


def abstract(args):
    base = lef_blocks(args.base)
    revised = lef_blocks(args.revised)
    missing = [block.splitlines()[0].strip() for block in base if block not in revised]
    extra = [block.splitlines()[0].strip() for block in revised if block not in base]
    for line in missing[:10]:
        print(f"FAIL  {args.revised} lacks or changes: {line}")
    for line in extra[:10]:
        print(f"FAIL  {args.revised} adds or changes: {line}")
    print(f"abstract: {len(base)} pins, obstructions and lines, {len(missing)} missing or changed, {len(extra)} new: "
          + ("FAIL" if missing or extra else "PASS"))
    return 1 if missing or extra else 0


def layer_areas(rectangles, placed, technology):
    """Per layer, the merged area of the wires and the vias' places; a via counts on its cut layer."""
    areas = {}
    for layer, x0, y0, x1, y1 in rectangles:
        areas.setdefault(layer, klayout.db.Region()).insert(klayout.db.Box(int(x0), int(y0), int(x1), int(y1)))
    vias = collections.defaultdict(collections.Counter)
    for name, x, y in placed:
        vias[technology.via_cut(name)][name, x, y] += 1
    for layer, region in areas.items():
        areas[layer] = region.merged()
    areas.update(vias)
    return areas


def same_area(first, second):
    if first is None or second is None:
        return not first and not second
    if isinstance(first, collections.Counter) or isinstance(second, collections.Counter):
        return first == second
    return (first ^ second).is_empty()


def area_between(first, second):
    """What the first has and the second lacks: an area in um2 for wires, a count for vias."""
    if first is None:
        return 0
    if isinstance(first, collections.Counter):
        return sum((first - (second or collections.Counter())).values())
    return round((first - second).area() / 1e6, 4) if second is not None else round(first.area() / 1e6, 4)


# Command line

def read_names(path):
    with open(path) as handle:
        names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        raise DefError(f"{path} names no net")
    return names


def revision_layers(args):
    layers = physical.read_settings(args.settings).get("revision_layers")
    if not isinstance(layers, list) or not layers:
        raise DefError(f"{args.settings} gives no revision_layers")
    return set(layers)


def lef_files(args):
    return [os.path.join(physical.platform_dir(), TECH_LEF)] + (args.lef or [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="every unchanged net as special wiring, the changed ones unrouted")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--pins", required=True, help="shapes of the changed nets' pins")
    command.add_argument("--settings", required=True, help="the revision's settings, with the layers it may change")
    command.add_argument("--lef", action="append", help="a LEF with vias of its own, besides the kit's technology")
    command.add_argument("--out", required=True)
    command.set_defaults(run=hold)

    command = commands.add_parser("splice", help="the changed nets' wiring from the route into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="the revised DEF against the base and the route")
    command.add_argument("--base", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--settings", required=True, help="the revision's settings, with the layers it may change")
    command.add_argument("--lef", action="append", help="a LEF with vias of its own, besides the kit's technology")
    command.set_defaults(run=compare)

    command = commands.add_parser("abstract", help="two LEF abstracts with the same pins, obstructions and outline")
    command.add_argument("--base", required=True)
    command.add_argument("--revised", required=True)
    command.set_defaults(run=abstract)

    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"revision: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
