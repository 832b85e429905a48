name,figure,value
fdtd_tile,bench_fill_cycles,8340
fdtd_tile,bench_row_cycles,512
fdtd_tile,cell_area_um2,5550.72
fdtd_tile,core_area_um2,8963.78
fdtd_tile,die_area_um2,9384.85
fdtd_tile,excepted_endpoints,0
fdtd_tile,exceptions,2
fdtd_tile,hold_slack_ns,0.008146
fdtd_tile,period_ns,0.941
fdtd_tile,power_mw,19.7177
fdtd_tile,setup_slack_ns,-0.007972
fdtd_tile,synth_cells,32199
fdtd_tile,timed_endpoints,23362
fdtd_tile,wire_length_um,151030
