"""Readers shared by the floorplan, pin and check scripts."""

import math
import gzip
import importlib.util
import os
import re

KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Tracks of the kit (offset, pitch) across the layer's direction, in um
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def lef_paths(settings):
    """The kit's cell LEFs and the level's extra LEFs, each from the work area or else the kit."""
    kit = platform_dir()
    paths = [os.path.join(kit, path) for path in KIT_LEFS]
    for path in settings["extra_lefs"]:
        paths.append(path if os.path.isfile(path) else os.path.join(kit, path))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(f"missing LEF {' '.join(missing)}")
    return paths


def read_settings(path):
    """Returns the values of the plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if words[0] != "set" or len(words) != 3:
                raise ValueError(f"{path}: only 'set name value' lines are allowed: {line}")
            settings[words[1]] = tcl_value(words[2])
    return settings


def tcl_value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return tcl_list(text[1:-1])
    try:
        return float(text) if "." in text else int(text)
    except ValueError:
        return text


def tcl_list(text):
    """Splits a Tcl list, with braced sub-lists as Python lists."""
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(tcl_list(word))
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def load_level_module(flow_dir, level):
    """Imports flow/<level>/layout.py, the level's own macro and pin plan."""
    path = os.path.join(flow_dir, level, "layout.py")
    spec = importlib.util.spec_from_file_location(f"{level}_layout", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_words(paths):
    """Yields the words of every line of the LEF files that is not blank."""
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words:
                    yield words


def read_lef_macros(paths):
    """Returns {master: (width, height, class)} from LEF files."""
    macros = {}
    name = None
    for words in lef_words(paths):
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = [0.0, 0.0, ""]
        elif name and words[0] == "SIZE":
            macros[name][0] = float(words[1])
            macros[name][1] = float(words[3])
        elif name and words[0] == "CLASS" and not macros[name][2]:
            macros[name][2] = " ".join(words[1:])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return {name: tuple(value) for name, value in macros.items()}


def read_lef_directions(paths):
    """Returns {master: {pin: direction}} of the signal pins in LEF files."""
    directions = {}
    master = None
    pin = None
    for words in lef_words(paths):
        if words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif master and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION":
            directions[master][pin] = words[1]
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            directions[master].pop(pin, None)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return directions


def read_lef_pins(path, master):
    """Returns {pin: [(layer, x0, y0, x1, y1)]} of one macro."""
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == master
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, *map(float, words[1:5])))
    return pins


MODULE_RE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    """Returns {module: [(master, instance)]} of a structural Verilog netlist."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE_RE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2)))
    return modules


def flat_instances(modules, top, prefix=""):
    """Yields (master, hierarchical instance name) of the leaf cells under top."""
    for master, name in modules[top]:
        name = name.lstrip("\\")
        if master in modules:
            yield from flat_instances(modules, master, prefix + name + "/")
        else:
            yield master, prefix + name


PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def read_ports(path, top):
    """Returns [(direction, bit name)] of the top module, bus bits in rising order."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            match = MODULE_RE.match(line)
            if match:
                inside = match.group(1) == top
                continue
            if not inside:
                continue
            if line.strip().startswith("endmodule"):
                break
            match = PORT_RE.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if msb is None:
                    ports.append((direction, name))
                    continue
                low, high = sorted((int(msb), int(lsb)))
                ports.extend((direction, f"{name}[{bit}]") for bit in range(low, high + 1))
    return ports


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def read_def(path):
    """Returns the parts of a DEF that the checks need, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    components = []
    section = section_text(text, "COMPONENTS")
    for entry in section.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-":
            continue
        record = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                record["status"] = word
                record["x"] = float(words[index + 2]) / units
                record["y"] = float(words[index + 3]) / units
                record["orient"] = words[index + 5]
        components.append(record)
    pins = []
    section = section_text(text, "PINS")
    for entry in section.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        record = {"name": words[1].replace("\\", ""), "layers": [], "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                record["direction"] = words[index + 1]
            elif word == "USE":
                record["use"] = words[index + 1]
            elif word == "LAYER":
                record["layers"].append(words[index + 1])
                record["shape"] = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                record["x"] = float(words[index + 2]) / units
                record["y"] = float(words[index + 3]) / units
        pins.append(record)
    nets = {}
    section = section_text(text, "NETS")
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""
