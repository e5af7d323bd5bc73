include = "signoff/dmap.limits.toml"
design = "designs/dmap.json"

[files]
synth = "build/dmap/synth/dmap.v"
def = "build/dmap/pnr/7_finish.def"
gds = "build/dmap/pnr/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmap/capture.sdc"]

# Functional ports while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "dmap_slice"
lef = "build/dmap_slice/views/dmap_slice.lef"
gds = "build/dmap_slice/pnr/7_finish.gds"
lib = { slow = "build/dmap_slice/views/dmap_slice_SS.lib", typical = "build/dmap_slice/views/dmap_slice_TT.lib", fast = "build/dmap_slice/views/dmap_slice_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name = "ondie_sensor"
lef = "views/ondie_sensor.lef"
lib = { slow = "views/ondie_sensor_ss.lib", typical = "views/ondie_sensor_tt.lib", fast = "views/ondie_sensor_ff.lib" }
model = ["views/ondie_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties the top's scan outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
stages = 3
reason = "each reset pin enters its own domain through a three-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers; the tester holds the resets released in capture, and shift mode times them as synchronous inputs"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.request*", "u_control.u_config_crossing.acknowledge*", "u_control.u_config_crossing.clk_configured*", "u_control.u_status_crossing.request*", "u_control.u_status_crossing.acknowledge*"]
stages = 3
reason = "four-phase request and acknowledge levels, each through a three-stage dmap_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.held_set*", "u_control.u_status_crossing.held_status*"]
reason = "held data, loaded only while its handshake is idle and copied on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "capture"]
reason = "scan data moves only in shift mode, which times these pins"
