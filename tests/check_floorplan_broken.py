#!/usr/bin/env python3
"""Shows that the floorplan check fails on broken copies of a placed DEF and passes on the DEF itself."""

import argparse
import os
import re
import subprocess
import sys

import def_edits

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_floorplan.py")


def move_clock_pin_north(text):
    die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
    pattern = re.compile(r"(- clk \+ NET clk .*?\+ FIXED \( )(\d+) (\d+)( \) N ;)", re.S)
    return pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} {int(die_top) - 192}{match.group(4)}",
                       text, count=1)


def turn_first_macro(text):
    pattern = re.compile(r"(- \S+ fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) )(FN|N)( ;)")
    return pattern.sub(lambda match: match.group(1) + ("N" if match.group(2) == "FN" else "FN") + match.group(3),
                       text, count=1)


def cut_a_chain(text):
    nets = text.index("\nNETS ")
    head, tail = text[:nets], text[nets:]
    return head + re.sub(r"\( \S+ SI \) ", "", tail, count=1)


# Name, edit and the words of the failure that it must cause
BREAKS = [
    ("clock pin on the north edge", move_clock_pin_north, "signal pins on the bottom edge"),
    ("window macro turned", turn_first_macro, "plan"),
    ("scan chain cut", cut_a_chain, "runs from scan_in to scan_out"),
    ("spare flop with its D off the tie net", def_edits.untie_spare_flop, "scan flops on a chain"),
    ("used spare flop off the chains", def_edits.use_spare_flop, "scan flops on a chain"),
]


def run(level, path):
    result = subprocess.run([sys.executable, CHECKER, "--level", level, "--def", path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()

    status, output = run(args.level, args.def_file)
    if status != 0:
        print(output)
        sys.exit("the placed DEF itself fails the check")
    print("placed DEF: passes")

    failed = def_edits.try_breaks(text, BREAKS, lambda path: run(args.level, path))
    print(f"{len(BREAKS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
