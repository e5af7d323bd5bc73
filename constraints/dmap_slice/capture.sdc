# dmap_slice, scan capture mode
# The slice has no test_mode pin, and capture runs clk at its functional
# period with scan_en low, so it is timed exactly as the functional mode.
source [file join [file dirname [info script]] func.sdc]
