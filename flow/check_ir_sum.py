#!/usr/bin/env python3
"""Adds the static IR drop of the slice and of the top on each supply net and holds the sum to the chip's limit.

The limit is shared out as 0.3% inside a slice and 2.2% at the top. The sensor's ground is
reported at the sensor's own pins as well, since its two VDD_SNS bumps displace VDD bumps only.
"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
from dataclasses import dataclass

LIMIT_PCT = 2.5
SLICE_SHARE_PCT = 0.3
TOP_SHARE_PCT = 2.2
SENSOR = "u_sensor"
SLICE_NETS = "VDD,VSS"
TOP_NETS = "VDD,VSS,VDD_SNS"

# The solver's log prints volts with three significant digits
LOG_RELATIVE = 0.006
CSV_RESOLUTION_V = 2e-6
# report.json may round its figure, and may skip filler and tap rows that we keep
REPORT_SLACK_PCT = 0.005


class InputError(Exception):
    pass


@dataclass
class Drop:
    net: str
    supply_v: float
    base_v: float
    drop_v: float
    share_pct: float
    instance: str
    location: str
    note: str = ""


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.M)
    if not match:
        raise InputError(f"{path}: no '{label}' line")
    try:
        value = float(match.group(1))
    except ValueError:
        raise InputError(f"{path}: '{label}' reads {match.group(1)!r}, not a number") from None
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{path}: '{label}' reads {value}")
    return value


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path}: missing, so {path.stem} was not analysed")
    text = path.read_text(errors="replace")
    return log_value(text, "Supply voltage", path), log_value(text, "Worstcase IR drop", path)


def worst_row(path, supply_v, only=None):
    """The largest distance of any pin's voltage from the supply, with the pin it was found at."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    worst = None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        columns = set(reader.fieldnames or [])
        missing = {"Instance", "Voltage", "X location", "Y location"} - columns
        if missing:
            raise InputError(f"{path}: no column {', '.join(sorted(missing))}")
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise InputError(f"{path}:{line}: the row does not match the header")
            try:
                voltage = float(row["Voltage"])
            except ValueError:
                raise InputError(f"{path}:{line}: Voltage {row['Voltage']!r} is not a number") from None
            if not math.isfinite(voltage):
                raise InputError(f"{path}:{line}: Voltage {row['Voltage']!r} is not a number")
            if only is not None and row["Instance"].replace("\\", "") != only:
                continue
            drop = abs(voltage - supply_v)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), f"({row['X location']}, {row['Y location']})")
    if worst is None:
        raise InputError(f"{path}: no voltage rows" + (f" of {only}" if only else ""))
    return worst


def read_figure(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        figure = json.loads(path.read_text())["figures"]["ir_drop_pct"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures.ir_drop_pct") from None
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise InputError(f"{path}: figures.ir_drop_pct is {figure!r}")
    return float(figure)


def read_level(folder, required, sensor=False):
    """Every net the level must have, and any other net its ir/ folder holds."""
    folder = pathlib.Path(folder)
    ir = folder / "ir"
    if not ir.is_dir():
        raise InputError(f"{ir}: missing")
    found = {path.name[: -len(".voltage.csv")] for path in ir.glob("*.voltage.csv")}
    nets = list(required) + sorted(found - set(required))

    supplies = {net: read_log(ir / f"{net}.log") for net in nets}
    powers = [volts for volts, _ in supplies.values() if volts > 0]
    if not powers:
        raise InputError(f"{ir}: no power net with a supply above 0 V")
    # A ground net's drop counts against the core supply, as the sign-off check does
    reference_v = supplies["VDD"][0] if supplies.get("VDD", (0,))[0] > 0 else min(powers)

    drops = {}
    for net in nets:
        supply_v, log_drop_v = supplies[net]
        drop_v, instance, location = worst_row(ir / f"{net}.voltage.csv", supply_v)
        tolerance = LOG_RELATIVE * max(drop_v, log_drop_v) + CSV_RESOLUTION_V
        if drop_v > log_drop_v + tolerance:
            raise InputError(f"{ir}/{net}: the voltage file's worst drop of {drop_v * 1e3:.4g} mV is above "
                             f"the log's {log_drop_v * 1e3:.4g} mV, so the two are not of one run")
        note = ""
        # The solver's worst node can lie off the instance pins that the voltage file lists
        if log_drop_v > drop_v + tolerance:
            note = f"the log's {log_drop_v * 1e3:.4g} mV is taken over the voltage file's {drop_v * 1e3:.4g} mV"
            drop_v, instance, location = log_drop_v, "a grid node (from the log)", ""
        base_v = supply_v if supply_v > 0 else reference_v
        drops[net] = Drop(net, supply_v, base_v, drop_v, 100 * drop_v / base_v, instance, location, note)

    if sensor:
        supply_v, _ = supplies["VSS"]
        drop_v, instance, location = worst_row(ir / "VSS.voltage.csv", supply_v, only=SENSOR)
        drops["VSS at sensor"] = Drop("VSS at sensor", supply_v, reference_v, drop_v, 100 * drop_v / reference_v,
                                      instance, location)

    figure = read_figure(folder)
    worst = max(drop.share_pct for drop in drops.values())
    if worst < figure - REPORT_SLACK_PCT:
        raise InputError(f"{folder}: report.json gives {figure:.4f}% but the voltage files reach only {worst:.4f}%")
    return drops, figure


def net_list(text):
    nets = [net.strip() for net in text.split(",") if net.strip()]
    if not nets:
        raise argparse.ArgumentTypeError("at least one net")
    return nets


def cell(value, width):
    return f"{value:>{width}.3f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-dir", required=True, help="sign-off run folder of dmap_slice")
    parser.add_argument("--top-dir", required=True, help="sign-off run folder of dmap")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit on the sum, in percent of the supply")
    parser.add_argument("--slice-share", type=float, default=SLICE_SHARE_PCT, help="the slice's share of the limit")
    parser.add_argument("--top-share", type=float, default=TOP_SHARE_PCT, help="the top's share of the limit")
    parser.add_argument("--slice-nets", type=net_list, default=net_list(SLICE_NETS))
    parser.add_argument("--top-nets", type=net_list, default=net_list(TOP_NETS))
    args = parser.parse_args()

    # Both levels
    try:
        slice_drops, slice_figure = read_level(args.slice_dir, args.slice_nets)
        top_drops, top_figure = read_level(args.top_dir, args.top_nets, sensor="VDD_SNS" in args.top_nets)
    except (InputError, OSError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    # Sum per net
    print(f"Static IR drop, slice plus top, limit {args.limit:g}% of the supply "
          f"(slice {args.slice_share:g}%, top {args.top_share:g}%)\n")
    print(f"{'Net':<14}{'Slice mV':>10}{'Slice %':>9}{'Top mV':>9}{'Top %':>8}{'Sum %':>8}  Result")
    over = []
    nets = list(dict.fromkeys(args.top_nets + args.slice_nets + sorted(top_drops) + sorted(slice_drops)))
    for net in nets:
        inner, outer = slice_drops.get(net), top_drops.get(net)
        total = sum(drop.share_pct for drop in (inner, outer) if drop)
        faults = []
        if total > args.limit:
            faults.append(f"sum over {args.limit:g}%")
        if inner and inner.share_pct > args.slice_share:
            faults.append(f"slice over {args.slice_share:g}%")
        if outer and outer.share_pct > args.top_share:
            faults.append(f"top over {args.top_share:g}%")
        result = "FAIL" if faults else "pass"
        if faults:
            over.append(f"{net} ({', '.join(faults)})")
        print(f"{net:<14}{cell(inner and inner.drop_v * 1e3, 10)}{cell(inner and inner.share_pct, 9)}"
              f"{cell(outer and outer.drop_v * 1e3, 9)}{cell(outer and outer.share_pct, 8)}{total:>8.3f}  {result}")

    # Where and against what
    print()
    for level, drops, figure in (("slice", slice_drops, slice_figure), ("top", top_drops, top_figure)):
        for drop in drops.values():
            held = f"supply {drop.supply_v:g} V" if drop.supply_v > 0 else f"ground, share of {drop.base_v:g} V"
            where = f"{drop.instance} {drop.location}".strip()
            print(f"{level} {drop.net}: worst at {where}, {held}")
            if drop.note:
                print(f"{level} {drop.net}: {drop.note}")
        print(f"{level}: report.json gives {figure:.4f}%, the voltage files {max(d.share_pct for d in drops.values()):.4f}%")
    for net in nets:
        if (net in top_drops) != (net in slice_drops):
            level = "top" if net in top_drops else "slice"
            print(f"{net} is analysed at the {level} only, so its sum is the {level}'s drop alone.")

    if over:
        print(f"\nIR SUM FAIL: {'; '.join(over)}")
        return 1
    print(f"\nIR SUM PASS: every net within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
