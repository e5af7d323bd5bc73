# First metal revision of the slice, judged against the slice's base layers
include = "signoff/dmap_slice.common.toml"
name = "dmap_slice"

[files]
synth = "build/dmap_slice/synth/dmap_slice.v"
def = "build/dmap_slice_rev1/pnr/8_revision.def"
gds = "build/dmap_slice_rev1/pnr/8_revision.gds"

[frozen]
start = "build/dmap_slice/pnr/7_finish.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the revision routes its changed nets on M2 and M3 and cuts the branches that led to the old endpoints, some of which climb to M4; V4 and every layer above are the base's"

# The revision's aim: the slice's hold at FF in every mode
[[goal]]
figure = "hold_slack_ns"
min = 0.006
