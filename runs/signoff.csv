name,figure,value
agnel_wb_eco3,bench_cycles,20181
agnel_wb_eco3,bench_segments_per_cycle,1
agnel_wb_eco3,bench_steady_end_ns,18789.6
agnel_wb_eco3,bench_steady_start_ns,86.6
agnel_wb_eco3,bench_windows_per_tile_per_cycle,0.7495
agnel_wb_eco3,cell_area_um2,6449.7
agnel_wb_eco3,core_area_um2,144711
agnel_wb_eco3,die_area_um2,145958
agnel_wb_eco3,excepted_endpoints,0
agnel_wb_eco3,exceptions,2
agnel_wb_eco3,hold_slack_ns,0.005396
agnel_wb_eco3,period_ns,0.941176
agnel_wb_eco3,power_mw,223.126
agnel_wb_eco3,setup_slack_ns,0.004436
agnel_wb_eco3,synth_cells,20990
agnel_wb_eco3,timed_endpoints,45998
agnel_wb_eco3,wire_length_um,1.09897e+06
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
wb_tile_eco,bench_cycles,20181
wb_tile_eco,bench_segments_per_cycle,1
wb_tile_eco,bench_steady_end_ns,18789.6
wb_tile_eco,bench_steady_start_ns,86.6
wb_tile_eco,bench_windows_per_tile_per_cycle,0.7495
wb_tile_eco,cell_area_um2,4543.1
wb_tile_eco,core_area_um2,7380.54
wb_tile_eco,die_area_um2,7780.03
wb_tile_eco,excepted_endpoints,0
wb_tile_eco,exceptions,2
wb_tile_eco,hold_slack_ns,0.005567
wb_tile_eco,period_ns,0.941176
wb_tile_eco,power_mw,18.5993
wb_tile_eco,setup_slack_ns,0.034219
wb_tile_eco,synth_cells,25335
wb_tile_eco,timed_endpoints,27684
wb_tile_eco,wire_length_um,154228
