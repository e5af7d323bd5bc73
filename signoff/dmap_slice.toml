include = "signoff/dmap_slice.common.toml"

[files]
synth = "build/dmap_slice/synth/dmap_slice.v"
def = "build/dmap_slice/pnr/7_finish.def"
gds = "build/dmap_slice/pnr/7_finish.gds"
