name,figure,value
frx,bench_throughput_msym_s,118.06
frx,cell_area_um2,1.11863e+06
frx,core_area_um2,4.30707e+06
frx,die_area_um2,4.39858e+06
frx,excepted_endpoints,2720
frx,exceptions,14
frx,hold_slack_ns,0.135696
frx,max_delays_ns,51.47
frx,period_ns,8.47
frx,power_mw,42.8149
frx,setup_slack_ns,1.24716
frx,synth_cells,53450
frx,timed_endpoints,33144
frx,wire_length_um,4.7614e+06
frx_130,bench_throughput_msym_s,130.04
frx_130,cell_area_um2,1.11863e+06
frx_130,core_area_um2,4.30707e+06
frx_130,die_area_um2,4.39858e+06
frx_130,excepted_endpoints,2720
frx_130,exceptions,14
frx_130,hold_slack_ns,0.135696
frx_130,max_delays_ns,50.69
frx_130,period_ns,7.69
frx_130,power_mw,47.1199
frx_130,setup_slack_ns,0.476399
frx_130,synth_cells,53450
frx_130,timed_endpoints,33144
frx_130,wire_length_um,4.7614e+06
frx_x2,bench_cycles,82525
frx_x2,bench_throughput_msym_s,236.13
frx_x2,cell_area_um2,1.53728e+06
frx_x2,core_area_um2,5.11374e+06
frx_x2,die_area_um2,5.2134e+06
frx_x2,excepted_endpoints,2716
frx_x2,exceptions,14
frx_x2,hold_slack_ns,0.153373
frx_x2,max_delays_ns,51.47
frx_x2,period_ns,8.47
frx_x2,power_mw,67.3002
frx_x2,setup_slack_ns,0.334711
frx_x2,synth_cells,81409
frx_x2,timed_endpoints,39870
frx_x2,wire_length_um,6.25658e+06
