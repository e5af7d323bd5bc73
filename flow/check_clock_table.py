#!/usr/bin/env python3
"""Prints the top's clock arrival table and holds the port registers and the slices to the mean."""

import argparse
import json
import sys

CORNERS_CHECKED = ("SS", "FF")


def load(path):
    with open(path) as handle:
        table = json.load(handle)
    for key in ("corner", "means", "ports", "taps", "slices"):
        if key not in table:
            raise ValueError(f"{path}: no '{key}'")
    return table


def tap_rows(tables):
    corners = list(tables)
    first = tables[corners[0]]
    rows = []
    for tap in first["taps"]:
        row = [tap["name"], f"({tap['x']:.1f}, {tap['y']:.1f})", str(int(tap["registers"].get("count", 0)))]
        for corner in corners:
            table = tables[corner]
            match = [other for other in table["taps"] if other["name"] == tap["name"]]
            if not match:
                raise ValueError(f"{corner}: no tap {tap['name']}")
            other = match[0]
            clock = "ring_clk" if tap["name"].startswith("ring_clk") else "clk"
            mean = table["means"][clock]
            registers = other["registers"]
            if registers.get("count", 0):
                row.append(f"{other['driver']:.1f}")
                row.append(f"{registers['mean'] - mean:+.1f} [{registers['min'] - mean:+.1f}, {registers['max'] - mean:+.1f}]")
            else:
                row += [f"{other['driver']:.1f}", "no registers"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clock table JSON files, one for each corner")
    parser.add_argument("--limit", type=float, default=10.0, help="largest distance from the mean in ps")
    args = parser.parse_args()

    try:
        tables = {}
        for path in args.tables:
            table = load(path)
            tables[table["corner"]] = table
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_clock_table: {error}")
        return 2
    missing = [corner for corner in CORNERS_CHECKED if corner not in tables]
    if missing:
        print(f"check_clock_table: no table for {', '.join(missing)}")
        return 2

    corners = list(tables)
    stage = tables[corners[0]]["stage"]
    print(f"Clock arrival on {stage}, {tables[corners[0]]['parasitics']}; ps from the mean of the top's registers")
    header = ["tap", "place", "registers"]
    for corner in corners:
        header += [f"driver {corner}", f"registers {corner}"]
    try:
        rows = tap_rows(tables)
    except (KeyError, ValueError) as error:
        print(f"check_clock_table: {error}")
        return 2
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print("  mean: " + ", ".join(f"{corner} clk {tables[corner]['means']['clk']:.1f} ring_clk "
                                 f"{tables[corner]['means']['ring_clk']:.1f}" for corner in corners))

    failures = 0
    print(f"Targets: within {args.limit:g} ps of the mean at {' and '.join(CORNERS_CHECKED)}")
    for corner in CORNERS_CHECKED:
        table = tables[corner]
        mean = table["means"]["clk"]
        for group, figures in sorted(table["ports"].items()):
            if not figures.get("count"):
                print(f"  FAIL  {corner} {group} port registers: none found")
                failures += 1
                continue
            low = figures["min"] - mean
            high = figures["max"] - mean
            worst = max(abs(low), abs(high))
            verdict = "ok" if worst <= args.limit else "FAIL"
            failures += verdict != "ok"
            print(f"  {verdict:5} {corner} {group} port registers ({int(figures['count'])}): {low:+.1f} to {high:+.1f} ps")
        if not table["slices"]:
            print(f"  FAIL  {corner} slices: none found")
            failures += 1
        for block in table["slices"]:
            offset = block["registers"] - mean
            verdict = "ok" if abs(offset) <= args.limit else "FAIL"
            failures += verdict != "ok"
            print(f"  {verdict:5} {corner} {block['name']} registers: {offset:+.1f} ps "
                  f"(pin {block['pin']:.1f}, inside {block['inside']:.1f})")
    for corner in corners:
        inside = ", ".join(f"{block['name']} {block['inside']:.1f}" for block in tables[corner]["slices"])
        print(f"  slice insertion delay at {corner}: {inside}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
