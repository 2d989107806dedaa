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
frx_frequency,bench_throughput_msym_s,118.06
frx_frequency,cell_area_um2,1.06943e+06
frx_frequency,core_area_um2,4.30707e+06
frx_frequency,die_area_um2,4.39858e+06
frx_frequency,excepted_endpoints,2712
frx_frequency,exceptions,14
frx_frequency,hold_slack_ns,0.081757
frx_frequency,max_delays_ns,51.47
frx_frequency,period_ns,8.47
frx_frequency,power_mw,59.3788
frx_frequency,setup_slack_ns,0.488049
frx_frequency,synth_cells,56598
frx_frequency,timed_endpoints,33364
frx_frequency,wire_length_um,4.62257e+06
