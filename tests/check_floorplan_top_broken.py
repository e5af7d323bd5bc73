#!/usr/bin/env python3
"""Shows that the top's floorplan check fails on broken copies of the placed top DEF.

Each broken copy must fail with a failure that the DEF itself does not have.
"""

import argparse
import os
import re
import subprocess
import sys

import def_edits

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_floorplan_top.py")


def turn_south_slice(text):
    return re.sub(r"(- u_slice1 dmap_slice \+ FIXED \( -?\d+ -?\d+ \) )FS( ;)", r"\1N\2", text, count=1)


def cell_into_keepout(text):
    sensor = re.search(r"- u_sensor ondie_sensor \+ FIXED \( (-?\d+) (-?\d+) \)", text)
    x, y = int(sensor.group(1)), int(sensor.group(2))
    pattern = re.compile(r"(- \S+ BUFx\S+ \+ PLACED \( )-?\d+ -?\d+( \))")
    return pattern.sub(lambda match: f"{match.group(1)}{x - 3000} {y}{match.group(2)}", text, count=1)


def drop_m2_blockage(text):
    return re.sub(r"\n\s*- LAYER M2 RECT \( [^;]*;", "", text)


def widen_channel(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 2000} {match.group(3)}"
    text = re.sub(r"(- u_slice2 dmap_slice \+ FIXED \( )(-?\d+) (-?\d+ \))", shift, text, count=1)
    return re.sub(r"(- u_slice3 dmap_slice \+ FIXED \( )(-?\d+) (-?\d+ \))", shift, text, count=1)


BREAKS = {
    "south-west slice in R0": turn_south_slice,
    "a buffer inside the sensor keep-out": cell_into_keepout,
    "no M2 blockage over the sensor": drop_m2_blockage,
    "channel widened by 2 um": widen_channel,
    "spare flop with its D off the tie net": def_edits.untie_spare_flop,
    "used spare flop off the chains": def_edits.use_spare_flop,
}


def failures(path, floorplan):
    result = subprocess.run([sys.executable, CHECKER, "--def", path, "--floorplan", floorplan],
                            capture_output=True, text=True)
    lines = {line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")}
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()

    _, known = failures(args.def_file, args.floorplan)
    print(f"placed DEF: {len(known)} failures of its own")
    for line in sorted(known):
        print(f"  {line}")

    def new_failures(path):
        status, found = failures(path, args.floorplan)
        return status, "\n".join(sorted(found - known))

    missed = def_edits.try_breaks(text, [(name, breaker, "") for name, breaker in BREAKS.items()], new_failures)
    if missed:
        sys.exit(f"{missed} broken copies were not caught")
    print("every broken copy was caught")


if __name__ == "__main__":
    main()
