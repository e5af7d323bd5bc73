#!/usr/bin/env python3
"""Writes an outline LEF and a Liberty of pins of the slice, from its floorplan and pin table.

The top starts on these until the slice flow writes its own views. Pins and the M6 supply
straps follow the slice settings, and M1 to M6 are blocked over the body. The Liberty has
no arcs, so paths into and out of the slices are not timed on it.
"""

import argparse
import csv
import json
import os
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402

PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}


def supply_straps(settings, core):
    """Horizontal M6 straps across the core: ground first, then power, as the grid draws them."""
    pitch = settings["m6_strap_pitch"]
    width = settings["m6_strap_width"]
    position = core["ly"] + settings["m6_strap_offset"]
    straps = {"VSS": [], "VDD": []}
    while position + pitch / 2 + width <= core["uy"]:
        straps["VSS"].append((core["lx"], position, core["ux"], position + width))
        low = position + pitch / 2
        straps["VDD"].append((core["lx"], low, core["ux"], low + width))
        position += pitch
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="the slice's floorplan.json")
    parser.add_argument("--pins", required=True, help="the slice's pins.csv")
    parser.add_argument("--netlist", required=True, help="the slice's netlist, for the pin directions")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "dmap_slice", "settings.tcl"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    settings = physical.read_settings(args.settings)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    die = floorplan["die"]
    core = floorplan["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    length = settings["pin_length"]
    with open(args.pins) as handle:
        pins = list(csv.DictReader(handle))
    if not pins:
        sys.exit(f"slice_outline: no pins in {args.pins}")

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO dmap_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
    ]
    directions = {name: direction.upper() for direction, name in physical.read_ports(args.netlist, "dmap_slice")}
    unknown = [pin["port"] for pin in pins if pin["port"] not in directions]
    if unknown:
        sys.exit(f"slice_outline: pins not in {args.netlist}: {' '.join(unknown[:5])}")
    for pin in pins:
        name = pin["port"]
        direction = directions[name]
        x, y = float(pin["x_um"]), float(pin["y_um"])
        half = PIN_WIDTH[pin["layer"]] / 2
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {pin['layer']} ;",
            f"        RECT {x - half:.3f} {y - length / 2:.3f} {x + half:.3f} {y + length / 2:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    straps = supply_straps(settings, core)
    pin_layers = {pin["layer"] for pin in pins}
    for net, rectangles in straps.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rectangles]
        lines += ["    END", f"  END {net}"]

    # The body is taken on M1 to M6: the pin layer leaves the pins' strip free, M6 its straps
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        low = length if layer in pin_layers else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT 0 {low:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    edges = sorted(rectangle[1:4:2] for rectangles in straps.values() for rectangle in rectangles)
    low = 0.0
    for bottom, top in edges:
        lines += [f"      RECT 0 {low:.3f} {width:.3f} {bottom - 0.064:.3f} ;"]
        low = top + 0.064
    lines += [f"      RECT 0 {low:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END dmap_slice", "END LIBRARY", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.lef)), exist_ok=True)
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))

    library = [
        "library (dmap_slice_outline) {",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  nom_process : 1 ;",
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100 ;",
        "  cell (dmap_slice) {",
        f"    area : {width * height:.3f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
    ]
    for pin in pins:
        name = pin["port"]
        if directions[name] == "INPUT":
            clock = " clock : true ;" if name == "clk" else ""
            library.append(f"    pin ({name}) {{ direction : input ; capacitance : 1.0 ;{clock} }}")
        else:
            library.append(f"    pin ({name}) {{ direction : output ; }}")
    library += ["  }", "}", ""]
    with open(args.lib, "w") as handle:
        handle.write("\n".join(library))
    print(f"slice_outline: {width:.3f} x {height:.3f} um, {len(pins)} pins, written to {args.lef} and {args.lib}")


if __name__ == "__main__":
    main()
