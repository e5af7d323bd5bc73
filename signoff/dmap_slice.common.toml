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
sources.VDD = [["M6", 5.67, 91.53], ["M6", 10.206, 91.53], ["M6", 14.742, 91.53], ["M6", 19.278, 91.53], ["M6", 23.814, 91.53], ["M6", 28.35, 91.53], ["M6", 32.886, 91.53], ["M6", 37.422, 91.53], ["M6", 41.958, 91.53], ["M6", 46.494, 91.53], ["M6", 51.03, 91.53], ["M6", 55.566, 91.53], ["M6", 60.102, 91.53], ["M6", 64.638, 91.53], ["M6", 69.174, 91.53], ["M6", 73.71, 91.53], ["M6", 78.246, 91.53], ["M6", 82.782, 91.53], ["M6", 87.318, 91.53], ["M6", 91.854, 91.53], ["M6", 96.39, 91.53], ["M6", 100.926, 91.53], ["M6", 105.462, 91.53], ["M6", 109.998, 91.53], ["M6", 114.534, 91.53], ["M6", 119.07, 91.53], ["M6", 123.606, 91.53], ["M6", 128.142, 91.53], ["M6", 5.67, 86.13], ["M6", 10.206, 86.13], ["M6", 14.742, 86.13], ["M6", 19.278, 86.13], ["M6", 23.814, 86.13], ["M6", 28.35, 86.13], ["M6", 32.886, 86.13], ["M6", 37.422, 86.13], ["M6", 41.958, 86.13], ["M6", 46.494, 86.13], ["M6", 51.03, 86.13], ["M6", 55.566, 86.13], ["M6", 60.102, 86.13], ["M6", 64.638, 86.13], ["M6", 69.174, 86.13], ["M6", 73.71, 86.13], ["M6", 78.246, 86.13], ["M6", 82.782, 86.13], ["M6", 87.318, 86.13], ["M6", 91.854, 86.13], ["M6", 96.39, 86.13], ["M6", 100.926, 86.13], ["M6", 105.462, 86.13], ["M6", 109.998, 86.13], ["M6", 114.534, 86.13], ["M6", 119.07, 86.13], ["M6", 123.606, 86.13], ["M6", 128.142, 86.13], ["M6", 5.67, 80.73], ["M6", 10.206, 80.73], ["M6", 14.742, 80.73], ["M6", 19.278, 80.73], ["M6", 23.814, 80.73], ["M6", 28.35, 80.73], ["M6", 32.886, 80.73], ["M6", 37.422, 80.73], ["M6", 41.958, 80.73], ["M6", 46.494, 80.73], ["M6", 51.03, 80.73], ["M6", 55.566, 80.73], ["M6", 60.102, 80.73], ["M6", 64.638, 80.73], ["M6", 69.174, 80.73], ["M6", 73.71, 80.73], ["M6", 78.246, 80.73], ["M6", 82.782, 80.73], ["M6", 87.318, 80.73], ["M6", 91.854, 80.73], ["M6", 96.39, 80.73], ["M6", 100.926, 80.73], ["M6", 105.462, 80.73], ["M6", 109.998, 80.73], ["M6", 114.534, 80.73], ["M6", 119.07, 80.73], ["M6", 123.606, 80.73], ["M6", 128.142, 80.73], ["M6", 5.67, 75.33], ["M6", 10.206, 75.33], ["M6", 14.742, 75.33], ["M6", 19.278, 75.33], ["M6", 23.814, 75.33], ["M6", 28.35, 75.33], ["M6", 32.886, 75.33], ["M6", 37.422, 75.33], ["M6", 41.958, 75.33], ["M6", 46.494, 75.33], ["M6", 51.03, 75.33], ["M6", 55.566, 75.33], ["M6", 60.102, 75.33], ["M6", 64.638, 75.33], ["M6", 69.174, 75.33], ["M6", 73.71, 75.33], ["M6", 78.246, 75.33], ["M6", 82.782, 75.33], ["M6", 87.318, 75.33], ["M6", 91.854, 75.33], ["M6", 96.39, 75.33], ["M6", 100.926, 75.33], ["M6", 105.462, 75.33], ["M6", 109.998, 75.33], ["M6", 114.534, 75.33], ["M6", 119.07, 75.33], ["M6", 123.606, 75.33], ["M6", 128.142, 75.33], ["M6", 5.67, 69.93], ["M6", 10.206, 69.93], ["M6", 14.742, 69.93], ["M6", 19.278, 69.93], ["M6", 23.814, 69.93], ["M6", 28.35, 69.93], ["M6", 32.886, 69.93], ["M6", 37.422, 69.93], ["M6", 41.958, 69.93], ["M6", 46.494, 69.93], ["M6", 51.03, 69.93], ["M6", 55.566, 69.93], ["M6", 60.102, 69.93], ["M6", 64.638, 69.93], ["M6", 69.174, 69.93], ["M6", 73.71, 69.93], ["M6", 78.246, 69.93], ["M6", 82.782, 69.93], ["M6", 87.318, 69.93], ["M6", 91.854, 69.93], ["M6", 96.39, 69.93], ["M6", 100.926, 69.93], ["M6", 105.462, 69.93], ["M6", 109.998, 69.93], ["M6", 114.534, 69.93], ["M6", 119.07, 69.93], ["M6", 123.606, 69.93], ["M6", 128.142, 69.93], ["M6", 5.67, 64.53], ["M6", 10.206, 64.53], ["M6", 14.742, 64.53], ["M6", 19.278, 64.53], ["M6", 23.814, 64.53], ["M6", 28.35, 64.53], ["M6", 32.886, 64.53], ["M6", 37.422, 64.53], ["M6", 41.958, 64.53], ["M6", 46.494, 64.53], ["M6", 51.03, 64.53], ["M6", 55.566, 64.53], ["M6", 60.102, 64.53], ["M6", 64.638, 64.53], ["M6", 69.174, 64.53], ["M6", 73.71, 64.53], ["M6", 78.246, 64.53], ["M6", 82.782, 64.53], ["M6", 87.318, 64.53], ["M6", 91.854, 64.53], ["M6", 96.39, 64.53], ["M6", 100.926, 64.53], ["M6", 105.462, 64.53], ["M6", 109.998, 64.53], ["M6", 114.534, 64.53], ["M6", 119.07, 64.53], ["M6", 123.606, 64.53], ["M6", 128.142, 64.53], ["M6", 5.67, 59.13], ["M6", 10.206, 59.13], ["M6", 14.742, 59.13], ["M6", 19.278, 59.13], ["M6", 23.814, 59.13], ["M6", 28.35, 59.13], ["M6", 32.886, 59.13], ["M6", 37.422, 59.13], ["M6", 41.958, 59.13], ["M6", 46.494, 59.13], ["M6", 51.03, 59.13], ["M6", 55.566, 59.13], ["M6", 60.102, 59.13], ["M6", 64.638, 59.13], ["M6", 69.174, 59.13], ["M6", 73.71, 59.13], ["M6", 78.246, 59.13], ["M6", 82.782, 59.13], ["M6", 87.318, 59.13], ["M6", 91.854, 59.13], ["M6", 96.39, 59.13], ["M6", 100.926, 59.13], ["M6", 105.462, 59.13], ["M6", 109.998, 59.13], ["M6", 114.534, 59.13], ["M6", 119.07, 59.13], ["M6", 123.606, 59.13], ["M6", 128.142, 59.13], ["M6", 5.67, 53.73], ["M6", 10.206, 53.73], ["M6", 14.742, 53.73], ["M6", 19.278, 53.73], ["M6", 23.814, 53.73], ["M6", 28.35, 53.73], ["M6", 32.886, 53.73], ["M6", 37.422, 53.73], ["M6", 41.958, 53.73], ["M6", 46.494, 53.73], ["M6", 51.03, 53.73], ["M6", 55.566, 53.73], ["M6", 60.102, 53.73], ["M6", 64.638, 53.73], ["M6", 69.174, 53.73], ["M6", 73.71, 53.73], ["M6", 78.246, 53.73], ["M6", 82.782, 53.73], ["M6", 87.318, 53.73], ["M6", 91.854, 53.73], ["M6", 96.39, 53.73], ["M6", 100.926, 53.73], ["M6", 105.462, 53.73], ["M6", 109.998, 53.73], ["M6", 114.534, 53.73], ["M6", 119.07, 53.73], ["M6", 123.606, 53.73], ["M6", 128.142, 53.73], ["M6", 5.67, 48.33], ["M6", 10.206, 48.33], ["M6", 14.742, 48.33], ["M6", 19.278, 48.33], ["M6", 23.814, 48.33], ["M6", 28.35, 48.33], ["M6", 32.886, 48.33], ["M6", 37.422, 48.33], ["M6", 41.958, 48.33], ["M6", 46.494, 48.33], ["M6", 51.03, 48.33], ["M6", 55.566, 48.33], ["M6", 60.102, 48.33], ["M6", 64.638, 48.33], ["M6", 69.174, 48.33], ["M6", 73.71, 48.33], ["M6", 78.246, 48.33], ["M6", 82.782, 48.33], ["M6", 87.318, 48.33], ["M6", 91.854, 48.33], ["M6", 96.39, 48.33], ["M6", 100.926, 48.33], ["M6", 105.462, 48.33], ["M6", 109.998, 48.33], ["M6", 114.534, 48.33], ["M6", 119.07, 48.33], ["M6", 123.606, 48.33], ["M6", 128.142, 48.33], ["M6", 5.67, 42.93], ["M6", 10.206, 42.93], ["M6", 14.742, 42.93], ["M6", 19.278, 42.93], ["M6", 23.814, 42.93], ["M6", 28.35, 42.93], ["M6", 32.886, 42.93], ["M6", 37.422, 42.93], ["M6", 41.958, 42.93], ["M6", 46.494, 42.93], ["M6", 51.03, 42.93], ["M6", 55.566, 42.93], ["M6", 60.102, 42.93], ["M6", 64.638, 42.93], ["M6", 69.174, 42.93], ["M6", 73.71, 42.93], ["M6", 78.246, 42.93], ["M6", 82.782, 42.93], ["M6", 87.318, 42.93], ["M6", 91.854, 42.93], ["M6", 96.39, 42.93], ["M6", 100.926, 42.93], ["M6", 105.462, 42.93], ["M6", 109.998, 42.93], ["M6", 114.534, 42.93], ["M6", 119.07, 42.93], ["M6", 123.606, 42.93], ["M6", 128.142, 42.93], ["M6", 5.67, 37.53], ["M6", 10.206, 37.53], ["M6", 14.742, 37.53], ["M6", 19.278, 37.53], ["M6", 23.814, 37.53], ["M6", 28.35, 37.53], ["M6", 32.886, 37.53], ["M6", 37.422, 37.53], ["M6", 41.958, 37.53], ["M6", 46.494, 37.53], ["M6", 51.03, 37.53], ["M6", 55.566, 37.53], ["M6", 60.102, 37.53], ["M6", 64.638, 37.53], ["M6", 69.174, 37.53], ["M6", 73.71, 37.53], ["M6", 78.246, 37.53], ["M6", 82.782, 37.53], ["M6", 87.318, 37.53], ["M6", 91.854, 37.53], ["M6", 96.39, 37.53], ["M6", 100.926, 37.53], ["M6", 105.462, 37.53], ["M6", 109.998, 37.53], ["M6", 114.534, 37.53], ["M6", 119.07, 37.53], ["M6", 123.606, 37.53], ["M6", 128.142, 37.53], ["M6", 5.67, 32.13], ["M6", 10.206, 32.13], ["M6", 14.742, 32.13], ["M6", 19.278, 32.13], ["M6", 23.814, 32.13], ["M6", 28.35, 32.13], ["M6", 32.886, 32.13], ["M6", 37.422, 32.13], ["M6", 41.958, 32.13], ["M6", 46.494, 32.13], ["M6", 51.03, 32.13], ["M6", 55.566, 32.13], ["M6", 60.102, 32.13], ["M6", 64.638, 32.13], ["M6", 69.174, 32.13], ["M6", 73.71, 32.13], ["M6", 78.246, 32.13], ["M6", 82.782, 32.13], ["M6", 87.318, 32.13], ["M6", 91.854, 32.13], ["M6", 96.39, 32.13], ["M6", 100.926, 32.13], ["M6", 105.462, 32.13], ["M6", 109.998, 32.13], ["M6", 114.534, 32.13], ["M6", 119.07, 32.13], ["M6", 123.606, 32.13], ["M6", 128.142, 32.13], ["M6", 5.67, 26.73], ["M6", 10.206, 26.73], ["M6", 14.742, 26.73], ["M6", 19.278, 26.73], ["M6", 23.814, 26.73], ["M6", 28.35, 26.73], ["M6", 32.886, 26.73], ["M6", 37.422, 26.73], ["M6", 41.958, 26.73], ["M6", 46.494, 26.73], ["M6", 51.03, 26.73], ["M6", 55.566, 26.73], ["M6", 60.102, 26.73], ["M6", 64.638, 26.73], ["M6", 69.174, 26.73], ["M6", 73.71, 26.73], ["M6", 78.246, 26.73], ["M6", 82.782, 26.73], ["M6", 87.318, 26.73], ["M6", 91.854, 26.73], ["M6", 96.39, 26.73], ["M6", 100.926, 26.73], ["M6", 105.462, 26.73], ["M6", 109.998, 26.73], ["M6", 114.534, 26.73], ["M6", 119.07, 26.73], ["M6", 123.606, 26.73], ["M6", 128.142, 26.73], ["M6", 5.67, 21.33], ["M6", 10.206, 21.33], ["M6", 14.742, 21.33], ["M6", 19.278, 21.33], ["M6", 23.814, 21.33], ["M6", 28.35, 21.33], ["M6", 32.886, 21.33], ["M6", 37.422, 21.33], ["M6", 41.958, 21.33], ["M6", 46.494, 21.33], ["M6", 51.03, 21.33], ["M6", 55.566, 21.33], ["M6", 60.102, 21.33], ["M6", 64.638, 21.33], ["M6", 69.174, 21.33], ["M6", 73.71, 21.33], ["M6", 78.246, 21.33], ["M6", 82.782, 21.33], ["M6", 87.318, 21.33], ["M6", 91.854, 21.33], ["M6", 96.39, 21.33], ["M6", 100.926, 21.33], ["M6", 105.462, 21.33], ["M6", 109.998, 21.33], ["M6", 114.534, 21.33], ["M6", 119.07, 21.33], ["M6", 123.606, 21.33], ["M6", 128.142, 21.33], ["M6", 5.67, 15.93], ["M6", 10.206, 15.93], ["M6", 14.742, 15.93], ["M6", 19.278, 15.93], ["M6", 23.814, 15.93], ["M6", 28.35, 15.93], ["M6", 32.886, 15.93], ["M6", 37.422, 15.93], ["M6", 41.958, 15.93], ["M6", 46.494, 15.93], ["M6", 51.03, 15.93], ["M6", 55.566, 15.93], ["M6", 60.102, 15.93], ["M6", 64.638, 15.93], ["M6", 69.174, 15.93], ["M6", 73.71, 15.93], ["M6", 78.246, 15.93], ["M6", 82.782, 15.93], ["M6", 87.318, 15.93], ["M6", 91.854, 15.93], ["M6", 96.39, 15.93], ["M6", 100.926, 15.93], ["M6", 105.462, 15.93], ["M6", 109.998, 15.93], ["M6", 114.534, 15.93], ["M6", 119.07, 15.93], ["M6", 123.606, 15.93], ["M6", 128.142, 15.93], ["M6", 5.67, 10.53], ["M6", 10.206, 10.53], ["M6", 14.742, 10.53], ["M6", 19.278, 10.53], ["M6", 23.814, 10.53], ["M6", 28.35, 10.53], ["M6", 32.886, 10.53], ["M6", 37.422, 10.53], ["M6", 41.958, 10.53], ["M6", 46.494, 10.53], ["M6", 51.03, 10.53], ["M6", 55.566, 10.53], ["M6", 60.102, 10.53], ["M6", 64.638, 10.53], ["M6", 69.174, 10.53], ["M6", 73.71, 10.53], ["M6", 78.246, 10.53], ["M6", 82.782, 10.53], ["M6", 87.318, 10.53], ["M6", 91.854, 10.53], ["M6", 96.39, 10.53], ["M6", 100.926, 10.53], ["M6", 105.462, 10.53], ["M6", 109.998, 10.53], ["M6", 114.534, 10.53], ["M6", 119.07, 10.53], ["M6", 123.606, 10.53], ["M6", 128.142, 10.53], ["M6", 5.67, 5.13], ["M6", 10.206, 5.13], ["M6", 14.742, 5.13], ["M6", 19.278, 5.13], ["M6", 23.814, 5.13], ["M6", 28.35, 5.13], ["M6", 32.886, 5.13], ["M6", 37.422, 5.13], ["M6", 41.958, 5.13], ["M6", 46.494, 5.13], ["M6", 51.03, 5.13], ["M6", 55.566, 5.13], ["M6", 60.102, 5.13], ["M6", 64.638, 5.13], ["M6", 69.174, 5.13], ["M6", 73.71, 5.13], ["M6", 78.246, 5.13], ["M6", 82.782, 5.13], ["M6", 87.318, 5.13], ["M6", 91.854, 5.13], ["M6", 96.39, 5.13], ["M6", 100.926, 5.13], ["M6", 105.462, 5.13], ["M6", 109.998, 5.13], ["M6", 114.534, 5.13], ["M6", 119.07, 5.13], ["M6", 123.606, 5.13], ["M6", 128.142, 5.13]]
sources.VSS = [["M6", 3.402, 94.23], ["M6", 7.938, 94.23], ["M6", 12.474, 94.23], ["M6", 17.01, 94.23], ["M6", 21.546, 94.23], ["M6", 26.082, 94.23], ["M6", 30.618, 94.23], ["M6", 35.154, 94.23], ["M6", 39.69, 94.23], ["M6", 44.226, 94.23], ["M6", 48.762, 94.23], ["M6", 53.298, 94.23], ["M6", 57.834, 94.23], ["M6", 62.37, 94.23], ["M6", 66.906, 94.23], ["M6", 71.442, 94.23], ["M6", 75.978, 94.23], ["M6", 80.514, 94.23], ["M6", 85.05, 94.23], ["M6", 89.586, 94.23], ["M6", 94.122, 94.23], ["M6", 98.658, 94.23], ["M6", 103.194, 94.23], ["M6", 107.73, 94.23], ["M6", 112.266, 94.23], ["M6", 116.802, 94.23], ["M6", 121.338, 94.23], ["M6", 125.874, 94.23], ["M6", 130.41, 94.23], ["M6", 3.402, 88.83], ["M6", 7.938, 88.83], ["M6", 12.474, 88.83], ["M6", 17.01, 88.83], ["M6", 21.546, 88.83], ["M6", 26.082, 88.83], ["M6", 30.618, 88.83], ["M6", 35.154, 88.83], ["M6", 39.69, 88.83], ["M6", 44.226, 88.83], ["M6", 48.762, 88.83], ["M6", 53.298, 88.83], ["M6", 57.834, 88.83], ["M6", 62.37, 88.83], ["M6", 66.906, 88.83], ["M6", 71.442, 88.83], ["M6", 75.978, 88.83], ["M6", 80.514, 88.83], ["M6", 85.05, 88.83], ["M6", 89.586, 88.83], ["M6", 94.122, 88.83], ["M6", 98.658, 88.83], ["M6", 103.194, 88.83], ["M6", 107.73, 88.83], ["M6", 112.266, 88.83], ["M6", 116.802, 88.83], ["M6", 121.338, 88.83], ["M6", 125.874, 88.83], ["M6", 130.41, 88.83], ["M6", 3.402, 83.43], ["M6", 7.938, 83.43], ["M6", 12.474, 83.43], ["M6", 17.01, 83.43], ["M6", 21.546, 83.43], ["M6", 26.082, 83.43], ["M6", 30.618, 83.43], ["M6", 35.154, 83.43], ["M6", 39.69, 83.43], ["M6", 44.226, 83.43], ["M6", 48.762, 83.43], ["M6", 53.298, 83.43], ["M6", 57.834, 83.43], ["M6", 62.37, 83.43], ["M6", 66.906, 83.43], ["M6", 71.442, 83.43], ["M6", 75.978, 83.43], ["M6", 80.514, 83.43], ["M6", 85.05, 83.43], ["M6", 89.586, 83.43], ["M6", 94.122, 83.43], ["M6", 98.658, 83.43], ["M6", 103.194, 83.43], ["M6", 107.73, 83.43], ["M6", 112.266, 83.43], ["M6", 116.802, 83.43], ["M6", 121.338, 83.43], ["M6", 125.874, 83.43], ["M6", 130.41, 83.43], ["M6", 3.402, 78.03], ["M6", 7.938, 78.03], ["M6", 12.474, 78.03], ["M6", 17.01, 78.03], ["M6", 21.546, 78.03], ["M6", 26.082, 78.03], ["M6", 30.618, 78.03], ["M6", 35.154, 78.03], ["M6", 39.69, 78.03], ["M6", 44.226, 78.03], ["M6", 48.762, 78.03], ["M6", 53.298, 78.03], ["M6", 57.834, 78.03], ["M6", 62.37, 78.03], ["M6", 66.906, 78.03], ["M6", 71.442, 78.03], ["M6", 75.978, 78.03], ["M6", 80.514, 78.03], ["M6", 85.05, 78.03], ["M6", 89.586, 78.03], ["M6", 94.122, 78.03], ["M6", 98.658, 78.03], ["M6", 103.194, 78.03], ["M6", 107.73, 78.03], ["M6", 112.266, 78.03], ["M6", 116.802, 78.03], ["M6", 121.338, 78.03], ["M6", 125.874, 78.03], ["M6", 130.41, 78.03], ["M6", 3.402, 72.63], ["M6", 7.938, 72.63], ["M6", 12.474, 72.63], ["M6", 17.01, 72.63], ["M6", 21.546, 72.63], ["M6", 26.082, 72.63], ["M6", 30.618, 72.63], ["M6", 35.154, 72.63], ["M6", 39.69, 72.63], ["M6", 44.226, 72.63], ["M6", 48.762, 72.63], ["M6", 53.298, 72.63], ["M6", 57.834, 72.63], ["M6", 62.37, 72.63], ["M6", 66.906, 72.63], ["M6", 71.442, 72.63], ["M6", 75.978, 72.63], ["M6", 80.514, 72.63], ["M6", 85.05, 72.63], ["M6", 89.586, 72.63], ["M6", 94.122, 72.63], ["M6", 98.658, 72.63], ["M6", 103.194, 72.63], ["M6", 107.73, 72.63], ["M6", 112.266, 72.63], ["M6", 116.802, 72.63], ["M6", 121.338, 72.63], ["M6", 125.874, 72.63], ["M6", 130.41, 72.63], ["M6", 3.402, 67.23], ["M6", 7.938, 67.23], ["M6", 12.474, 67.23], ["M6", 17.01, 67.23], ["M6", 21.546, 67.23], ["M6", 26.082, 67.23], ["M6", 30.618, 67.23], ["M6", 35.154, 67.23], ["M6", 39.69, 67.23], ["M6", 44.226, 67.23], ["M6", 48.762, 67.23], ["M6", 53.298, 67.23], ["M6", 57.834, 67.23], ["M6", 62.37, 67.23], ["M6", 66.906, 67.23], ["M6", 71.442, 67.23], ["M6", 75.978, 67.23], ["M6", 80.514, 67.23], ["M6", 85.05, 67.23], ["M6", 89.586, 67.23], ["M6", 94.122, 67.23], ["M6", 98.658, 67.23], ["M6", 103.194, 67.23], ["M6", 107.73, 67.23], ["M6", 112.266, 67.23], ["M6", 116.802, 67.23], ["M6", 121.338, 67.23], ["M6", 125.874, 67.23], ["M6", 130.41, 67.23], ["M6", 3.402, 61.83], ["M6", 7.938, 61.83], ["M6", 12.474, 61.83], ["M6", 17.01, 61.83], ["M6", 21.546, 61.83], ["M6", 26.082, 61.83], ["M6", 30.618, 61.83], ["M6", 35.154, 61.83], ["M6", 39.69, 61.83], ["M6", 44.226, 61.83], ["M6", 48.762, 61.83], ["M6", 53.298, 61.83], ["M6", 57.834, 61.83], ["M6", 62.37, 61.83], ["M6", 66.906, 61.83], ["M6", 71.442, 61.83], ["M6", 75.978, 61.83], ["M6", 80.514, 61.83], ["M6", 85.05, 61.83], ["M6", 89.586, 61.83], ["M6", 94.122, 61.83], ["M6", 98.658, 61.83], ["M6", 103.194, 61.83], ["M6", 107.73, 61.83], ["M6", 112.266, 61.83], ["M6", 116.802, 61.83], ["M6", 121.338, 61.83], ["M6", 125.874, 61.83], ["M6", 130.41, 61.83], ["M6", 3.402, 56.43], ["M6", 7.938, 56.43], ["M6", 12.474, 56.43], ["M6", 17.01, 56.43], ["M6", 21.546, 56.43], ["M6", 26.082, 56.43], ["M6", 30.618, 56.43], ["M6", 35.154, 56.43], ["M6", 39.69, 56.43], ["M6", 44.226, 56.43], ["M6", 48.762, 56.43], ["M6", 53.298, 56.43], ["M6", 57.834, 56.43], ["M6", 62.37, 56.43], ["M6", 66.906, 56.43], ["M6", 71.442, 56.43], ["M6", 75.978, 56.43], ["M6", 80.514, 56.43], ["M6", 85.05, 56.43], ["M6", 89.586, 56.43], ["M6", 94.122, 56.43], ["M6", 98.658, 56.43], ["M6", 103.194, 56.43], ["M6", 107.73, 56.43], ["M6", 112.266, 56.43], ["M6", 116.802, 56.43], ["M6", 121.338, 56.43], ["M6", 125.874, 56.43], ["M6", 130.41, 56.43], ["M6", 3.402, 51.03], ["M6", 7.938, 51.03], ["M6", 12.474, 51.03], ["M6", 17.01, 51.03], ["M6", 21.546, 51.03], ["M6", 26.082, 51.03], ["M6", 30.618, 51.03], ["M6", 35.154, 51.03], ["M6", 39.69, 51.03], ["M6", 44.226, 51.03], ["M6", 48.762, 51.03], ["M6", 53.298, 51.03], ["M6", 57.834, 51.03], ["M6", 62.37, 51.03], ["M6", 66.906, 51.03], ["M6", 71.442, 51.03], ["M6", 75.978, 51.03], ["M6", 80.514, 51.03], ["M6", 85.05, 51.03], ["M6", 89.586, 51.03], ["M6", 94.122, 51.03], ["M6", 98.658, 51.03], ["M6", 103.194, 51.03], ["M6", 107.73, 51.03], ["M6", 112.266, 51.03], ["M6", 116.802, 51.03], ["M6", 121.338, 51.03], ["M6", 125.874, 51.03], ["M6", 130.41, 51.03], ["M6", 3.402, 45.63], ["M6", 7.938, 45.63], ["M6", 12.474, 45.63], ["M6", 17.01, 45.63], ["M6", 21.546, 45.63], ["M6", 26.082, 45.63], ["M6", 30.618, 45.63], ["M6", 35.154, 45.63], ["M6", 39.69, 45.63], ["M6", 44.226, 45.63], ["M6", 48.762, 45.63], ["M6", 53.298, 45.63], ["M6", 57.834, 45.63], ["M6", 62.37, 45.63], ["M6", 66.906, 45.63], ["M6", 71.442, 45.63], ["M6", 75.978, 45.63], ["M6", 80.514, 45.63], ["M6", 85.05, 45.63], ["M6", 89.586, 45.63], ["M6", 94.122, 45.63], ["M6", 98.658, 45.63], ["M6", 103.194, 45.63], ["M6", 107.73, 45.63], ["M6", 112.266, 45.63], ["M6", 116.802, 45.63], ["M6", 121.338, 45.63], ["M6", 125.874, 45.63], ["M6", 130.41, 45.63], ["M6", 3.402, 40.23], ["M6", 7.938, 40.23], ["M6", 12.474, 40.23], ["M6", 17.01, 40.23], ["M6", 21.546, 40.23], ["M6", 26.082, 40.23], ["M6", 30.618, 40.23], ["M6", 35.154, 40.23], ["M6", 39.69, 40.23], ["M6", 44.226, 40.23], ["M6", 48.762, 40.23], ["M6", 53.298, 40.23], ["M6", 57.834, 40.23], ["M6", 62.37, 40.23], ["M6", 66.906, 40.23], ["M6", 71.442, 40.23], ["M6", 75.978, 40.23], ["M6", 80.514, 40.23], ["M6", 85.05, 40.23], ["M6", 89.586, 40.23], ["M6", 94.122, 40.23], ["M6", 98.658, 40.23], ["M6", 103.194, 40.23], ["M6", 107.73, 40.23], ["M6", 112.266, 40.23], ["M6", 116.802, 40.23], ["M6", 121.338, 40.23], ["M6", 125.874, 40.23], ["M6", 130.41, 40.23], ["M6", 3.402, 34.83], ["M6", 7.938, 34.83], ["M6", 12.474, 34.83], ["M6", 17.01, 34.83], ["M6", 21.546, 34.83], ["M6", 26.082, 34.83], ["M6", 30.618, 34.83], ["M6", 35.154, 34.83], ["M6", 39.69, 34.83], ["M6", 44.226, 34.83], ["M6", 48.762, 34.83], ["M6", 53.298, 34.83], ["M6", 57.834, 34.83], ["M6", 62.37, 34.83], ["M6", 66.906, 34.83], ["M6", 71.442, 34.83], ["M6", 75.978, 34.83], ["M6", 80.514, 34.83], ["M6", 85.05, 34.83], ["M6", 89.586, 34.83], ["M6", 94.122, 34.83], ["M6", 98.658, 34.83], ["M6", 103.194, 34.83], ["M6", 107.73, 34.83], ["M6", 112.266, 34.83], ["M6", 116.802, 34.83], ["M6", 121.338, 34.83], ["M6", 125.874, 34.83], ["M6", 130.41, 34.83], ["M6", 3.402, 29.43], ["M6", 7.938, 29.43], ["M6", 12.474, 29.43], ["M6", 17.01, 29.43], ["M6", 21.546, 29.43], ["M6", 26.082, 29.43], ["M6", 30.618, 29.43], ["M6", 35.154, 29.43], ["M6", 39.69, 29.43], ["M6", 44.226, 29.43], ["M6", 48.762, 29.43], ["M6", 53.298, 29.43], ["M6", 57.834, 29.43], ["M6", 62.37, 29.43], ["M6", 66.906, 29.43], ["M6", 71.442, 29.43], ["M6", 75.978, 29.43], ["M6", 80.514, 29.43], ["M6", 85.05, 29.43], ["M6", 89.586, 29.43], ["M6", 94.122, 29.43], ["M6", 98.658, 29.43], ["M6", 103.194, 29.43], ["M6", 107.73, 29.43], ["M6", 112.266, 29.43], ["M6", 116.802, 29.43], ["M6", 121.338, 29.43], ["M6", 125.874, 29.43], ["M6", 130.41, 29.43], ["M6", 3.402, 24.03], ["M6", 7.938, 24.03], ["M6", 12.474, 24.03], ["M6", 17.01, 24.03], ["M6", 21.546, 24.03], ["M6", 26.082, 24.03], ["M6", 30.618, 24.03], ["M6", 35.154, 24.03], ["M6", 39.69, 24.03], ["M6", 44.226, 24.03], ["M6", 48.762, 24.03], ["M6", 53.298, 24.03], ["M6", 57.834, 24.03], ["M6", 62.37, 24.03], ["M6", 66.906, 24.03], ["M6", 71.442, 24.03], ["M6", 75.978, 24.03], ["M6", 80.514, 24.03], ["M6", 85.05, 24.03], ["M6", 89.586, 24.03], ["M6", 94.122, 24.03], ["M6", 98.658, 24.03], ["M6", 103.194, 24.03], ["M6", 107.73, 24.03], ["M6", 112.266, 24.03], ["M6", 116.802, 24.03], ["M6", 121.338, 24.03], ["M6", 125.874, 24.03], ["M6", 130.41, 24.03], ["M6", 3.402, 18.63], ["M6", 7.938, 18.63], ["M6", 12.474, 18.63], ["M6", 17.01, 18.63], ["M6", 21.546, 18.63], ["M6", 26.082, 18.63], ["M6", 30.618, 18.63], ["M6", 35.154, 18.63], ["M6", 39.69, 18.63], ["M6", 44.226, 18.63], ["M6", 48.762, 18.63], ["M6", 53.298, 18.63], ["M6", 57.834, 18.63], ["M6", 62.37, 18.63], ["M6", 66.906, 18.63], ["M6", 71.442, 18.63], ["M6", 75.978, 18.63], ["M6", 80.514, 18.63], ["M6", 85.05, 18.63], ["M6", 89.586, 18.63], ["M6", 94.122, 18.63], ["M6", 98.658, 18.63], ["M6", 103.194, 18.63], ["M6", 107.73, 18.63], ["M6", 112.266, 18.63], ["M6", 116.802, 18.63], ["M6", 121.338, 18.63], ["M6", 125.874, 18.63], ["M6", 130.41, 18.63], ["M6", 3.402, 13.23], ["M6", 7.938, 13.23], ["M6", 12.474, 13.23], ["M6", 17.01, 13.23], ["M6", 21.546, 13.23], ["M6", 26.082, 13.23], ["M6", 30.618, 13.23], ["M6", 35.154, 13.23], ["M6", 39.69, 13.23], ["M6", 44.226, 13.23], ["M6", 48.762, 13.23], ["M6", 53.298, 13.23], ["M6", 57.834, 13.23], ["M6", 62.37, 13.23], ["M6", 66.906, 13.23], ["M6", 71.442, 13.23], ["M6", 75.978, 13.23], ["M6", 80.514, 13.23], ["M6", 85.05, 13.23], ["M6", 89.586, 13.23], ["M6", 94.122, 13.23], ["M6", 98.658, 13.23], ["M6", 103.194, 13.23], ["M6", 107.73, 13.23], ["M6", 112.266, 13.23], ["M6", 116.802, 13.23], ["M6", 121.338, 13.23], ["M6", 125.874, 13.23], ["M6", 130.41, 13.23], ["M6", 3.402, 7.83], ["M6", 7.938, 7.83], ["M6", 12.474, 7.83], ["M6", 17.01, 7.83], ["M6", 21.546, 7.83], ["M6", 26.082, 7.83], ["M6", 30.618, 7.83], ["M6", 35.154, 7.83], ["M6", 39.69, 7.83], ["M6", 44.226, 7.83], ["M6", 48.762, 7.83], ["M6", 53.298, 7.83], ["M6", 57.834, 7.83], ["M6", 62.37, 7.83], ["M6", 66.906, 7.83], ["M6", 71.442, 7.83], ["M6", 75.978, 7.83], ["M6", 80.514, 7.83], ["M6", 85.05, 7.83], ["M6", 89.586, 7.83], ["M6", 94.122, 7.83], ["M6", 98.658, 7.83], ["M6", 103.194, 7.83], ["M6", 107.73, 7.83], ["M6", 112.266, 7.83], ["M6", 116.802, 7.83], ["M6", 121.338, 7.83], ["M6", 125.874, 7.83], ["M6", 130.41, 7.83], ["M6", 3.402, 2.43], ["M6", 7.938, 2.43], ["M6", 12.474, 2.43], ["M6", 17.01, 2.43], ["M6", 21.546, 2.43], ["M6", 26.082, 2.43], ["M6", 30.618, 2.43], ["M6", 35.154, 2.43], ["M6", 39.69, 2.43], ["M6", 44.226, 2.43], ["M6", 48.762, 2.43], ["M6", 53.298, 2.43], ["M6", 57.834, 2.43], ["M6", 62.37, 2.43], ["M6", 66.906, 2.43], ["M6", 71.442, 2.43], ["M6", 75.978, 2.43], ["M6", 80.514, 2.43], ["M6", 85.05, 2.43], ["M6", 89.586, 2.43], ["M6", 94.122, 2.43], ["M6", 98.658, 2.43], ["M6", 103.194, 2.43], ["M6", 107.73, 2.43], ["M6", 112.266, 2.43], ["M6", 116.802, 2.43], ["M6", 121.338, 2.43], ["M6", 125.874, 2.43], ["M6", 130.41, 2.43]]
