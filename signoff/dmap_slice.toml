include = "signoff/dmap_slice.common.toml"

[files]
synth = "build/dmap_slice/synth/dmap_slice.v"
def = "build/dmap_slice/pnr/7_finish.def"
gds = "build/dmap_slice/pnr/7_finish.gds"

# The slice as handed off: its hold at FF in every mode, with the margin that
# flat timing across both levels takes from it
[[goal]]
figure = "hold_slack_ns"
min = 0.006
