#!/usr/bin/env python3
"""Writes the top's clock tap offsets from a routed clock table on sign-off's extraction.

The tree balance of the clock tree stage aims each tap's registers and each slice's
registers at the mean arrival on estimated wires. The offsets that this script writes
tell it how much farther each of them lay from the mean on the routed database, in
sign-off's extraction, so that the next build aims that much the other way.
"""

import argparse
import json
import sys

def measured(table):
    mean = table["means"]["clk"]
    found = {}
    for tap in table["taps"]:
        if tap["name"].startswith("ring_clk") or not tap["registers"].get("count"):
            continue
        found[tap["name"]] = tap["registers"]["mean"] - mean
    for block in table["slices"]:
        found[block["name"]] = block["registers"] - mean
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="clock table at SS")
    parser.add_argument("--fast", required=True, help="clock table at FF")
    parser.add_argument("--placed-slow", required=True, help="clock table at SS of the same build after the tree, on estimated wires")
    parser.add_argument("--placed-fast", required=True, help="clock table at FF of the same build after the tree, on estimated wires")
    parser.add_argument("--run", required=True, help="the run that the tables come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = []
    for path, corner in ((args.slow, "SS"), (args.fast, "FF"), (args.placed_slow, "SS"), (args.placed_fast, "FF")):
        with open(path) as handle:
            table = json.load(handle)
        if table.get("corner") != corner:
            print(f"clock_offsets: {path} is not a table at {corner}")
            return 2
        tables.append(measured(table))
    routed_slow, routed_fast, placed_slow, placed_fast = tables
    if not set(routed_slow) == set(routed_fast) == set(placed_slow) == set(placed_fast):
        print("clock_offsets: the tables name other taps")
        return 2
    slow_offsets = {name: routed_slow[name] - placed_slow[name] for name in routed_slow}
    fast_offsets = {name: routed_fast[name] - placed_fast[name] for name in routed_fast}

    lines = [
        "# Clock tap offsets in ps at SS and FF: how much farther each tap's registers and each",
        "# slice's registers lay from the top's mean arrival on the routed database, in sign-off's",
        "# extraction, than after the tree on estimated wires. Written by flow/clock_offsets.py",
        f"# from the clock tables of {args.run}; not edited by hand.",
    ]
    for name in sorted(slow_offsets):
        lines.append(f"set clock_offsets({name}) {{{slow_offsets[name]:.1f} {fast_offsets[name]:.1f}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock_offsets: {len(slow_offsets)} offsets written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
