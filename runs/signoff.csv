name,figure,value
dmap,bench_cycles,5710
dmap,bench_gbaud,23.6
dmap,bench_steady_end_ns,2418.4
dmap,bench_steady_start_ns,682.7
dmap,bench_symbols_per_cycle,16
dmap,cell_area_um2,4684.54
dmap,core_area_um2,90273.8
dmap,die_area_um2,91445.8
dmap,excepted_endpoints,1274
dmap,exceptions,26
dmap,hold_slack_ns,0.005332
dmap,max_delays_ns,5.6779
dmap,period_ns,0.6779
dmap,power_mw,277.353
dmap,setup_slack_ns,0.010272
dmap,synth_cells,16127
dmap,timed_endpoints,54032
dmap,wire_length_um,843999
dmap-rev1,bench_cycles,5710
dmap-rev1,bench_gbaud,23.6
dmap-rev1,bench_steady_end_ns,2418.4
dmap-rev1,bench_steady_start_ns,682.7
dmap-rev1,bench_symbols_per_cycle,16
dmap-rev1,cell_area_um2,4658.19
dmap-rev1,core_area_um2,88980.5
dmap-rev1,die_area_um2,90144.1
dmap-rev1,excepted_endpoints,1268
dmap-rev1,exceptions,26
dmap-rev1,hold_slack_ns,0.004783
dmap-rev1,max_delays_ns,5.6779
dmap-rev1,period_ns,0.6779
dmap-rev1,power_mw,279.982
dmap-rev1,setup_slack_ns,0.010658
dmap-rev1,synth_cells,16025
dmap-rev1,timed_endpoints,54002
dmap-rev1,wire_length_um,822641
dmap_slice,bench_cycles,5710
dmap_slice,bench_gbaud,23.6
dmap_slice,bench_steady_end_ns,2418.4
dmap_slice,bench_steady_start_ns,682.7
dmap_slice,bench_symbols_per_cycle,16
dmap_slice,cell_area_um2,6431.14
dmap_slice,core_area_um2,12563.5
dmap_slice,die_area_um2,13059
dmap_slice,excepted_endpoints,64
dmap_slice,exceptions,6
dmap_slice,hold_slack_ns,0.009578
dmap_slice,max_delays_ns,5
dmap_slice,period_ns,0.6779
dmap_slice,power_mw,48.4176
dmap_slice,setup_slack_ns,0.043232
dmap_slice,synth_cells,39232
dmap_slice,timed_endpoints,43410
dmap_slice,wire_length_um,193295
