name,figure,value
dmap_slice,bench_cycles,5710
dmap_slice,bench_gbaud,23.6
dmap_slice,bench_steady_end_ns,2418.4
dmap_slice,bench_steady_start_ns,682.7
dmap_slice,bench_symbols_per_cycle,16
dmap_slice,cell_area_um2,6722.87
dmap_slice,core_area_um2,12302.4
dmap_slice,die_area_um2,12786.2
dmap_slice,excepted_endpoints,64
dmap_slice,exceptions,6
dmap_slice,hold_slack_ns,0.004391
dmap_slice,max_delays_ns,5
dmap_slice,period_ns,0.6779
dmap_slice,power_mw,49.2003
dmap_slice,setup_slack_ns,0.067498
dmap_slice,synth_cells,39338
dmap_slice,timed_endpoints,42588
dmap_slice,wire_length_um,196747
