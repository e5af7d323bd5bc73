#!/usr/bin/env python3
"""Shows that the reset checks pass on the RTL and fail on copies that lose a reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("dmap", "dmap_slice")
SEEDS = ("1", "2", "3")
RUNS = ("idle", "unknown") + tuple(f"random{seed}" for seed in SEEDS)
RESET_MAKE = os.path.join("tools", "reset.mk")
SIM_MAKE = os.path.join("tools", "sim.mk")

# The slice output stage's amp_valid loses its reset. It then holds its
# start value through the reset and is loaded only after release, which is
# what a forgotten reset looks like at both levels: unknown in four states,
# high after a random start in two.
BROKEN_FILE = "dmap_slice.sv"
BROKEN_LINE = "      amp_valid <= 1'b0;\n"
BROKEN_GROUP = "amp_valid/amp_frame_start"

# The crossing sweeps of the bench, thinned to every seventh clk edge. The
# first copy keeps a waiting COMMIT through a ring reset, which then sends the
# reset values to the clk side. Only the configuration sweep meets a ring reset
# in the one or two ring cycles that a COMMIT waits. The second copy leaves the
# configuration request without reset, which already breaks the start-up.
SWEEPS = ("config_reset", "status_reset")
SWEEP_STEP = 7
SWEEP_COPIES = (
    {"name": "commit_pending", "file": "dmap_crossing_config.sv",
     "old": "      commit_pending <= 1'b0;\n    end else if (commit) begin\n",
     "new": "    end else if (commit) begin\n", "tests": ("config_reset",)},
    {"name": "request", "file": "dmap_crossing_config.sv",
     "old": "    if (!ring_rst_n) begin\n      request <= 1'b0;\n    end else if (start) begin\n",
     "new": "    if (start) begin\n", "tests": ("status_reset",)},
)
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL.*)$", re.M)

VERDICT = re.compile(r"^RESET (PASS|FAIL)$", re.M)
GROUP = re.compile(r"^control (\S+)\s+(\S+)\s+(pass|FAIL)\s+(.*)$", re.M)


def run_checks(rtl, build):
    command = ["make", "--no-print-directory", "-k", "-f", RESET_MAKE, "reset-fourstate", "reset-random",
               f"RESET_RTL={rtl}", f"RESET_BUILD={build}", f"RESET_SEEDS={' '.join(SEEDS)}"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.split(" ")[0] in LEVELS:
            print(f"  {line}")
    outcomes = {}
    for level in LEVELS:
        for run in RUNS:
            log_path = os.path.join(build, level, f"{run}.log")
            text = open(log_path).read() if os.path.exists(log_path) else ""
            verdicts = VERDICT.findall(text)
            groups = {(phase, name): (verdict, detail) for phase, name, verdict, detail in GROUP.findall(text)}
            outcomes[level, run] = (verdicts[-1] if verdicts else None, groups)
    return result.returncode, outcomes


def run_sweeps(rtl, build):
    runs = " ".join(f"+test={test}~+sweep_step={SWEEP_STEP}" for test in SWEEPS)
    command = ["make", "--no-print-directory", "-f", SIM_MAKE, "bench-reset-fourstate", f"BENCH_RESET_RTL={rtl}",
               f"BENCH_BUILD={build}", f"BENCH_RESET_RUNS={runs}"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("fourstate "):
            print(f"  {line}")
    verdicts = {}
    for test in SWEEPS:
        log_path = os.path.join(build, f"fourstate.test={test},sweep_step={SWEEP_STEP}.log")
        found = BENCH_VERDICT.findall(open(log_path).read()) if os.path.exists(log_path) else []
        verdicts[test] = found[-1] if found else None
    return result.returncode, verdicts


def break_copy(rtl, copy, name, old, new):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, name)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"expected {old.strip()!r} once in {name}, found it {text.count(old)} times")
    line = text[:text.index(old)].count("\n") + 1
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join("build", "reset_fourstate"))
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    failed = 0

    print("RTL as it is:")
    status, outcomes = run_checks(args.rtl, args.build)
    for (level, run), (verdict, _) in outcomes.items():
        if verdict != "PASS":
            print(f"  {level} {run}: the RTL itself does not pass (verdict {verdict})")
            failed += 1
    if status != 0 and failed == 0:
        print(f"  make exited {status} although every run passed")
        failed += 1

    build = os.path.join(args.build, "broken")
    copy = os.path.join(build, "rtl")
    line = break_copy(args.rtl, copy, BROKEN_FILE, BROKEN_LINE, "")
    print(f"copy with the reset of amp_valid removed ({BROKEN_FILE} line {line}):")
    status, outcomes = run_checks(copy, build)
    for (level, run), (verdict, groups) in outcomes.items():
        caught = [phase for (phase, name), (group_verdict, _) in groups.items()
                  if name == BROKEN_GROUP and group_verdict == "FAIL"]
        if verdict == "FAIL" and caught:
            print(f"  {level} {run}: caught in {', '.join(caught)}, {BROKEN_GROUP} {groups[caught[0], BROKEN_GROUP][1]}")
        else:
            print(f"  {level} {run}: NOT caught (verdict {verdict}, {BROKEN_GROUP} failing in no phase)")
            failed += 1
    if status == 0:
        print("  make exited 0 on the broken copy")
        failed += 1

    print(f"crossing sweeps of the bench, every {SWEEP_STEP}th clk edge, RTL as it is:")
    status, verdicts = run_sweeps(args.rtl, os.path.join(args.build, "bench"))
    for test, verdict in verdicts.items():
        if verdict != "PASS":
            print(f"  {test}: the RTL itself does not pass (verdict {verdict})")
            failed += 1
    if status != 0 and all(verdict == "PASS" for verdict in verdicts.values()):
        print(f"  make exited {status} although every run passed")
        failed += 1

    for broken in SWEEP_COPIES:
        build = os.path.join(args.build, f"broken_{broken['name']}")
        copy = os.path.join(build, "rtl")
        line = break_copy(args.rtl, copy, broken["file"], broken["old"], broken["new"])
        print(f"copy with the reset of {broken['name']} removed ({broken['file']} line {line}):")
        status, verdicts = run_sweeps(copy, os.path.join(build, "bench"))
        for test in broken["tests"]:
            verdict = verdicts[test]
            if verdict is not None and verdict.startswith("FAIL"):
                print(f"  {test}: caught, BENCH {verdict}")
            else:
                print(f"  {test}: NOT caught (verdict {verdict})")
                failed += 1
        if status == 0:
            print("  make exited 0 on the broken copy")
            failed += 1

    print("reset check broken: " + ("as expected" if failed == 0 else f"{failed} problems"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
