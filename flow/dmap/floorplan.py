#!/usr/bin/env python3
"""Derives the top's die from the slice outline and places slices, memories and the sensor."""

import argparse
import json
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import physical  # noqa: E402
import layout  # noqa: E402


def lef_paths(settings):
    kit = physical.platform_dir()
    paths = [os.path.join(kit, path) for path in physical.KIT_LEFS]
    for path in settings["extra_lefs"]:
        if os.path.isfile(path):
            paths.append(path)
        elif os.path.isfile(os.path.join(kit, path)):
            paths.append(os.path.join(kit, path))
        else:
            sys.exit(f"floorplan: LEF {path} is missing")
    return paths


def netlist_macros(netlist, top, lefs):
    modules = physical.read_netlist(netlist)
    if top not in modules:
        sys.exit(f"floorplan: module {top} is not in {netlist}")
    cells = 0.0
    count = 0
    macros = {}
    for master, name in physical.flat_instances(modules, top):
        if master in (layout.SLICE, layout.REORDER, layout.SENSOR):
            macros.setdefault(master, []).append(name)
        elif master in lefs:
            width, height, _ = lefs[master]
            cells += width * height
            count += 1
        else:
            sys.exit(f"floorplan: no LEF for {master}")
    return cells, count, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="output path without extension")
    args = parser.parse_args()

    settings = physical.read_settings(os.path.join(FLOW_DIR, args.level, "settings.tcl"))
    lefs = physical.read_lef_macros(lef_paths(settings))
    geometry = layout.plan(settings, lefs)
    cells, count, macros = netlist_macros(args.netlist, settings["design"], lefs)

    # Every block by instance path, once
    places = []
    for index, place in geometry["slices"].items():
        places.append((f"^u_slice{index}$", layout.SLICE, place["x"], place["y"], place["orient"]))
    for memory in geometry["memories"]:
        places.append((f"col{memory['column']}.*buf{memory['buffer']}", layout.REORDER,
                       memory["x"], memory["y"], memory["orient"]))
    sensor = geometry["sensor"]
    places.append(("^u_sensor$", layout.SENSOR, sensor["x"], sensor["y"], sensor["orient"]))
    for pattern, master, *_ in places:
        matches = [name for name in macros.get(master, []) if re.search(pattern, name)]
        if len(matches) != 1:
            sys.exit(f"floorplan: {len(matches)} instances of {master} match {pattern}")
    total = sum(len(names) for names in macros.values())
    if total != len(places):
        sys.exit(f"floorplan: {total} blocks in the netlist, {len(places)} in the plan")

    # Free core for the top's own cells: core less slices, memories (with halo) and keep-out
    core = geometry["core"]
    core_area = (core["ux"] - core["lx"]) * (core["uy"] - core["ly"])
    slice_area = 4 * geometry["slice"]["width"] * geometry["slice"]["height"]
    halo = settings["memory_halo"]
    memory_width, memory_height = geometry["memory_size"]
    memory_area = 3 * (memory_width + 2 * halo) * (geometry["spine"][3] - geometry["spine"][1])
    box = geometry["keepout_box"]
    keepout_area = (box[2] - box[0]) * (box[3] - box[1])
    free_area = core_area - slice_area - memory_area - keepout_area

    # Span of the sensor's pins along its south edge, for the opening in its routing blockage
    sensor_lef = next(path for path in lef_paths(settings) if os.path.basename(path) == "ondie_sensor.lef")
    edges = [(rect[1], rect[3]) for shapes in physical.read_lef_pins(sensor_lef, layout.SENSOR).values()
             for rect in shapes]
    sensor_pin_span = [round(sensor["x"] + min(low for low, _ in edges), 4),
                       round(sensor["x"] + max(high for _, high in edges), 4)]

    power_bump, bump_list = layout.bumps(settings, geometry)
    landing = layout.landing_grid(settings, geometry)
    sources = layout.source_points(settings, bump_list)

    summary = dict(geometry)
    summary.update({
        "level": args.level,
        "netlist": args.netlist,
        "cells": count,
        "cell_area_um2": round(cells, 2),
        "free_area_um2": round(free_area, 2),
        "cell_utilization": round(cells / free_area, 4),
        "macros": [{"pattern": p, "master": m, "x": x, "y": y, "orient": o} for p, m, x, y, o in places],
        "sensor_pin_span": sensor_pin_span,
        "power_bump": power_bump,
        "landing_grid": landing,
        "bumps": [{"net": net, "x": x, "y": y} for net, x, y in bump_list],
    })
    with open(args.out + ".json", "w") as handle:
        json.dump(summary, handle, indent=2)

    spine = geometry["spine"]
    with open(args.out + ".tcl", "w") as handle:
        handle.write(f"set die_area {{{' '.join(str(value) for value in geometry['die'])}}}\n")
        handle.write(f"set core_area {{{core['lx']} {core['ly']} {core['ux']} {core['uy']}}}\n")
        handle.write("set macro_places {\n")
        for pattern, master, x, y, orient in places:
            handle.write(f"  {{{pattern} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")
        handle.write(f"set spine_box {{{' '.join(str(value) for value in spine)}}}\n")
        handle.write(f"set strip_box {{{geometry['strip'][0]} {core['ly']} {geometry['strip'][1]} {core['uy']}}}\n")
        handle.write(f"set sensor_box {{{' '.join(str(value) for value in geometry['sensor_box'])}}}\n")
        handle.write(f"set keepout_box {{{' '.join(str(value) for value in geometry['keepout_box'])}}}\n")
        columns = sorted({(memory["column"], memory["x"]) for memory in geometry["memories"]})
        handle.write("set memory_columns {\n")
        for column, x in columns:
            handle.write(f"  {{{x} {spine[1]} {round(x + memory_width, 4)} {spine[3]}}}\n")
        handle.write("}\n")
        handle.write("set memory_bodies {\n")
        for column, x in columns:
            bottoms = [memory["y"] for memory in geometry["memories"] if memory["column"] == column]
            handle.write(f"  {{{x} {min(bottoms)} {round(x + memory_width, 4)} "
                         f"{round(max(bottoms) + memory_height, 4)}}}\n")
        handle.write("}\n")
        handle.write(f"set power_bump {{{power_bump[0]} {power_bump[1]}}}\n")
        handle.write(f"set m7_landing_pitch {landing['pitch']}\n")
        handle.write(f"set m7_first_power_x {landing['first_power_x']}\n")
        sensor_bumps = " ".join(f"{{{x} {y}}}" for net, x, y in bump_list if net == "VDD_SNS")
        handle.write(f"set sensor_bumps {{{sensor_bumps}}}\n")
    with open(args.out + "_power_sources.toml", "w") as handle:
        handle.write("[power]\n")
        for net, points in sources.items():
            text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            handle.write(f"sources.{net} = [{text}]\n")

    print(f"floorplan: slice {geometry['slice']['width']} x {geometry['slice']['height']} um "
          f"from {geometry['outline_source']}")
    print(f"floorplan: width needed {geometry['width_needed']} um, height needed "
          f"{geometry['height_needed']} um, die {geometry['side']} x {geometry['side']} um")
    print(f"floorplan: spine {spine[3] - spine[1]:.2f} um tall, east strip "
          f"{geometry['strip'][1] - geometry['strip'][0]:.2f} um wide")
    print(f"floorplan: {count} cells, {cells:.1f} um2, {100 * cells / free_area:.1f} % of "
          f"{free_area:.0f} um2 free core; {len(bump_list)} bumps")


if __name__ == "__main__":
    main()
