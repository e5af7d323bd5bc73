#!/usr/bin/env python3
"""Holds a netlist's share of SLVT cells to the specification's limit."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavour_counts(text):
    counts = {}
    for master, flavour in INSTANCE.findall(text):
        if NOT_LOGIC.match(master):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        counts = flavour_counts(handle.read())
    total = sum(counts.values())
    if total == 0:
        print(f"check_slvt: no kit cells found in {args.netlist}")
        return 2

    share = 100.0 * counts.get("SL", 0) / total
    flavours = " ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    verdict = "ok" if share <= args.limit else "FAIL"
    print(f"  {verdict:5} SLVT {share:.1f}% of {total} cells (limit {args.limit:g}%): {flavours}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
