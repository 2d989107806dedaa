create_clock -name sym_clk -period 8.47 [get_ports sym_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_input_delay -clock sym_clk 3.4 [get_ports d]
set_input_delay -clock sym_clk 0.0 [get_ports sym_rst_n]
set_input_delay -clock cfg_clk 20.0 [get_ports cfg_d]
set_output_delay -clock sym_clk 3.8 [get_ports {q cfg_q}]

# the reset pin is asynchronous and reaches only the first synchronizer stage
set_max_delay -ignore_clock_latency 3.0 -from [get_ports sym_rst_n]

# the crossing is synchronized, so it is bounded to one symbol clock period without a hold check
set_max_delay -ignore_clock_latency 8.47 -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks sym_clk]

# wrong on purpose: a path between two sym_clk registers taken out of timing
set_false_path -from [get_pins launch_reg/CLK] -to [get_pins capture_reg/D]
