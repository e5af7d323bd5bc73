#!/usr/bin/env python3
"""Port slacks of the hand-off read-back against those of sign-off, by port class and corner."""

import argparse
import pathlib
import re
import statistics
import sys

CLASSES = (("sym_*", r"^sym_"), ("post_*", r"^post_"), ("amp_*", r"^amp_"), ("sign_*", r"^sign_"),
           ("ring_in_*", r"^ring_in_"), ("ring_out_*", r"^ring_out_"))
CHECKS = {("max", "setup"): "setup", ("min", "hold"): "hold",
          ("max", "output setup"): "setup", ("min", "output hold"): "hold"}


def class_of(port):
    for name, pattern in CLASSES:
        if re.match(pattern, port):
            return name
    return None


def signoff_slacks(path):
    """Worst slack in ps of every port, from its paths: inputs as startpoints, outputs as endpoints."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"handoff_compare: unparsed line in {path}: {line}")
        check = CHECKS.get((fields[1], fields[2]))
        if check is None:
            continue
        port = fields[5] if fields[2].startswith("output") else fields[6]
        if class_of(port) is None:
            continue
        slack = float(fields[4]) * 1000.0
        key = (port, check)
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def readback_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("setup", "hold"):
            sys.exit(f"handoff_compare: unparsed line in {path}: {line}")
        slacks[fields[0], fields[1]] = float(fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", required=True, type=pathlib.Path, help="read-back folder, one subfolder a corner")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off output folder of the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # A port whose register has a worse path from elsewhere has no path of its
    # own in sign-off's listing, and is counted apart.
    print(f"{'corner':6} {'check':5} {'ports':10} {'count':>5} {'left':>4} {'model':>8} {'sign-off':>8} "
          f"{'diff min':>8} {'mean':>6} {'max':>6}  (worst slack and model minus sign-off, ps)")
    failed = False
    for corner in args.corners:
        signoff_file = args.signoff / "timing" / args.mode / corner / "sta.tsv"
        readback_file = args.readback / corner / "ports.tsv"
        for path in (signoff_file, readback_file):
            if not path.is_file():
                print(f"FAIL missing {path}")
                failed = True
        if failed:
            continue
        signoff = signoff_slacks(signoff_file)
        model = readback_slacks(readback_file)
        for check in ("setup", "hold"):
            for name, _ in CLASSES:
                keys = [key for key in model if key[1] == check and class_of(key[0]) == name]
                compared = [key for key in keys if key in signoff]
                if not compared:
                    print(f"FAIL {corner} {check} {name}: {len(keys)} ports in the read-back, none with a sign-off slack")
                    failed = True
                    continue
                differences = [model[key] - signoff[key] for key in compared]
                print(f"{corner:6} {check:5} {name:10} {len(compared):5} {len(keys) - len(compared):4} "
                      f"{min(model[key] for key in keys):8.1f} {min(signoff[key] for key in compared):8.1f} "
                      f"{min(differences):8.1f} {statistics.mean(differences):6.1f} {max(differences):6.1f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
