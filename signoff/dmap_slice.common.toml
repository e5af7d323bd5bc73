include = "signoff/dmap_slice.limits.toml"
design = "designs/dmap_slice.json"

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

# Feed points: the middles of the landing segments under the top's M7 straps, written by
# the slice's abstract script and held equal to its output by make check-landings
[power]
sources.VDD = [["M6", 5.07, 91.53], ["M6", 9.126, 91.53], ["M6", 13.182, 91.53], ["M6", 17.238, 91.53], ["M6", 21.294, 91.53], ["M6", 25.35, 91.53], ["M6", 29.406, 91.53], ["M6", 33.462, 91.53], ["M6", 37.518, 91.53], ["M6", 41.574, 91.53], ["M6", 45.63, 91.53], ["M6", 49.686, 91.53], ["M6", 53.742, 91.53], ["M6", 57.798, 91.53], ["M6", 61.854, 91.53], ["M6", 65.91, 91.53], ["M6", 69.966, 91.53], ["M6", 74.022, 91.53], ["M6", 78.078, 91.53], ["M6", 82.134, 91.53], ["M6", 86.19, 91.53], ["M6", 90.246, 91.53], ["M6", 94.302, 91.53], ["M6", 98.358, 91.53], ["M6", 102.414, 91.53], ["M6", 106.47, 91.53], ["M6", 110.526, 91.53], ["M6", 114.582, 91.53], ["M6", 118.638, 91.53], ["M6", 122.694, 91.53], ["M6", 126.75, 91.53], ["M6", 130.806, 91.53], ["M6", 5.07, 86.13], ["M6", 9.126, 86.13], ["M6", 13.182, 86.13], ["M6", 17.238, 86.13], ["M6", 21.294, 86.13], ["M6", 25.35, 86.13], ["M6", 29.406, 86.13], ["M6", 33.462, 86.13], ["M6", 37.518, 86.13], ["M6", 41.574, 86.13], ["M6", 45.63, 86.13], ["M6", 49.686, 86.13], ["M6", 53.742, 86.13], ["M6", 57.798, 86.13], ["M6", 61.854, 86.13], ["M6", 65.91, 86.13], ["M6", 69.966, 86.13], ["M6", 74.022, 86.13], ["M6", 78.078, 86.13], ["M6", 82.134, 86.13], ["M6", 86.19, 86.13], ["M6", 90.246, 86.13], ["M6", 94.302, 86.13], ["M6", 98.358, 86.13], ["M6", 102.414, 86.13], ["M6", 106.47, 86.13], ["M6", 110.526, 86.13], ["M6", 114.582, 86.13], ["M6", 118.638, 86.13], ["M6", 122.694, 86.13], ["M6", 126.75, 86.13], ["M6", 130.806, 86.13], ["M6", 5.07, 80.73], ["M6", 9.126, 80.73], ["M6", 13.182, 80.73], ["M6", 17.238, 80.73], ["M6", 21.294, 80.73], ["M6", 25.35, 80.73], ["M6", 29.406, 80.73], ["M6", 33.462, 80.73], ["M6", 37.518, 80.73], ["M6", 41.574, 80.73], ["M6", 45.63, 80.73], ["M6", 49.686, 80.73], ["M6", 53.742, 80.73], ["M6", 57.798, 80.73], ["M6", 61.854, 80.73], ["M6", 65.91, 80.73], ["M6", 69.966, 80.73], ["M6", 74.022, 80.73], ["M6", 78.078, 80.73], ["M6", 82.134, 80.73], ["M6", 86.19, 80.73], ["M6", 90.246, 80.73], ["M6", 94.302, 80.73], ["M6", 98.358, 80.73], ["M6", 102.414, 80.73], ["M6", 106.47, 80.73], ["M6", 110.526, 80.73], ["M6", 114.582, 80.73], ["M6", 118.638, 80.73], ["M6", 122.694, 80.73], ["M6", 126.75, 80.73], ["M6", 130.806, 80.73], ["M6", 5.07, 75.33], ["M6", 9.126, 75.33], ["M6", 13.182, 75.33], ["M6", 17.238, 75.33], ["M6", 21.294, 75.33], ["M6", 25.35, 75.33], ["M6", 29.406, 75.33], ["M6", 33.462, 75.33], ["M6", 37.518, 75.33], ["M6", 41.574, 75.33], ["M6", 45.63, 75.33], ["M6", 49.686, 75.33], ["M6", 53.742, 75.33], ["M6", 57.798, 75.33], ["M6", 61.854, 75.33], ["M6", 65.91, 75.33], ["M6", 69.966, 75.33], ["M6", 74.022, 75.33], ["M6", 78.078, 75.33], ["M6", 82.134, 75.33], ["M6", 86.19, 75.33], ["M6", 90.246, 75.33], ["M6", 94.302, 75.33], ["M6", 98.358, 75.33], ["M6", 102.414, 75.33], ["M6", 106.47, 75.33], ["M6", 110.526, 75.33], ["M6", 114.582, 75.33], ["M6", 118.638, 75.33], ["M6", 122.694, 75.33], ["M6", 126.75, 75.33], ["M6", 130.806, 75.33], ["M6", 5.07, 69.93], ["M6", 9.126, 69.93], ["M6", 13.182, 69.93], ["M6", 17.238, 69.93], ["M6", 21.294, 69.93], ["M6", 25.35, 69.93], ["M6", 29.406, 69.93], ["M6", 33.462, 69.93], ["M6", 37.518, 69.93], ["M6", 41.574, 69.93], ["M6", 45.63, 69.93], ["M6", 49.686, 69.93], ["M6", 53.742, 69.93], ["M6", 57.798, 69.93], ["M6", 61.854, 69.93], ["M6", 65.91, 69.93], ["M6", 69.966, 69.93], ["M6", 74.022, 69.93], ["M6", 78.078, 69.93], ["M6", 82.134, 69.93], ["M6", 86.19, 69.93], ["M6", 90.246, 69.93], ["M6", 94.302, 69.93], ["M6", 98.358, 69.93], ["M6", 102.414, 69.93], ["M6", 106.47, 69.93], ["M6", 110.526, 69.93], ["M6", 114.582, 69.93], ["M6", 118.638, 69.93], ["M6", 122.694, 69.93], ["M6", 126.75, 69.93], ["M6", 130.806, 69.93], ["M6", 5.07, 64.53], ["M6", 9.126, 64.53], ["M6", 13.182, 64.53], ["M6", 17.238, 64.53], ["M6", 21.294, 64.53], ["M6", 25.35, 64.53], ["M6", 29.406, 64.53], ["M6", 33.462, 64.53], ["M6", 37.518, 64.53], ["M6", 41.574, 64.53], ["M6", 45.63, 64.53], ["M6", 49.686, 64.53], ["M6", 53.742, 64.53], ["M6", 57.798, 64.53], ["M6", 61.854, 64.53], ["M6", 65.91, 64.53], ["M6", 69.966, 64.53], ["M6", 74.022, 64.53], ["M6", 78.078, 64.53], ["M6", 82.134, 64.53], ["M6", 86.19, 64.53], ["M6", 90.246, 64.53], ["M6", 94.302, 64.53], ["M6", 98.358, 64.53], ["M6", 102.414, 64.53], ["M6", 106.47, 64.53], ["M6", 110.526, 64.53], ["M6", 114.582, 64.53], ["M6", 118.638, 64.53], ["M6", 122.694, 64.53], ["M6", 126.75, 64.53], ["M6", 130.806, 64.53], ["M6", 5.07, 59.13], ["M6", 9.126, 59.13], ["M6", 13.182, 59.13], ["M6", 17.238, 59.13], ["M6", 21.294, 59.13], ["M6", 25.35, 59.13], ["M6", 29.406, 59.13], ["M6", 33.462, 59.13], ["M6", 37.518, 59.13], ["M6", 41.574, 59.13], ["M6", 45.63, 59.13], ["M6", 49.686, 59.13], ["M6", 53.742, 59.13], ["M6", 57.798, 59.13], ["M6", 61.854, 59.13], ["M6", 65.91, 59.13], ["M6", 69.966, 59.13], ["M6", 74.022, 59.13], ["M6", 78.078, 59.13], ["M6", 82.134, 59.13], ["M6", 86.19, 59.13], ["M6", 90.246, 59.13], ["M6", 94.302, 59.13], ["M6", 98.358, 59.13], ["M6", 102.414, 59.13], ["M6", 106.47, 59.13], ["M6", 110.526, 59.13], ["M6", 114.582, 59.13], ["M6", 118.638, 59.13], ["M6", 122.694, 59.13], ["M6", 126.75, 59.13], ["M6", 130.806, 59.13], ["M6", 5.07, 53.73], ["M6", 9.126, 53.73], ["M6", 13.182, 53.73], ["M6", 17.238, 53.73], ["M6", 21.294, 53.73], ["M6", 25.35, 53.73], ["M6", 29.406, 53.73], ["M6", 33.462, 53.73], ["M6", 37.518, 53.73], ["M6", 41.574, 53.73], ["M6", 45.63, 53.73], ["M6", 49.686, 53.73], ["M6", 53.742, 53.73], ["M6", 57.798, 53.73], ["M6", 61.854, 53.73], ["M6", 65.91, 53.73], ["M6", 69.966, 53.73], ["M6", 74.022, 53.73], ["M6", 78.078, 53.73], ["M6", 82.134, 53.73], ["M6", 86.19, 53.73], ["M6", 90.246, 53.73], ["M6", 94.302, 53.73], ["M6", 98.358, 53.73], ["M6", 102.414, 53.73], ["M6", 106.47, 53.73], ["M6", 110.526, 53.73], ["M6", 114.582, 53.73], ["M6", 118.638, 53.73], ["M6", 122.694, 53.73], ["M6", 126.75, 53.73], ["M6", 130.806, 53.73], ["M6", 5.07, 48.33], ["M6", 9.126, 48.33], ["M6", 13.182, 48.33], ["M6", 17.238, 48.33], ["M6", 21.294, 48.33], ["M6", 25.35, 48.33], ["M6", 29.406, 48.33], ["M6", 33.462, 48.33], ["M6", 37.518, 48.33], ["M6", 41.574, 48.33], ["M6", 45.63, 48.33], ["M6", 49.686, 48.33], ["M6", 53.742, 48.33], ["M6", 57.798, 48.33], ["M6", 61.854, 48.33], ["M6", 65.91, 48.33], ["M6", 69.966, 48.33], ["M6", 74.022, 48.33], ["M6", 78.078, 48.33], ["M6", 82.134, 48.33], ["M6", 86.19, 48.33], ["M6", 90.246, 48.33], ["M6", 94.302, 48.33], ["M6", 98.358, 48.33], ["M6", 102.414, 48.33], ["M6", 106.47, 48.33], ["M6", 110.526, 48.33], ["M6", 114.582, 48.33], ["M6", 118.638, 48.33], ["M6", 122.694, 48.33], ["M6", 126.75, 48.33], ["M6", 130.806, 48.33], ["M6", 5.07, 42.93], ["M6", 9.126, 42.93], ["M6", 13.182, 42.93], ["M6", 17.238, 42.93], ["M6", 21.294, 42.93], ["M6", 25.35, 42.93], ["M6", 29.406, 42.93], ["M6", 33.462, 42.93], ["M6", 37.518, 42.93], ["M6", 41.574, 42.93], ["M6", 45.63, 42.93], ["M6", 49.686, 42.93], ["M6", 53.742, 42.93], ["M6", 57.798, 42.93], ["M6", 61.854, 42.93], ["M6", 65.91, 42.93], ["M6", 69.966, 42.93], ["M6", 74.022, 42.93], ["M6", 78.078, 42.93], ["M6", 82.134, 42.93], ["M6", 86.19, 42.93], ["M6", 90.246, 42.93], ["M6", 94.302, 42.93], ["M6", 98.358, 42.93], ["M6", 102.414, 42.93], ["M6", 106.47, 42.93], ["M6", 110.526, 42.93], ["M6", 114.582, 42.93], ["M6", 118.638, 42.93], ["M6", 122.694, 42.93], ["M6", 126.75, 42.93], ["M6", 130.806, 42.93], ["M6", 5.07, 37.53], ["M6", 9.126, 37.53], ["M6", 13.182, 37.53], ["M6", 17.238, 37.53], ["M6", 21.294, 37.53], ["M6", 25.35, 37.53], ["M6", 29.406, 37.53], ["M6", 33.462, 37.53], ["M6", 37.518, 37.53], ["M6", 41.574, 37.53], ["M6", 45.63, 37.53], ["M6", 49.686, 37.53], ["M6", 53.742, 37.53], ["M6", 57.798, 37.53], ["M6", 61.854, 37.53], ["M6", 65.91, 37.53], ["M6", 69.966, 37.53], ["M6", 74.022, 37.53], ["M6", 78.078, 37.53], ["M6", 82.134, 37.53], ["M6", 86.19, 37.53], ["M6", 90.246, 37.53], ["M6", 94.302, 37.53], ["M6", 98.358, 37.53], ["M6", 102.414, 37.53], ["M6", 106.47, 37.53], ["M6", 110.526, 37.53], ["M6", 114.582, 37.53], ["M6", 118.638, 37.53], ["M6", 122.694, 37.53], ["M6", 126.75, 37.53], ["M6", 130.806, 37.53], ["M6", 5.07, 32.13], ["M6", 9.126, 32.13], ["M6", 13.182, 32.13], ["M6", 17.238, 32.13], ["M6", 21.294, 32.13], ["M6", 25.35, 32.13], ["M6", 29.406, 32.13], ["M6", 33.462, 32.13], ["M6", 37.518, 32.13], ["M6", 41.574, 32.13], ["M6", 45.63, 32.13], ["M6", 49.686, 32.13], ["M6", 53.742, 32.13], ["M6", 57.798, 32.13], ["M6", 61.854, 32.13], ["M6", 65.91, 32.13], ["M6", 69.966, 32.13], ["M6", 74.022, 32.13], ["M6", 78.078, 32.13], ["M6", 82.134, 32.13], ["M6", 86.19, 32.13], ["M6", 90.246, 32.13], ["M6", 94.302, 32.13], ["M6", 98.358, 32.13], ["M6", 102.414, 32.13], ["M6", 106.47, 32.13], ["M6", 110.526, 32.13], ["M6", 114.582, 32.13], ["M6", 118.638, 32.13], ["M6", 122.694, 32.13], ["M6", 126.75, 32.13], ["M6", 130.806, 32.13], ["M6", 5.07, 26.73], ["M6", 9.126, 26.73], ["M6", 13.182, 26.73], ["M6", 17.238, 26.73], ["M6", 21.294, 26.73], ["M6", 25.35, 26.73], ["M6", 29.406, 26.73], ["M6", 33.462, 26.73], ["M6", 37.518, 26.73], ["M6", 41.574, 26.73], ["M6", 45.63, 26.73], ["M6", 49.686, 26.73], ["M6", 53.742, 26.73], ["M6", 57.798, 26.73], ["M6", 61.854, 26.73], ["M6", 65.91, 26.73], ["M6", 69.966, 26.73], ["M6", 74.022, 26.73], ["M6", 78.078, 26.73], ["M6", 82.134, 26.73], ["M6", 86.19, 26.73], ["M6", 90.246, 26.73], ["M6", 94.302, 26.73], ["M6", 98.358, 26.73], ["M6", 102.414, 26.73], ["M6", 106.47, 26.73], ["M6", 110.526, 26.73], ["M6", 114.582, 26.73], ["M6", 118.638, 26.73], ["M6", 122.694, 26.73], ["M6", 126.75, 26.73], ["M6", 130.806, 26.73], ["M6", 5.07, 21.33], ["M6", 9.126, 21.33], ["M6", 13.182, 21.33], ["M6", 17.238, 21.33], ["M6", 21.294, 21.33], ["M6", 25.35, 21.33], ["M6", 29.406, 21.33], ["M6", 33.462, 21.33], ["M6", 37.518, 21.33], ["M6", 41.574, 21.33], ["M6", 45.63, 21.33], ["M6", 49.686, 21.33], ["M6", 53.742, 21.33], ["M6", 57.798, 21.33], ["M6", 61.854, 21.33], ["M6", 65.91, 21.33], ["M6", 69.966, 21.33], ["M6", 74.022, 21.33], ["M6", 78.078, 21.33], ["M6", 82.134, 21.33], ["M6", 86.19, 21.33], ["M6", 90.246, 21.33], ["M6", 94.302, 21.33], ["M6", 98.358, 21.33], ["M6", 102.414, 21.33], ["M6", 106.47, 21.33], ["M6", 110.526, 21.33], ["M6", 114.582, 21.33], ["M6", 118.638, 21.33], ["M6", 122.694, 21.33], ["M6", 126.75, 21.33], ["M6", 130.806, 21.33], ["M6", 5.07, 15.93], ["M6", 9.126, 15.93], ["M6", 13.182, 15.93], ["M6", 17.238, 15.93], ["M6", 21.294, 15.93], ["M6", 25.35, 15.93], ["M6", 29.406, 15.93], ["M6", 33.462, 15.93], ["M6", 37.518, 15.93], ["M6", 41.574, 15.93], ["M6", 45.63, 15.93], ["M6", 49.686, 15.93], ["M6", 53.742, 15.93], ["M6", 57.798, 15.93], ["M6", 61.854, 15.93], ["M6", 65.91, 15.93], ["M6", 69.966, 15.93], ["M6", 74.022, 15.93], ["M6", 78.078, 15.93], ["M6", 82.134, 15.93], ["M6", 86.19, 15.93], ["M6", 90.246, 15.93], ["M6", 94.302, 15.93], ["M6", 98.358, 15.93], ["M6", 102.414, 15.93], ["M6", 106.47, 15.93], ["M6", 110.526, 15.93], ["M6", 114.582, 15.93], ["M6", 118.638, 15.93], ["M6", 122.694, 15.93], ["M6", 126.75, 15.93], ["M6", 130.806, 15.93], ["M6", 5.07, 10.53], ["M6", 9.126, 10.53], ["M6", 13.182, 10.53], ["M6", 17.238, 10.53], ["M6", 21.294, 10.53], ["M6", 25.35, 10.53], ["M6", 29.406, 10.53], ["M6", 33.462, 10.53], ["M6", 37.518, 10.53], ["M6", 41.574, 10.53], ["M6", 45.63, 10.53], ["M6", 49.686, 10.53], ["M6", 53.742, 10.53], ["M6", 57.798, 10.53], ["M6", 61.854, 10.53], ["M6", 65.91, 10.53], ["M6", 69.966, 10.53], ["M6", 74.022, 10.53], ["M6", 78.078, 10.53], ["M6", 82.134, 10.53], ["M6", 86.19, 10.53], ["M6", 90.246, 10.53], ["M6", 94.302, 10.53], ["M6", 98.358, 10.53], ["M6", 102.414, 10.53], ["M6", 106.47, 10.53], ["M6", 110.526, 10.53], ["M6", 114.582, 10.53], ["M6", 118.638, 10.53], ["M6", 122.694, 10.53], ["M6", 126.75, 10.53], ["M6", 130.806, 10.53], ["M6", 5.07, 5.13], ["M6", 9.126, 5.13], ["M6", 13.182, 5.13], ["M6", 17.238, 5.13], ["M6", 21.294, 5.13], ["M6", 25.35, 5.13], ["M6", 29.406, 5.13], ["M6", 33.462, 5.13], ["M6", 37.518, 5.13], ["M6", 41.574, 5.13], ["M6", 45.63, 5.13], ["M6", 49.686, 5.13], ["M6", 53.742, 5.13], ["M6", 57.798, 5.13], ["M6", 61.854, 5.13], ["M6", 65.91, 5.13], ["M6", 69.966, 5.13], ["M6", 74.022, 5.13], ["M6", 78.078, 5.13], ["M6", 82.134, 5.13], ["M6", 86.19, 5.13], ["M6", 90.246, 5.13], ["M6", 94.302, 5.13], ["M6", 98.358, 5.13], ["M6", 102.414, 5.13], ["M6", 106.47, 5.13], ["M6", 110.526, 5.13], ["M6", 114.582, 5.13], ["M6", 118.638, 5.13], ["M6", 122.694, 5.13], ["M6", 126.75, 5.13], ["M6", 130.806, 5.13]]
sources.VSS = [["M6", 3.042, 94.23], ["M6", 7.098, 94.23], ["M6", 11.154, 94.23], ["M6", 15.21, 94.23], ["M6", 19.266, 94.23], ["M6", 23.322, 94.23], ["M6", 27.378, 94.23], ["M6", 31.434, 94.23], ["M6", 35.49, 94.23], ["M6", 39.546, 94.23], ["M6", 43.602, 94.23], ["M6", 47.658, 94.23], ["M6", 51.714, 94.23], ["M6", 55.77, 94.23], ["M6", 59.826, 94.23], ["M6", 63.882, 94.23], ["M6", 67.938, 94.23], ["M6", 71.994, 94.23], ["M6", 76.05, 94.23], ["M6", 80.106, 94.23], ["M6", 84.162, 94.23], ["M6", 88.218, 94.23], ["M6", 92.274, 94.23], ["M6", 96.33, 94.23], ["M6", 100.386, 94.23], ["M6", 104.442, 94.23], ["M6", 108.498, 94.23], ["M6", 112.554, 94.23], ["M6", 116.61, 94.23], ["M6", 120.666, 94.23], ["M6", 124.722, 94.23], ["M6", 128.778, 94.23], ["M6", 3.042, 88.83], ["M6", 7.098, 88.83], ["M6", 11.154, 88.83], ["M6", 15.21, 88.83], ["M6", 19.266, 88.83], ["M6", 23.322, 88.83], ["M6", 27.378, 88.83], ["M6", 31.434, 88.83], ["M6", 35.49, 88.83], ["M6", 39.546, 88.83], ["M6", 43.602, 88.83], ["M6", 47.658, 88.83], ["M6", 51.714, 88.83], ["M6", 55.77, 88.83], ["M6", 59.826, 88.83], ["M6", 63.882, 88.83], ["M6", 67.938, 88.83], ["M6", 71.994, 88.83], ["M6", 76.05, 88.83], ["M6", 80.106, 88.83], ["M6", 84.162, 88.83], ["M6", 88.218, 88.83], ["M6", 92.274, 88.83], ["M6", 96.33, 88.83], ["M6", 100.386, 88.83], ["M6", 104.442, 88.83], ["M6", 108.498, 88.83], ["M6", 112.554, 88.83], ["M6", 116.61, 88.83], ["M6", 120.666, 88.83], ["M6", 124.722, 88.83], ["M6", 128.778, 88.83], ["M6", 3.042, 83.43], ["M6", 7.098, 83.43], ["M6", 11.154, 83.43], ["M6", 15.21, 83.43], ["M6", 19.266, 83.43], ["M6", 23.322, 83.43], ["M6", 27.378, 83.43], ["M6", 31.434, 83.43], ["M6", 35.49, 83.43], ["M6", 39.546, 83.43], ["M6", 43.602, 83.43], ["M6", 47.658, 83.43], ["M6", 51.714, 83.43], ["M6", 55.77, 83.43], ["M6", 59.826, 83.43], ["M6", 63.882, 83.43], ["M6", 67.938, 83.43], ["M6", 71.994, 83.43], ["M6", 76.05, 83.43], ["M6", 80.106, 83.43], ["M6", 84.162, 83.43], ["M6", 88.218, 83.43], ["M6", 92.274, 83.43], ["M6", 96.33, 83.43], ["M6", 100.386, 83.43], ["M6", 104.442, 83.43], ["M6", 108.498, 83.43], ["M6", 112.554, 83.43], ["M6", 116.61, 83.43], ["M6", 120.666, 83.43], ["M6", 124.722, 83.43], ["M6", 128.778, 83.43], ["M6", 3.042, 78.03], ["M6", 7.098, 78.03], ["M6", 11.154, 78.03], ["M6", 15.21, 78.03], ["M6", 19.266, 78.03], ["M6", 23.322, 78.03], ["M6", 27.378, 78.03], ["M6", 31.434, 78.03], ["M6", 35.49, 78.03], ["M6", 39.546, 78.03], ["M6", 43.602, 78.03], ["M6", 47.658, 78.03], ["M6", 51.714, 78.03], ["M6", 55.77, 78.03], ["M6", 59.826, 78.03], ["M6", 63.882, 78.03], ["M6", 67.938, 78.03], ["M6", 71.994, 78.03], ["M6", 76.05, 78.03], ["M6", 80.106, 78.03], ["M6", 84.162, 78.03], ["M6", 88.218, 78.03], ["M6", 92.274, 78.03], ["M6", 96.33, 78.03], ["M6", 100.386, 78.03], ["M6", 104.442, 78.03], ["M6", 108.498, 78.03], ["M6", 112.554, 78.03], ["M6", 116.61, 78.03], ["M6", 120.666, 78.03], ["M6", 124.722, 78.03], ["M6", 128.778, 78.03], ["M6", 3.042, 72.63], ["M6", 7.098, 72.63], ["M6", 11.154, 72.63], ["M6", 15.21, 72.63], ["M6", 19.266, 72.63], ["M6", 23.322, 72.63], ["M6", 27.378, 72.63], ["M6", 31.434, 72.63], ["M6", 35.49, 72.63], ["M6", 39.546, 72.63], ["M6", 43.602, 72.63], ["M6", 47.658, 72.63], ["M6", 51.714, 72.63], ["M6", 55.77, 72.63], ["M6", 59.826, 72.63], ["M6", 63.882, 72.63], ["M6", 67.938, 72.63], ["M6", 71.994, 72.63], ["M6", 76.05, 72.63], ["M6", 80.106, 72.63], ["M6", 84.162, 72.63], ["M6", 88.218, 72.63], ["M6", 92.274, 72.63], ["M6", 96.33, 72.63], ["M6", 100.386, 72.63], ["M6", 104.442, 72.63], ["M6", 108.498, 72.63], ["M6", 112.554, 72.63], ["M6", 116.61, 72.63], ["M6", 120.666, 72.63], ["M6", 124.722, 72.63], ["M6", 128.778, 72.63], ["M6", 3.042, 67.23], ["M6", 7.098, 67.23], ["M6", 11.154, 67.23], ["M6", 15.21, 67.23], ["M6", 19.266, 67.23], ["M6", 23.322, 67.23], ["M6", 27.378, 67.23], ["M6", 31.434, 67.23], ["M6", 35.49, 67.23], ["M6", 39.546, 67.23], ["M6", 43.602, 67.23], ["M6", 47.658, 67.23], ["M6", 51.714, 67.23], ["M6", 55.77, 67.23], ["M6", 59.826, 67.23], ["M6", 63.882, 67.23], ["M6", 67.938, 67.23], ["M6", 71.994, 67.23], ["M6", 76.05, 67.23], ["M6", 80.106, 67.23], ["M6", 84.162, 67.23], ["M6", 88.218, 67.23], ["M6", 92.274, 67.23], ["M6", 96.33, 67.23], ["M6", 100.386, 67.23], ["M6", 104.442, 67.23], ["M6", 108.498, 67.23], ["M6", 112.554, 67.23], ["M6", 116.61, 67.23], ["M6", 120.666, 67.23], ["M6", 124.722, 67.23], ["M6", 128.778, 67.23], ["M6", 3.042, 61.83], ["M6", 7.098, 61.83], ["M6", 11.154, 61.83], ["M6", 15.21, 61.83], ["M6", 19.266, 61.83], ["M6", 23.322, 61.83], ["M6", 27.378, 61.83], ["M6", 31.434, 61.83], ["M6", 35.49, 61.83], ["M6", 39.546, 61.83], ["M6", 43.602, 61.83], ["M6", 47.658, 61.83], ["M6", 51.714, 61.83], ["M6", 55.77, 61.83], ["M6", 59.826, 61.83], ["M6", 63.882, 61.83], ["M6", 67.938, 61.83], ["M6", 71.994, 61.83], ["M6", 76.05, 61.83], ["M6", 80.106, 61.83], ["M6", 84.162, 61.83], ["M6", 88.218, 61.83], ["M6", 92.274, 61.83], ["M6", 96.33, 61.83], ["M6", 100.386, 61.83], ["M6", 104.442, 61.83], ["M6", 108.498, 61.83], ["M6", 112.554, 61.83], ["M6", 116.61, 61.83], ["M6", 120.666, 61.83], ["M6", 124.722, 61.83], ["M6", 128.778, 61.83], ["M6", 3.042, 56.43], ["M6", 7.098, 56.43], ["M6", 11.154, 56.43], ["M6", 15.21, 56.43], ["M6", 19.266, 56.43], ["M6", 23.322, 56.43], ["M6", 27.378, 56.43], ["M6", 31.434, 56.43], ["M6", 35.49, 56.43], ["M6", 39.546, 56.43], ["M6", 43.602, 56.43], ["M6", 47.658, 56.43], ["M6", 51.714, 56.43], ["M6", 55.77, 56.43], ["M6", 59.826, 56.43], ["M6", 63.882, 56.43], ["M6", 67.938, 56.43], ["M6", 71.994, 56.43], ["M6", 76.05, 56.43], ["M6", 80.106, 56.43], ["M6", 84.162, 56.43], ["M6", 88.218, 56.43], ["M6", 92.274, 56.43], ["M6", 96.33, 56.43], ["M6", 100.386, 56.43], ["M6", 104.442, 56.43], ["M6", 108.498, 56.43], ["M6", 112.554, 56.43], ["M6", 116.61, 56.43], ["M6", 120.666, 56.43], ["M6", 124.722, 56.43], ["M6", 128.778, 56.43], ["M6", 3.042, 51.03], ["M6", 7.098, 51.03], ["M6", 11.154, 51.03], ["M6", 15.21, 51.03], ["M6", 19.266, 51.03], ["M6", 23.322, 51.03], ["M6", 27.378, 51.03], ["M6", 31.434, 51.03], ["M6", 35.49, 51.03], ["M6", 39.546, 51.03], ["M6", 43.602, 51.03], ["M6", 47.658, 51.03], ["M6", 51.714, 51.03], ["M6", 55.77, 51.03], ["M6", 59.826, 51.03], ["M6", 63.882, 51.03], ["M6", 67.938, 51.03], ["M6", 71.994, 51.03], ["M6", 76.05, 51.03], ["M6", 80.106, 51.03], ["M6", 84.162, 51.03], ["M6", 88.218, 51.03], ["M6", 92.274, 51.03], ["M6", 96.33, 51.03], ["M6", 100.386, 51.03], ["M6", 104.442, 51.03], ["M6", 108.498, 51.03], ["M6", 112.554, 51.03], ["M6", 116.61, 51.03], ["M6", 120.666, 51.03], ["M6", 124.722, 51.03], ["M6", 128.778, 51.03], ["M6", 3.042, 45.63], ["M6", 7.098, 45.63], ["M6", 11.154, 45.63], ["M6", 15.21, 45.63], ["M6", 19.266, 45.63], ["M6", 23.322, 45.63], ["M6", 27.378, 45.63], ["M6", 31.434, 45.63], ["M6", 35.49, 45.63], ["M6", 39.546, 45.63], ["M6", 43.602, 45.63], ["M6", 47.658, 45.63], ["M6", 51.714, 45.63], ["M6", 55.77, 45.63], ["M6", 59.826, 45.63], ["M6", 63.882, 45.63], ["M6", 67.938, 45.63], ["M6", 71.994, 45.63], ["M6", 76.05, 45.63], ["M6", 80.106, 45.63], ["M6", 84.162, 45.63], ["M6", 88.218, 45.63], ["M6", 92.274, 45.63], ["M6", 96.33, 45.63], ["M6", 100.386, 45.63], ["M6", 104.442, 45.63], ["M6", 108.498, 45.63], ["M6", 112.554, 45.63], ["M6", 116.61, 45.63], ["M6", 120.666, 45.63], ["M6", 124.722, 45.63], ["M6", 128.778, 45.63], ["M6", 3.042, 40.23], ["M6", 7.098, 40.23], ["M6", 11.154, 40.23], ["M6", 15.21, 40.23], ["M6", 19.266, 40.23], ["M6", 23.322, 40.23], ["M6", 27.378, 40.23], ["M6", 31.434, 40.23], ["M6", 35.49, 40.23], ["M6", 39.546, 40.23], ["M6", 43.602, 40.23], ["M6", 47.658, 40.23], ["M6", 51.714, 40.23], ["M6", 55.77, 40.23], ["M6", 59.826, 40.23], ["M6", 63.882, 40.23], ["M6", 67.938, 40.23], ["M6", 71.994, 40.23], ["M6", 76.05, 40.23], ["M6", 80.106, 40.23], ["M6", 84.162, 40.23], ["M6", 88.218, 40.23], ["M6", 92.274, 40.23], ["M6", 96.33, 40.23], ["M6", 100.386, 40.23], ["M6", 104.442, 40.23], ["M6", 108.498, 40.23], ["M6", 112.554, 40.23], ["M6", 116.61, 40.23], ["M6", 120.666, 40.23], ["M6", 124.722, 40.23], ["M6", 128.778, 40.23], ["M6", 3.042, 34.83], ["M6", 7.098, 34.83], ["M6", 11.154, 34.83], ["M6", 15.21, 34.83], ["M6", 19.266, 34.83], ["M6", 23.322, 34.83], ["M6", 27.378, 34.83], ["M6", 31.434, 34.83], ["M6", 35.49, 34.83], ["M6", 39.546, 34.83], ["M6", 43.602, 34.83], ["M6", 47.658, 34.83], ["M6", 51.714, 34.83], ["M6", 55.77, 34.83], ["M6", 59.826, 34.83], ["M6", 63.882, 34.83], ["M6", 67.938, 34.83], ["M6", 71.994, 34.83], ["M6", 76.05, 34.83], ["M6", 80.106, 34.83], ["M6", 84.162, 34.83], ["M6", 88.218, 34.83], ["M6", 92.274, 34.83], ["M6", 96.33, 34.83], ["M6", 100.386, 34.83], ["M6", 104.442, 34.83], ["M6", 108.498, 34.83], ["M6", 112.554, 34.83], ["M6", 116.61, 34.83], ["M6", 120.666, 34.83], ["M6", 124.722, 34.83], ["M6", 128.778, 34.83], ["M6", 3.042, 29.43], ["M6", 7.098, 29.43], ["M6", 11.154, 29.43], ["M6", 15.21, 29.43], ["M6", 19.266, 29.43], ["M6", 23.322, 29.43], ["M6", 27.378, 29.43], ["M6", 31.434, 29.43], ["M6", 35.49, 29.43], ["M6", 39.546, 29.43], ["M6", 43.602, 29.43], ["M6", 47.658, 29.43], ["M6", 51.714, 29.43], ["M6", 55.77, 29.43], ["M6", 59.826, 29.43], ["M6", 63.882, 29.43], ["M6", 67.938, 29.43], ["M6", 71.994, 29.43], ["M6", 76.05, 29.43], ["M6", 80.106, 29.43], ["M6", 84.162, 29.43], ["M6", 88.218, 29.43], ["M6", 92.274, 29.43], ["M6", 96.33, 29.43], ["M6", 100.386, 29.43], ["M6", 104.442, 29.43], ["M6", 108.498, 29.43], ["M6", 112.554, 29.43], ["M6", 116.61, 29.43], ["M6", 120.666, 29.43], ["M6", 124.722, 29.43], ["M6", 128.778, 29.43], ["M6", 3.042, 24.03], ["M6", 7.098, 24.03], ["M6", 11.154, 24.03], ["M6", 15.21, 24.03], ["M6", 19.266, 24.03], ["M6", 23.322, 24.03], ["M6", 27.378, 24.03], ["M6", 31.434, 24.03], ["M6", 35.49, 24.03], ["M6", 39.546, 24.03], ["M6", 43.602, 24.03], ["M6", 47.658, 24.03], ["M6", 51.714, 24.03], ["M6", 55.77, 24.03], ["M6", 59.826, 24.03], ["M6", 63.882, 24.03], ["M6", 67.938, 24.03], ["M6", 71.994, 24.03], ["M6", 76.05, 24.03], ["M6", 80.106, 24.03], ["M6", 84.162, 24.03], ["M6", 88.218, 24.03], ["M6", 92.274, 24.03], ["M6", 96.33, 24.03], ["M6", 100.386, 24.03], ["M6", 104.442, 24.03], ["M6", 108.498, 24.03], ["M6", 112.554, 24.03], ["M6", 116.61, 24.03], ["M6", 120.666, 24.03], ["M6", 124.722, 24.03], ["M6", 128.778, 24.03], ["M6", 3.042, 18.63], ["M6", 7.098, 18.63], ["M6", 11.154, 18.63], ["M6", 15.21, 18.63], ["M6", 19.266, 18.63], ["M6", 23.322, 18.63], ["M6", 27.378, 18.63], ["M6", 31.434, 18.63], ["M6", 35.49, 18.63], ["M6", 39.546, 18.63], ["M6", 43.602, 18.63], ["M6", 47.658, 18.63], ["M6", 51.714, 18.63], ["M6", 55.77, 18.63], ["M6", 59.826, 18.63], ["M6", 63.882, 18.63], ["M6", 67.938, 18.63], ["M6", 71.994, 18.63], ["M6", 76.05, 18.63], ["M6", 80.106, 18.63], ["M6", 84.162, 18.63], ["M6", 88.218, 18.63], ["M6", 92.274, 18.63], ["M6", 96.33, 18.63], ["M6", 100.386, 18.63], ["M6", 104.442, 18.63], ["M6", 108.498, 18.63], ["M6", 112.554, 18.63], ["M6", 116.61, 18.63], ["M6", 120.666, 18.63], ["M6", 124.722, 18.63], ["M6", 128.778, 18.63], ["M6", 3.042, 13.23], ["M6", 7.098, 13.23], ["M6", 11.154, 13.23], ["M6", 15.21, 13.23], ["M6", 19.266, 13.23], ["M6", 23.322, 13.23], ["M6", 27.378, 13.23], ["M6", 31.434, 13.23], ["M6", 35.49, 13.23], ["M6", 39.546, 13.23], ["M6", 43.602, 13.23], ["M6", 47.658, 13.23], ["M6", 51.714, 13.23], ["M6", 55.77, 13.23], ["M6", 59.826, 13.23], ["M6", 63.882, 13.23], ["M6", 67.938, 13.23], ["M6", 71.994, 13.23], ["M6", 76.05, 13.23], ["M6", 80.106, 13.23], ["M6", 84.162, 13.23], ["M6", 88.218, 13.23], ["M6", 92.274, 13.23], ["M6", 96.33, 13.23], ["M6", 100.386, 13.23], ["M6", 104.442, 13.23], ["M6", 108.498, 13.23], ["M6", 112.554, 13.23], ["M6", 116.61, 13.23], ["M6", 120.666, 13.23], ["M6", 124.722, 13.23], ["M6", 128.778, 13.23], ["M6", 3.042, 7.83], ["M6", 7.098, 7.83], ["M6", 11.154, 7.83], ["M6", 15.21, 7.83], ["M6", 19.266, 7.83], ["M6", 23.322, 7.83], ["M6", 27.378, 7.83], ["M6", 31.434, 7.83], ["M6", 35.49, 7.83], ["M6", 39.546, 7.83], ["M6", 43.602, 7.83], ["M6", 47.658, 7.83], ["M6", 51.714, 7.83], ["M6", 55.77, 7.83], ["M6", 59.826, 7.83], ["M6", 63.882, 7.83], ["M6", 67.938, 7.83], ["M6", 71.994, 7.83], ["M6", 76.05, 7.83], ["M6", 80.106, 7.83], ["M6", 84.162, 7.83], ["M6", 88.218, 7.83], ["M6", 92.274, 7.83], ["M6", 96.33, 7.83], ["M6", 100.386, 7.83], ["M6", 104.442, 7.83], ["M6", 108.498, 7.83], ["M6", 112.554, 7.83], ["M6", 116.61, 7.83], ["M6", 120.666, 7.83], ["M6", 124.722, 7.83], ["M6", 128.778, 7.83], ["M6", 3.042, 2.43], ["M6", 7.098, 2.43], ["M6", 11.154, 2.43], ["M6", 15.21, 2.43], ["M6", 19.266, 2.43], ["M6", 23.322, 2.43], ["M6", 27.378, 2.43], ["M6", 31.434, 2.43], ["M6", 35.49, 2.43], ["M6", 39.546, 2.43], ["M6", 43.602, 2.43], ["M6", 47.658, 2.43], ["M6", 51.714, 2.43], ["M6", 55.77, 2.43], ["M6", 59.826, 2.43], ["M6", 63.882, 2.43], ["M6", 67.938, 2.43], ["M6", 71.994, 2.43], ["M6", 76.05, 2.43], ["M6", 80.106, 2.43], ["M6", 84.162, 2.43], ["M6", 88.218, 2.43], ["M6", 92.274, 2.43], ["M6", 96.33, 2.43], ["M6", 100.386, 2.43], ["M6", 104.442, 2.43], ["M6", 108.498, 2.43], ["M6", 112.554, 2.43], ["M6", 116.61, 2.43], ["M6", 120.666, 2.43], ["M6", 124.722, 2.43], ["M6", 128.778, 2.43]]
