# Sanetsch-DMAP top level: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling on cells: twice the estimate of 30,000 at the top, since synthesis
# settings alone move the count by half
cells = 60000

# Share of the 2.5% static IR-drop limit at the top; a slice holds 0.3%
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram7_64x256 = 5.0
ondie_sensor = 1.4

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "sym_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "post_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "amp_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sign_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

[[goal]]
figure = "bench_gbaud"
min = 23.6

# Square die from the 62% slice utilization: two slices of about
# 130.5 x 94 um of core on each side of the 105.5 um spine, with the
# 11.7 um channel and the 20.7 um east strip, about 300 to 302 um square;
# the bound holds one more 2.16 um grid step, not a square slice
[[goal]]
figure = "die_area_um2"
max = 93000
