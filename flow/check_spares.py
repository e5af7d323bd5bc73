#!/usr/bin/env python3
"""Holds the spare groups of a laid-out level to their reach, their ties and the sensor keep-out."""

import argparse
import json
import os
import sys

import check_floorplan
import physical
import spare_cells

# Euclidean, between cell centres
REACH = 25.0


def centre(component, lefs):
    box = check_floorplan.placed_box(component, lefs)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_ties(check, design, spares):
    groups = {spare["group"] for spare in spares}
    ties = {spare_cells.spare_name(tie["name"])[0] for tie in spare_cells.tie_cells(design)}
    missing = sorted(groups - ties)
    check.expect(not missing, f"a tie cell in each of the {len(groups)} groups"
                 + (f"; none in {' '.join(missing[:5])}" if missing else ""))
    return groups, ties


def check_connections(check, spares):
    faulty = [spare for spare in spares if spare["faults"]]
    for spare in faulty[:10]:
        print(f"        {spare['name']} ({spare['state']}): {'; '.join(spare['faults'])}")
    check.expect(not faulty, "spare connections: unused spares with every input on their tie net and outputs open, "
                 "used spares neither on nor fed by the tie net alone" + (f" ({len(faulty)} not)" if faulty else ""))
    for spare in spares:
        if spare["state"] == "used":
            print(f"  used  {spare['name']} {spare['master']}: {'; '.join(spare['drives'])}")


def check_coverage(check, design, lefs, spares, kinds, spent=()):
    """Worst distance from a logic cell to the nearest idle spare of each kind of the grid mix."""
    idle = spare_cells.idle_spares(spares)
    components = {component["name"]: component for component in design["components"]}
    cells = [(component["name"], *centre(component, lefs)) for component in design["components"]
             if spare_cells.spare_name(component["name"]) is None and component.get("x") is not None
             and spare_cells.is_logic(lefs[component["master"]][2])]
    check.expect(bool(cells), f"{len(cells)} logic cells to cover")
    worst = {}
    beyond = set()
    for kind in kinds:
        points = [centre(components[spare["name"]], lefs) for spare in spares
                  if spare["kind"] == kind and spare["name"] in idle]
        if not points:
            worst[kind] = (float("inf"), "no idle spare", 0)
            beyond.update(name for name, _, _ in cells)
            continue
        distance, cell = 0.0, None
        for name, x, y in cells:
            nearest = min((px - x) ** 2 + (py - y) ** 2 for px, py in points)
            if nearest > REACH ** 2:
                beyond.add(name)
            if nearest > distance:
                distance, cell = nearest, name
        worst[kind] = (distance ** 0.5, cell, len(points))
    far = [f"{kind} {distance:.2f} um at {cell}" for kind, (distance, cell, _) in worst.items()
           if distance > REACH and kind not in spent]
    for kind in spent:
        distance, cell, _ = worst[kind]
        print(f"  note  {kind} spares spent by the revision: worst reach {distance:.2f} um at {cell}, not judged")
    check.expect(not far, f"every logic cell within {REACH:.0f} um of an idle spare of each of the {len(kinds)} "
                 f"grid kinds" + (f"; {len(beyond)} cells beyond, worst {', '.join(far[:4])}" if far else ""))
    return len(cells), worst


def check_keepout(check, design, lefs, floorplan_path):
    if not floorplan_path or not os.path.isfile(floorplan_path):
        check.expect(False, f"floorplan with the sensor keep-out is given ({floorplan_path})")
        return
    with open(floorplan_path) as handle:
        box = json.load(handle).get("keepout_box")
    if box is None:
        check.expect(False, f"{floorplan_path} holds keepout_box")
        return
    inside = []
    for component in design["components"]:
        if spare_cells.spare_name(component["name"]) is None or component.get("x") is None:
            continue
        cell = check_floorplan.placed_box(component, lefs)
        if cell[0] < box[2] and box[0] < cell[2] and cell[1] < box[3] and box[1] < cell[3]:
            inside.append(component["name"])
    check.expect(not inside, f"no spare or tie cell in the keep-out {' '.join(f'{value:g}' for value in box)}"
                 + (f" ({len(inside)} found: {' '.join(inside[:3])})" if inside else ""))


def print_summary(spares, masters, groups, ties, cells, worst):
    used = sum(1 for spare in spares if spare["state"] == "used")
    print(f"  info  {len(groups)} groups ({spare_cells.group_roles(groups)}), "
          f"{len(ties)} tie cells, {len(spares)} spare cells: {len(spares) - used} unused, {used} used; "
          f"{cells} logic cells covered")
    print(f"  info  {'kind':<7} {'cells':>5} {'unused':>6} {'used':>4} {'idle':>4}  worst reach")
    for kind in dict.fromkeys(list(worst) + sorted({spare["kind"] for spare in spares})):
        members = [spare for spare in spares if spare["kind"] == kind]
        unused = sum(1 for spare in members if spare["state"] == "unused")
        if kind in worst:
            distance, cell, idle = worst[kind]
            reach = f"{distance:6.2f} um  {cell}"
        else:
            idle, reach = "-", "     -     not in the grid mix"
        print(f"  info  {kind:<7} {len(members):>5} {unused:>6} {len(members) - unused:>4} {idle:>4}  {reach}")
    changed = [spare for spare in spares if spare["master"] != masters.get(spare["kind"])]
    for spare in changed[:5]:
        print(f"  info  {spare['name']} is {spare['master']}, placed as {masters.get(spare['kind'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", help="floorplan.json of the level, for the sensor keep-out")
    parser.add_argument("--revision", action="store_true",
                        help="a metal revision: the reach of the kinds that it used is reported, not judged")
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    lefs = physical.read_lef_macros(physical.lef_paths(settings))
    design = physical.read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"]} - set(lefs))
    if unknown:
        sys.exit(f"check_spares: no LEF for {' '.join(unknown)}")

    check = check_floorplan.Checker()
    print(f"{args.def_file}: spares of {args.level}")
    spares = spare_cells.find_spares(design, spare_cells.pin_directions(settings), settings)
    check.expect(bool(spares), f"{len(spares)} spare cells in the layout")
    groups, ties = check_ties(check, design, spares)
    check_connections(check, spares)
    # The reach is promised by the base; a revision spends spares of the kinds that it uses
    idle = spare_cells.idle_spares(spares)
    spent = sorted({spare["kind"] for spare in spares if spare["name"] not in idle}) if args.revision else []
    cells, worst = check_coverage(check, design, lefs, spares, list(dict.fromkeys(settings["spare_mix"])), spent)
    if "sensor_keepout" in settings:
        check_keepout(check, design, lefs, args.floorplan)
    print_summary(spares, spare_cells.spare_masters(settings), groups, ties, cells, worst)
    if check.failures:
        print(f"check_spares: {len(check.failures)} failed")
        sys.exit(1)
    print("check_spares: all passed")


if __name__ == "__main__":
    main()
