#!/usr/bin/env python3
"""Shows that the revision's comparison passes on the revised layout and fails on broken copies of it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "revision_def.py")


def net_statement(text, name):
    start = text.index(f"\n    - {name} ")
    return start, text.index(";", start) + 1


def drop_via(text, changed):
    """The splice loses the last via of the first changed net that has one."""
    for name in changed:
        start, end = net_statement(text, name)
        statement = text[start:end]
        vias = list(re.finditer(r"\n      NEW M1 \( \d+ \d+ \) VIA\w+", statement))
        if vias:
            cut = vias[-1]
            return text[:start] + statement[:cut.start()] + statement[cut.end():] + text[end:]
    raise SystemExit("broken: no changed net with a via")


def move_held_wire(text, changed):
    """An unchanged net's first M2 wire moves up by one track."""
    for match in re.finditer(r"\n    - (\S+) [^;]*?\+ ROUTED M2 \( (\d+) (\d+) \)", text):
        if match.group(1) not in changed:
            old = f"+ ROUTED M2 ( {match.group(2)} {match.group(3)} )"
            new = f"+ ROUTED M2 ( {match.group(2)} {int(match.group(3)) + 36} )"
            return text[:match.start()] + text[match.start():match.end()].replace(old, new) + text[match.end():]
    raise SystemExit("broken: no unchanged net on M2")


def move_cell(text, changed):
    """A placed cell moves by one site."""
    match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", text)
    return text[:match.start()] + f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )" + text[match.end():]


def wire_on_m4(text, changed):
    """A changed net gains a wire on M4, which the revision leaves alone."""
    for name in changed:
        start, end = net_statement(text, name)
        statement = text[start:end]
        point = re.search(r"\+ ROUTED M[23] \( (\d+) (\d+) \)", statement)
        if point:
            x, y = int(point.group(1)), int(point.group(2))
            extra = f"\n      NEW M4 ( {x} {y} ) ( {x + 480} * ) ;"
            return text[:start] + statement[:-2] + extra + text[end:]
    raise SystemExit("broken: no changed net with wiring")


BREAKS = {
    "a via of a changed net dropped in the splice": (drop_via, False),
    "a held net's wire moved": (move_held_wire, False),
    "a cell moved": (move_cell, False),
    "a changed net routed on M4, in the route and the layout": (wire_on_m4, True),
}


def compare(args, final, routed):
    command = [sys.executable, COMPARE, "compare", "--base", args.base, "--final", final, "--routed", routed,
               "--changed", args.changed, "--settings", args.settings]
    for lef in args.lef or []:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    os.makedirs(args.out, exist_ok=True)
    with open(args.final) as handle:
        final_text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()

    failures = 0
    status, _ = compare(args, args.final, args.routed)
    print(f"{'ok  ' if status == 0 else 'FAIL'}  the revised layout passes (exit {status})")
    failures += status != 0
    for index, (name, (change, both)) in enumerate(BREAKS.items()):
        final = os.path.join(args.out, f"final_{index}.def")
        with open(final, "w") as handle:
            handle.write(change(final_text, changed))
        routed = args.routed
        if both:
            routed = os.path.join(args.out, f"routed_{index}.def")
            with open(routed, "w") as handle:
                handle.write(change(routed_text, changed))
        status, output = compare(args, final, routed)
        caught = status == 1 and "revision compare: FAIL" in output
        reason = next((line for line in output.splitlines() if line.startswith("FAIL  ")), "no failure printed")
        print(f"{'ok  ' if caught else 'FAIL'}  {name}: exit {status}, {reason}")
        failures += not caught
    shutil.rmtree(args.out)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
