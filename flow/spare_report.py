#!/usr/bin/env python3
"""Cost of a level's spare groups: their cells, area, leakage at TT and the utilization they add."""

import argparse
import glob
import os
import re
import sys

import check_floorplan
import check_floorplan_top
import physical
import spare_cells

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?([^";]+)"?\s*;')
VALUE = re.compile(r"^\s*(cell_leakage_power|value)\s*:\s*([-\d.eE+]+)\s*;")


def read_leakage(paths, masters):
    """Returns ({master: leakage}, unit) from Liberty files.

    The kit's libraries give no cell_leakage_power, so a cell without one takes the sum of its
    leakage_power groups that have no 'when' condition, its state-independent figure.
    """
    found = {}
    units = set()
    for path in paths:
        with physical.open_text(path) as handle:
            cell = None
            group = None
            for line in handle:
                match = UNIT.match(line)
                if match:
                    units.add(match.group(1).strip())
                    continue
                match = CELL.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                if line.strip().startswith("leakage_power ("):
                    group = {"value": None, "when": False}
                    continue
                match = VALUE.match(line)
                if match and match.group(1) == "cell_leakage_power":
                    found[cell] = {"cell": float(match.group(2))}
                elif match and group is not None:
                    group["value"] = float(match.group(2))
                elif group is not None and line.strip().startswith("when"):
                    group["when"] = True
                elif group is not None and line.strip() == "}":
                    if group["value"] is not None and not group["when"]:
                        found.setdefault(cell, {}).setdefault("groups", []).append(group["value"])
                    group = None
    leakage = {}
    for master, figures in found.items():
        leakage[master] = figures["cell"] if "cell" in figures else sum(figures["groups"])
    if len(units) != 1:
        raise ValueError(f"leakage units of the libraries: {' '.join(sorted(units)) or 'none'}")
    return leakage, re.sub(r"^1(?=[a-zA-Z])", "", units.pop())


def tt_libraries():
    paths = sorted(glob.glob(os.path.join(physical.platform_dir(), "lib", "NLDM", "*_TT_*.lib*")))
    if not paths:
        raise FileNotFoundError(f"no TT Liberty files in {physical.platform_dir()}/lib/NLDM")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="the report to write")
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    try:
        lefs = physical.read_lef_macros(physical.lef_paths(settings))
        design = physical.read_def(args.def_file)
        spares = spare_cells.find_spares(design, spare_cells.pin_directions(settings), settings)
        ties = spare_cells.tie_cells(design)
        masters = {spare["master"] for spare in spares} | {tie["master"] for tie in ties}
        leakage, unit = read_leakage(tt_libraries(), masters)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"spare_report: {error}")
    missing = sorted(masters - set(leakage)) + sorted(masters - set(lefs))
    if not spares or missing:
        sys.exit(f"spare_report: {len(spares)} spares in {args.def_file}"
                 + (f", no LEF size or TT leakage for {' '.join(missing)}" if missing else ""))

    # Cells by kind and master
    rows = {}
    for spare in spares:
        rows.setdefault((spare["kind"], spare["master"]), []).append(spare)
    for tie in ties:
        rows.setdefault(("tie", tie["master"]), []).append(tie)
    groups = {spare_cells.spare_name(tie["name"])[0] for tie in ties}
    lines = [f"Spare groups of {args.level} in {args.def_file}",
             f"{len(groups)} groups ({spare_cells.group_roles(groups)}), "
             f"{len(spares)} spare cells and {len(ties)} tie cells", "",
             f"{'kind':<7} {'master':<22} {'cells':>5} {'area (um2)':>11} {'leakage TT (' + unit + ')':>20}"]
    total = [0, 0.0, 0.0]
    for (kind, master), members in rows.items():
        width, height, _ = lefs[master]
        area = width * height * len(members)
        power = leakage[master] * len(members)
        total = [total[0] + len(members), total[1] + area, total[2] + power]
        lines.append(f"{kind:<7} {master:<22} {len(members):>5} {area:>11.3f} {power:>20.1f}")
    lines.append(f"{'total':<7} {'':<22} {total[0]:>5} {total[1]:>11.3f} {total[2]:>20.1f}")

    # Utilization without and with the spares
    names = {spare["name"] for spare in spares} | {tie["name"] for tie in ties}
    without = [component for component in design["components"] if component["name"] not in names]
    fill_before, cells_before, row_area = check_floorplan_top.row_fill(without, design["rows"], lefs)
    fill_after, cells_after, _ = check_floorplan_top.row_fill(design["components"], design["rows"], lefs)
    core_before, core = check_floorplan.core_utilization(without, design["rows"], lefs)
    core_after, _ = check_floorplan.core_utilization(design["components"], design["rows"], lefs)
    lines += ["", f"{'utilization':<34} {'without spares':>14} {'with spares':>12}",
              f"{'standard cells over the rows':<34} {100 * fill_before:>12.2f} % {100 * fill_after:>10.2f} %",
              f"{'cells, taps and macros over core':<34} {100 * core_before:>12.2f} % {100 * core_after:>10.2f} %",
              f"{'standard cell area (um2)':<34} {cells_before:>14.1f} {cells_after:>12.1f}",
              f"The rows ({row_area:.0f} um2) are the core ({(core[2] - core[0]) * (core[3] - core[1]):.0f} um2) "
              "less macros and their halos."]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)



if __name__ == "__main__":
    main()
