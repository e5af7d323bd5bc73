# The top on the slice's first metal revision; the top's own cells and wires are the base's
include = "signoff/dmap.common.toml"
name = "dmap-rev1"

[files]
synth = "build/dmap/synth/dmap.v"
def = "build/dmap_rev1/pnr/7_finish.def"
gds = "build/dmap_rev1/pnr/7_finish.gds"

[[macro]]
name = "dmap_slice"
lef = "build/dmap_slice_rev1/views/dmap_slice.lef"
gds = "build/dmap_slice_rev1/pnr/8_revision.gds"
lib = { slow = "build/dmap_slice_rev1/views/dmap_slice_SS.lib", typical = "build/dmap_slice_rev1/views/dmap_slice_TT.lib", fast = "build/dmap_slice_rev1/views/dmap_slice_FF.lib" }
report = "build/signoff/dmap_slice_rev1/report.json"

[frozen]
start = "build/dmap/pnr/7_finish.def"
keep = ["ports", "netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the slice's metal revision changes nothing of the top's own: every cell, connection, pin and layer of the top stays as in its base"
