#!/usr/bin/env python3
"""Reads the flat timing sessions of a level and judges them."""

import argparse
import json
import pathlib
import re
import sys

SESSIONS = (("SS", "setup"), ("FF", "hold"))
CLASSES = ("all", "inside", "top", "crossing")
CLASS_NAMES = {"all": "all", "inside": "inside a block", "top": "top only", "crossing": "crossing"}
# OpenROAD's form, [WARNING STA-1212] text, and OpenSTA's, Warning 1212: text
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)$")
STA_MESSAGE = re.compile(r"^(Warning|Error) (\d+): (.*)$")
REQUIRED_KEYS = ("top", "mode", "corner", "check", "instances", "groups", "worst", "unconstrained",
                 "max_delay_only", "partial_drivers", "references", "sensor", "sensor_pins", "top_spef",
                 "block_spef", "complete")

# Slack limits (ps)
SLACK_LIMITS = {"setup": 8.0, "hold": 3.0}


def picoseconds(value, width=9):
    if value is None:
        return f"{'-':>{width}}"
    return f"{value:>{width}.1f}"


def read_log(path):
    """Every warning and error of a session, by code, with its first text."""
    found = {}
    if not path.is_file():
        return None
    for line in path.read_text(errors="replace").splitlines():
        match = MESSAGE.match(line)
        sta_match = STA_MESSAGE.match(line)
        if match:
            kind, code, text = match.groups()
        elif sta_match:
            kind, number, text = sta_match.groups()
            kind, code = kind.upper(), f"STA-{number}"
        elif line.startswith("Error:"):
            kind, code, text = "ERROR", "Tcl", line
        elif line.startswith("Warning:"):
            kind, code, text = "WARNING", "untagged", line
        else:
            continue
        entry = found.setdefault(code, [kind, 0, text])
        entry[1] += 1
    return found


def read_session(folder, mode, corner, check, allowed, problems):
    label = f"{mode} {check} at {corner}"
    summary_path = folder / f"{mode}_{corner}.json"
    log_path = folder / f"{mode}_{corner}.log"

    status_path = folder / f"{mode}_{corner}.status"
    status = status_path.read_text().strip() if status_path.is_file() else None
    if status != "0":
        problems.append(f"{label}: the session ended with status {status or 'unknown'}")

    messages = read_log(log_path)
    if messages is None:
        problems.append(f"{label}: no log {log_path}")
    else:
        for code, (kind, count, text) in sorted(messages.items()):
            if code not in allowed:
                problems.append(f"{label}: {kind.lower()} {code} x{count}: {text}")

    if not summary_path.is_file():
        problems.append(f"{label}: no summary {summary_path}, so the session did not finish")
        return None
    try:
        summary = json.loads(summary_path.read_text())
    except json.JSONDecodeError as error:
        problems.append(f"{label}: summary {summary_path} can't be read ({error})")
        return None
    missing = [key for key in REQUIRED_KEYS if key not in summary]
    if missing or summary.get("complete") is not True:
        problems.append(f"{label}: summary {summary_path} is incomplete (missing {', '.join(missing) or 'end'})")
        return None
    if (summary["mode"], summary["corner"], summary["check"]) != (mode, corner, check):
        problems.append(f"{label}: summary {summary_path} is of {summary['mode']} {summary['check']} "
                        f"at {summary['corner']}")
        return None

    if not summary["top_spef"]:
        problems.append(f"{label}: the top was timed without parasitics")
    if summary["partial_drivers"] is None or summary["partial_drivers"] > 0:
        problems.append(f"{label}: {summary['partial_drivers']} drivers have parasitics on part of their net")
    for name in summary["unconstrained"]:
        problems.append(f"{label}: unconstrained endpoint {name}")
    figures = summary["groups"]["all"]
    limit = SLACK_LIMITS[check]
    if figures["endpoints"] == 0:
        problems.append(f"{label}: no endpoint was timed")
    elif figures["wns"] is None:
        problems.append(f"{label}: the worst slack can't be read")
    elif figures["wns"] < limit:
        problems.append(f"{label}: WNS {figures['wns']:+.3f} ps is under the limit of {limit:+.1f} ps")
    if figures["failing"] > 0:
        problems.append(f"{label}: {figures['failing']} endpoints fail, WNS {figures['wns']:.1f} ps, "
                        f"TNS {figures['tns']:.1f} ps")
    return summary


def print_table(sessions):
    print(f"{'Mode':<8} {'Check':<6} {'Corner':<6} {'Paths':<15} {'WNS (ps)':>9} {'TNS (ps)':>10} "
          f"{'Failing':>8} {'Endpoints':>10}")
    for (mode, corner, check), summary in sessions.items():
        if summary is None:
            print(f"{mode:<8} {check:<6} {corner:<6} {'no result':<15}")
            continue
        first = True
        for name in CLASSES:
            figures = summary["groups"][name]
            if name != "all" and figures["endpoints"] == 0:
                continue
            lead = f"{mode:<8} {check:<6} {corner:<6}" if first else " " * 22
            print(f"{lead} {CLASS_NAMES[name]:<15} {picoseconds(figures['wns'])} {picoseconds(figures['tns'], 10)} "
                  f"{figures['failing']:>8} {figures['endpoints']:>10}")
            first = False
        instances = summary["instances"]
        if instances:
            parts = [f"{name} {picoseconds(summary['groups'][name]['wns'], 0)}" for name in instances]
            print(" " * 23 + "inside WNS: " + ", ".join(parts))
    print()


def print_limits(sessions):
    print("Worst slack against the limits")
    for (mode, corner, check), summary in sessions.items():
        limit = SLACK_LIMITS[check]
        wns = summary["groups"]["all"]["wns"] if summary else None
        if wns is None:
            figure, verdict = "no result", "FAIL"
        else:
            figure, verdict = f"{wns:+.3f} ps", "ok" if wns >= limit else "FAIL"
        print(f"  {mode:<8} {check:<5} at {corner}  {figure:>12}  limit {limit:+.1f} ps  {verdict}")
    print()


def print_worst(sessions, count):
    for (mode, corner, check), summary in sessions.items():
        if summary is None:
            continue
        print(f"Worst {check} paths, {mode} at {corner}")
        for path in summary["worst"][:count]:
            print(f"  {picoseconds(path['slack'])}  {path['class']:<8} {path['start']} -> {path['end']}")
        print()


REFERENCE_KEYS = ("clock", "register", "arrival", "mean", "registers", "shift", "rule_register",
                  "helper_register", "mean_all", "registers_all")


def places(count):
    return f"{count} place" if count == 1 else f"{count} places"


def judge_references(sessions, problems):
    """The port budgets must count from the top's own register that the sign-off's rule takes."""
    for (mode, corner, check), summary in sessions.items():
        if summary is None:
            continue
        label = f"{mode} {check} at {corner}"
        for reference in summary["references"]:
            missing = [key for key in REFERENCE_KEYS if reference.get(key) is None]
            if missing:
                problems.append(f"{label}: a reference register can't be read (missing {', '.join(missing)})")
                continue
            clock, register = reference["clock"], reference["register"]
            head = register.split("/")[0]
            if "/" in register and head in summary["instances"]:
                problems.append(f"{label}: the port budgets of {clock} count from {register}, "
                                f"a register of the block {head}")
            if reference["shift"] != 0:
                problems.append(f"{label}: the port budgets of {clock} count from {register}, "
                                f"{places(reference['shift'])} from the rule's register {reference['rule_register']}")


def print_references(sessions):
    rows = []
    for (mode, corner, check), summary in sessions.items():
        if summary is None:
            continue
        rows += [(mode, corner, reference) for reference in summary["references"]
                 if all(reference.get(key) is not None for key in REFERENCE_KEYS)]
    if not rows:
        return
    heading = f"  {'Mode':<8} {'Corner':<6} {'Clock':<9} {'Mean (ps)':>10} {'Registers':>10}  Register"
    print("Reference register of the port budgets, nearest the mean clock arrival over the top's own registers")
    print(heading)
    for mode, corner, reference in rows:
        shifted = f" ({places(reference['shift'])} from {reference['rule_register']})" if reference["shift"] else ""
        print(f"  {mode:<8} {corner:<6} {reference['clock']:<9} {reference['mean']:>10.3f} {reference['registers']:>10}"
              f"  {reference['register']} at {reference['arrival']:.3f} ps{shifted}")
    print()
    print("The constraints' own choice, nearest the mean over every register of the session")
    print(heading)
    for mode, corner, reference in rows:
        print(f"  {mode:<8} {corner:<6} {reference['clock']:<9} {reference['mean_all']:>10.3f} "
              f"{reference['registers_all']:>10}  {reference['helper_register']}")
    print()


def judge_sensor(sessions, sensor, problems):
    table = {}
    columns = []
    notes = []
    for (mode, corner, check), summary in sessions.items():
        label = f"{mode} {check}"
        columns.append(label)
        if summary is None:
            problems.append(f"{label} at {corner}: sensor pins not timed, the session has no result")
            continue
        if summary["sensor"] != sensor:
            problems.append(f"{label} at {corner}: the session timed sensor '{summary['sensor']}', not {sensor}")
            continue
        if not summary["sensor_pins"]:
            problems.append(f"{label} at {corner}: {sensor} has no data pins")
        for entry in summary["sensor_pins"]:
            constant = entry.get("constant", "")
            if entry["slack"] is None and constant:
                table.setdefault(entry["pin"], {})[label] = f"const {constant}"
                notes.append(f"{label} at {corner}: {entry['pin']} is held at {constant} by case analysis, "
                             "so no path reaches it")
                continue
            table.setdefault(entry["pin"], {})[label] = entry["slack"]
            if entry["slack"] is None:
                problems.append(f"{label} at {corner}: {entry['pin']} ({entry['direction']}) is on no timed path")
            elif entry["slack"] < 0:
                problems.append(f"{label} at {corner}: {entry['pin']} misses by {-entry['slack']:.1f} ps "
                                f"({entry['start']} -> {entry['end']})")

    if not table:
        print(f"No pin of {sensor} was timed")
        print()
        return
    print(f"Worst slack (ps) at each pin of {sensor}")
    print(f"{'Pin':<26}" + "".join(f"{label:>15}" for label in columns))
    for pin in sorted(table, key=natural_key):
        cells = []
        for label in columns:
            value = table[pin].get(label)
            if isinstance(value, str):
                text = value
            elif value is None:
                text = "untimed" if label in table[pin] else "-"
            else:
                text = f"{value:.1f}"
            cells.append(f"{text:>15}")
        print(f"{pin:<26}" + "".join(cells))
    print()
    for note in notes:
        print(f"Note: {note}")
    if notes:
        print()


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the sessions' files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sensor", default="", help="sensor instance whose pins must be timed")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed per session")
    parser.add_argument("--allow-message", action="append", default=[],
                        help="code of a warning that the sessions give on purpose")
    args = parser.parse_args()

    problems = []
    sessions = {}
    for mode in args.modes:
        for corner, check in SESSIONS:
            sessions[(mode, corner, check)] = read_session(args.dir, mode, corner, check, set(args.allow_message),
                                                           problems)

    top = args.top
    tops = {summary["top"] for summary in sessions.values() if summary}
    blocks = {(summary["block"], tuple(summary["instances"])) for summary in sessions.values() if summary}
    if tops - {top} or len(blocks) > 1:
        problems.append(f"the sessions timed other designs: {sorted(tops)} {sorted(blocks)}")
    block, instances = next(iter(blocks), ("", ()))
    if instances:
        print(f"Flat timing of {top} with {block} as {', '.join(instances)}")
    elif blocks:
        print(f"Flat timing of {top}, one level")
    else:
        print(f"Flat timing of {top}")
    print()
    parasitics = sorted({(summary["top_spef"], summary["block_spef"]) for summary in sessions.values() if summary})
    for top_spef, block_spef in parasitics:
        print(f"Parasitics: {top_spef}" + (f", {block_spef}" if block_spef else ""))
    if parasitics:
        print()
    print_table(sessions)
    print_limits(sessions)
    print_worst(sessions, args.paths)
    print_references(sessions)
    judge_references(sessions, problems)

    sensor_problems = []
    if args.sensor:
        judge_sensor(sessions, args.sensor, sensor_problems)

    for problem in problems:
        print(f"FAIL  {problem}")
    for problem in sensor_problems:
        print(f"FAIL  sensor: {problem}")
    if problems or sensor_problems:
        print()
    print(f"FLAT TIMING {'FAIL' if problems else 'PASS'}: {top}, {len(args.modes)} modes, "
          f"{len(problems)} problems")
    if args.sensor:
        print(f"SENSOR TIMING {'FAIL' if sensor_problems else 'PASS'}: {args.sensor}, "
              f"{len(sensor_problems)} problems")
    else:
        print(f"SENSOR TIMING not run: no sensor instance named for {top}")
    sys.exit(1 if problems or sensor_problems else 0)


if __name__ == "__main__":
    main()
