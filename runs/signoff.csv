name,figure,value
fdtd_tile,bench_fill_cycles,8340
fdtd_tile,bench_row_cycles,512
fdtd_tile,cell_area_um2,5693.11
fdtd_tile,core_area_um2,9428.89
fdtd_tile,die_area_um2,9862.79
fdtd_tile,excepted_endpoints,0
fdtd_tile,exceptions,1
fdtd_tile,hold_slack_ns,0.008791
fdtd_tile,period_ns,0.941
fdtd_tile,power_mw,20.076
fdtd_tile,setup_slack_ns,0.014861
fdtd_tile,synth_cells,34423
fdtd_tile,timed_endpoints,29153
fdtd_tile,wire_length_um,167630
fdtd_top,bench_fill_cycles,8340
fdtd_top,bench_row_cycles,512
fdtd_top,cell_area_um2,10556.2
fdtd_top,core_area_um2,227090
fdtd_top,die_area_um2,229336
fdtd_top,excepted_endpoints,32
fdtd_top,exceptions,5
fdtd_top,hold_slack_ns,0.00209
fdtd_top,multicycles,19
fdtd_top,period_ns,0.941
fdtd_top,power_mw,386.498
fdtd_top,setup_slack_ns,0.011256
fdtd_top,slice_cycles,532628
fdtd_top,synth_cells,55611
fdtd_top,timed_endpoints,97692
fdtd_top,wire_length_um,1.18153e+06
