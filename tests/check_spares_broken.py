#!/usr/bin/env python3
"""Shows that the spare check fails on broken copies of a laid-out DEF, each with a failure of its own."""

import argparse
import json
import os
import re
import subprocess
import sys

import def_edits

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_spares.py")


def untie_gate_input(text):
    gate = def_edits.first_spare(text, "nand2")
    return def_edits.move_pin(text, gate, "B", "spare_loose_b") if gate else text


def output_on_tie_net(text):
    inverter = def_edits.first_spare(text, "inv1")
    if inverter is None:
        return text
    group = inverter.split("_")[1]
    return def_edits.move_pin(text, inverter, "Y", f"spare_{group}_low")


def output_with_tied_inputs(text):
    inverter = def_edits.first_spare(text, "inv1")
    return def_edits.move_pin(text, inverter, "Y", "spare_revision_y") if inverter else text


def remove_corner_group(text):
    """Deletes the grid group nearest the lower left, whose corner cells then lie far from any other group."""
    ties = re.findall(r"^\s*- spare_(g\d+)_tie \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not ties:
        return text
    group = min(ties, key=lambda tie: int(tie[1]) + int(tie[2]))[0]
    return def_edits.remove_group(text, group)


def into_keepout(floorplan):
    def damage(text):
        with open(floorplan) as handle:
            box = json.load(handle)["keepout_box"]
        spare = def_edits.first_spare(text, "inv1")
        return def_edits.move_cell(text, spare, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if spare else text
    return damage


def run(level, path, floorplan):
    command = [sys.executable, CHECKER, "--level", level, "--def", path]
    if floorplan:
        command += ["--floorplan", floorplan]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", help="floorplan.json of the level, for the sensor keep-out")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # Name, edit and the words of the failure that it must cause
    breaks = [
        ("spare input off its tie net", untie_gate_input, "spare connections"),
        ("spare output on its own tie net", output_on_tie_net, "spare connections"),
        ("spare output connected with every input still tied", output_with_tied_inputs, "spare connections"),
        ("grid group removed", remove_corner_group, "every logic cell within"),
    ]
    if args.floorplan:
        breaks.append(("spare in the sensor keep-out", into_keepout(args.floorplan), "no spare or tie cell in the keep-out"))

    # A break must add a failure of its own, so a DEF that fails already still shows each rule failing
    _, output = run(args.level, args.def_file, args.floorplan)
    known = {line.strip() for line in output.splitlines() if line.strip().startswith("FAIL")}
    print(f"DEF: {len(known)} failures of its own")
    for line in sorted(known):
        print(f"  {line}")

    def new_failures(path):
        status, found = run(args.level, path, args.floorplan)
        return status, "\n".join(line.strip() for line in found.splitlines() if line.strip() not in known)

    failed = def_edits.try_breaks(text, breaks, new_failures)
    print(f"{len(breaks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
