#!/usr/bin/env python3
"""Holds a routed level to the landing rules: constraints, macros, supplies, routes, router DRC and slack."""

import argparse
import fnmatch
import os
import re
import sys

import physical
import spare_cells

STAGE_LOGS = ["1_floorplan", "2_pins", "3_pdn", "4_place", "5_cts", "6_route", "7_finish"]
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] (.* not found\.|.* does nothing: .*)$")
FIGURE = re.compile(r"^(unplaced_macros|unconnected_supply_pins|unrouted_nets|wiring_faults|unconstrained_endpoints) (\d+)$")
SLACK = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")
SETUP_WARNING = re.compile(r"^Warning: There (is|are) \d+ .*$")
UNCLOCKED = re.compile(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def read_lines(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def pending_keys(path):
    keys = []
    for line in read_lines(path):
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    found = []
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == check:
            found.append(key)
    return found


def check_constraints(check, pnr_dir):
    unmatched = []
    for stage in STAGE_LOGS:
        for line in read_lines(os.path.join(pnr_dir, f"{stage}.log")):
            if UNMATCHED.match(line):
                unmatched.append(f"{stage}: {line}")
    for line in sorted(set(unmatched))[:10]:
        print("      " + line)
    check.expect(not unmatched, f"{len(unmatched)} constraint lines that match nothing")


def idle_spares(level, def_file):
    settings = physical.read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), level, "settings.tcl"))
    design = physical.read_def(def_file)
    return spare_cells.idle_spares(spare_cells.find_spares(design, spare_cells.pin_directions(settings), settings))


def listed_pins(lines, start):
    pins = []
    for line in lines[start + 1:]:
        if not line.startswith(" ") or not line.strip():
            break
        pins.append(line.strip().replace("\\", ""))
    return pins


def check_figures(check, pnr_dir, level, def_file):
    lines = read_lines(os.path.join(pnr_dir, "7_finish_checks.rpt"))
    figures = {}
    warnings = []
    for number, line in enumerate(lines):
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
            continue
        if not SETUP_WARNING.match(line.strip()):
            continue
        # Unused spare flops keep their clock pin on the tie net, so only their pins may stand unclocked
        unclocked = UNCLOCKED.match(line.strip())
        pins = listed_pins(lines, number) if unclocked else []
        if unclocked and len(pins) == int(unclocked.group(1)):
            idle = idle_spares(level, def_file)
            others = [pin for pin in pins if pin.rpartition("/")[0] not in idle]
            if not others:
                print(f"ok    {len(pins)} unclocked register pins, all of unused spare flops on their tie nets")
                continue
            line = f"{line.strip()} ({len(others)} not of unused spares: {' '.join(others[:3])})"
        warnings.append(line.strip())
    for name in ["unplaced_macros", "unconnected_supply_pins", "unrouted_nets", "wiring_faults", "unconstrained_endpoints"]:
        check.expect(name in figures, f"figure {name} is reported")
        if name in figures:
            check.expect(figures[name] == 0, f"{figures[name]} {name.replace('_', ' ')}")
    for line in warnings:
        print("      " + line)
    check.expect(not warnings, f"constraint setup: {len(warnings)} warnings (unclocked, several clocks, loops)")


def check_slack(check, pnr_dir, level, keys):
    slack = {}
    # The slack of the ECO stage, whose database is the one that lands
    for line in read_lines(os.path.join(pnr_dir, "6_eco.rpt")):
        match = SLACK.match(line.strip())
        if match and match.group(1) not in slack:
            slack[match.group(1)] = float(match.group(2))
    for side, name in [("max", "setup"), ("min", "hold")]:
        check.expect(side in slack, f"routed {name} slack is reported")
        if side not in slack:
            continue
        # A row with an item waives only the side that its item names (setup/... or hold/...)
        waived = [key for key in listed(keys, level, "slack")
                  if len(key.split(":")) < 3 or key.split(":")[2].split("/")[0] in (name, "*")]
        message = f"routed {name} slack {slack[side]:+.2f} ps"
        if slack[side] < 0 and waived:
            print(f"open  {message}, listed as {waived[0]}")
        else:
            check.expect(slack[side] >= 0, message)


def check_drc(check, pnr_dir, level, keys):
    lines = read_lines(os.path.join(pnr_dir, "6_route_drc.rpt"))
    count = sum(1 for line in lines if line.startswith("violation type:"))
    waived = listed(keys, level, "drc")
    if count and waived:
        print(f"open  {count} router DRC violations, listed as {waived[0]}")
    else:
        check.expect(count == 0, f"{count} router DRC violations")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--def", dest="def_file", help="the routed DEF (default: 7_finish.def of --pnr-dir)")
    args = parser.parse_args()

    check = Check()
    try:
        keys = pending_keys(args.pending)
        check_constraints(check, args.pnr_dir)
        check_figures(check, args.pnr_dir, args.level, args.def_file or os.path.join(args.pnr_dir, "7_finish.def"))
        check_slack(check, args.pnr_dir, args.level, keys)
        check_drc(check, args.pnr_dir, args.level, keys)
    except (OSError, ValueError, KeyError) as error:
        check.expect(False, str(error))
    if check.failures:
        print(f"ROUTE CHECK FAIL: {len(check.failures)} of the landing rules broken")
        return 1
    print("ROUTE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
