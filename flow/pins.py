#!/usr/bin/env python3
"""Places the ports of a level on routing tracks by the level's own pin plan."""

import argparse
import csv
import json
import os
import sys

import physical

MIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
EDGE_LAYER_DIRECTION = {"bottom": "vertical", "top": "vertical", "left": "horizontal", "right": "horizontal"}


def strap_keepouts(settings, layer, core, axis):
    """Intervals along the edge that the power straps of this layer cover, with a track of margin."""
    key = layer.lower()
    if f"{key}_strap_pitch" not in settings:
        return []
    pitch = settings[f"{key}_strap_pitch"]
    width = settings[f"{key}_strap_width"]
    offset = settings[f"{key}_strap_offset"]
    start = core["lx"] if axis == "x" else core["ly"]
    end = core["ux"] if axis == "x" else core["uy"]
    margin = physical.TRACKS[layer][1]
    keepouts = []
    position = start + offset
    while position < end:
        for shift in (0.0, pitch / 2):
            low = position + shift
            keepouts.append((low - margin, low + width + margin))
        position += pitch
    return keepouts


def tracks_between(layer, low, high, keepouts):
    offset, pitch = physical.TRACKS[layer]
    index = int((low - offset) / pitch) + 1
    tracks = []
    while offset + index * pitch <= high:
        position = round(offset + index * pitch, 4)
        if not any(start <= position <= end for start, end in keepouts):
            tracks.append(position)
        index += 1
    return tracks


def spread(names, tracks, min_tracks):
    """Picks evenly spaced tracks for the names, at least min_tracks apart."""
    if len(names) == 1:
        middle = (tracks[0] + tracks[-1]) / 2
        return [min(tracks, key=lambda track: abs(track - middle))]
    if (len(tracks) - 1) < (len(names) - 1) * min_tracks:
        raise ValueError(f"{len(names)} pins need {(len(names) - 1) * min_tracks + 1} tracks, "
                         f"{len(tracks)} are free")
    step = (len(tracks) - 1) / (len(names) - 1)
    return [tracks[round(index * step)] for index in range(len(names))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--out", required=True, help="output path without extension")
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    layout = physical.load_level_module(flow_dir, args.level)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    die = floorplan["die"]
    core = floorplan["core"]
    ports = physical.read_ports(args.netlist, settings["design"])
    if not ports:
        sys.exit(f"pins: no ports of {settings['design']} in {args.netlist}")

    layers = settings["pin_layers"]
    if isinstance(layers, str):
        layers = [layers]
    length = settings["pin_length"]
    margin = settings["pin_end_margin"]
    rows = []
    for edge, start, end, names in layout.pin_groups(ports):
        if EDGE_LAYER_DIRECTION[edge] == "vertical":
            axis, low_edge, high_edge = "x", die[0], die[2]
        else:
            axis, low_edge, high_edge = "y", die[1], die[3]
        usable = high_edge - low_edge - 2 * margin
        low = low_edge + margin + start * usable
        high = low_edge + margin + end * usable
        for index, layer in enumerate(layers):
            if (layer in physical.VERTICAL_LAYERS) != (EDGE_LAYER_DIRECTION[edge] == "vertical"):
                sys.exit(f"pins: layer {layer} does not run across the {edge} edge")
            share = names[index::len(layers)]
            if not share:
                continue
            if start == end:
                pitch = physical.TRACKS[layer][1]
                low, high = low - 4 * pitch, high + 4 * pitch
            tracks = tracks_between(layer, low, high, strap_keepouts(settings, layer, core, axis))
            try:
                chosen = spread(share, tracks, settings["pin_min_tracks"])
            except ValueError as error:
                sys.exit(f"pins: {edge} edge, {layer}: {error}")
            for name, position in zip(share, chosen):
                if edge == "bottom":
                    x, y = position, die[1] + length / 2
                elif edge == "top":
                    x, y = position, die[3] - length / 2
                elif edge == "left":
                    x, y = die[0] + length / 2, position
                else:
                    x, y = die[2] - length / 2, position
                rows.append((name, edge, layer, round(x, 4), round(y, 4)))

    with open(args.out + ".tcl", "w") as handle:
        for name, edge, layer, x, y in rows:
            size = (MIN_WIDTH[layer], length) if edge in ("bottom", "top") else (length, MIN_WIDTH[layer])
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{size[0]} {size[1]}}}\n")
    with open(args.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "edge", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    print(f"pins: {len(rows)} pins placed for {args.level}")


if __name__ == "__main__":
    main()
