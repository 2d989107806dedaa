name,figure,value
frx,bench_throughput_msym_s,118.06
frx,cell_area_um2,1.05529e+06
frx,core_area_um2,4.30707e+06
frx,die_area_um2,4.39858e+06
frx,excepted_endpoints,2608
frx,exceptions,14
frx,hold_slack_ns,0.101568
frx,max_delays_ns,51.47
frx,period_ns,8.47
frx,power_mw,58.7011
frx,setup_slack_ns,0.541635
frx,synth_cells,55403
frx,timed_endpoints,32824
frx,wire_length_um,4.46073e+06
