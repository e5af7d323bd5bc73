#!/usr/bin/env python3
"""Holds a placed DEF and the level's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

import physical
import spare_cells

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def core_box(rows):
    low_x = min(row[1] for row in rows)
    low_y = min(row[2] for row in rows)
    high_x = max(row[1] + row[3] * row[5] for row in rows)
    high_y = max(row[2] for row in rows) + physical.ROW_HEIGHT
    return low_x, low_y, high_x, high_y


def placed_box(component, lefs):
    width, height, _ = lefs[component["master"]]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_utilization(components, rows, lefs):
    """Cells, taps and macros over the core, as sign-off counts them."""
    core = core_box(rows)
    used = 0.0
    for component in components:
        if FILL_MASTERS.match(component["master"]):
            continue
        width, height, _ = lefs[component["master"]]
        used += width * height
    return used / ((core[2] - core[0]) * (core[3] - core[1])), core


def check_utilization(check, design, lefs, settings):
    utilization, core = core_utilization(design["components"], design["rows"], lefs)
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {100 * utilization:.1f} % within {100 * target:.0f} +- {100 * tolerance:.0f} %"
                 f" (core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)")
    return core


def check_pins(check, design, settings):
    die = design["die"]
    edge = settings["pin_edge"]
    layers = settings["pin_layers"] if isinstance(settings["pin_layers"], list) else [settings["pin_layers"]]
    signal = [pin for pin in design["pins"] if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")]
    off_edge = []
    for pin in signal:
        if "x" not in pin:
            off_edge.append(pin["name"])
            continue
        y_low = pin["y"] + pin["shape"][1]
        y_high = pin["y"] + pin["shape"][3]
        x_low = pin["x"] + pin["shape"][0]
        x_high = pin["x"] + pin["shape"][2]
        touches = {"bottom": abs(y_low - die[1]) < 1e-3, "top": abs(y_high - die[3]) < 1e-3,
                   "left": abs(x_low - die[0]) < 1e-3, "right": abs(x_high - die[2]) < 1e-3}
        if not touches[edge]:
            off_edge.append(pin["name"])
    check.expect(not off_edge, f"all {len(signal)} signal pins on the {edge} edge"
                 + (f"; off it: {' '.join(off_edge[:5])}" if off_edge else ""))
    wrong_layer = [pin["name"] for pin in signal if set(pin["layers"]) - set(layers)]
    check.expect(not wrong_layer, f"pins on {' '.join(layers)}"
                 + (f"; others: {' '.join(wrong_layer[:5])}" if wrong_layer else ""))
    positions = sorted((pin["x"], pin["y"], tuple(pin["layers"])) for pin in signal if "x" in pin)
    clashes = sum(1 for first, second in zip(positions, positions[1:]) if first == second)
    check.expect(clashes == 0, f"no two pins on one spot ({clashes} found)")
    clock = [pin for pin in signal if pin["name"] == "clk"]
    if clock and edge in ("bottom", "top"):
        middle = (die[0] + die[2]) / 2
        check.expect(abs(clock[0]["x"] - middle) <= 0.02 * (die[2] - die[0]),
                     f"clk at {clock[0]['x']:.2f} um, within 2 % of the edge's middle ({middle:.2f} um)")


def check_macros(check, design, lefs, settings, layout, core):
    macros = [component for component in design["components"]
              if lefs[component["master"]][2].startswith("BLOCK")]
    core_dict = {"lx": core[0], "ly": core[1], "ux": core[2], "uy": core[3]}
    plan = layout.macro_plan(core_dict, lefs, settings)
    boxes = []
    for macro in macros:
        orient = DEF_ORIENT.get(macro["orient"], macro["orient"])
        roles = [entry for entry in plan if entry[1] == macro["master"] and re.search(entry[0], macro["name"])]
        check.expect(len(roles) == 1 and roles[0][4] == orient,
                     f"{macro['name']} is {orient}" + (f", plan {roles[0][4]}" if len(roles) == 1 else ", no plan"))
        check.expect(macro["status"] == "FIXED", f"{macro['name']} is fixed ({macro['status']})")
        box = placed_box(macro, lefs)
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 \
            and box[3] <= core[3] + 0.3
        check.expect(inside, f"{macro['name']} inside the core")
        on_tracks = abs(box[1] / 0.048 - round(box[1] / 0.048)) < 1e-6
        check.expect(on_tracks, f"{macro['name']} pins on M4 tracks (y {box[1]:.3f} um)")
        boxes.append((macro["name"], box))
    overlaps = [(first[0], second[0]) for index, first in enumerate(boxes) for second in boxes[index + 1:]
                if first[1][0] < second[1][2] and second[1][0] < first[1][2]
                and first[1][1] < second[1][3] and second[1][1] < first[1][3]]
    check.expect(not overlaps, f"{len(boxes)} macros overlap nothing" + (f": {overlaps[:2]}" if overlaps else ""))

    halo = settings["macro_halo"] - 0.01
    intruders = 0
    for component in design["components"]:
        if lefs[component["master"]][2].startswith("BLOCK") or component.get("x") is None:
            continue
        cell = placed_box(component, lefs)
        for _, box in boxes:
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo \
                    and box[1] - halo < cell[3]:
                intruders += 1
                break
    check.expect(intruders == 0, f"no cell within the {settings['macro_halo']} um macro halo ({intruders} found)")


def check_layers(check, design, settings, def_text):
    top = settings["max_signal_layer"]
    check.expect(layer_index(settings["max_clock_layer"]) <= layer_index(top),
                 f"clock layers end at {settings['max_clock_layer']}, not above {top}")
    check.expect(layer_index(top) <= layer_index("M6"), f"signal layers end at {top}, not above M6")
    used = set(re.findall(r"\b(M[1-9])\b", def_text.split("NETS", 1)[-1]))
    above = sorted(layer for layer in used if layer_index(layer) > layer_index("M6"))
    check.expect(not above, "no wire, via or pin above M6" + (f": {above}" if above else ""))


def check_scan(check, design, lefs, settings):
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    masters = {component["name"]: component["master"] for component in design["components"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spares = spare_cells.find_spares(design, spare_cells.pin_directions(settings), settings)
    idle = spare_cells.idle_spares(spares) & scan_flops
    on_chain = set()
    chained = {}

    def reach(net):
        """Nets that a net drives through buffers and inverters, itself first."""
        found = [net]
        for current in found:
            for inst, pin in nets.get(current, []):
                if pin == "A" and masters.get(inst, "").startswith(("BUF", "HB", "INV")) and (inst, "Y") in pin_net \
                        and pin_net[(inst, "Y")] not in found:
                    found.append(pin_net[(inst, "Y")])
        return found

    for clock, ports in zip(settings["scan_chains"][0::2], settings["scan_chains"][1::2]):
        for index in ports:
            net = pin_net.get(("PIN", f"scan_in[{index}]"))
            length = 0
            seen = set()
            ends = False
            while net is not None:
                reached = reach(net)
                following = [inst for current in reached for inst, pin in nets[current]
                             if pin == "SI" and inst not in seen]
                if not following:
                    ends = any(("PIN", f"scan_out[{index}]") in nets[current] for current in reached)
                    break
                inst = following[0]
                seen.add(inst)
                length += 1
                net = pin_net.get((inst, "QN"))
            check.expect(ends and length > 0, f"chain {index} ({clock}) runs from scan_in to scan_out "
                         f"through {length} flops")
            on_chain |= seen
            chained.setdefault(clock, set()).update(seen)
    missed = scan_flops - on_chain - idle
    check.expect(not missed, f"all {len(scan_flops) - len(idle)} scan flops on a chain"
                 + (f", {len(idle)} unused spare flops aside" if idle else "")
                 + (f"; off: {' '.join(sorted(missed)[:3])}" if missed else ""))
    for clock, flops in chained.items():
        roots = clock_roots(design, flops)
        check.expect(roots == {clock}, f"chains of {clock} hold only its flops (roots: {' '.join(sorted(roots))})")


def clock_roots(design, flops):
    """Follows each flop's clock back through buffers, inverters and gates to a port."""
    nets = design["nets"]
    drivers = {}
    outputs = {"Y", "GCLK", "QN", "Q", "rdata_out"}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in outputs:
                drivers[net] = (inst, pin)
            elif inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    roots = set()
    for flop in flops:
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                roots.add("unconnected")
                break
            inst, pin = drivers[net]
            if inst == "PIN":
                roots.add(pin)
                break
            source = "CLK" if pin == "GCLK" else "A"
            net = pin_net.get((inst, source))
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    layout = physical.load_level_module(flow_dir, args.level)
    kit = physical.platform_dir()
    lefs = physical.read_lef_macros([os.path.join(kit, path)
                                     for path in physical.KIT_LEFS + settings["extra_lefs"]])
    design = physical.read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"]} - set(lefs))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown)}")

    check = Checker()
    print(f"{args.def_file} against the settings of {args.level}")
    core = check_utilization(check, design, lefs, settings)
    check_pins(check, design, settings)
    check_macros(check, design, lefs, settings, layout, core)
    check_layers(check, design, settings, open(args.def_file).read())
    check_scan(check, design, lefs, settings)
    unplaced = [component["name"] for component in design["components"] if component["status"] is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
