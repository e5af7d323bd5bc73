#!/usr/bin/env python3
"""Counts the global routes that cross the spine at the sensor and at the easternmost memory
column, per horizontal layer, against the tracks that are free there."""

import argparse
import json
import os
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

import physical  # noqa: E402

HORIZONTAL = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
SENSOR_BLOCKED = ("M2", "M4")
MEMORY_BLOCKED = ("M2", "M4")


def read_guides(path):
    """Returns {net: [(layer, x0, y0, x1, y1)]} in database units."""
    guides = {}
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
                guides[net] = []
            elif len(words) == 5 and net:
                guides[net].append((words[4], *map(int, words[:4])))
    return guides


def strap_span(settings, layer, low, high):
    """Length of the span that the main grid's straps on a layer take, with a track of margin."""
    key = layer.lower()
    if f"{key}_strap_pitch" not in settings:
        return 0.0
    share = 2 * (settings[f"{key}_strap_width"] + 2 * HORIZONTAL[layer]) / settings[f"{key}_strap_pitch"]
    return share * (high - low)


def cut(name, x, floorplan, settings, guides, units, blocked_span, blocked_layers):
    spine = floorplan["spine"]
    low, high = spine[1], spine[3]
    rows = []
    for layer, pitch in HORIZONTAL.items():
        nets = set()
        for net, boxes in guides.items():
            for box_layer, x0, y0, x1, y1 in boxes:
                if box_layer == layer and x0 / units < x < x1 / units and low < (y0 + y1) / 2 / units < high:
                    nets.add(net)
                    break
        tracks = (high - low) / pitch
        if layer in blocked_layers:
            tracks -= (blocked_span[1] - blocked_span[0]) / pitch
        if layer == "M6" and name != "memory column 2":
            tracks -= strap_span(settings, layer, low, high) / pitch
        rows.append((layer, len(nets), int(tracks)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    settings = physical.read_settings(os.path.join(FLOW_DIR, "dmap", "settings.tcl"))
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    guides = read_guides(args.guides)
    if not guides:
        sys.exit(f"cuts: no guides in {args.guides}")

    keepout = floorplan["keepout_box"]
    sensor_x = (keepout[0] + keepout[2]) / 2
    column = [memory for memory in floorplan["memories"] if memory["column"] == 2]
    width, height = floorplan["memory_size"]
    column_x = column[0]["x"] + width / 2
    column_span = (min(memory["y"] for memory in column), max(memory["y"] for memory in column) + height)
    cuts = [
        ("sensor", sensor_x, (keepout[1], keepout[3]), SENSOR_BLOCKED),
        ("memory column 2", column_x, column_span, MEMORY_BLOCKED),
    ]
    print(f"{'cut':<16} {'x um':>8} {'layer':>5} {'nets':>6} {'tracks':>7} {'use':>6}")
    total = {}
    for name, x, span, layers in cuts:
        for layer, nets, tracks in cut(name, x, floorplan, settings, guides, args.units, span, layers):
            share = nets / tracks if tracks else float("inf")
            print(f"{name:<16} {x:8.2f} {layer:>5} {nets:6d} {tracks:7d} {100 * share:5.1f}%")
            total.setdefault(name, [0, 0])
            total[name][0] += nets
            total[name][1] += tracks
    for name, (nets, tracks) in total.items():
        print(f"{name:<16} all horizontal layers: {nets} nets on {tracks} tracks ({100 * nets / tracks:.1f} %)")


if __name__ == "__main__":
    main()
