include = "signoff/dmap.common.toml"

[files]
synth = "build/dmap/synth/dmap.v"
def = "build/dmap/pnr/7_finish.def"
gds = "build/dmap/pnr/7_finish.gds"

[[macro]]
name = "dmap_slice"
lef = "build/dmap_slice/views/dmap_slice.lef"
gds = "build/dmap_slice/pnr/7_finish.gds"
lib = { slow = "build/dmap_slice/views/dmap_slice_SS.lib", typical = "build/dmap_slice/views/dmap_slice_TT.lib", fast = "build/dmap_slice/views/dmap_slice_FF.lib" }
