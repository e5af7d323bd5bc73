#!/usr/bin/env python3
"""Shows that bench runs pass on the RTL and fail on copies of it with a listed fault."""

import argparse
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM_MAKE = os.path.join("tools", "sim.mk")
CASES = os.path.join("tests", "cases", "bench_copies_*.json")
KEYS = ("name", "file", "old", "new", "runs", "reason")
BUILD_SECONDS = 1800
RUN_SECONDS = 600


class CheckError(Exception):
    pass


def make_variables(names, threads):
    """Reads the bench build's variables from the simulator makefile."""
    rule = "show-%: ; @echo '$($*)'"
    values = {}
    for name in names:
        result = subprocess.run(["make", "--no-print-directory", "-f", SIM_MAKE, f"BENCH_THREADS={threads}",
                                 f"--eval={rule}", f"show-{name}"], cwd=ROOT, capture_output=True, text=True)
        value = result.stdout.strip()
        if result.returncode != 0 or not value:
            raise CheckError(f"{SIM_MAKE} gives no {name}: {result.stderr.strip()}")
        values[name] = value
    return values


def load_copies(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        paths += found

    copies = []
    for path in paths:
        try:
            with open(path) as handle:
                entries = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        if not isinstance(entries, list) or not entries:
            raise CheckError(f"{path}: expected a list of copies")
        for entry in entries:
            missing = [key for key in KEYS if key not in entry]
            if missing:
                raise CheckError(f"{path}: entry {entry.get('name', '?')} lacks {', '.join(missing)}")
            if not entry["runs"] or not all(isinstance(run, str) and run.strip() for run in entry["runs"]):
                raise CheckError(f"{path}: copy {entry['name']} lists no runs")
            entry["source"] = os.path.relpath(path, ROOT)
            copies.append(entry)

    names = [copy["name"] for copy in copies]
    for name in names:
        if names.count(name) > 1 or name == "rtl" or not name.replace("_", "").isalnum():
            raise CheckError(f"copy name {name} is repeated, reserved or not a plain word")
    return copies


def make_copy(copy, rtl_files, folder):
    """Copies rtl/ with the one edit applied and returns the copy's file list."""
    target = os.path.normpath(copy["file"])
    if os.path.dirname(target) != "rtl" or not os.path.isfile(os.path.join(ROOT, target)):
        raise CheckError(f"copy {copy['name']}: {copy['file']} is not a file under rtl/")
    if copy["old"] == copy["new"]:
        raise CheckError(f"copy {copy['name']}: the edit changes nothing")
    with open(os.path.join(ROOT, target)) as handle:
        text = handle.read()
    count = text.count(copy["old"])
    if count != 1:
        raise CheckError(f"copy {copy['name']}: the old text occurs {count} times in {target}, not once")

    copy_rtl = os.path.join(folder, "rtl")
    if os.path.isdir(copy_rtl):
        shutil.rmtree(copy_rtl)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy_rtl)
    with open(os.path.join(copy_rtl, os.path.basename(target)), "w") as handle:
        handle.write(text.replace(copy["old"], copy["new"]))
    return [os.path.join(copy_rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path for path in rtl_files]


def build(variables, rtl_files, folder):
    """Builds the bench with the crossing probes, in the order the simulator makefile uses."""
    bench_files = variables["BENCH_FILES"].split()
    first = [path for path in bench_files if path.endswith("sensor_stim_pkg.sv")]
    rest = [path for path in bench_files if path not in first]
    objects = os.path.join(folder, "obj")
    command = (["verilator"] + shlex.split(variables["VERILATOR_FLAGS"]) + ["-DDMAP_TB_PROBES", "--Mdir", objects]
               + first + rtl_files + variables["VIEW_MODELS"].split() + rest)
    log = os.path.join(folder, "build.log")
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(command)}\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    binary = os.path.join(objects, "bench")
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"build in {folder} failed ({status}), see {log}")
    return binary


def verdict_of(log):
    """The last line that is not the simulator's own report, as the bench targets read it."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    lines = [line for line in lines if line and not line.startswith("- ") and not line.startswith("FIGURE ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    return (lines[-1] if lines else ""), (errors[0] if errors else "")


def run(binary, plusargs, period_ns, log):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(command)}\n")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    verdict, first_error = verdict_of(log)
    return status, verdict, first_error, seconds


def log_name(folder, plusargs):
    return os.path.join(folder, "run." + plusargs.replace("+", "").replace(" ", ",").replace("/", "_") + ".log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the copies, builds and logs")
    parser.add_argument("--cases", nargs="+", default=[CASES], help="copy lists, relative to the repository")
    parser.add_argument("--threads", type=int, default=3, help="build threads")
    args = parser.parse_args()
    build_root = os.path.abspath(args.build)
    os.makedirs(build_root, exist_ok=True)

    failures = 0
    try:
        copies = load_copies(args.cases)
        variables = make_variables(("VERILATOR_FLAGS", "BENCH_FILES", "VIEW_MODELS", "RTL_FILES", "CLK_PERIOD_NS"), args.threads)
    except CheckError as error:
        print(f"FAIL {error}")
        print("BENCH COPIES FAIL")
        return 1
    rtl_files = variables["RTL_FILES"].split()
    period_ns = variables["CLK_PERIOD_NS"]

    # Every edit is applied before anything is built, so a stale list fails at once
    folders = {}
    for copy in copies:
        folder = os.path.join(build_root, copy["name"])
        os.makedirs(folder, exist_ok=True)
        try:
            folders[copy["name"]] = (folder, make_copy(copy, rtl_files, folder))
        except CheckError as error:
            print(f"FAIL {copy['source']}: {error}")
            failures += 1
    if failures:
        print("BENCH COPIES FAIL")
        return 1

    # The RTL, then each copy
    reference_runs = []
    for copy in copies:
        reference_runs += [plusargs for plusargs in copy["runs"] if plusargs not in reference_runs]
    plan = [("rtl", os.path.join(build_root, "rtl"), rtl_files, reference_runs)]
    plan += [(copy["name"], *folders[copy["name"]], copy["runs"]) for copy in copies]

    for name, folder, files, runs in plan:
        os.makedirs(folder, exist_ok=True)
        try:
            binary = build(variables, files, folder)
        except CheckError as error:
            print(f"{name:34} {'build':24} FAIL {error}")
            failures += 1
            continue
        for plusargs in runs:
            status, verdict, first_error, seconds = run(binary, plusargs, period_ns, log_name(folder, plusargs))
            if name == "rtl":
                good = status == 0 and verdict == "BENCH PASS"
                outcome = "passes" if good else f"FAIL on the RTL (exit {status})"
            else:
                good = status == 0 and verdict.startswith("BENCH FAIL")
                if verdict == "BENCH PASS":
                    outcome = "FAIL, the copy passes"
                elif not good:
                    outcome = f"FAIL, no verdict (exit {status})"
                else:
                    outcome = "caught, " + (first_error[:140] if first_error else "no ERROR line")
            failures += not good
            print(f"{name:34} {plusargs.replace('+', ''):24} {seconds:6.1f} s  {verdict[:40]:40}  {outcome}", flush=True)

    print("BENCH COPIES PASS" if failures == 0 else f"BENCH COPIES FAIL {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
