"""Macro and pin plan of the slice."""

import physical

WINDOW = "fakeregfile_128x64"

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
        west = physical.snap(center - CHANNEL / 2 - width, physical.SITE_WIDTH)
        east = physical.snap(center + CHANNEL / 2, physical.SITE_WIDTH)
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
