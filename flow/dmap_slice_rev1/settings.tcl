# Settings of the slice's first metal revision
# Plain set lines only: flow/revision_def.py reads this file too.

# Names of the new nets
set revision_tag rev1

# Goals at FF and SS in every mode, on the project's extraction
set hold_goal 6
set setup_goal 40

# Selection at FF, a little above the goal, because sign-off reads these paths about 0.5 ps lower
set hold_aim 7.5

# Spares, nearest first, up to two in a chain
# The session that maps them estimates hold at FF and setup at SS in one mode. A
# spare that would leave less setup than the floor at SS gives way to the next kind;
# the floor keeps 10 ps above the slice's 40 ps for the detours of the route.
set spare_kinds {hold buf2}
set spare_reach 20
set spare_chain 2
set estimate_mode func
set revision_corners {FF SS}
set setup_floor 50

# Wiring: the changed nets on the lowest layers, everything above left alone
set route_min_layer M2
set route_max_layer M3
set revision_layers {M1 V1 M2 V2 M3}
