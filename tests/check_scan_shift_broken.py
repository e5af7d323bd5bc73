#!/usr/bin/env python3
"""Shows that the scan shift check fails on broken copies of a routed netlist and passes on the netlist itself."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))

from scan_shift import read_listing  # noqa: E402

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def instance_pattern(name):
    written = name + " " if IDENTIFIER.fullmatch(name) else "\\" + name + " "
    return re.compile(r"^(\s*)(\w+)(\s+" + re.escape(written) + r"\s*\()(.*?)(\);)", re.M | re.S)


def edit_instance(text, name, change):
    match = instance_pattern(name).search(text)
    if not match:
        return text
    indent, master, middle, pins, end = match.groups()
    master, pins = change(master, pins)
    return text[:match.start()] + indent + master + middle + pins + end + text[match.end():]


def pin_net(pins, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", pins)
    return match.group(1) if match else None


def move_si_onto_d(text, flop):
    def change(master, pins):
        return master, re.sub(r"\.SI\([^()]*\)", f".SI({pin_net(pins, 'D')})", pins)
    return edit_instance(text, flop, change)


def swap_for_plain_flop(text, flop):
    def change(master, pins):
        plain = re.sub(r"^SDFHx\d", "DFFHQNx1", master)
        pins = re.sub(r",\s*\.(SE|SI)\([^()]*\)", "", pins)
        pins = re.sub(r"\.(SE|SI)\([^()]*\),\s*", "", pins)
        return plain, pins
    return edit_instance(text, flop, change)


def tie_scan_enable_low(text, flop):
    def change(master, pins):
        return master, re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
    return edit_instance(text, flop, change)


def first_clock_gate(text):
    match = re.search(r"^\s*ICGx\w+\s+(\\\S+|\S+)\s+\(", text, re.M)
    return match.group(1).lstrip("\\") if match else None


def clock_gate_in_function_mode(text, _):
    gate = first_clock_gate(text)
    if gate is None:
        return text

    def change(master, pins):
        return master, re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
    return edit_instance(text, gate, change)


def add_inverter_before(text, flop):
    """Puts an inverter into the hop that ends at the flop, a legal change that flips the chain's parity."""
    match = instance_pattern(flop).search(text)
    if not match:
        return text
    source = pin_net(match.group(4), "SI")
    inverted = "scan_shift_inverted"
    edited = edit_instance(text, flop,
                           lambda master, pins: (master, re.sub(r"\.SI\([^()]*\)", f".SI({inverted})", pins)))
    first_wire = edited.index("\n wire ") + 1
    edited = edited[:first_wire] + f" wire {inverted};\n" + edited[first_wire:]
    cell = f" INVx1_ASAP7_75t_R scan_shift_inverter (.A({source}),\n    .Y({inverted}));\n"
    return edited.replace("\nendmodule", "\n" + cell + "endmodule", 1)


def first_spare_flop(text):
    match = re.search(r"^\s*SDF\w+\s+(spare_[a-z]\d+_dff(?:_\d+)?)\s*\(", text, re.M)
    return match.group(1) if match else None


def declare_wires(text, names):
    first_wire = text.index("\n wire ") + 1
    return text[:first_wire] + "".join(f" wire {name};\n" for name in names) + text[first_wire:]


def untie_spare_flop(text, _):
    spare = first_spare_flop(text)
    if spare is None:
        return text
    edited = edit_instance(text, spare, lambda master, pins: (master, re.sub(r"\.D\([^()]*\)", ".D(spare_loose_d)",
                                                                           pins)))
    return declare_wires(edited, ["spare_loose_d"])


def use_spare_flop(text, _):
    """A revision's use of a spare flop: D and QN on wires of their own, the flop left off the chains."""
    spare = first_spare_flop(text)
    if spare is None:
        return text

    def change(master, pins):
        pins = re.sub(r"\.D\([^()]*\)", ".D(spare_revision_d)", pins)
        return master, re.sub(r"\.QN\([^()]*\),?\s*", "", pins) + ",\n    .QN(spare_revision_q)"
    return declare_wires(edit_instance(text, spare, change), ["spare_revision_d", "spare_revision_q"])


# Name, edit and what the check must say: fail on the broken chain, fail anywhere,
# fail naming the spare flop, or pass with the broken chain's parity flipped
BREAKS = [
    ("SI pin moved onto the flop's D net", move_si_onto_d, "chain"),
    ("chain flop swapped for a plain flop", swap_for_plain_flop, "chain"),
    ("scan enable of a chain flop tied low", tie_scan_enable_low, "chain"),
    ("clock gate with SE tied low", clock_gate_in_function_mode, "any"),
    ("inverter added before a chain flop", add_inverter_before, "parity"),
    ("spare flop with its D off the tie net", untie_spare_flop, "spare"),
    ("used spare flop off the chains", use_spare_flop, "spare"),
]


def run_check(level, netlist, chains, out):
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "scan-shift", f"LEVEL={level}",
                             f"SCAN_NETLIST={netlist}", f"SCAN_CHAINS={chains}", f"SCAN_OUT={out}"],
                            cwd=ROOT, capture_output=True, text=True, env=environment)
    rows = {}
    for line in result.stdout.splitlines():
        row = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|FAIL)\b", line)
        if row:
            rows[int(row.group(1))] = {"parity": row.group(5), "verdict": row.group(7)}
    return result.returncode, result.stdout + result.stderr, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()

    listing = read_listing(args.chains)
    chain = min(listing)
    flop = listing[chain]["flops"][len(listing[chain]["flops"]) // 2]
    print(f"broken flop: {flop}, position {len(listing[chain]['flops']) // 2} of chain {chain}")

    status, output, real_rows = run_check(args.level, args.netlist, args.chains, os.path.join(args.out, "real"))
    if status != 0 or chain not in real_rows:
        print(output)
        sys.exit("the netlist itself fails the check")
    print("netlist: passes")

    failed = 0
    for number, (name, breaker, expected) in enumerate(BREAKS):
        broken = breaker(text, flop)
        if broken == text:
            print(f"{name}: the netlist could not be broken this way")
            failed += 1
            continue
        folder = os.path.join(args.out, f"break{number}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as handle:
            handle.write(broken)
        status, output, rows = run_check(args.level, path, args.chains, os.path.join(folder, "run"))
        failed_chains = {index for index, row in rows.items() if row["verdict"] == "FAIL"}
        reasons = [re.sub(r"\s+", " ", line.strip()) for line in output.splitlines() if "FAIL" in line]
        if expected == "parity":
            parities = (real_rows[chain]["parity"], rows.get(chain, {}).get("parity"))
            if status == 0 and parities[0] != parities[1]:
                print(f"{name}: passes, parity of chain {chain} {parities[0]} -> {parities[1]}")
            else:
                print(f"{name}: expected a pass with parity flipped, got exit {status}, parity {parities}"
                      + (f" ({reasons[0]})" if reasons else ""))
                failed += 1
        elif status == 0:
            print(f"{name}: NOT caught")
            failed += 1
        elif expected == "spare":
            named = [reason for reason in reasons if first_spare_flop(text) in reason]
            print(f"{name}: " + (f"caught ({named[0]})" if named else f"failed without naming the spare flop "
                                 f"({reasons[0] if reasons else 'no message'})"))
            failed += not named
        elif expected == "chain" and failed_chains != {chain}:
            print(f"{name}: failed, but on chains {sorted(failed_chains)} instead of {chain}")
            failed += 1
        elif not failed_chains:
            print(f"{name}: failed without a failing chain ({reasons[0] if reasons else 'no message'})")
            failed += 1
        else:
            print(f"{name}: caught on chains {sorted(failed_chains)} ({reasons[0] if reasons else 'no message'})")
    print(f"{len(BREAKS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
