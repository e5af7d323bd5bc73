#!/usr/bin/env python3
"""Figures of a metal revision against its base, held to the revision's goals."""

import argparse
import csv
import os
import re
import sys

import physical


class Table:
    """One timing session: worst hold and setup, the listed hold endpoints, and the paths through named pins."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} is missing")
        self.worst = {}
        self.hold = {}
        self.through = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("worst_hold", "worst_setup") and len(fields) == 2:
                    self.worst[fields[0]] = float(fields[1])
                elif fields[0] == "hold" and len(fields) == 4:
                    self.hold[fields[1]] = float(fields[2])
                elif fields[0] == "through" and len(fields) == 4:
                    self.through[fields[1]] = [None if value == "none" else float(value) for value in fields[2:]]
                else:
                    raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        if set(self.worst) != {"worst_hold", "worst_setup"}:
            raise ValueError(f"{path}: no worst hold or setup")


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing tables")
    parser.add_argument("--pnr", required=True, help="folder of the revised layout")
    parser.add_argument("--route", required=True, help="folder of the scratch route")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        settings = physical.read_settings(args.settings)
        tables = {(stage, mode, corner): Table(os.path.join(args.timing, f"{stage}_{mode}_{corner}.tsv"))
                  for stage in ("base", "revision") for mode in args.modes for corner in ("FF", "SS")}
        with open(os.path.join(args.pnr, "spares.tsv")) as handle:
            spares = list(csv.DictReader(handle, delimiter="\t"))
        with open(os.path.join(args.pnr, "changed_nets.txt")) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        with open(os.path.join(args.pnr, "8_revision_compare.txt")) as handle:
            compare = handle.read()
        with open(os.path.join(args.pnr, "8_revision_checks.rpt")) as handle:
            checks = handle.read()
        with open(os.path.join(args.pnr, "8_revision_drc.rpt")) as handle:
            drc = handle.read()
        with open(os.path.join(args.route, "held.txt")) as handle:
            held = handle.read()
        with open(os.path.join(args.route, "route.log")) as handle:
            route_log = handle.read()
    except (OSError, ValueError, KeyError) as error:
        print(f"revision report: {error}")
        return 2

    failures = []

    def expect(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    hold_goal = float(settings["hold_goal"])
    hold_aim = float(settings["hold_aim"])
    setup_goal = float(settings["setup_goal"])

    print("Worst slack per mode, ps (hold at FF, setup at SS)")
    print(f"  {'mode':8} {'hold before':>12} {'hold after':>11} {'setup before':>13} {'setup after':>12}")
    for mode in args.modes:
        print(f"  {mode:8} {tables['base', mode, 'FF'].worst['worst_hold']:12.2f} "
              f"{tables['revision', mode, 'FF'].worst['worst_hold']:11.2f} "
              f"{tables['base', mode, 'SS'].worst['worst_setup']:13.2f} "
              f"{tables['revision', mode, 'SS'].worst['worst_setup']:12.2f}")

    endpoints = list(dict.fromkeys(row["endpoint"] for row in spares))
    print()
    print("Patched endpoints, worst over the modes, ps")
    print(f"  {'endpoint':56} {'hold FF':>15} {'setup SS':>17}  spares")
    for endpoint in endpoints:
        values = {}
        for stage in ("base", "revision"):
            values[stage, "hold"] = lowest(tables[stage, mode, "FF"].through.get(endpoint, [None])[0] for mode in args.modes)
            values[stage, "setup"] = lowest(tables[stage, mode, "SS"].through.get(endpoint, [None, None])[1]
                                            for mode in args.modes)
        used = ", ".join(f"{row['spare']} ({row['master'].split('_')[0]}, {row['to_pin_um']} um from the pin, "
                         f"{row['to_driver_um']} um from the driver)" for row in spares if row["endpoint"] == endpoint)
        print(f"  {endpoint:56} {figure(values['base', 'hold']):>7} {figure(values['revision', 'hold']):>7} "
              f"{figure(values['base', 'setup']):>8} {figure(values['revision', 'setup']):>8}  {used}")

    drivers = set()
    for (stage, mode, corner), table in tables.items():
        drivers |= {pin for pin in table.through if pin not in endpoints}
    print()
    print("Setup at SS through the drivers of the nets that the spares now load, worst over the modes, ps")
    worst_before = lowest(lowest(tables["base", mode, "SS"].through[pin][1] for mode in args.modes) for pin in drivers)
    worst_after = lowest(lowest(tables["revision", mode, "SS"].through[pin][1] for mode in args.modes) for pin in drivers)
    print(f"  {len(drivers)} drivers: {figure(worst_before)} before, {figure(worst_after)} after")

    print()
    print("Wiring")
    for line in held.splitlines() + compare.splitlines():
        if line.startswith(("revision: ", "cells:", "nets:", "new wiring", "removed wiring", "layers ")):
            print("  " + line.replace("revision: ", ""))
    route = re.findall(r"^Total wire length on LAYER (\S+) = (\d+) um", route_log, re.M)
    print("  changed nets after the scratch route, kept wiring included: " + ", ".join(f"{layer} {length} um" for layer, length in route
                                                          if length != "0"))
    print()

    for mode in args.modes:
        expect(tables["revision", mode, "FF"].worst["worst_hold"] >= hold_goal,
               f"hold at FF in {mode}: {tables['revision', mode, 'FF'].worst['worst_hold']:.2f} ps, goal {hold_goal:g}")
        expect(tables["revision", mode, "SS"].worst["worst_setup"] >= setup_goal,
               f"setup at SS in {mode}: {tables['revision', mode, 'SS'].worst['worst_setup']:.2f} ps, goal {setup_goal:g}")
    short = [endpoint for endpoint in endpoints
             if lowest(tables["revision", mode, "FF"].through.get(endpoint, [None])[0] for mode in args.modes) is None
             or lowest(tables["revision", mode, "FF"].through[endpoint][0] for mode in args.modes) < hold_aim]
    print(("ok    " if not short else "note  ") + f"{len(endpoints) - len(short)} of {len(endpoints)} patched "
          f"endpoints at or above the aim of {hold_aim:g} ps" + (f" (under it: {', '.join(short)})" if short else ""))

    figures = dict(re.findall(r"^(\w+) (\d+)$", checks, re.M))
    expect(figures.get("open_changed_nets") == "0", f"open changed nets: {figures.get('open_changed_nets', 'missing')}")

    # The route can close a ring where a new wire meets a changed net's kept wiring twice;
    # that costs metal, not function. Any other wiring fault fails.
    faults = re.findall(r"^  wiring (\w+) (\S+) (\S+) (\S+) (\S+)$", checks, re.M)
    expect("wiring_faults" in figures and int(figures["wiring_faults"]) == len(faults),
           f"wiring faults listed: {len(faults)} of {figures.get('wiring_faults', 'missing')}")
    loops = [fault for fault in faults if fault[0] == "Loop" and fault[1] in changed]
    others = [fault for fault in faults if fault not in loops]
    expect(not others, f"wiring faults other than rings on changed nets: {len(others)}")
    for kind, net, layer, x, y in others[:10]:
        print(f"      {kind} {net} {layer} ({x}, {y})")
    if loops:
        print(f"note  rings on changed nets: {', '.join(sorted({fault[1] for fault in loops}))}")
    expect("revision compare: PASS" in compare, "cells, supplies and unchanged nets as in the base")
    violations = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)\n", drc, re.M)
    touching = [(kind, sources) for kind, sources in violations
                if any(source.split(":", 1)[1] in changed for source in sources.split() if source.startswith("net:"))]
    expect(not touching, f"router DRC: {len(violations)} violations, {len(touching)} on changed nets")
    for kind, sources in touching[:10]:
        print(f"      {kind}: {sources}")

    print("revision report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
