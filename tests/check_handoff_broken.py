#!/usr/bin/env python3
"""Shows that the read-back of the hand-off views fails on a broken abstract and on broken or slowed timing models."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SUPPLIES = {"VDD", "VSS", "VDD_SNS"}
# Pins whose setup arcs the read-back times against a budget
BUDGETED_INPUT = re.compile(r"^(sym|post|ring_in)_")


def drop_pin(text):
    """Removes the first signal pin from the abstract."""
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        if match.group(1) not in SUPPLIES:
            return match.group(1), text[:match.start()] + text[match.end():]
    return None, text


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def first_setup_arc(text):
    """Name, start and end of the setup arc of the first budgeted input in the timing model."""
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if not BUDGETED_INPUT.match(match.group(1)):
            continue
        end = group_end(text, match.start())
        for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", text[match.start():end], re.M):
            start = match.start() + timing.start()
            stop = group_end(text, start)
            if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[start:stop]):
                return match.group(1), start, stop
    return None, 0, 0


def drop_setup_arc(text):
    """Removes the setup arc of the first budgeted input from the timing model."""
    pin, start, stop = first_setup_arc(text)
    if pin is None:
        return None, text
    return pin, text[:start] + text[stop:]


def slow_setup_arc(text, delay_ps=1000.0):
    """Adds delay to every value of the setup arc of the first budgeted input in the timing model."""
    pin, start, stop = first_setup_arc(text)
    if pin is None:
        return None, text
    arc = text[start:stop]
    slowed = re.sub(r"values\(([^;]*)\);",
                    lambda values: "values(" + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                      lambda number: f"{float(number.group(0)) + delay_ps:g}",
                                                      values.group(1)) + ");",
                    arc)
    if slowed == arc:
        return None, text
    return pin, text[:start] + slowed + text[stop:]


def run_readback(command, folder, overrides):
    arguments = list(command) + [f"HANDOFF_READBACK_DIR={folder / 'readback'}"]
    arguments += [f"{name}={value}" for name, value in overrides.items()]
    result = subprocess.run(arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / "readback.txt").write_text(output)
    failures = [line.strip() for line in output.splitlines() if line.startswith("FAIL")]
    return result.returncode, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="abstract of the hand-off")
    parser.add_argument("--lib", required=True, type=pathlib.Path, help="timing model at SS")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command that runs the read-back")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no command given after --")

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    failed = 0

    folder = args.out / "views_as_they_are"
    folder.mkdir()
    status, failures = run_readback(command, folder, {})
    if status == 0:
        print("views as they are: pass")
    else:
        print(f"views as they are: FAIL ({failures[0] if failures else f'status {status}'})")
        failed += 1

    pin, broken_lef = drop_pin(args.lef.read_text())
    arc, broken_lib = drop_setup_arc(args.lib.read_text())
    slowed, slow_lib = slow_setup_arc(args.lib.read_text())
    cases = [
        (f"pin {pin} dropped from the abstract", "lef", broken_lef, "HANDOFF_READBACK_LEF", pin,
         "without a pin in the abstract"),
        (f"setup arc of {arc} dropped from the timing model", "lib", broken_lib, "HANDOFF_READBACK_LIB_SS", arc,
         "no setup path"),
        (f"setup arc of {slowed} slowed by 1 ns in the timing model", "lib", slow_lib, "HANDOFF_READBACK_LIB_SS",
         slowed, "negative setup slack"),
    ]
    for name, suffix, text, variable, target, expected in cases:
        if target is None:
            print(f"{name}: the view could not be broken this way")
            failed += 1
            continue
        folder = args.out / re.sub(r"\W+", "_", name).strip("_")
        folder.mkdir()
        copy = folder / f"broken.{suffix}"
        copy.write_text(text)
        status, failures = run_readback(command, folder, {variable: copy})
        caught = [line for line in failures if expected in line]
        if status == 0:
            print(f"{name}: NOT caught")
            failed += 1
        elif not caught:
            print(f"{name}: failed, but not for the expected reason ({failures[0] if failures else 'no FAIL line'})")
            failed += 1
        else:
            print(f"{name}: caught ({caught[0]})")
    print(f"{len(cases) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
