"""Floorplan geometry of the top level, derived from the slice outline."""

import math

import physical

SLICE = "dmap_slice"
REORDER = "fakeram7_64x256"
SENSOR = "ondie_sensor"

# Grid of block origins and outline: common to the site (0.054) and the vertical tracks (0.036, 0.048)
X_GRID = 0.432
# Die size grid: whole rows and whole X_GRID steps
DIE_GRID = 2.16

# Slice k's place: (west or east, north or south, orientation). North slices face the spine
# with their south (pin) edge in R0, south slices mirrored about x.
SLICE_PLACES = {
    0: ("west", "north", "R0"),
    1: ("west", "south", "MX"),
    2: ("east", "north", "R0"),
    3: ("east", "south", "MX"),
}


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def slice_outline(settings, lefs):
    """Width and height of the slice, from the abstract that the top reads."""
    if SLICE not in lefs:
        raise FileNotFoundError(f"no slice abstract {settings['slice_lef']}")
    width, height, _ = lefs[SLICE]
    return width, height, settings["slice_lef"]


def spine_height(settings, lefs):
    """Height of a memory column: two reorder macros, the gap between them and a strap gap above and below."""
    _, memory_height, _ = lefs[REORDER]
    return round(2 * memory_height + settings["memory_middle_gap"] + 2 * settings["memory_gap"], 4)


def plan(settings, lefs):
    """Returns the top's die, core, blocks, regions and bumps in um."""
    slice_width, slice_height, outline_source = slice_outline(settings, lefs)
    margin_x = settings["die_margin_x"]
    margin_y = settings["die_margin_y"]
    channel = settings["slice_channel"]

    # Square die: the wider of the two stacks sets the side, the spine or strip takes the rest
    width_needed = margin_x + 2 * slice_width + channel + settings["east_strip"]
    height_needed = 2 * margin_y + 2 * slice_height + spine_height(settings, lefs)
    side = snap_up(max(width_needed, height_needed), DIE_GRID)
    spine_low = margin_y + slice_height
    spine_high = side - margin_y - slice_height

    # Spare width, where the height sets the side, is split between the west end and the strip
    spare = side - 2 * slice_width - channel
    west_x = max(margin_x, snap_down(min(spare / 2, spare - settings["east_strip"]), X_GRID))
    east_slice_x = snap_up(west_x + slice_width + channel, X_GRID)
    strip_low = east_slice_x + slice_width

    slices = {}
    for index, (column, row, orient) in SLICE_PLACES.items():
        x = west_x if column == "west" else east_slice_x
        y = spine_high if row == "north" else margin_y
        slices[index] = {"x": round(x, 4), "y": round(y, 4), "orient": orient}

    # Sensor at the die center, its keep-out all round
    sensor_width, sensor_height, _ = lefs[SENSOR]
    center_x = side / 2
    center_y = (spine_low + spine_high) / 2
    sensor_x = physical.snap(center_x - sensor_width / 2, X_GRID)
    sensor_y = physical.snap(center_y - sensor_height / 2, physical.ROW_HEIGHT)
    keepout = settings["sensor_keepout"]
    sensor_box = [sensor_x, sensor_y, sensor_x + sensor_width, sensor_y + sensor_height]
    keepout_box = [sensor_box[0] - keepout, sensor_box[1] - keepout,
                   sensor_box[2] + keepout, sensor_box[3] + keepout]

    # Reorder columns: buf0 north, buf1 south. Column 0 sits west
    # of the sensor with its pins facing east, columns 1 and 2 east of it with pins facing west,
    # each with its register channel on the pin side.
    memory_width, memory_height, _ = lefs[REORDER]
    channel_width = settings["memory_channel"]
    column_x = {
        0: snap_down(keepout_box[0] - channel_width - memory_width, X_GRID),
        1: snap_up(keepout_box[2] + channel_width, X_GRID),
    }
    column_x[2] = snap_up(column_x[1] + memory_width + channel_width, X_GRID)
    column_orient = {0: "MY", 1: "R0", 2: "R0"}
    # A gap of one M6 strap period above and below the column carries the ground and power
    # straps that the M5 straps over the macros join, since no M6 strap may cross the macros.
    # The two macros of a column stand apart by a few rows, because the router could not
    # reach the top pin of an abutted south macro without touching the north one.
    gap = settings["memory_gap"]
    middle_gap = settings["memory_middle_gap"]
    buffer_y = {1: round(spine_low + gap, 4), 0: round(spine_low + gap + memory_height + middle_gap, 4)}
    if buffer_y[0] + memory_height + gap > spine_high:
        raise ValueError(f"spine of {spine_high - spine_low:.2f} um cannot hold two reorder macros")
    east_end = side - settings["east_strip"] - (column_x[2] + memory_width)
    if east_end < settings["east_end_min"]:
        raise ValueError(f"only {east_end:.2f} um of spine between the last memory column and the east strip")
    memories = []
    for column in range(3):
        for buffer in range(2):
            memories.append({"column": column, "buffer": buffer, "x": round(column_x[column], 4),
                             "y": round(buffer_y[buffer], 4), "orient": column_orient[column]})

    return {
        "side": side,
        "outline_source": outline_source,
        "slice": {"width": slice_width, "height": slice_height},
        "die": [0.0, 0.0, side, side],
        "core": {"lx": margin_x, "ly": margin_y, "ux": round(side - margin_x, 4),
                 "uy": round(side - margin_y, 4)},
        "slices": slices,
        "spine": [0.0, round(spine_low, 4), side, round(spine_high, 4)],
        "channel": [round(west_x + slice_width, 4), round(east_slice_x, 4)],
        "strip": [round(strip_low, 4), side],
        "center": [round(center_x, 4), round(center_y, 4)],
        "sensor": {"x": round(sensor_x, 4), "y": round(sensor_y, 4), "orient": "R0"},
        "sensor_box": [round(value, 4) for value in sensor_box],
        "keepout_box": [round(value, 4) for value in keepout_box],
        "memories": memories,
        "memory_size": [memory_width, memory_height],
        "width_needed": round(width_needed, 3),
        "height_needed": round(height_needed, 3),
    }


def bumps(settings, geometry):
    """Staggered VDD/VSS bumps on the M9 straps, and the two VDD_SNS bumps beside the sensor.

    The array is laid out from the die center, which is a VDD position, in steps of half
    the pitch: VDD bumps take the even rows and VSS bumps the odd rows, shifted by half the
    pitch, so that each VDD bump has four VSS neighbours. The two VDD_SNS bumps then displace
    only the VDD bump at the center, and the VSS bumps around the sensor stay.
    """
    pitch = settings["bump_pitch"]
    half = pitch / 2
    side = geometry["side"]
    edge = settings["bump_pad"] / 2 + 2.0
    center_x, center_y = geometry["center"]
    reach = int(min(center_x, center_y, side - center_x, side - center_y) - edge) // int(half)
    offset = settings["sensor_bump_offset"]
    sensor_bumps = [(round(center_x - offset, 3), round(center_y, 3)),
                    (round(center_x + offset, 3), round(center_y, 3))]
    placed = []
    for row in range(-reach, reach + 1):
        for column in range(-reach, reach + 1):
            if (row + column) % 2:
                continue
            x = round(center_x + column * half, 3)
            y = round(center_y + row * half, 3)
            if min(math.hypot(x - sx, y - sy) for sx, sy in sensor_bumps) < half:
                continue
            placed.append(("VDD" if row % 2 == 0 else "VSS", x, y))
    placed.extend(("VDD_SNS", x, y) for x, y in sensor_bumps)

    # The east strip draws the port registers' current beyond the last VDD column, so a
    # column of VDD bumps stands over it, on the outermost M9 power strap whose pad fits
    strap_pitch = pitch / settings["m9_straps_per_bump"]
    steps = math.floor((side - center_x - settings["bump_pad"] / 2 - 1.0) / strap_pitch)
    strip_x = round(center_x + steps * strap_pitch, 3)
    power_reach = reach - reach % 2
    if strip_x - (center_x + power_reach * half) >= settings["bump_pad"] + 2.0:
        for row in range(-power_reach, power_reach + 1, 2):
            placed.append(("VDD", strip_x, round(center_y + row * half, 3)))

    # The sensor's ground gets a VSS bump of its own south of its ground bars, on the
    # nearest M9 ground strap west of the center, toward the clock trunk's end
    placed.append(("VSS", round(center_x - strap_pitch / 2, 3), round(center_y - half, 3)))
    return [round(center_x, 3), round(center_y, 3)], placed


def landing_grid(settings, geometry):
    """Vertical M7 supply straps that fall at the same places over every slice.

    The same-net pitch divides the distance between the west and east slices exactly, in
    whole nanometers and with an exact half pitch, and is the nearest such pitch not above
    the strap pitch of the settings. Power straps lie at the offset from each slice's west
    edge, ground straps half a pitch east of them.
    """
    distance = round((geometry["slices"][2]["x"] - geometry["slices"][0]["x"]) * 1000)
    count = math.ceil(distance / (settings["m7_strap_pitch"] * 1000))
    while distance % count or (distance // count) % 2:
        count += 1
    pitch = distance / count / 1000
    offset = round(pitch / 4, 3)
    return {"pitch": round(pitch, 4), "slice_offset": offset,
            "first_power_x": round(geometry["slices"][0]["x"] + offset, 4)}


def slice_landings(grid, slice_width, margin, length):
    """Middles of the landing segments across a slice, per net, in the slice's own coordinates."""
    pitch = grid["pitch"]
    landings = {}
    for net, start in (("VDD", grid["slice_offset"]), ("VSS", grid["slice_offset"] + pitch / 2)):
        points = []
        x = start
        while x + length / 2 <= slice_width - margin:
            if x - length / 2 >= margin:
                points.append(round(x, 4))
            x += pitch
        landings[net] = points
    return landings


def source_points(settings, bump_list):
    """Feed points on M9 under each bump's pad, along its strap."""
    reach = settings["bump_pad"] / 2 - 1.0
    points = {}
    for net, x, y in bump_list:
        for step in (-1.0, -1 / 3, 1 / 3, 1.0):
            points.setdefault(net, []).append(["M9", x, round(y + step * reach, 3)])
    return points
