create_clock -name clk -period 8.47 [get_ports clk]
set_input_delay -clock clk 3.4 [get_ports {d rst_n}]
