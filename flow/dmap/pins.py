#!/usr/bin/env python3
"""Places the top's ports on the west, east and south edges by the top's pin plan."""

import argparse
import csv
import json
import os
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402

MIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
SLICES = 4


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def east_order():
    """South to north: slice 3 beside its own edge, slice 1, the strobes, slice 0, slice 2.

    Within a slice the dimensions go in order, each with its amplitude, sign and posterior bits
    together, so that a dimension's east registers sit next to each other.
    """
    groups = {}
    for index in range(SLICES):
        names = []
        for dimension in range(16):
            amp = 192 * index + 12 * dimension
            sign = 96 * index + 6 * dimension
            names += bits("amp_llr", amp, amp + 11)
            names += bits("sign_llr", sign, sign + 5)
            names += bits("post_llr", amp, amp + 11)
        groups[index] = names
    strobes = ["amp_valid", "amp_frame_start", "sign_valid", "sign_frame_start",
               "post_valid", "post_frame_start"]
    return groups[3] + groups[1] + strobes + groups[0] + groups[2]


def west_order():
    """South to north: south slices' samples, the strobes, north slices' samples."""
    def samples(index):
        return bits("sym_data", 128 * index, 128 * index + 127)
    return samples(1) + samples(3) + ["sym_valid", "sym_frame_start"] + samples(2) + samples(0)


def south_order():
    """West to east: the west slices' scan, ring, clocks and resets around clk, then the rest."""
    west = bits("scan_in", 0, 7) + bits("scan_out", 0, 7) + bits("scan_in", 8, 15) + bits("scan_out", 8, 15)
    west += bits("ring_in_data", 0, 7) + ["ring_in_valid", "ring_clk", "ring_rst_n", "rst_n"]
    east = ["scan_en", "test_mode"] + bits("ring_out_data", 0, 7) + ["ring_out_valid"]
    east += bits("scan_in", 32, 40) + bits("scan_out", 32, 40)
    east += bits("scan_in", 16, 31) + bits("scan_out", 16, 31)
    return west, east


def tracks(layer, low, high, keepouts=()):
    offset, pitch = physical.TRACKS[layer]
    index = int((low - offset) / pitch) + 1
    found = []
    while offset + index * pitch <= high:
        position = round(offset + index * pitch, 4)
        if not any(start <= position <= end for start, end in keepouts):
            found.append(position)
        index += 1
    return found


def spread(names, free, min_tracks, where):
    if len(names) == 1:
        middle = (free[0] + free[-1]) / 2
        return [min(free, key=lambda track: abs(track - middle))]
    if (len(free) - 1) < (len(names) - 1) * min_tracks:
        sys.exit(f"pins: {where}: {len(names)} pins need {(len(names) - 1) * min_tracks + 1} "
                 f"tracks, {len(free)} are free")
    step = (len(free) - 1) / (len(names) - 1)
    return [free[round(index * step)] for index in range(len(names))]


def strap_keepouts(settings, layer, start, end):
    """Intervals taken by the grid's straps on a layer, with one track of margin."""
    key = layer.lower()
    if f"{key}_strap_pitch" not in settings:
        return []
    pitch = settings[f"{key}_strap_pitch"]
    width = settings[f"{key}_strap_width"]
    margin = physical.TRACKS[layer][1]
    position = start + settings.get(f"{key}_strap_offset", 0.0)
    found = []
    while position < end:
        for shift in (0.0, pitch / 2):
            found.append((position + shift - margin, position + shift + width + margin))
        position += pitch
    return found


def place_side(rows, names, edge, layers, low, high, settings, die, core):
    """Alternates the names over the layers and spreads each share over its free tracks."""
    length = settings["pin_length"]
    axis_start = core["lx"] if edge == "bottom" else core["ly"]
    axis_end = core["ux"] if edge == "bottom" else core["uy"]
    for index, layer in enumerate(layers):
        if (layer in physical.VERTICAL_LAYERS) != (edge == "bottom"):
            sys.exit(f"pins: layer {layer} does not run across the {edge} edge")
        share = names[index::len(layers)]
        free = tracks(layer, low, high, strap_keepouts(settings, layer, axis_start, axis_end))
        for name, position in zip(share, spread(share, free, settings["pin_min_tracks"],
                                                 f"{edge} edge, {layer}")):
            if edge == "bottom":
                x, y = position, die[1] + length / 2
            elif edge == "left":
                x, y = die[0] + length / 2, position
            else:
                x, y = die[2] - length / 2, position
            rows.append((name, edge, layer, round(x, 4), round(y, 4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--out", required=True, help="output path without extension")
    args = parser.parse_args()

    settings = physical.read_settings(os.path.join(FLOW_DIR, args.level, "settings.tcl"))
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    die = floorplan["die"]
    core = floorplan["core"]
    spine = floorplan["spine"]
    margin = settings["pin_end_margin"]
    ports = {name for _, name in physical.read_ports(args.netlist, settings["design"])}
    if not ports:
        sys.exit(f"pins: no ports of {settings['design']} in {args.netlist}")

    rows = []
    place_side(rows, west_order(), "left", settings["west_pin_layers"],
               spine[1] + margin, spine[3] - margin, settings, die, core)

    middle = (spine[1] + spine[3]) / 2
    half_span = settings["east_pin_span"] / 2
    place_side(rows, east_order(), "right", settings["east_pin_layers"],
               middle - half_span, middle + half_span, settings, die, core)

    # South channel: clk alone in its middle, the rest on both sides of it
    channel_low, channel_high = floorplan["channel"]
    channel_middle = (channel_low + channel_high) / 2
    clock_layer = settings["south_pin_layers"][0]
    clock_track = min(tracks(clock_layer, channel_low, channel_high),
                      key=lambda track: abs(track - channel_middle))
    rows.append(("clk", "bottom", clock_layer, clock_track, round(die[1] + settings["pin_length"] / 2, 4)))
    gap = 4 * physical.TRACKS[clock_layer][1]
    west, east = south_order()
    place_side(rows, west, "bottom", settings["south_pin_layers"],
               channel_low + margin / 2, clock_track - gap, settings, die, core)
    place_side(rows, east, "bottom", settings["south_pin_layers"],
               clock_track + gap, channel_high - margin / 2, settings, die, core)

    placed = [row[0] for row in rows]
    if len(set(placed)) != len(placed):
        sys.exit("pins: a port is placed twice")
    missing = sorted(ports - set(placed))
    extra = sorted(set(placed) - ports)
    if missing or extra:
        sys.exit(f"pins: not placed {missing[:8]}, not in the netlist {extra[:8]}")

    length = settings["pin_length"]
    with open(args.out + ".tcl", "w") as handle:
        for name, edge, layer, x, y in rows:
            size = (MIN_WIDTH[layer], length) if edge == "bottom" else (length, MIN_WIDTH[layer])
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{size[0]} {size[1]}}}\n")
    with open(args.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "edge", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    print(f"pins: {len(rows)} pins placed for {args.level}")


if __name__ == "__main__":
    main()
