#!/usr/bin/env python3
"""Cuts the slice abstract's M6 supply pins into landing segments under the top's M7 straps.

Sign-off takes a block pin's current at the middle of the pin, so each segment's middle is
a point where the top lands a via stack. The same points feed the slice's own IR-drop run.
"""

import argparse
import os
import re
import sys
import tomllib

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402

SEGMENT_LENGTH = 1.0
SUPPLIES = ("VDD", "VSS")


def top_plan(slice_width, slice_height):
    top = physical.load_level_module(FLOW_DIR, "dmap")
    settings = physical.read_settings(os.path.join(FLOW_DIR, "dmap", "settings.tcl"))
    kit = physical.platform_dir()
    lefs = physical.read_lef_macros([os.path.join(kit, "lef", f"{top.REORDER}.lef"),
                                     os.path.join(os.path.dirname(FLOW_DIR), "views", "ondie_sensor.lef")])
    lefs[top.SLICE] = (slice_width, slice_height, "BLOCK")
    settings["slice_lef"] = "slice abstract"
    geometry = top.plan(settings, lefs)
    return top, settings, geometry


def cut_pins(lines, landings):
    """Returns the LEF lines with each M6 rectangle of VDD and VSS replaced by its segments."""
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    out = []
    segments = {net: [] for net in SUPPLIES}
    net = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in SUPPLIES else None
        elif words[:1] == ["END"] and net and words[1:2] == [net]:
            net = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = rect.match(line)
        if not (net and match):
            out.append(line)
            continue
        if layer != "M6":
            sys.exit(f"landings: {net} has a pin shape on {layer}, not M6")
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        half = SEGMENT_LENGTH / 2
        inside = [x for x in landings[net] if x0 <= x - half and x + half <= x1]
        if not inside:
            sys.exit(f"landings: no landing falls on the {net} strap at y {y0:.3f}")
        for x in inside:
            out.append(f"{indent}RECT {x - half:.3f} {y0:.3f} {x + half:.3f} {y1:.3f} ;\n")
            segments[net].append((x, round((y0 + y1) / 2, 4)))
    return out, segments


def compare(sources_path, config_path):
    """Whether the sign-off configuration feeds the slice at exactly the landing points."""
    with open(sources_path, "rb") as handle:
        built = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle).get("power", {}).get("sources", {})
    failed = False
    for net in SUPPLIES:
        want = sorted(tuple(point) for point in built.get(net, []))
        have = sorted(tuple(point) for point in config.get(net, []))
        if not want:
            print(f"landings: no {net} landings in {sources_path}")
            failed = True
        elif want != have:
            missing = len(set(want) - set(have))
            extra = len(set(have) - set(want))
            print(f"landings: {net} feed points of {config_path} differ from the landings "
                  f"({missing} missing, {extra} extra)")
            failed = True
        else:
            print(f"landings: {net} fed at its {len(want)} landing points")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="the slice abstract as written from the routed database")
    parser.add_argument("--out", help="the abstract with landing segments")
    parser.add_argument("--sources", required=True, help="the landing points as sign-off's [power] feed points")
    parser.add_argument("--compare", metavar="TOML",
                        help="only compare the landing points with a sign-off configuration's feed points")
    args = parser.parse_args()
    if args.compare:
        sys.exit(compare(args.sources, args.compare))
    if not (args.lef and args.out):
        parser.error("--lef and --out are needed unless --compare is given")

    with open(args.lef) as handle:
        lines = handle.readlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size:
        sys.exit(f"landings: no SIZE in {args.lef}")
    slice_width, slice_height = float(size[1]), float(size[3])

    top, settings, geometry = top_plan(slice_width, slice_height)
    grid = top.landing_grid(settings, geometry)
    margin = physical.read_settings(os.path.join(FLOW_DIR, "dmap_slice", "settings.tcl"))["core_margin"]
    landings = top.slice_landings(grid, slice_width, margin, SEGMENT_LENGTH)
    lines, segments = cut_pins(lines, landings)
    for net in SUPPLIES:
        if not segments[net]:
            sys.exit(f"landings: no {net} pin in {args.lef}")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    with open(args.sources, "w") as handle:
        handle.write("[power]\n")
        for net in SUPPLIES:
            text = ", ".join(f'["M6", {x}, {y}]' for x, y in segments[net])
            handle.write(f"sources.{net} = [{text}]\n")
    counts = ", ".join(f"{len(segments[net])} {net}" for net in SUPPLIES)
    print(f"landings: M7 pitch {grid['pitch']} um, first power strap {grid['slice_offset']} um "
          f"from the slice's west edge; {counts} segments")


if __name__ == "__main__":
    main()
