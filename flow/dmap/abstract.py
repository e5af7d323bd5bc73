#!/usr/bin/env python3
"""Turns the router's abstract of the top into the chip's view: supplies at the bumps, pins left open."""

import argparse
import json
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402

SUPPLIES = ("VDD", "VSS", "VDD_SNS")
METALS = [f"M{index}" for index in range(1, 10)]
# Room left open around each pin, in nm. On M4 to M7 a wire must keep 72 nm from
# wide metal, and the kit counts an obstruction by its real width.
CLEARANCE = {"M1": 36, "M2": 36, "M3": 36, "M4": 72, "M5": 72, "M6": 72, "M7": 72, "M8": 80, "M9": 80}
# Metal within this band of the die's edges is read shape by shape, in nm
EDGE_BAND = 1000
BUCKET = 2000


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_abstract(path, design):
    """Splits the macro into its head lines, pin blocks and the metal along the die's edges."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", design]), None)
    if start is None:
        sys.exit(f"abstract: no MACRO {design} in {path}")
    abstract = {"head": lines[:start + 1], "macro": [], "pins": {}, "shapes": {}, "layers": [],
                "edge_metal": {layer: [] for layer in METALS}}
    pin = None
    layer = None
    in_obstruction = False
    for line in lines[start + 1:]:
        words = line.split()
        if not words:
            continue
        if in_obstruction:
            if words[0] == "RECT" and layer in METALS:
                box = tuple(map(nm, words[1:5]))
                if min(box[0], box[1]) < EDGE_BAND or box[2] > width - EDGE_BAND or box[3] > height - EDGE_BAND:
                    abstract["edge_metal"][layer].append(box)
            elif words[0] == "LAYER":
                layer = words[1]
                abstract["layers"].append(layer)
            elif words == ["END"]:
                in_obstruction = False
        elif words[0] == "PIN":
            pin = words[1]
            abstract["pins"][pin] = [line]
            abstract["shapes"][pin] = []
        elif pin:
            abstract["pins"][pin].append(line)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                abstract["shapes"][pin].append((layer, *map(nm, words[1:5])))
            elif words == ["END", pin]:
                pin = None
        elif words == ["OBS"]:
            in_obstruction = True
            width, height = abstract["size"]
        elif words == ["END", design]:
            break
        elif not abstract["pins"]:
            abstract["macro"].append(line)
            if words[0] == "SIZE":
                abstract["size"] = (nm(words[1]), nm(words[3]))
    if "size" not in abstract:
        sys.exit(f"abstract: MACRO {design} in {path} has no SIZE")
    return abstract


def bump_ports(abstract, bumps, pad):
    """Each bump's port: the M9 shapes of its own net under its pad."""
    ports = {net: [] for net in SUPPLIES}
    half = pad // 2
    for bump in bumps:
        net = bump["net"]
        if net not in ports:
            sys.exit(f"abstract: bump of unknown net {net}")
        if net not in abstract["shapes"]:
            sys.exit(f"abstract: the router's abstract has no pin {net}")
        x, y = nm(bump["x"]), nm(bump["y"])
        box = (x - half, y - half, x + half, y + half)
        pieces = []
        for layer, x0, y0, x1, y1 in abstract["shapes"][net]:
            if layer != "M9":
                continue
            piece = (max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3]))
            if piece[0] < piece[2] and piece[1] < piece[3]:
                pieces.append(piece)
        if not pieces:
            sys.exit(f"abstract: no {net} metal on M9 under the bump at ({bump['x']}, {bump['y']})")
        ports[net].append(sorted(pieces))
    missing = [net for net, found in ports.items() if not found]
    if missing:
        sys.exit(f"abstract: no bump for {' '.join(missing)}")
    return ports


def subtract(width, height, holes):
    """Cuts the holes out of the die and returns the rest as rectangles."""
    holes = [(max(0, x0), max(0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({0, width} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def buckets_of(box):
    return {(x, y) for x in range(box[0] // BUCKET, box[2] // BUCKET + 1)
            for y in range(box[1] // BUCKET, box[3] // BUCKET + 1)}


def index_of(shapes):
    index = {}
    for number, box in enumerate(shapes):
        for bucket in buckets_of(box):
            index.setdefault(bucket, []).append(number)
    return index


def near(index, box):
    return {number for bucket in buckets_of(box) for number in index.get(bucket, [])}


def pin_holes(abstract, ports):
    """Per metal, each pin grown by its layer's clearance, and the other nets' metal inside those holes.

    Metal joined to a pin, directly or through other shapes, is the pin's own wiring. Anything
    else in a hole is another net that runs close to the edge, and it stays obstructed.
    """
    holes = {}
    foreign = {}
    pins = {layer: [] for layer in METALS}
    for pin, found in abstract["shapes"].items():
        if pin not in SUPPLIES:
            for layer, *box in found:
                pins[layer].append(tuple(box))
    pins["M9"] += [piece for pieces in ports.values() for port in pieces for piece in port]
    for layer in METALS:
        room = CLEARANCE[layer]
        holes[layer] = [(x0 - room, y0 - room, x1 + room, y1 + room) for x0, y0, x1, y1 in pins[layer]]
        metal = abstract["edge_metal"][layer]
        index = index_of(metal)
        own = set()
        queue = [number for box in pins[layer] for number in near(index, box) if touches(metal[number], box)]
        while queue:
            number = queue.pop()
            if number not in own:
                own.add(number)
                queue += [other for other in near(index, metal[number])
                          if other not in own and touches(metal[other], metal[number])]
        inside = {number for hole in holes[layer] for number in near(index, hole)
                  if number not in own and touches(metal[number], hole)}
        foreign[layer] = [metal[number] for number in sorted(inside)]
    return holes, foreign


def covered_pins(pins, rectangles):
    """Pins that an obstruction overlaps."""
    index = index_of(rectangles)
    return [pin for pin, box in pins if any(
        min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])
        for other in (rectangles[number] for number in near(index, box)))]


def write_abstract(path, abstract, ports, design):
    width, height = abstract["size"]
    holes, foreign = pin_holes(abstract, ports)
    obstructions = {layer: subtract(width, height, holes[layer]) + foreign[layer] for layer in METALS}
    pins = [(pin, layer, tuple(box)) for pin, found in abstract["shapes"].items() if pin not in SUPPLIES
            for layer, *box in found]
    pins += [(net, "M9", piece) for net, pieces in ports.items() for port in pieces for piece in port]
    covered = [name for layer in METALS
               for name in covered_pins([(pin, box) for pin, on, box in pins if on == layer], obstructions[layer])]
    if covered:
        sys.exit(f"abstract: {len(covered)} pins under an obstruction ({' '.join(covered[:4])})")
    with open(path, "w") as handle:
        handle.writelines(abstract["head"])
        handle.writelines(abstract["macro"])
        for pin in abstract["pins"]:
            if pin not in SUPPLIES:
                handle.writelines(abstract["pins"][pin])

        # Supplies: one port at each bump
        for net in SUPPLIES:
            use = "GROUND" if net == "VSS" else "POWER"
            handle.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n")
            for pieces in ports[net]:
                handle.write("    PORT\n      LAYER M9 ;\n")
                for x0, y0, x1, y1 in pieces:
                    handle.write(f"        RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;\n")
                handle.write("    END\n")
            handle.write(f"  END {net}\n")

        # Every layer closed over the die but round the pins
        handle.write("  OBS\n")
        for layer in [name for name in abstract["layers"] if name not in METALS] + METALS:
            handle.write(f"    LAYER {layer} ;\n")
            rectangles = obstructions.get(layer, [(0, 0, width, height)])
            for x0, y0, x1, y1 in rectangles:
                handle.write(f"     RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;\n")
        handle.write(f"  END\nEND {design}\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the routed top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = physical.read_settings(os.path.join(FLOW_DIR, "dmap", "settings.tcl"))
    design = settings["design"]
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    abstract = read_abstract(args.lef, design)
    if [nm(value) for value in floorplan["die"]] != [0, 0, *abstract["size"]]:
        sys.exit(f"abstract: die {floorplan['die']} and SIZE of the abstract differ")
    ports = bump_ports(abstract, floorplan["bumps"], nm(settings["bump_pad"]))
    signal = [pin for pin in abstract["pins"] if pin not in SUPPLIES]
    bad = [pin for pin in signal if not abstract["shapes"][pin]
           or not re.fullmatch(r"M[3-7]", abstract["shapes"][pin][0][0])]
    if bad:
        sys.exit(f"abstract: {len(bad)} signal pins without a shape on M3 to M7 ({' '.join(bad[:4])})")
    write_abstract(args.out, abstract, ports, design)
    print(f"abstract: {len(signal)} signal pins, "
          + ", ".join(f"{net} at {len(ports[net])} bumps" for net in SUPPLIES))


if __name__ == "__main__":
    main()
