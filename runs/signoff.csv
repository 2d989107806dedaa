name,figure,value
frx,bench_throughput_msym_s,118.06
frx,cell_area_um2,1.10861e+06
frx,core_area_um2,4.30707e+06
frx,die_area_um2,4.39858e+06
frx,excepted_endpoints,2712
frx,exceptions,14
frx,hold_slack_ns,0.136413
frx,max_delays_ns,51.47
frx,period_ns,8.47
frx,power_mw,62.4577
frx,setup_slack_ns,1.08801
frx,synth_cells,56367
frx,timed_endpoints,33004
frx,wire_length_um,4.5698e+06
frx_130,bench_throughput_msym_s,130.04
frx_130,cell_area_um2,1.10861e+06
frx_130,core_area_um2,4.30707e+06
frx_130,die_area_um2,4.39858e+06
frx_130,excepted_endpoints,2712
frx_130,exceptions,14
frx_130,hold_slack_ns,0.136413
frx_130,max_delays_ns,50.69
frx_130,period_ns,7.69
frx_130,power_mw,68.7527
frx_130,setup_slack_ns,0.308013
frx_130,synth_cells,56367
frx_130,timed_endpoints,33004
frx_130,wire_length_um,4.5698e+06
