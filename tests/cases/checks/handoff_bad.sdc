create_clock -name clk -period 8.47 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] 3.4 [get_ports {d rst_n}]
set_output_delay -clock clk 3.8 [get_ports q]
