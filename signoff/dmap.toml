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

# Scan inputs of the slices
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture"]
reason = "the slices' chain heads take scan_in only while scan_en shifts; in functional and capture modes their scan flops load D, so these pins are never sampled"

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

# Bump feed points, written by the top floorplan script from the bump array and checked
# against the M9 wires by the top floorplan check
[power]
sources.VDD = [["M9", 17.4, 10.4], ["M9", 17.4, 15.067], ["M9", 17.4, 19.733], ["M9", 17.4, 24.4], ["M9", 67.4, 10.4], ["M9", 67.4, 15.067], ["M9", 67.4, 19.733], ["M9", 67.4, 24.4], ["M9", 117.4, 10.4], ["M9", 117.4, 15.067], ["M9", 117.4, 19.733], ["M9", 117.4, 24.4], ["M9", 167.4, 10.4], ["M9", 167.4, 15.067], ["M9", 167.4, 19.733], ["M9", 167.4, 24.4], ["M9", 217.4, 10.4], ["M9", 217.4, 15.067], ["M9", 217.4, 19.733], ["M9", 217.4, 24.4], ["M9", 267.4, 10.4], ["M9", 267.4, 15.067], ["M9", 267.4, 19.733], ["M9", 267.4, 24.4], ["M9", 317.4, 10.4], ["M9", 317.4, 15.067], ["M9", 317.4, 19.733], ["M9", 317.4, 24.4], ["M9", 17.4, 60.4], ["M9", 17.4, 65.067], ["M9", 17.4, 69.733], ["M9", 17.4, 74.4], ["M9", 67.4, 60.4], ["M9", 67.4, 65.067], ["M9", 67.4, 69.733], ["M9", 67.4, 74.4], ["M9", 117.4, 60.4], ["M9", 117.4, 65.067], ["M9", 117.4, 69.733], ["M9", 117.4, 74.4], ["M9", 167.4, 60.4], ["M9", 167.4, 65.067], ["M9", 167.4, 69.733], ["M9", 167.4, 74.4], ["M9", 217.4, 60.4], ["M9", 217.4, 65.067], ["M9", 217.4, 69.733], ["M9", 217.4, 74.4], ["M9", 267.4, 60.4], ["M9", 267.4, 65.067], ["M9", 267.4, 69.733], ["M9", 267.4, 74.4], ["M9", 317.4, 60.4], ["M9", 317.4, 65.067], ["M9", 317.4, 69.733], ["M9", 317.4, 74.4], ["M9", 17.4, 110.4], ["M9", 17.4, 115.067], ["M9", 17.4, 119.733], ["M9", 17.4, 124.4], ["M9", 67.4, 110.4], ["M9", 67.4, 115.067], ["M9", 67.4, 119.733], ["M9", 67.4, 124.4], ["M9", 117.4, 110.4], ["M9", 117.4, 115.067], ["M9", 117.4, 119.733], ["M9", 117.4, 124.4], ["M9", 167.4, 110.4], ["M9", 167.4, 115.067], ["M9", 167.4, 119.733], ["M9", 167.4, 124.4], ["M9", 217.4, 110.4], ["M9", 217.4, 115.067], ["M9", 217.4, 119.733], ["M9", 217.4, 124.4], ["M9", 267.4, 110.4], ["M9", 267.4, 115.067], ["M9", 267.4, 119.733], ["M9", 267.4, 124.4], ["M9", 317.4, 110.4], ["M9", 317.4, 115.067], ["M9", 317.4, 119.733], ["M9", 317.4, 124.4], ["M9", 17.4, 160.4], ["M9", 17.4, 165.067], ["M9", 17.4, 169.733], ["M9", 17.4, 174.4], ["M9", 67.4, 160.4], ["M9", 67.4, 165.067], ["M9", 67.4, 169.733], ["M9", 67.4, 174.4], ["M9", 117.4, 160.4], ["M9", 117.4, 165.067], ["M9", 117.4, 169.733], ["M9", 117.4, 174.4], ["M9", 217.4, 160.4], ["M9", 217.4, 165.067], ["M9", 217.4, 169.733], ["M9", 217.4, 174.4], ["M9", 267.4, 160.4], ["M9", 267.4, 165.067], ["M9", 267.4, 169.733], ["M9", 267.4, 174.4], ["M9", 317.4, 160.4], ["M9", 317.4, 165.067], ["M9", 317.4, 169.733], ["M9", 317.4, 174.4], ["M9", 17.4, 210.4], ["M9", 17.4, 215.067], ["M9", 17.4, 219.733], ["M9", 17.4, 224.4], ["M9", 67.4, 210.4], ["M9", 67.4, 215.067], ["M9", 67.4, 219.733], ["M9", 67.4, 224.4], ["M9", 117.4, 210.4], ["M9", 117.4, 215.067], ["M9", 117.4, 219.733], ["M9", 117.4, 224.4], ["M9", 167.4, 210.4], ["M9", 167.4, 215.067], ["M9", 167.4, 219.733], ["M9", 167.4, 224.4], ["M9", 217.4, 210.4], ["M9", 217.4, 215.067], ["M9", 217.4, 219.733], ["M9", 217.4, 224.4], ["M9", 267.4, 210.4], ["M9", 267.4, 215.067], ["M9", 267.4, 219.733], ["M9", 267.4, 224.4], ["M9", 317.4, 210.4], ["M9", 317.4, 215.067], ["M9", 317.4, 219.733], ["M9", 317.4, 224.4], ["M9", 17.4, 260.4], ["M9", 17.4, 265.067], ["M9", 17.4, 269.733], ["M9", 17.4, 274.4], ["M9", 67.4, 260.4], ["M9", 67.4, 265.067], ["M9", 67.4, 269.733], ["M9", 67.4, 274.4], ["M9", 117.4, 260.4], ["M9", 117.4, 265.067], ["M9", 117.4, 269.733], ["M9", 117.4, 274.4], ["M9", 167.4, 260.4], ["M9", 167.4, 265.067], ["M9", 167.4, 269.733], ["M9", 167.4, 274.4], ["M9", 217.4, 260.4], ["M9", 217.4, 265.067], ["M9", 217.4, 269.733], ["M9", 217.4, 274.4], ["M9", 267.4, 260.4], ["M9", 267.4, 265.067], ["M9", 267.4, 269.733], ["M9", 267.4, 274.4], ["M9", 317.4, 260.4], ["M9", 317.4, 265.067], ["M9", 317.4, 269.733], ["M9", 317.4, 274.4], ["M9", 17.4, 310.4], ["M9", 17.4, 315.067], ["M9", 17.4, 319.733], ["M9", 17.4, 324.4], ["M9", 67.4, 310.4], ["M9", 67.4, 315.067], ["M9", 67.4, 319.733], ["M9", 67.4, 324.4], ["M9", 117.4, 310.4], ["M9", 117.4, 315.067], ["M9", 117.4, 319.733], ["M9", 117.4, 324.4], ["M9", 167.4, 310.4], ["M9", 167.4, 315.067], ["M9", 167.4, 319.733], ["M9", 167.4, 324.4], ["M9", 217.4, 310.4], ["M9", 217.4, 315.067], ["M9", 217.4, 319.733], ["M9", 217.4, 324.4], ["M9", 267.4, 310.4], ["M9", 267.4, 315.067], ["M9", 267.4, 319.733], ["M9", 267.4, 324.4], ["M9", 317.4, 310.4], ["M9", 317.4, 315.067], ["M9", 317.4, 319.733], ["M9", 317.4, 324.4]]
sources.VSS = [["M9", 42.4, 35.4], ["M9", 42.4, 40.067], ["M9", 42.4, 44.733], ["M9", 42.4, 49.4], ["M9", 92.4, 35.4], ["M9", 92.4, 40.067], ["M9", 92.4, 44.733], ["M9", 92.4, 49.4], ["M9", 142.4, 35.4], ["M9", 142.4, 40.067], ["M9", 142.4, 44.733], ["M9", 142.4, 49.4], ["M9", 192.4, 35.4], ["M9", 192.4, 40.067], ["M9", 192.4, 44.733], ["M9", 192.4, 49.4], ["M9", 242.4, 35.4], ["M9", 242.4, 40.067], ["M9", 242.4, 44.733], ["M9", 242.4, 49.4], ["M9", 292.4, 35.4], ["M9", 292.4, 40.067], ["M9", 292.4, 44.733], ["M9", 292.4, 49.4], ["M9", 42.4, 85.4], ["M9", 42.4, 90.067], ["M9", 42.4, 94.733], ["M9", 42.4, 99.4], ["M9", 92.4, 85.4], ["M9", 92.4, 90.067], ["M9", 92.4, 94.733], ["M9", 92.4, 99.4], ["M9", 142.4, 85.4], ["M9", 142.4, 90.067], ["M9", 142.4, 94.733], ["M9", 142.4, 99.4], ["M9", 192.4, 85.4], ["M9", 192.4, 90.067], ["M9", 192.4, 94.733], ["M9", 192.4, 99.4], ["M9", 242.4, 85.4], ["M9", 242.4, 90.067], ["M9", 242.4, 94.733], ["M9", 242.4, 99.4], ["M9", 292.4, 85.4], ["M9", 292.4, 90.067], ["M9", 292.4, 94.733], ["M9", 292.4, 99.4], ["M9", 42.4, 135.4], ["M9", 42.4, 140.067], ["M9", 42.4, 144.733], ["M9", 42.4, 149.4], ["M9", 92.4, 135.4], ["M9", 92.4, 140.067], ["M9", 92.4, 144.733], ["M9", 92.4, 149.4], ["M9", 142.4, 135.4], ["M9", 142.4, 140.067], ["M9", 142.4, 144.733], ["M9", 142.4, 149.4], ["M9", 192.4, 135.4], ["M9", 192.4, 140.067], ["M9", 192.4, 144.733], ["M9", 192.4, 149.4], ["M9", 242.4, 135.4], ["M9", 242.4, 140.067], ["M9", 242.4, 144.733], ["M9", 242.4, 149.4], ["M9", 292.4, 135.4], ["M9", 292.4, 140.067], ["M9", 292.4, 144.733], ["M9", 292.4, 149.4], ["M9", 42.4, 185.4], ["M9", 42.4, 190.067], ["M9", 42.4, 194.733], ["M9", 42.4, 199.4], ["M9", 92.4, 185.4], ["M9", 92.4, 190.067], ["M9", 92.4, 194.733], ["M9", 92.4, 199.4], ["M9", 142.4, 185.4], ["M9", 142.4, 190.067], ["M9", 142.4, 194.733], ["M9", 142.4, 199.4], ["M9", 192.4, 185.4], ["M9", 192.4, 190.067], ["M9", 192.4, 194.733], ["M9", 192.4, 199.4], ["M9", 242.4, 185.4], ["M9", 242.4, 190.067], ["M9", 242.4, 194.733], ["M9", 242.4, 199.4], ["M9", 292.4, 185.4], ["M9", 292.4, 190.067], ["M9", 292.4, 194.733], ["M9", 292.4, 199.4], ["M9", 42.4, 235.4], ["M9", 42.4, 240.067], ["M9", 42.4, 244.733], ["M9", 42.4, 249.4], ["M9", 92.4, 235.4], ["M9", 92.4, 240.067], ["M9", 92.4, 244.733], ["M9", 92.4, 249.4], ["M9", 142.4, 235.4], ["M9", 142.4, 240.067], ["M9", 142.4, 244.733], ["M9", 142.4, 249.4], ["M9", 192.4, 235.4], ["M9", 192.4, 240.067], ["M9", 192.4, 244.733], ["M9", 192.4, 249.4], ["M9", 242.4, 235.4], ["M9", 242.4, 240.067], ["M9", 242.4, 244.733], ["M9", 242.4, 249.4], ["M9", 292.4, 235.4], ["M9", 292.4, 240.067], ["M9", 292.4, 244.733], ["M9", 292.4, 249.4], ["M9", 42.4, 285.4], ["M9", 42.4, 290.067], ["M9", 42.4, 294.733], ["M9", 42.4, 299.4], ["M9", 92.4, 285.4], ["M9", 92.4, 290.067], ["M9", 92.4, 294.733], ["M9", 92.4, 299.4], ["M9", 142.4, 285.4], ["M9", 142.4, 290.067], ["M9", 142.4, 294.733], ["M9", 142.4, 299.4], ["M9", 192.4, 285.4], ["M9", 192.4, 290.067], ["M9", 192.4, 294.733], ["M9", 192.4, 299.4], ["M9", 242.4, 285.4], ["M9", 242.4, 290.067], ["M9", 242.4, 294.733], ["M9", 242.4, 299.4], ["M9", 292.4, 285.4], ["M9", 292.4, 290.067], ["M9", 292.4, 294.733], ["M9", 292.4, 299.4]]
sources.VDD_SNS = [["M9", 147.4, 160.4], ["M9", 147.4, 165.067], ["M9", 147.4, 169.733], ["M9", 147.4, 174.4], ["M9", 187.4, 160.4], ["M9", 187.4, 165.067], ["M9", 187.4, 169.733], ["M9", 187.4, 174.4]]
