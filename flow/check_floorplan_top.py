#!/usr/bin/env python3
"""Holds the top's placed DEF and its settings to the floorplan targets of the top level."""

import argparse
import json
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402
import check_floorplan  # noqa: E402

LEVEL = "dmap"
MAX_CHANNEL = 12.0
SENSOR_KEEPOUT = 6.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_NETS = {"VDD", "VSS", "VDD_SNS"}
EDGE_OF_PORT = [
    (re.compile(r"^sym_"), "left"),
    (re.compile(r"^(amp|sign|post)_"), "right"),
    (re.compile(r"^(clk|rst_n|ring_|scan_|test_mode)"), "bottom"),
]


def lef_sizes(settings):
    try:
        return physical.read_lef_macros(physical.lef_paths(settings))
    except FileNotFoundError as error:
        sys.exit(f"check_floorplan_top: {error}")


def read_blockages(text, units):
    """Returns [(layer or 'PLACEMENT', x0, y0, x1, y1)] in um."""
    found = []
    section = physical.section_text(text, "BLOCKAGES")
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT" if words[1] == "PLACEMENT" else None
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            found.append((kind, *[float(value) / units for value in box]))
    return found


def overlaps(first, second, margin=0.0):
    return first[0] < second[2] + margin and second[0] - margin < first[2] \
        and first[1] < second[3] + margin and second[1] - margin < first[3]


def components_by_name(design):
    return {component["name"]: component for component in design["components"]}


# The placer moves a macro by less than one routing pitch to put its pins on tracks
TRACK_SNAP = 0.05


def check_outline(check, design, floorplan):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - height) < 1e-3, f"die is square ({width:.2f} x {height:.2f} um)")
    check.expect(abs(width - floorplan["side"]) < 1e-3,
                 f"die side {width:.2f} um as derived from the slice outline ({floorplan['side']:.2f} um)")


def check_blocks(check, design, lefs, floorplan):
    components = components_by_name(design)
    boxes = {}
    for place in floorplan["macros"]:
        found = [component for name, component in components.items()
                 if component["master"] == place["master"] and re.search(place["pattern"], name)]
        if len(found) != 1:
            check.expect(False, f"{len(found)} instances of {place['master']} match {place['pattern']}")
            continue
        block = found[0]
        orient = check_floorplan.DEF_ORIENT.get(block["orient"], block["orient"])
        at_plan = abs(block["x"] - place["x"]) < TRACK_SNAP and abs(block["y"] - place["y"]) < TRACK_SNAP
        check.expect(orient == place["orient"] and at_plan and block["status"] == "FIXED",
                     f"{block['name']} {orient} at ({block['x']:.3f}, {block['y']:.3f}), {block['status']}; "
                     f"plan {place['orient']} at ({place['x']:.3f}, {place['y']:.3f})")
        boxes[block["name"]] = check_floorplan.placed_box(block, lefs)

    slices = {index: boxes.get(f"u_slice{index}") for index in range(4)}
    if all(slices.values()):
        for west, east in ((0, 2), (1, 3)):
            channel = slices[east][0] - slices[west][2]
            check.expect(0 < channel <= MAX_CHANNEL,
                         f"channel between u_slice{west} and u_slice{east} {channel:.3f} um "
                         f"(at most {MAX_CHANNEL} um)")
        north = min(slices[0][1], slices[2][1])
        south = max(slices[1][3], slices[3][3])
        check.expect(north > south, f"spine between the slice rows {north - south:.2f} um tall")
    return boxes


def check_sensor(check, design, lefs, floorplan, blockages, def_text):
    components = components_by_name(design)
    sensor = components.get("u_sensor")
    if sensor is None:
        check.expect(False, "u_sensor is in the design")
        return
    body = check_floorplan.placed_box(sensor, lefs)
    die = design["die"]
    middle = ((body[0] + body[2]) / 2, (body[1] + body[3]) / 2)
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    check.expect(abs(middle[0] - centre[0]) < 1.0 and abs(middle[1] - centre[1]) < 2.0,
                 f"sensor centred at ({middle[0]:.2f}, {middle[1]:.2f}), die centre "
                 f"({centre[0]:.2f}, {centre[1]:.2f})")
    keepout = (body[0] - SENSOR_KEEPOUT, body[1] - SENSOR_KEEPOUT,
               body[2] + SENSOR_KEEPOUT, body[3] + SENSOR_KEEPOUT)

    intruders = []
    for component in design["components"]:
        if component["name"] == "u_sensor" or component.get("x") is None:
            continue
        if overlaps(check_floorplan.placed_box(component, lefs), keepout):
            intruders.append(component["name"])
    check.expect(not intruders, f"no cell within {SENSOR_KEEPOUT} um of the sensor ({len(intruders)} found"
                 + (f": {' '.join(intruders[:3])}" if intruders else "") + ")")

    placement = [box[1:] for box in blockages if box[0] == "PLACEMENT"]
    covered = any(box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
                  and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3 for box in placement)
    check.expect(covered, "placement blockage over the whole keep-out")

    # The body is covered by the sensor's own obstructions; the ring by the top's blockage,
    # whose only opening is below the body, between the sensor's outermost pins, on M3 and M4
    pins_low, pins_high = floorplan["sensor_pin_span"]
    opening = (pins_low - 0.6, keepout[1], pins_high + 0.6, body[1])
    step = 0.25
    for layer in BLOCKED_LAYERS:
        boxes = [box[1:] for box in blockages if box[0] == layer]
        gaps = 0
        y = keepout[1] + step / 2
        while y < keepout[3]:
            x = keepout[0] + step / 2
            while x < keepout[2]:
                in_opening = layer in ("M3", "M4") and opening[0] <= x <= opening[2] and y <= opening[3]
                in_body = body[0] < x < body[2] and body[1] < y < body[3]
                if not in_opening and not in_body and not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                    gaps += 1
                x += step
            y += step
        check.expect(gaps == 0, f"routing blockage on {layer} over body and keep-out"
                     + (f" ({gaps} points of {step} um uncovered)" if gaps else ""))

    wires = foreign_wires(def_text, keepout, design["units"])
    if wires is None:
        print(f"  note  no routed wires yet: foreign wires on {'-'.join(BLOCKED_LAYERS[::3])} "
              "over the keep-out not checked")
    else:
        check.expect(not wires, f"no foreign wire on M1 to M4 over the keep-out ({len(wires)} found"
                     + (f": {' '.join(wires[:3])}" if wires else "") + ")")


def foreign_wires(def_text, keepout, units):
    """Nets other than the sensor's own whose routed segments on M1 to M4 enter the keep-out."""
    section = physical.section_text(def_text, "NETS")
    if "ROUTED" not in section:
        return None
    found = []
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "ROUTED" not in entry:
            continue
        if "u_sensor" in entry.split("+")[0]:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M[1-4]) ((?:\( [^)]* \) ?)+)", entry):
            coordinates = []
            last = [None, None]
            for point in re.findall(r"\( ([^)]*) \)", points):
                values = point.split()
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                last = [x, y]
                coordinates.append((x, y))
            xs = [point[0] for point in coordinates]
            ys = [point[1] for point in coordinates]
            if overlaps((min(xs), min(ys), max(xs), max(ys)), keepout):
                found.append(words[1])
                break
    return found


def check_pins(check, design, settings, floorplan):
    die = design["die"]
    spine = floorplan["spine"]
    middle = (spine[1] + spine[3]) / 2
    half_span = settings["east_pin_span"] / 2 + 1.0
    channel = floorplan["channel"]
    layers = {"left": settings["west_pin_layers"], "right": settings["east_pin_layers"],
              "bottom": settings["south_pin_layers"]}
    signal = [pin for pin in design["pins"] if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")]
    wrong = {}
    for pin in signal:
        edge = next((side for pattern, side in EDGE_OF_PORT if pattern.match(pin["name"])), None)
        if edge is None or "x" not in pin:
            wrong.setdefault("unplanned or unplaced", []).append(pin["name"])
            continue
        box = (pin["x"] + pin["shape"][0], pin["y"] + pin["shape"][1],
               pin["x"] + pin["shape"][2], pin["y"] + pin["shape"][3])
        if edge == "left":
            right_place = abs(box[0] - die[0]) < 1e-3 and spine[1] <= pin["y"] <= spine[3]
        elif edge == "right":
            right_place = abs(box[2] - die[2]) < 1e-3 and abs(pin["y"] - middle) <= half_span
        else:
            right_place = abs(box[1] - die[1]) < 1e-3 and channel[0] <= pin["x"] <= channel[1]
        if not right_place:
            wrong.setdefault(f"off their {edge} span", []).append(pin["name"])
        if set(pin["layers"]) - set(layers[edge]):
            wrong.setdefault(f"not on {'/'.join(layers[edge])}", []).append(pin["name"])
    check.expect(not wrong, f"all {len(signal)} signal pins on their edge span and layers"
                 + "".join(f"; {len(names)} {reason} ({' '.join(names[:3])})" for reason, names in wrong.items()))


def check_layers(check, settings, def_text):
    top = settings["max_signal_layer"]
    check.expect(check_floorplan.layer_index(top) <= check_floorplan.layer_index("M7")
                 and check_floorplan.layer_index(settings["max_clock_layer"]) <= check_floorplan.layer_index("M7"),
                 f"signal and clock layers end at {top} and {settings['max_clock_layer']}, not above M7")
    nets = physical.section_text(def_text, "NETS")
    above = sorted(set(re.findall(r"\b(M8|M9|Pad)\b", nets)))
    check.expect(not above, "no signal wire or via above M7" + (f": {above}" if above else ""))
    special = physical.section_text(def_text, "SPECIALNETS")
    upper_nets = set()
    for entry in special.split(";"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-" and re.search(r"\b(M8|M9)\b", entry):
            upper_nets.add(words[1])
    check.expect(upper_nets and upper_nets <= SUPPLY_NETS,
                 f"M8 and M9 carry only supplies ({' '.join(sorted(upper_nets)) or 'nothing'})")


def supply_segments(def_text, units, layer):
    """Returns {net: [(x0, y0, x1, y1)]} of the special wires of each net on one layer, in um."""
    section = physical.section_text(def_text, "SPECIALNETS")
    found = {}
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            half = int(width) / 2
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            found.setdefault(words[1], []).append(tuple(value / units for value in box))
    return found


def check_sources(check, def_text, units, sources_path):
    """Every feed point that sign-off is given lies on an M9 wire of its own net."""
    segments = supply_segments(def_text, units, "M9")
    pattern = re.compile(r"^sources\.(\S+) = (.*)$")
    with open(sources_path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            net = match.group(1)
            points = re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', match.group(2))
            off = [(float(x), float(y)) for x, y in points
                   if not any(box[0] <= float(x) <= box[2] and box[1] <= float(y) <= box[3]
                              for box in segments.get(net, []))]
            check.expect(points and not off, f"{len(points)} {net} feed points on its M9 wires"
                         + (f"; {len(off)} off them, first at {off[0]}" if off else ""))


def row_fill(components, rows, lefs):
    """Standard cells over the rows, which leave out macros and their halos: (fill, cell area, row area)."""
    used = 0.0
    for component in components:
        master = component["master"]
        if check_floorplan.FILL_MASTERS.match(master) or lefs[master][2].startswith("BLOCK"):
            continue
        width, height, _ = lefs[master]
        used += width * height
    area = sum(row[3] * row[5] * physical.ROW_HEIGHT for row in rows)
    return (used / area if area else 1.0), used, area


def check_utilization(check, design, lefs, settings, boxes):
    die = design["die"]
    utilization, used, rows = row_fill(design["components"], design["rows"], lefs)
    limit = settings["place_density"]
    check.expect(utilization <= limit,
                 f"top cells fill {100 * utilization:.1f} % of the {rows:.0f} um2 of rows "
                 f"(at most the placement density {100 * limit:.0f} %)")
    blocks = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"  info  blocks {blocks:.0f} um2, cells {used:.0f} um2, die {area:.0f} um2, "
          f"{100 * (blocks + used) / area:.1f} % of the die")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the top")
    parser.add_argument("--sources", help="the bumps as sign-off's feed points (default: beside floorplan.json)")
    args = parser.parse_args()

    settings = physical.read_settings(os.path.join(FLOW_DIR, LEVEL, "settings.tcl"))
    lefs = lef_sizes(settings)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    def_text = open(args.def_file).read()
    design = physical.read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"]} - set(lefs))
    if unknown:
        sys.exit(f"check_floorplan_top: no LEF for {' '.join(unknown)}")
    blockages = read_blockages(def_text, design["units"])

    check = check_floorplan.Checker()
    print(f"{args.def_file} against the top's floorplan targets")
    check_outline(check, design, floorplan)
    boxes = check_blocks(check, design, lefs, floorplan)
    check_sensor(check, design, lefs, floorplan, blockages, def_text)
    check_pins(check, design, settings, floorplan)
    check_layers(check, settings, def_text)
    sources = args.sources or args.floorplan.replace(".json", "_power_sources.toml")
    if os.path.isfile(sources):
        check_sources(check, def_text, design["units"], sources)
    else:
        check.expect(False, f"feed points {sources} exist")
    check_utilization(check, design, lefs, settings, boxes)
    check_floorplan.check_scan(check, design, lefs, settings)
    unplaced = [component["name"] for component in design["components"] if component["status"] is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    if check.failures:
        print(f"check_floorplan_top: {len(check.failures)} failed")
        sys.exit(1)
    print("check_floorplan_top: all passed")


if __name__ == "__main__":
    main()
