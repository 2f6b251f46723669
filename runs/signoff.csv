name,figure,value
wb_tile,bench_cycles,20181
wb_tile,bench_segments_per_cycle,1
wb_tile,bench_steady_end_ns,18789.6
wb_tile,bench_steady_start_ns,86.6
wb_tile,bench_windows_per_tile_per_cycle,0.7495
wb_tile,cell_area_um2,4668.36
wb_tile,core_area_um2,7380.54
wb_tile,die_area_um2,7780.03
wb_tile,excepted_endpoints,0
wb_tile,exceptions,2
wb_tile,hold_slack_ns,0.005582
wb_tile,period_ns,0.941176
wb_tile,power_mw,18.8192
wb_tile,setup_slack_ns,0.042213
wb_tile,synth_cells,25335
wb_tile,timed_endpoints,27684
wb_tile,wire_length_um,159913
