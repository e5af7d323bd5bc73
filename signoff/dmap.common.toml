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
sources.VSS = [["M9", 26.2, 19.2], ["M9", 26.2, 23.867], ["M9", 26.2, 28.533], ["M9", 26.2, 33.2], ["M9", 76.2, 19.2], ["M9", 76.2, 23.867], ["M9", 76.2, 28.533], ["M9", 76.2, 33.2], ["M9", 126.2, 19.2], ["M9", 126.2, 23.867], ["M9", 126.2, 28.533], ["M9", 126.2, 33.2], ["M9", 176.2, 19.2], ["M9", 176.2, 23.867], ["M9", 176.2, 28.533], ["M9", 176.2, 33.2], ["M9", 226.2, 19.2], ["M9", 226.2, 23.867], ["M9", 226.2, 28.533], ["M9", 226.2, 33.2], ["M9", 276.2, 19.2], ["M9", 276.2, 23.867], ["M9", 276.2, 28.533], ["M9", 276.2, 33.2], ["M9", 26.2, 69.2], ["M9", 26.2, 73.867], ["M9", 26.2, 78.533], ["M9", 26.2, 83.2], ["M9", 76.2, 69.2], ["M9", 76.2, 73.867], ["M9", 76.2, 78.533], ["M9", 76.2, 83.2], ["M9", 126.2, 69.2], ["M9", 126.2, 73.867], ["M9", 126.2, 78.533], ["M9", 126.2, 83.2], ["M9", 176.2, 69.2], ["M9", 176.2, 73.867], ["M9", 176.2, 78.533], ["M9", 176.2, 83.2], ["M9", 226.2, 69.2], ["M9", 226.2, 73.867], ["M9", 226.2, 78.533], ["M9", 226.2, 83.2], ["M9", 276.2, 69.2], ["M9", 276.2, 73.867], ["M9", 276.2, 78.533], ["M9", 276.2, 83.2], ["M9", 26.2, 119.2], ["M9", 26.2, 123.867], ["M9", 26.2, 128.533], ["M9", 26.2, 133.2], ["M9", 76.2, 119.2], ["M9", 76.2, 123.867], ["M9", 76.2, 128.533], ["M9", 76.2, 133.2], ["M9", 126.2, 119.2], ["M9", 126.2, 123.867], ["M9", 126.2, 128.533], ["M9", 126.2, 133.2], ["M9", 176.2, 119.2], ["M9", 176.2, 123.867], ["M9", 176.2, 128.533], ["M9", 176.2, 133.2], ["M9", 226.2, 119.2], ["M9", 226.2, 123.867], ["M9", 226.2, 128.533], ["M9", 226.2, 133.2], ["M9", 276.2, 119.2], ["M9", 276.2, 123.867], ["M9", 276.2, 128.533], ["M9", 276.2, 133.2], ["M9", 26.2, 169.2], ["M9", 26.2, 173.867], ["M9", 26.2, 178.533], ["M9", 26.2, 183.2], ["M9", 76.2, 169.2], ["M9", 76.2, 173.867], ["M9", 76.2, 178.533], ["M9", 76.2, 183.2], ["M9", 126.2, 169.2], ["M9", 126.2, 173.867], ["M9", 126.2, 178.533], ["M9", 126.2, 183.2], ["M9", 176.2, 169.2], ["M9", 176.2, 173.867], ["M9", 176.2, 178.533], ["M9", 176.2, 183.2], ["M9", 226.2, 169.2], ["M9", 226.2, 173.867], ["M9", 226.2, 178.533], ["M9", 226.2, 183.2], ["M9", 276.2, 169.2], ["M9", 276.2, 173.867], ["M9", 276.2, 178.533], ["M9", 276.2, 183.2], ["M9", 26.2, 219.2], ["M9", 26.2, 223.867], ["M9", 26.2, 228.533], ["M9", 26.2, 233.2], ["M9", 76.2, 219.2], ["M9", 76.2, 223.867], ["M9", 76.2, 228.533], ["M9", 76.2, 233.2], ["M9", 126.2, 219.2], ["M9", 126.2, 223.867], ["M9", 126.2, 228.533], ["M9", 126.2, 233.2], ["M9", 176.2, 219.2], ["M9", 176.2, 223.867], ["M9", 176.2, 228.533], ["M9", 176.2, 233.2], ["M9", 226.2, 219.2], ["M9", 226.2, 223.867], ["M9", 226.2, 228.533], ["M9", 226.2, 233.2], ["M9", 276.2, 219.2], ["M9", 276.2, 223.867], ["M9", 276.2, 228.533], ["M9", 276.2, 233.2], ["M9", 26.2, 269.2], ["M9", 26.2, 273.867], ["M9", 26.2, 278.533], ["M9", 26.2, 283.2], ["M9", 76.2, 269.2], ["M9", 76.2, 273.867], ["M9", 76.2, 278.533], ["M9", 76.2, 283.2], ["M9", 126.2, 269.2], ["M9", 126.2, 273.867], ["M9", 126.2, 278.533], ["M9", 126.2, 283.2], ["M9", 176.2, 269.2], ["M9", 176.2, 273.867], ["M9", 176.2, 278.533], ["M9", 176.2, 283.2], ["M9", 226.2, 269.2], ["M9", 226.2, 273.867], ["M9", 226.2, 278.533], ["M9", 226.2, 283.2], ["M9", 276.2, 269.2], ["M9", 276.2, 273.867], ["M9", 276.2, 278.533], ["M9", 276.2, 283.2], ["M9", 148.422, 119.2], ["M9", 148.422, 123.867], ["M9", 148.422, 128.533], ["M9", 148.422, 133.2]]
sources.VDD = [["M9", 51.2, 44.2], ["M9", 51.2, 48.867], ["M9", 51.2, 53.533], ["M9", 51.2, 58.2], ["M9", 101.2, 44.2], ["M9", 101.2, 48.867], ["M9", 101.2, 53.533], ["M9", 101.2, 58.2], ["M9", 151.2, 44.2], ["M9", 151.2, 48.867], ["M9", 151.2, 53.533], ["M9", 151.2, 58.2], ["M9", 201.2, 44.2], ["M9", 201.2, 48.867], ["M9", 201.2, 53.533], ["M9", 201.2, 58.2], ["M9", 251.2, 44.2], ["M9", 251.2, 48.867], ["M9", 251.2, 53.533], ["M9", 251.2, 58.2], ["M9", 51.2, 94.2], ["M9", 51.2, 98.867], ["M9", 51.2, 103.533], ["M9", 51.2, 108.2], ["M9", 101.2, 94.2], ["M9", 101.2, 98.867], ["M9", 101.2, 103.533], ["M9", 101.2, 108.2], ["M9", 151.2, 94.2], ["M9", 151.2, 98.867], ["M9", 151.2, 103.533], ["M9", 151.2, 108.2], ["M9", 201.2, 94.2], ["M9", 201.2, 98.867], ["M9", 201.2, 103.533], ["M9", 201.2, 108.2], ["M9", 251.2, 94.2], ["M9", 251.2, 98.867], ["M9", 251.2, 103.533], ["M9", 251.2, 108.2], ["M9", 51.2, 144.2], ["M9", 51.2, 148.867], ["M9", 51.2, 153.533], ["M9", 51.2, 158.2], ["M9", 101.2, 144.2], ["M9", 101.2, 148.867], ["M9", 101.2, 153.533], ["M9", 101.2, 158.2], ["M9", 201.2, 144.2], ["M9", 201.2, 148.867], ["M9", 201.2, 153.533], ["M9", 201.2, 158.2], ["M9", 251.2, 144.2], ["M9", 251.2, 148.867], ["M9", 251.2, 153.533], ["M9", 251.2, 158.2], ["M9", 51.2, 194.2], ["M9", 51.2, 198.867], ["M9", 51.2, 203.533], ["M9", 51.2, 208.2], ["M9", 101.2, 194.2], ["M9", 101.2, 198.867], ["M9", 101.2, 203.533], ["M9", 101.2, 208.2], ["M9", 151.2, 194.2], ["M9", 151.2, 198.867], ["M9", 151.2, 203.533], ["M9", 151.2, 208.2], ["M9", 201.2, 194.2], ["M9", 201.2, 198.867], ["M9", 201.2, 203.533], ["M9", 201.2, 208.2], ["M9", 251.2, 194.2], ["M9", 251.2, 198.867], ["M9", 251.2, 203.533], ["M9", 251.2, 208.2], ["M9", 51.2, 244.2], ["M9", 51.2, 248.867], ["M9", 51.2, 253.533], ["M9", 51.2, 258.2], ["M9", 101.2, 244.2], ["M9", 101.2, 248.867], ["M9", 101.2, 253.533], ["M9", 101.2, 258.2], ["M9", 151.2, 244.2], ["M9", 151.2, 248.867], ["M9", 151.2, 253.533], ["M9", 151.2, 258.2], ["M9", 201.2, 244.2], ["M9", 201.2, 248.867], ["M9", 201.2, 253.533], ["M9", 201.2, 258.2], ["M9", 251.2, 244.2], ["M9", 251.2, 248.867], ["M9", 251.2, 253.533], ["M9", 251.2, 258.2], ["M9", 290.089, 44.2], ["M9", 290.089, 48.867], ["M9", 290.089, 53.533], ["M9", 290.089, 58.2], ["M9", 290.089, 94.2], ["M9", 290.089, 98.867], ["M9", 290.089, 103.533], ["M9", 290.089, 108.2], ["M9", 290.089, 144.2], ["M9", 290.089, 148.867], ["M9", 290.089, 153.533], ["M9", 290.089, 158.2], ["M9", 290.089, 194.2], ["M9", 290.089, 198.867], ["M9", 290.089, 203.533], ["M9", 290.089, 208.2], ["M9", 290.089, 244.2], ["M9", 290.089, 248.867], ["M9", 290.089, 253.533], ["M9", 290.089, 258.2]]
sources.VDD_SNS = [["M9", 131.2, 144.2], ["M9", 131.2, 148.867], ["M9", 131.2, 153.533], ["M9", 131.2, 158.2], ["M9", 171.2, 144.2], ["M9", 171.2, 148.867], ["M9", 171.2, 153.533], ["M9", 171.2, 158.2]]
