# Sanetsch-DMAP slice partition: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling on cells: twice the estimate of 62,000 per slice, since synthesis
# settings alone move the count by half
cells = 124000

# Share of the 2.5% static IR-drop limit inside a slice; the top holds 2.2%
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
