#!/usr/bin/env python3
"""Shows that the four-state reset check passes on the RTL and fails on a copy whose slice amp_valid has no reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("dmap", "dmap_slice")
RESET_MAKE = os.path.join("tools", "reset.mk")

# The slice output stage's amp_valid loses its reset. It then holds an
# unknown value through the reset and is loaded only after release, which is
# what a forgotten reset looks like at both levels.
BROKEN_FILE = "dmap_slice.sv"
BROKEN_LINE = "      amp_valid <= 1'b0;\n"
BROKEN_GROUP = "amp_valid/amp_frame_start"

VERDICT = re.compile(r"^RESET (PASS|FAIL)$", re.M)
GROUP = re.compile(r"^control (\S+)\s+(pass|FAIL)\s+(.*)$", re.M)


def run_level(level, rtl, build):
    command = ["make", "--no-print-directory", "-f", RESET_MAKE, f"reset-fourstate-{level}",
               f"RESET_RTL={rtl}", f"RESET_BUILD={build}"]
    result = subprocess.run(command, capture_output=True, text=True)
    summary = result.stdout.strip().splitlines()
    print(f"  {summary[0] if summary else level + ': no output'}")
    log_path = os.path.join(build, level, "sim.log")
    text = open(log_path).read() if os.path.exists(log_path) else ""
    verdicts = VERDICT.findall(text)
    groups = {name: (verdict, detail) for name, verdict, detail in GROUP.findall(text)}
    return result.returncode, verdicts[-1] if verdicts else None, groups


def break_copy(rtl, copy):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, BROKEN_FILE)
    lines = open(path).readlines()
    matches = [number for number, line in enumerate(lines) if line == BROKEN_LINE]
    if len(matches) != 1:
        sys.exit(f"expected the line {BROKEN_LINE.strip()!r} once in {BROKEN_FILE}, found it {len(matches)} times")
    del lines[matches[0]]
    with open(path, "w") as handle:
        handle.writelines(lines)
    return matches[0] + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join("build", "reset_fourstate"))
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    failed = 0

    print("RTL as it is:")
    for level in LEVELS:
        status, verdict, _ = run_level(level, args.rtl, args.build)
        if status != 0 or verdict != "PASS":
            print(f"  {level}: the RTL itself does not pass (exit {status}, verdict {verdict})")
            failed += 1

    copy = os.path.join(args.build, "broken", "rtl")
    line = break_copy(args.rtl, copy)
    print(f"copy with the reset of amp_valid removed ({BROKEN_FILE} line {line}):")
    for level in LEVELS:
        status, verdict, groups = run_level(level, copy, os.path.join(args.build, "broken"))
        group_verdict, detail = groups.get(BROKEN_GROUP, (None, ""))
        if status != 0 and verdict == "FAIL" and group_verdict == "FAIL":
            print(f"  {level}: caught, {BROKEN_GROUP} {detail}")
        else:
            print(f"  {level}: NOT caught (exit {status}, verdict {verdict}, {BROKEN_GROUP} {group_verdict})")
            failed += 1

    print("reset check broken: " + ("as expected" if failed == 0 else f"{failed} problems"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
