#!/usr/bin/env python3
"""Shows that the routed-level check fails on broken copies of a level's reports and passes on the reports themselves."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import def_edits

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_route.py")
REPORTS = ["1_floorplan.log", "2_pins.log", "3_pdn.log", "4_place.log", "5_cts.log", "6_route.log", "7_finish.log",
           "6_eco.rpt", "6_route_drc.rpt", "7_finish_checks.rpt"]


def edit(name, change):
    def apply(folder):
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(change(text))
    return apply


def remove(name):
    return lambda folder: os.remove(os.path.join(folder, name))


def unclock_register(text):
    """Lists one more unclocked pin, of a register that is no spare."""
    match = re.search(r"^Warning: There are (\d+) unclocked register/latch pins\.\n", text, re.M)
    if not match:
        return text
    return (text[:match.start()] + f"Warning: There are {int(match.group(1)) + 1} unclocked register/latch pins.\n"
            + "  u_window.read_data_deep1[120]$_DFF_P_/CLK\n" + text[match.end():])


BREAKS = {
    "negative setup slack": edit("6_eco.rpt", lambda text: re.sub(r"worst slack max \S+", "worst slack max -3.10",
                                                                      text, count=1)),
    "negative hold slack": edit("6_eco.rpt", lambda text: re.sub(r"worst slack min \S+", "worst slack min -0.40",
                                                                     text, count=1)),
    "router DRC violation": edit("6_route_drc.rpt", lambda text: text + "violation type: Short\n"
                                 "\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n"),
    "unrouted net": edit("7_finish_checks.rpt", lambda text: re.sub(r"unrouted_nets \d+", "unrouted_nets 1", text)),
    "unconnected supply pin": edit("7_finish_checks.rpt",
                                   lambda text: re.sub(r"unconnected_supply_pins \d+", "unconnected_supply_pins 2",
                                                       text)),
    "unplaced macro": edit("7_finish_checks.rpt", lambda text: re.sub(r"unplaced_macros \d+", "unplaced_macros 1",
                                                                      text)),
    "unconstrained endpoint": edit("7_finish_checks.rpt",
                                   lambda text: re.sub(r"unconstrained_endpoints \d+", "unconstrained_endpoints 1",
                                                       text)),
    "constraint that matches nothing": edit("4_place.log", lambda text: text +
                                            "[WARNING STA-0366] port 'nosuch_port' not found.\n"),
    "missing DRC report": remove("6_route_drc.rpt"),
    "figure missing": edit("7_finish_checks.rpt", lambda text: re.sub(r"wiring_faults \d+\n", "", text)),
    "unclocked register that is no spare": edit("7_finish_checks.rpt", unclock_register),
}

# Copies of the routed DEF, whose spare flops' clock pins the reports list as unclocked
DEF_BREAKS = {
    "unclocked spare flop with its D off the tie net": def_edits.untie_spare_flop,
    "unclocked spare flop that a revision used": def_edits.use_spare_flop,
}


def run(level, folder, pending, def_file):
    result = subprocess.run([sys.executable, CHECKER, "--level", level, "--pnr-dir", folder, "--pending", pending,
                             "--def", def_file], capture_output=True, text=True)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--def", dest="def_file", help="the routed DEF (default: 7_finish.def of --pnr-dir)")
    args = parser.parse_args()
    def_file = args.def_file or os.path.join(args.pnr_dir, "7_finish.def")

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        # The breaks are judged without the level's own slack rows, which the last cases add back
        pending = os.path.join(scratch, "pending")
        with open(args.pending) as source, open(pending, "w") as handle:
            handle.writelines(line for line in source if not line.startswith(f"{args.level}:slack"))
        original = os.path.join(scratch, "original")
        os.makedirs(original)
        for name in REPORTS:
            shutil.copy(os.path.join(args.pnr_dir, name), original)
        status = run(args.level, original, pending, def_file)
        print(f"{'ok  ' if status == 0 else 'FAIL'}  the level's own reports pass (exit {status})")
        failures += status != 0

        for label, damage in BREAKS.items():
            broken = os.path.join(scratch, label.replace(" ", "_"))
            shutil.copytree(original, broken)
            damage(broken)
            status = run(args.level, broken, pending, def_file)
            print(f"{'ok  ' if status == 1 else 'FAIL'}  {label}: check exits {status}")
            failures += status != 1

        with open(def_file) as handle:
            text = handle.read()
        for label, damage in DEF_BREAKS.items():
            broken = os.path.join(scratch, "7_finish.def")
            with open(broken, "w") as handle:
                handle.write(damage(text))
            status = run(args.level, original, pending, broken)
            print(f"{'ok  ' if status == 1 else 'FAIL'}  {label}: check exits {status}")
            failures += status != 1

        # A pending row for hold alone does not let a negative setup figure through
        hold_only = os.path.join(scratch, "pending_hold")
        shutil.copy(pending, hold_only)
        with open(hold_only, "a") as handle:
            handle.write(f"{args.level}:slack:hold/*     listed for this test only\n")
        broken = os.path.join(scratch, "listed_hold")
        shutil.copytree(original, broken)
        BREAKS["negative setup slack"](broken)
        status = run(args.level, broken, hold_only, def_file)
        print(f"{'ok  ' if status == 1 else 'FAIL'}  negative setup slack under a hold row: check exits {status}")
        failures += status != 1

        # A pending row for the level's slack lets a negative figure through, and nothing else
        with open(pending, "a") as handle:
            handle.write(f"{args.level}:slack             listed for this test only\n")
        broken = os.path.join(scratch, "listed_slack")
        shutil.copytree(original, broken)
        BREAKS["negative setup slack"](broken)
        status = run(args.level, broken, pending, def_file)
        print(f"{'ok  ' if status == 0 else 'FAIL'}  negative setup slack under a pending row: check exits {status}")
        failures += status != 0

    print("ROUTE CHECK BROKEN " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
