include = "signoff/dmap.limits.toml"
design = "designs/dmap.json"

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
from = ["u_control.u_config_crossing.request*", "u_control.u_config_crossing.acknowledge*", "u_control.u_config_crossing.clk_configured*", "u_control.u_config_crossing.reload_request*", "u_control.u_status_crossing.request*", "u_control.u_status_crossing.acknowledge*"]
stages = 3
reason = "four-phase request and acknowledge levels, each through a three-stage dmap_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.held_set*", "u_control.u_status_crossing.held_status*"]
reason = "held data, loaded only while its handshake is idle and copied on the synchronized request"

# Margins and power of release 1.2, beyond the specification's limits: setup and hold
# in every mode and corner, port registers at the mean arrival, and total power no
# higher than release 1.1's
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "port_skew_ns"
max = 0.010

[[goal]]
figure = "power_mw"
max = 280.9

# The pin order that chip integration receives, written from the routed top by make pin-order
[[rebuilt]]
committed = "doc/dmap_pin_order.csv"
built = "build/handoff/dmap_pin_order.csv"

# Bump feed points, written by the top floorplan script from the bump array and checked
# against the M9 wires by the top floorplan check
[power]
sources.VSS = [["M9", 25.12, 18.12], ["M9", 25.12, 22.787], ["M9", 25.12, 27.453], ["M9", 25.12, 32.12], ["M9", 75.12, 18.12], ["M9", 75.12, 22.787], ["M9", 75.12, 27.453], ["M9", 75.12, 32.12], ["M9", 125.12, 18.12], ["M9", 125.12, 22.787], ["M9", 125.12, 27.453], ["M9", 125.12, 32.12], ["M9", 175.12, 18.12], ["M9", 175.12, 22.787], ["M9", 175.12, 27.453], ["M9", 175.12, 32.12], ["M9", 225.12, 18.12], ["M9", 225.12, 22.787], ["M9", 225.12, 27.453], ["M9", 225.12, 32.12], ["M9", 275.12, 18.12], ["M9", 275.12, 22.787], ["M9", 275.12, 27.453], ["M9", 275.12, 32.12], ["M9", 25.12, 68.12], ["M9", 25.12, 72.787], ["M9", 25.12, 77.453], ["M9", 25.12, 82.12], ["M9", 75.12, 68.12], ["M9", 75.12, 72.787], ["M9", 75.12, 77.453], ["M9", 75.12, 82.12], ["M9", 125.12, 68.12], ["M9", 125.12, 72.787], ["M9", 125.12, 77.453], ["M9", 125.12, 82.12], ["M9", 175.12, 68.12], ["M9", 175.12, 72.787], ["M9", 175.12, 77.453], ["M9", 175.12, 82.12], ["M9", 225.12, 68.12], ["M9", 225.12, 72.787], ["M9", 225.12, 77.453], ["M9", 225.12, 82.12], ["M9", 275.12, 68.12], ["M9", 275.12, 72.787], ["M9", 275.12, 77.453], ["M9", 275.12, 82.12], ["M9", 25.12, 118.12], ["M9", 25.12, 122.787], ["M9", 25.12, 127.453], ["M9", 25.12, 132.12], ["M9", 75.12, 118.12], ["M9", 75.12, 122.787], ["M9", 75.12, 127.453], ["M9", 75.12, 132.12], ["M9", 125.12, 118.12], ["M9", 125.12, 122.787], ["M9", 125.12, 127.453], ["M9", 125.12, 132.12], ["M9", 175.12, 118.12], ["M9", 175.12, 122.787], ["M9", 175.12, 127.453], ["M9", 175.12, 132.12], ["M9", 225.12, 118.12], ["M9", 225.12, 122.787], ["M9", 225.12, 127.453], ["M9", 225.12, 132.12], ["M9", 275.12, 118.12], ["M9", 275.12, 122.787], ["M9", 275.12, 127.453], ["M9", 275.12, 132.12], ["M9", 25.12, 168.12], ["M9", 25.12, 172.787], ["M9", 25.12, 177.453], ["M9", 25.12, 182.12], ["M9", 75.12, 168.12], ["M9", 75.12, 172.787], ["M9", 75.12, 177.453], ["M9", 75.12, 182.12], ["M9", 125.12, 168.12], ["M9", 125.12, 172.787], ["M9", 125.12, 177.453], ["M9", 125.12, 182.12], ["M9", 175.12, 168.12], ["M9", 175.12, 172.787], ["M9", 175.12, 177.453], ["M9", 175.12, 182.12], ["M9", 225.12, 168.12], ["M9", 225.12, 172.787], ["M9", 225.12, 177.453], ["M9", 225.12, 182.12], ["M9", 275.12, 168.12], ["M9", 275.12, 172.787], ["M9", 275.12, 177.453], ["M9", 275.12, 182.12], ["M9", 25.12, 218.12], ["M9", 25.12, 222.787], ["M9", 25.12, 227.453], ["M9", 25.12, 232.12], ["M9", 75.12, 218.12], ["M9", 75.12, 222.787], ["M9", 75.12, 227.453], ["M9", 75.12, 232.12], ["M9", 125.12, 218.12], ["M9", 125.12, 222.787], ["M9", 125.12, 227.453], ["M9", 125.12, 232.12], ["M9", 175.12, 218.12], ["M9", 175.12, 222.787], ["M9", 175.12, 227.453], ["M9", 175.12, 232.12], ["M9", 225.12, 218.12], ["M9", 225.12, 222.787], ["M9", 225.12, 227.453], ["M9", 225.12, 232.12], ["M9", 275.12, 218.12], ["M9", 275.12, 222.787], ["M9", 275.12, 227.453], ["M9", 275.12, 232.12], ["M9", 25.12, 268.12], ["M9", 25.12, 272.787], ["M9", 25.12, 277.453], ["M9", 25.12, 282.12], ["M9", 75.12, 268.12], ["M9", 75.12, 272.787], ["M9", 75.12, 277.453], ["M9", 75.12, 282.12], ["M9", 125.12, 268.12], ["M9", 125.12, 272.787], ["M9", 125.12, 277.453], ["M9", 125.12, 282.12], ["M9", 175.12, 268.12], ["M9", 175.12, 272.787], ["M9", 175.12, 277.453], ["M9", 175.12, 282.12], ["M9", 225.12, 268.12], ["M9", 225.12, 272.787], ["M9", 225.12, 277.453], ["M9", 225.12, 282.12], ["M9", 275.12, 268.12], ["M9", 275.12, 272.787], ["M9", 275.12, 277.453], ["M9", 275.12, 282.12], ["M9", 147.342, 118.12], ["M9", 147.342, 122.787], ["M9", 147.342, 127.453], ["M9", 147.342, 132.12]]
sources.VDD = [["M9", 50.12, 43.12], ["M9", 50.12, 47.787], ["M9", 50.12, 52.453], ["M9", 50.12, 57.12], ["M9", 100.12, 43.12], ["M9", 100.12, 47.787], ["M9", 100.12, 52.453], ["M9", 100.12, 57.12], ["M9", 150.12, 43.12], ["M9", 150.12, 47.787], ["M9", 150.12, 52.453], ["M9", 150.12, 57.12], ["M9", 200.12, 43.12], ["M9", 200.12, 47.787], ["M9", 200.12, 52.453], ["M9", 200.12, 57.12], ["M9", 250.12, 43.12], ["M9", 250.12, 47.787], ["M9", 250.12, 52.453], ["M9", 250.12, 57.12], ["M9", 50.12, 93.12], ["M9", 50.12, 97.787], ["M9", 50.12, 102.453], ["M9", 50.12, 107.12], ["M9", 100.12, 93.12], ["M9", 100.12, 97.787], ["M9", 100.12, 102.453], ["M9", 100.12, 107.12], ["M9", 150.12, 93.12], ["M9", 150.12, 97.787], ["M9", 150.12, 102.453], ["M9", 150.12, 107.12], ["M9", 200.12, 93.12], ["M9", 200.12, 97.787], ["M9", 200.12, 102.453], ["M9", 200.12, 107.12], ["M9", 250.12, 93.12], ["M9", 250.12, 97.787], ["M9", 250.12, 102.453], ["M9", 250.12, 107.12], ["M9", 50.12, 143.12], ["M9", 50.12, 147.787], ["M9", 50.12, 152.453], ["M9", 50.12, 157.12], ["M9", 100.12, 143.12], ["M9", 100.12, 147.787], ["M9", 100.12, 152.453], ["M9", 100.12, 157.12], ["M9", 200.12, 143.12], ["M9", 200.12, 147.787], ["M9", 200.12, 152.453], ["M9", 200.12, 157.12], ["M9", 250.12, 143.12], ["M9", 250.12, 147.787], ["M9", 250.12, 152.453], ["M9", 250.12, 157.12], ["M9", 50.12, 193.12], ["M9", 50.12, 197.787], ["M9", 50.12, 202.453], ["M9", 50.12, 207.12], ["M9", 100.12, 193.12], ["M9", 100.12, 197.787], ["M9", 100.12, 202.453], ["M9", 100.12, 207.12], ["M9", 150.12, 193.12], ["M9", 150.12, 197.787], ["M9", 150.12, 202.453], ["M9", 150.12, 207.12], ["M9", 200.12, 193.12], ["M9", 200.12, 197.787], ["M9", 200.12, 202.453], ["M9", 200.12, 207.12], ["M9", 250.12, 193.12], ["M9", 250.12, 197.787], ["M9", 250.12, 202.453], ["M9", 250.12, 207.12], ["M9", 50.12, 243.12], ["M9", 50.12, 247.787], ["M9", 50.12, 252.453], ["M9", 50.12, 257.12], ["M9", 100.12, 243.12], ["M9", 100.12, 247.787], ["M9", 100.12, 252.453], ["M9", 100.12, 257.12], ["M9", 150.12, 243.12], ["M9", 150.12, 247.787], ["M9", 150.12, 252.453], ["M9", 150.12, 257.12], ["M9", 200.12, 243.12], ["M9", 200.12, 247.787], ["M9", 200.12, 252.453], ["M9", 200.12, 257.12], ["M9", 250.12, 243.12], ["M9", 250.12, 247.787], ["M9", 250.12, 252.453], ["M9", 250.12, 257.12], ["M9", 289.009, 43.12], ["M9", 289.009, 47.787], ["M9", 289.009, 52.453], ["M9", 289.009, 57.12], ["M9", 289.009, 93.12], ["M9", 289.009, 97.787], ["M9", 289.009, 102.453], ["M9", 289.009, 107.12], ["M9", 289.009, 143.12], ["M9", 289.009, 147.787], ["M9", 289.009, 152.453], ["M9", 289.009, 157.12], ["M9", 289.009, 193.12], ["M9", 289.009, 197.787], ["M9", 289.009, 202.453], ["M9", 289.009, 207.12], ["M9", 289.009, 243.12], ["M9", 289.009, 247.787], ["M9", 289.009, 252.453], ["M9", 289.009, 257.12]]
sources.VDD_SNS = [["M9", 130.12, 143.12], ["M9", 130.12, 147.787], ["M9", 130.12, 152.453], ["M9", 130.12, 157.12], ["M9", 170.12, 143.12], ["M9", 170.12, 147.787], ["M9", 170.12, 152.453], ["M9", 170.12, 157.12]]
