#!/usr/bin/env python3
"""Sizes the core of a level by its own outline rule and places its macros by its own plan."""

import argparse
import json
import math
import os
import re
import sys

import physical


def cell_areas(netlist, top, lefs, swap_map):
    modules = physical.read_netlist(netlist)
    if top not in modules:
        sys.exit(f"floorplan: module {top} is not in {netlist}")
    swaps = dict(zip(swap_map[0::2], swap_map[1::2]))
    cells = 0.0
    count = 0
    swapped = 0
    macros = {}
    unknown = set()
    for master, name in physical.flat_instances(modules, top):
        if master not in lefs:
            unknown.add(master)
            continue
        width, height, kind = lefs[master]
        if kind.startswith("BLOCK"):
            macros.setdefault(master, []).append(name)
            continue
        base, _, flavor = master.partition("_ASAP7_75t_")
        if base in swaps:
            width, height, _ = lefs[f"{swaps[base]}_ASAP7_75t_{flavor}"]
            swapped += 1
        cells += width * height
        count += 1
    if unknown:
        sys.exit(f"floorplan: no LEF for {', '.join(sorted(unknown))}")
    return cells, count, swapped, macros


def tap_area(settings, lefs, width, height):
    tap_width, tap_height, _ = lefs[settings["tap_master"]]
    rows = height / physical.ROW_HEIGHT
    per_row = width / settings["tap_distance"] + 2
    return rows * per_row * tap_width * tap_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="output path without extension")
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    layout = physical.load_level_module(flow_dir, args.level)
    kit = physical.platform_dir()
    lef_paths = [os.path.join(kit, path) for path in physical.KIT_LEFS + settings["extra_lefs"]]
    lefs = physical.read_lef_macros(lef_paths)

    cells, count, swapped, macros = cell_areas(args.netlist, settings["design"], lefs,
                                                settings["scan_swap_map"])
    macro_area = sum(lefs[master][0] * lefs[master][1] * len(names) for master, names in macros.items())
    width, height = layout.outline(cells, macro_area, lefs, settings)
    rows = round(height / physical.ROW_HEIGHT)
    taps = tap_area(settings, lefs, width, height)
    margin = settings["core_margin"]
    core = {"lx": margin, "ly": margin, "ux": round(margin + width, 4), "uy": round(margin + height, 4)}
    die = [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)]

    places = layout.macro_plan(core, lefs, settings)
    for pattern, master, x, y, orient in places:
        matches = [name for name in macros.get(master, []) if re.search(pattern, name)]
        if len(matches) != 1:
            sys.exit(f"floorplan: {len(matches)} instances of {master} match {pattern}")
    planned = sum(1 for _ in places)
    total = sum(len(names) for names in macros.values())
    if planned != total:
        sys.exit(f"floorplan: {total} macros in the netlist, {planned} in the plan of {args.level}")

    utilization = (cells + macro_area + taps) / (width * height)
    expected = (cells * settings["area_growth"] + macro_area + taps) / (width * height)
    summary = {
        "level": args.level,
        "netlist": args.netlist,
        "cells": count,
        "scan_swapped": swapped,
        "cell_area_um2": round(cells, 2),
        "macro_area_um2": round(macro_area, 2),
        "tap_area_um2": round(taps, 2),
        "core": core,
        "die": die,
        "rows": rows,
        "utilization": round(utilization, 4),
        "expected_utilization": round(expected, 4),
        "macros": [{"pattern": p, "master": m, "x": x, "y": y, "orient": o} for p, m, x, y, o in places],
    }
    with open(args.out + ".json", "w") as handle:
        json.dump(summary, handle, indent=2)
    with open(args.out + ".tcl", "w") as handle:
        handle.write(f"set die_area {{{' '.join(str(value) for value in die)}}}\n")
        handle.write(f"set core_area {{{core['lx']} {core['ly']} {core['ux']} {core['uy']}}}\n")
        handle.write("set macro_places {\n")
        for pattern, master, x, y, orient in places:
            handle.write(f"  {{{pattern} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")
    print(f"floorplan: {count} cells ({swapped} scan swaps), {cells:.1f} um2 of cells, "
          f"{macro_area:.1f} um2 of macros, {taps:.1f} um2 of taps")
    print(f"floorplan: core {width} x {height} um ({rows} rows), die {die[2]} x {die[3]} um, "
          f"utilization {100 * utilization:.1f} % from the netlist, {100 * expected:.1f} % expected once placed")


if __name__ == "__main__":
    main()
