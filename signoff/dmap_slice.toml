include = "signoff/dmap_slice.limits.toml"
design = "designs/dmap_slice.json"

[files]
synth = "build/dmap_slice/synth/dmap_slice.v"
def = "build/dmap_slice/pnr/7_finish.def"
gds = "build/dmap_slice/pnr/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmap_slice/capture.sdc"]

# Slice pin budgets, derived in the header of constraints/dmap_slice/func.sdc
[[timing.port]]
name = ["sym_*", "post_*", "cfg_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["amp_*", "sign_*", "err_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.300]
output_ns = [0.0, 2.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

# Macros of the rest of the top, which the slice's bench simulates around it
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name = "ondie_sensor"
lef = "views/ondie_sensor.lef"
lib = { slow = "views/ondie_sensor_ss.lib", typical = "views/ondie_sensor_tt.lib", fast = "views/ondie_sensor_ff.lib" }
model = ["views/ondie_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"
