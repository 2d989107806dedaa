name,figure,value
frx,bench_throughput_msym_s,118.06
frx,cell_area_um2,1.0319e+06
frx,core_area_um2,4.30707e+06
frx,die_area_um2,4.39858e+06
frx,excepted_endpoints,2528
frx,exceptions,14
frx,hold_slack_ns,0.072014
frx,max_delays_ns,51.47
frx,period_ns,8.47
frx,power_mw,58.3235
frx,setup_slack_ns,0.822689
frx,synth_cells,54718
frx,timed_endpoints,32440
frx,wire_length_um,4.56308e+06
