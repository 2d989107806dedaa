name,figure,value
frx,bench_throughput_msym_s,118.06
frx,cell_area_um2,1.0976e+06
frx,core_area_um2,4.30707e+06
frx,die_area_um2,4.39858e+06
frx,excepted_endpoints,2708
frx,exceptions,14
frx,hold_slack_ns,0.051013
frx,max_delays_ns,51.47
frx,period_ns,8.47
frx,power_mw,60.3028
frx,setup_slack_ns,0.571453
frx,synth_cells,56598
frx,timed_endpoints,33370
frx,wire_length_um,4.76132e+06
