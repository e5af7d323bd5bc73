"""Macro and pin plan of the slice."""

import math
import os

import physical

WINDOW = "fakeregfile_128x64"

# Repeat of the vertical tracks, and the pin edge's offset from it: (unmirrored, mirrored)
TRACK_REPEAT = 0.144
PIN_EDGE_OFFSET = (0.072, 0.026)

# Gap between the two macros of one wide group, whose pins face each other across it
CHANNEL = 12.0

# West to east along the spine edge; clk takes the middle of the edge
WEST_PORTS = [
    "scan_in", "sym_valid", "sym_frame_start", "sym_data",
    "post_valid", "post_frame_start", "post_slot", "post_beat", "post_llr",
]
MIDDLE_PORT = "clk"
EAST_PORTS = [
    "rst_n", "scan_en", "cfg_apply", "cfg_noise_x", "cfg_noise_y", "cfg_prior",
    "amp_valid", "amp_frame_start", "amp_llr",
    "sign_valid", "sign_frame_start", "sign_llr",
    "err_collision", "scan_out",
]


def outline(cells, macro_area, lefs, settings):
    """Core of the slice, shaped so that the top's die comes out square.

    The die's height is two slices and the spine, its width two slices, the channel and the
    east strip. For each die side on the top's grid, the slice takes the whole width and
    height that side leaves, and the first side whose slice core holds the cells at the
    target utilization is taken.
    """
    flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    top = physical.load_level_module(flow_dir, "dmap")
    top_settings = physical.read_settings(os.path.join(flow_dir, "dmap", "settings.tcl"))
    memory_lef = os.path.join(physical.platform_dir(), "lef", f"{top.REORDER}.lef")
    spine = top.spine_height(top_settings, physical.read_lef_macros([memory_lef]))
    margin = settings["core_margin"]
    fixed = cells * settings["area_growth"] + macro_area
    tap_width, tap_height, _ = lefs[settings["tap_master"]]

    side = top.snap_up(2 * math.sqrt(fixed / settings["target_utilization"]), top.DIE_GRID)
    for _ in range(100):
        free_height = (side - 2 * top_settings["die_margin_y"] - spine) / 2 - 2 * margin
        free_width = (side - top_settings["die_margin_x"] - top_settings["slice_channel"]
                      - top_settings["east_strip"]) / 2 - 2 * margin
        height = top.snap_down(free_height, physical.ROW_HEIGHT)
        width = top.snap_down(free_width, top.X_GRID)
        rows = height / physical.ROW_HEIGHT
        taps = rows * (width / settings["tap_distance"] + 2) * tap_width * tap_height
        if (fixed + taps) / (width * height) <= settings["target_utilization"]:
            return width, height
        side = round(side + top.DIE_GRID, 4)
    raise ValueError("slice outline: no die side up to the search limit holds the slice")


def on_pin_tracks(x, pin_edge):
    """Moves a macro by whole sites until its pin edge has the offset that routed clean.

    The vertical tracks repeat every 0.144 um. With the pin edge 0.116 um past a step the
    router left about 900 spacing faults at the pins of the mirrored macros; with 0.026 um
    for the mirrored ones and 0.072 um for the others it left none.
    """
    target = PIN_EDGE_OFFSET[pin_edge > 0]
    shifts = [physical.snap(x, physical.SITE_WIDTH) - x + step * physical.SITE_WIDTH for step in range(-8, 9)]
    return round(x + min(shifts, key=lambda shift: (round((x + shift + pin_edge - target) % TRACK_REPEAT, 4) not in
                                                    (0.0, TRACK_REPEAT), abs(shift))), 4)


def macro_plan(core, lefs, settings):
    """Two wide groups along the north edge, at a quarter and three quarters of the width.

    Each group holds deep0 (west, mirrored so its pins face east) and deep1 (east,
    pins west), with the channel between them for the shared write data and the
    read multiplexer.
    """
    width, height, _ = lefs[WINDOW]
    top = physical.snap(core["uy"] - height, 0.048, "down")
    core_width = core["ux"] - core["lx"]
    places = []
    for wide in (0, 1):
        center = core["lx"] + core_width * (2 * wide + 1) / 4
        west = on_pin_tracks(center - CHANNEL / 2 - width, width)
        east = on_pin_tracks(center + CHANNEL / 2, 0.0)
        places.append((f"wide{wide}.*deep0", WINDOW, west, top, "MY"))
        places.append((f"wide{wide}.*deep1", WINDOW, east, top, "R0"))
    return places


def pin_groups(ports):
    """Returns [(edge, start, end, names)] with start and end as shares of the edge."""
    def select(bases):
        names = []
        for base in bases:
            found = [name for _, name in ports if name == base or name.startswith(base + "[")]
            if not found:
                raise ValueError(f"slice port {base} is missing from the netlist")
            names.extend(found)
        return names

    west = select(WEST_PORTS)
    east = select(EAST_PORTS)
    placed = set(west + east + [MIDDLE_PORT])
    missing = [name for _, name in ports if name not in placed]
    if missing:
        raise ValueError(f"ports without a place: {' '.join(missing)}")
    return [
        ("bottom", 0.0, 0.49, west),
        ("bottom", 0.5, 0.5, [MIDDLE_PORT]),
        ("bottom", 0.51, 1.0, east),
    ]
