#!/usr/bin/env python3
"""Copies a sequential Liberty file of the kit with the clock gates' open arcs made unconditional."""

import argparse
import pathlib
import re
import sys

# The kit's clock gates carry their only rising CLK to GCLK delay in an arc
# without a condition, beside a falling one under this condition. OpenSTA drops
# an arc without a condition once a sibling's condition holds, so a gate that
# scan_en or test_mode holds open passes no rising edge and every register
# behind it goes untimed in shift mode. The copy takes the condition off, and
# both arcs then count in every mode.
OPEN_CONDITION = "(ENA) + (!ENA * SE)"
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"\s*;")


def open_clock_gates(lines):
    """The lines without the condition on each gate's open arc, the gates, and the gates left as they were."""
    groups = []
    gates = set()
    opened = set()
    kept = []
    for line in lines:
        header = GROUP.match(line)
        if header:
            groups.append(header.groups())
        groups += [("", "")] * (line.count("{") - bool(header))
        cell = next((value for name, value in groups if name == "cell"), "")
        if cell and "clock_gating_integrated_cell" in line:
            gates.add(cell)
        when = WHEN.match(line)
        if (when and when.group(1) == OPEN_CONDITION and cell in gates
                and groups[-2:] == [("pin", "GCLK"), ("timing", "")]):
            opened.add(cell)
        else:
            kept.append(line)
        del groups[len(groups) - line.count("}"):]
    return kept, sorted(gates), sorted(gates - opened)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    kept, gates, closed = open_clock_gates(lines)
    if not gates:
        sys.exit(f"{args.source}: no clock gate")
    if closed:
        sys.exit(f"{args.source}: no open arc under '{OPEN_CONDITION}' in {', '.join(closed)}")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("".join(kept))
    print(f"{args.target}: {len(gates)} clock gates opened")


if __name__ == "__main__":
    main()
