#!/usr/bin/env python3
"""Shows that the reset checks pass on the RTL and fail on copies that lose a reset or hold it too long."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("dmap", "dmap_slice")
SEEDS = ("1", "2", "3")
TWO_STATE_RUNS = ("zeros", "ones") + tuple(f"random{seed}" for seed in SEEDS)
RUNS = ("idle", "unknown") + TWO_STATE_RUNS
RESET_MAKE = os.path.join("tools", "reset.mk")
THREADS = 3
SIM_MAKE = os.path.join("tools", "sim.mk")

# The slice output stage's amp_valid loses its reset. It then holds its
# start value through the reset and is loaded only after release, which is
# what a forgotten reset looks like at both levels: unknown in four states,
# high after a start of ones and after traffic in two.
#
# The ring node's ring_out_valid loses its reset. It is loaded from the parser,
# which is reset, so it is low one ring edge after the node's other registers
# and is never wrong after release. Only the check of the closed ports in
# reset sees it, and only while the node forwards when the reset reaches it.
# With idle ring inputs it never does, so the idle run is not expected to
# catch this copy.
RESET_COPIES = (
    {"name": "amp_valid", "file": "dmap_slice.sv", "old": "      amp_valid <= 1'b0;\n", "new": "",
     "group": "amp_valid/amp_frame_start", "levels": LEVELS, "runs": RUNS},
    {"name": "ring_out_valid", "file": "dmap_ring_node.sv",
     "old": "    if (!ring_rst_n) begin\n      ring_out_valid <= 1'b0;\n    end else begin\n"
            "      ring_out_valid <= forward;\n    end\n",
     "new": "    ring_out_valid <= forward;\n",
     "group": "ring_out_valid", "levels": ("dmap",), "runs": ("unknown",) + TWO_STATE_RUNS},
)

# Copies of the reset benches that hold every reset one edge too long at the
# top and one edge too short at the slice, each of which must fail on its count
BENCH_COPIES = (
    {"level": "dmap", "file": "dmap_reset_tb.sv", "edits": (
        ("#(CLK_RESET_EDGES * CLK_PERIOD)", "#((CLK_RESET_EDGES + 1) * CLK_PERIOD)", 2),
        ("#(RING_RESET_EDGES * RING_PERIOD)", "#((RING_RESET_EDGES + 1) * RING_PERIOD)", 2)),
     "phases": ("power_up", "clk_alone", "ring_alone")},
    {"level": "dmap_slice", "file": "dmap_slice_reset_tb.sv", "edits": (
        ("repeat (RESET_EDGES) @(negedge clk);", "repeat (RESET_EDGES - 1) @(negedge clk);", 1),),
     "phases": ("power_up", "in_traffic")},
)
LENGTH_WRONG = re.compile(r"^reset\s+(\S+)\s+lengths? differs? from the minimum", re.M)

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


def remove_logs(paths):
    for path in paths:
        if os.path.exists(path):
            os.remove(path)


def run_checks(rtl, build, levels=LEVELS):
    remove_logs(os.path.join(build, level, f"{run}.log") for level in levels for run in RUNS)
    command = ["make", "--no-print-directory", "-k", "-f", RESET_MAKE, "reset-fourstate", "reset-random",
               f"RESET_RTL={rtl}", f"RESET_BUILD={build}", f"RESET_SEEDS={' '.join(SEEDS)}",
               f"RESET_LEVELS={' '.join(levels)}", f"RESET_THREADS={THREADS}"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.split(" ")[0] in LEVELS:
            print(f"  {line}")
    outcomes = {}
    for level in levels:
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
               f"BENCH_BUILD={build}", f"BENCH_RESET_RUNS={runs}", f"BENCH_THREADS={THREADS}"]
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


def run_bench_copy(broken, build):
    folder = os.path.join(build, "tb")
    os.makedirs(folder, exist_ok=True)
    text = open(os.path.join("tb", broken["file"])).read()
    for old, new, count in broken["edits"]:
        if text.count(old) != count:
            sys.exit(f"expected {old!r} {count} times in {broken['file']}, found it {text.count(old)} times")
        text = text.replace(old, new)
    with open(os.path.join(folder, broken["file"]), "w") as handle:
        handle.write(text)
    command = ["make", "--no-print-directory", "-f", RESET_MAKE, "reset-sim", f"RESET_LEVEL={broken['level']}",
               "RESET_RUN=idle", "RESET_OPTIONS=+inputs=idle", f"RESET_TB={folder}", f"RESET_BUILD={build}",
               f"RESET_THREADS={THREADS}"]
    log_path = os.path.join(build, broken["level"], "idle.log")
    remove_logs([log_path])
    result = subprocess.run(command, capture_output=True, text=True)
    text = open(log_path).read() if os.path.exists(log_path) else ""
    verdicts = VERDICT.findall(text)
    for line in text.splitlines():
        if line.startswith("reset ") and "low at" in line:
            print(f"  {line}")
    return result.returncode, verdicts[-1] if verdicts else None, set(LENGTH_WRONG.findall(text))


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

    for broken in RESET_COPIES:
        build = os.path.join(args.build, f"broken_{broken['name']}")
        copy = os.path.join(build, "rtl")
        group = broken["group"]
        line = break_copy(args.rtl, copy, broken["file"], broken["old"], broken["new"])
        print(f"copy with the reset of {broken['name']} removed ({broken['file']} line {line}):")
        status, outcomes = run_checks(copy, build, broken["levels"])
        for (level, run), (verdict, groups) in outcomes.items():
            caught = [phase for (phase, name), (group_verdict, _) in groups.items()
                      if name == group and group_verdict == "FAIL"]
            if verdict == "FAIL" and caught:
                print(f"  {level} {run}: caught in {', '.join(caught)}, {group} {groups[caught[0], group][1]}")
            elif run not in broken["runs"]:
                print(f"  {level} {run}: not caught (verdict {verdict}), not expected in this run")
            else:
                print(f"  {level} {run}: NOT caught (verdict {verdict}, {group} failing in no phase)")
                failed += 1
        if status == 0:
            print("  make exited 0 on the broken copy")
            failed += 1

    for broken in BENCH_COPIES:
        build = os.path.join(args.build, f"broken_bench_{broken['level']}")
        print(f"copy of {broken['file']} with its reset lengths off by one edge, idle inputs:")
        status, verdict, wrong = run_bench_copy(broken, build)
        missed = [phase for phase in broken["phases"] if phase not in wrong]
        if verdict == "FAIL" and status != 0 and not missed:
            print(f"  {broken['level']}: caught, RESET FAIL with every phase's length differing")
        else:
            print(f"  {broken['level']}: NOT caught (verdict {verdict}, exit {status}, "
                  f"length not flagged in {', '.join(missed) or 'no phase'})")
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
