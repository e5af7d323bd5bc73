#!/usr/bin/env python3
"""Shows that the flat timing check fails on broken copies of its inputs."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from flat_timing import SLACK_LIMITS  # noqa: E402


def cut_clock_period(sdc):
    return re.sub(r"(create_clock -name clk -period )[0-9.]+", r"\g<1>500", sdc, count=1)


def drop_post_input_delays(sdc):
    # The top names post_* on lines of its own, the slice in a list of spine inputs.
    sdc = re.sub(r"^set_input_delay .*\[get_ports post_\*\]\n", "", sdc, flags=re.M)
    return re.sub(r"(get_ports \{[^}]*?)post_\* ", r"\1", sdc)


def free_sensor_enable(sensor):
    def breaker(sdc):
        return sdc + f"\n# broken: the sensor's enable is left untimed\nset_false_path -to [get_pins {sensor}/enable]\n"
    return breaker


def move_worst_slack(option, shift):
    # The clock uncertainty of the check takes the shift, which moves every
    # clocked path by the same amount.
    def breaker(sdc):
        match = re.search(rf"^set_clock_uncertainty -{option} ([0-9.]+) ", sdc, flags=re.M)
        if shift is None or not match or float(match.group(1)) + shift < 0:
            return sdc
        uncertainty = float(match.group(1)) + shift
        return sdc[:match.start(1)] + f"{uncertainty:.3f}" + sdc[match.end(1):]
    return breaker


def worst_slack(folder, corner):
    try:
        return json.loads((folder / f"func_{corner}.json").read_text())["groups"]["all"]["wns"]
    except (OSError, ValueError, KeyError, TypeError):
        return None


def mentions(text):
    return lambda line: text.lower() in line.lower()


def under_limit(check, corner, limit):
    pattern = re.compile(rf"func {check} at {corner}: WNS ([-+0-9.]+) ps is under the limit")

    def matches(line):
        match = pattern.search(line)
        return bool(match) and 0 < float(match.group(1)) < limit
    return matches


def scale_capacitance(source, target, factor):
    in_caps = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)


def cut_short(source, target, share):
    lines = open(source).readlines()
    with open(target, "w") as writer:
        writer.writelines(lines[:int(len(lines) * share)])


def run_check(command, folder, overrides, old_files):
    arguments = list(command) + [f"--old-file={path}" for path in old_files]
    arguments += [f"FLAT_DIR={folder}"] + [f"{name}={value}" for name, value in overrides.items()]
    result = subprocess.run(arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "check.txt").write_text(output)
    failures = [line.strip() for line in output.splitlines() if line.startswith("FAIL")]
    return result.returncode, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="func constraints of the top")
    parser.add_argument("--spef-variable", required=True, help="make variable that names the block's SPEF")
    parser.add_argument("--spef", required=True, type=pathlib.Path)
    parser.add_argument("--sensor", default="")
    parser.add_argument("--threads", type=int, default=4, help="threads of all the sessions that run at a time")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command that runs the check")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no command given after --")

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # Each run times func mode at two corners, one session on a thread each.
    case_threads = min(args.threads, 2)
    cases_at_once = max(1, args.threads // 2)

    # A case is caught only by a failure of its own kind that the inputs as
    # they are do not show already, so the cases still tell while the design
    # itself fails.
    status, known = run_check(command, args.out / "inputs", {"FLAT_THREADS": case_threads}, [])
    if status == 0:
        print("inputs as they are: pass")
    else:
        print(f"inputs as they are: FAIL ({len(known)} lines), and the cases must fail otherwise")
        for line in known[:5]:
            print(f"  {line}")

    sdc_cases = {
        "clk period cut to 500 ps": (cut_clock_period, mentions("endpoints fail")),
        "input delays of post_* dropped": (drop_post_input_delays, mentions("unconstrained endpoint")),
    }
    if args.sensor:
        sdc_cases["sensor enable left untimed"] = (free_sensor_enable(args.sensor), mentions("is on no timed path"))

    # Worst slack between zero and the limit
    # The shift comes from the worst slack of the inputs as they are, and lands
    # it at half the limit.
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        limit = SLACK_LIMITS[check]
        wns = worst_slack(args.out / "inputs", corner)
        shift = None if wns is None else wns - limit / 2
        sdc_cases[f"worst {check} slack moved to {limit / 2:+.1f} ps"] = (move_worst_slack(check, shift),
                                                                         under_limit(check, corner, limit))

    spef_cases = {
        "block capacitance scaled by 4": (lambda target: scale_capacitance(args.spef, target, 4.0),
                                          mentions("endpoints fail")),
        "block SPEF cut short": (lambda target: cut_short(args.spef, target, 0.4), mentions("spef")),
    }

    # Broken inputs
    runs = {}
    failed = 0
    for name, (breaker, expected) in list(sdc_cases.items()) + list(spef_cases.items()):
        folder = args.out / re.sub(r"\W+", "_", name)
        folder.mkdir()
        overrides = {"FLAT_THREADS": case_threads}
        old_files = []
        if name in sdc_cases:
            sdc_dir = folder / "sdc"
            shutil.copytree(args.sdc.parent, sdc_dir)
            text = args.sdc.read_text()
            broken = breaker(text)
            if broken == text:
                print(f"{name}: the constraints could not be broken this way")
                failed += 1
                continue
            (sdc_dir / args.sdc.name).write_text(broken)
            overrides["FLAT_SDC_DIR"] = sdc_dir
        else:
            spef = folder / "block.spef"
            breaker(spef)
            overrides[args.spef_variable] = spef
            old_files.append(spef)
        runs[name] = (expected, folder, overrides, old_files)

    # Cases side by side, each with its two sessions
    with concurrent.futures.ThreadPoolExecutor(max_workers=cases_at_once) as pool:
        results = {name: pool.submit(run_check, command, folder, overrides, old_files)
                   for name, (expected, folder, overrides, old_files) in runs.items()}
    total = len(sdc_cases) + len(spef_cases)
    for name, (expected, folder, overrides, old_files) in runs.items():
        status, failures = results[name].result()
        for path in old_files:
            path.unlink()
        caught = [line for line in failures if expected(line) and line not in known]
        if status == 0:
            print(f"{name}: NOT caught")
            failed += 1
        elif not caught:
            print(f"{name}: failed, but not for the expected reason ({failures[0] if failures else 'no FAIL line'})")
            failed += 1
        else:
            print(f"{name}: caught ({caught[0]})")
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
