"""Spare cells of a laid-out level, recognised by their names and judged by their connections."""

import re

import physical

# spare_<group>_<kind>, with _<n> where a kind repeats in its group, and spare_<group>_tie
NAME = re.compile(r"^spare_([a-z]\d+)_([a-z0-9]+)(?:_(\d+))?$")
PHYSICAL_ONLY = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
ROLES = {"g": "grid", "w": "window", "p": "posterior"}


def spare_name(name):
    """Returns (group, kind) of a spare or its tie cell (kind 'tie'), else None."""
    match = NAME.match(name)
    return (match.group(1), match.group(2)) if match else None


def tie_cell(group):
    return f"spare_{group}_tie"


def tie_net(group):
    return f"spare_{group}_low"


def tie_cells(design):
    return [component for component in design["components"]
            if (spare_name(component["name"]) or ("", ""))[1] == "tie"]


def group_roles(groups):
    """Counts the groups by the role that the letter of their names gives, as text."""
    counts = {}
    for group in sorted(groups):
        role = ROLES.get(group[0], group[0])
        counts[role] = counts.get(role, 0) + 1
    return ", ".join(f"{count} {role}" for role, count in counts.items())


def is_logic(lef_class):
    words = lef_class.split()
    return bool(words) and words[0] == "CORE" and not PHYSICAL_ONLY.intersection(words[1:])


def spare_masters(settings):
    """The level's spare kinds and their masters, {kind: master}."""
    pairs = settings["spare_masters"]
    return dict(zip(pairs[0::2], pairs[1::2]))


def pin_directions(settings):
    return physical.read_lef_directions(physical.lef_paths(settings))


def find_spares(design, directions, settings):
    """Returns a record per spare cell (ties aside): group, kind, state and the faults of its connections.

    A spare is used once a net hangs on one of its outputs. An unused spare must have every input on
    its group's tie net and that net driven by the group's tie cell; a used one must not drive the tie
    net, nor drive from the tie net alone.
    """
    nets = design["nets"]
    pin_net = {(inst, pin): net for net, connections in nets.items() for inst, pin in connections}
    masters = {component["name"]: component["master"] for component in design["components"]}
    kinds = spare_masters(settings)
    tie_master = settings["spare_tie_cell"]
    tie_pin = settings["spare_tie_pin"]
    spares = []
    for component in design["components"]:
        parts = spare_name(component["name"])
        if parts is None or parts[1] == "tie":
            continue
        name = component["name"]
        group, kind = parts
        pins = directions.get(component["master"])
        if pins is None:
            raise ValueError(f"no LEF pins for {component['master']} ({name})")
        low = tie_net(group)
        inputs = {pin: pin_net.get((name, pin)) for pin, direction in pins.items() if direction == "INPUT"}
        outputs = {pin: pin_net[(name, pin)] for pin, direction in pins.items()
                   if direction == "OUTPUT" and (name, pin) in pin_net}
        faults = []
        if kind not in kinds:
            faults.append(f"kind {kind} is not in spare_masters")
        if outputs:
            state = "used"
            if low in outputs.values():
                faults.append(f"output on the tie net {low}")
            elif inputs and all(net == low for net in inputs.values()):
                faults.append(f"drives {' '.join(sorted(set(outputs.values())))} with every input on {low}")
        else:
            state = "unused"
            untied = [f"{pin} on {net or 'nothing'}" for pin, net in sorted(inputs.items()) if net != low]
            if untied:
                faults.append("untied: " + ", ".join(untied))
            elif masters.get(tie_cell(group)) != tie_master or (tie_cell(group), tie_pin) not in nets.get(low, []):
                faults.append(f"{low} is not driven by {tie_cell(group)} ({tie_master} {tie_pin})")
        drives = []
        for pin, net in sorted(outputs.items()):
            loads = [f"{inst}/{load}" for inst, load in nets[net] if (inst, load) != (name, pin)]
            drives.append(f"{pin} -> {net} ({' '.join(loads[:4]) or 'no load'}"
                          + (f" and {len(loads) - 4} more)" if len(loads) > 4 else ")"))
        spares.append({"name": name, "master": component["master"], "group": group, "kind": kind,
                       "x": component.get("x"), "y": component.get("y"), "orient": component.get("orient"),
                       "state": state, "faults": faults, "drives": drives})
    return spares


def idle_spares(spares):
    """Names of the unused spares whose inputs are all on their tie net, which the scan and clock rules let be."""
    return {spare["name"] for spare in spares if spare["state"] == "unused" and not spare["faults"]}
